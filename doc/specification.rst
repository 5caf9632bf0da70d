==========================
Roskilde-NSC specification
==========================

Roskilde-NSC simulates 1,024 spiking neurons in real time for closed-loop
electrophysiology rigs. Each neuron follows the Izhikevich or the adaptive
exponential (AdEx) model and is integrated with second-order Runge-Kutta in
24-bit fixed point. A simulation step is 0.1 ms, which is 10,000 cycles of the
100 MHz core clock. Spike times are kept to 1/256 of a step. Spikes recorded
from living cells enter at the west input port, model spikes leave at the south
output port for the stimulator, and a host configures and loads the chip over
SPI.

The chip is one IHP SG13G2 die with a 69-pad ring, about 94,000 standard cells
at M = 1 and 12 SRAM macros. The design level is ``roskilde_nsc``, one flat
level with the pad ring included. The core inside the pads is ``nsc_core``. The
parameter ``MULTIPLIERS_PER_LANE`` (M in this document, 1 or 2, default 1) sets
the number of 24x24 multipliers in each lane. You choose it at synthesis, and
the update throughput scales with it. The ``CONFIG`` register reports it.

If you drive or verify the chip from its ports, start with
``doc/interface.rst``, which specifies the behaviour seen at the ports and
registers. The number formats and the equations of the neuron
update are in ``doc/numerics.rst``, and the floorplan and pad map in detail in
``doc/floorplan.rst``.


Units and data flow
===================

The neurons are divided among four lanes. Lane L owns the neurons whose 10-bit
index has L in bits [9:8], with their state, ring and synapse banks. The shared
logic sits between the lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Count
     - Function
   * - lane (``nsc_lane``)
     - 4
     - owns 256 neurons and their three SRAMs
   * - integrator (``nsc_integrator``)
     - 1 a lane
     - RK2 update with M multipliers, 8/M cycles an update, two neurons in flight
   * - exponential table (``nsc_exp_table``)
     - 1 a lane
     - exp() for the AdEx model
   * - row reader (``nsc_row_reader``)
     - 1 a lane
     - reads a source's synapse row and splits each weight
   * - ring accumulator (``nsc_ring_accumulator``)
     - 1 a lane
     - read-modify-write of the ring bank, one 32-bit update a cycle
   * - interpolator (``nsc_interpolator``)
     - 1 shared
     - places a crossing within its step to 8 bits, one request a cycle
   * - crossbar (``nsc_crossbar``)
     - 1 shared
     - 4x4 event switch with per-target round robin and credits
   * - parameter bank (``nsc_param_bank``)
     - 1 shared
     - eight populations' parameters in clock-gated flops
   * - sequencer (``nsc_sequencer``)
     - 1 shared
     - run and stop, step timer, drain, memory clears, overrun count
   * - SPI port and registers (``nsc_spi_port``, ``nsc_registers``)
     - 1 shared
     - register map, SRAM window, BIST control and status
   * - input port (``nsc_input_port``)
     - 1 shared
     - asynchronous FIFO from ``in_clk``, virtual sources, bulk load
   * - output port (``nsc_output_port``)
     - 1 shared
     - output FIFO, step marker, forwarded clock
   * - memory BIST (``nsc_bist_controller``, ``nsc_bist_collar``)
     - 1 and 12
     - March C- on all 12 macros through their BIST pins

In each step the integrators update their 256 neurons one after the other.
When a neuron crosses threshold, its lane sends the crossing to the output port
and starts its row reader. The row reader reads the neuron's eight synapses and
turns each into one event with two currents. The crossbar carries the event to
the target neuron's lane, where the ring accumulator adds both currents into
the target's ring slots, one to seven steps ahead. When the integrator later
reaches that step, it reads and clears the slot and uses the current in the
update. A recorded spike from the input port enters the same path as a virtual
source, which names a row to be read and brings a crossing time with it.


Neuron update pipeline
======================

A normal update reads the neuron's state word, reads and clears its current
ring slot, fetches the population's parameters (one 24-bit parameter a cycle),
runs one RK2 step and writes the state word back. Izhikevich and AdEx both take
four multiplies an evaluation, so eight multiplies an update, which gives 8/M
cycles an update. Two neurons are in flight, so the state read latency of the
SRAM is hidden.

The lane keeps the parameters of one population in a cache and reloads it when
the population changes from one neuron to the next, which costs 23 cycles a
change at M = 1. The 8/M rate therefore holds for neurons that are grouped by
population, and you should place each population's neurons at consecutive
addresses of a lane. A network whose populations alternate from neuron to
neuron takes 31 cycles an update in each lane instead of 8. Measured on the
testbench's populations run at M = 1, a step without crossings then lasts
exactly 7,945 cycles, which still fits a 0.1 ms step of 10,000 cycles with 21%
margin. Each crossing adds about 30 cycles in its lane in this order, so the
step no longer fits once more than about 68 neurons of one lane cross in it. A
population burst in this order lasts exactly 15,628 cycles, overruns the step
and increments the overrun count.

When the new membrane value crosses threshold, the lane asks the shared
interpolator for the crossing's position within the step. The interpolator
takes one request a cycle from the four lanes in round robin and returns an
8-bit fraction within 3 cycles, with results in request order for each lane.
The row reader is started from the crossing flag at once, so the synapse words
are read while the interpolator works. The lane then resets the neuron and, in
a rest-of-step slot, integrates the remainder of the step from the reset state.
Each RK2 increment of that slot is scaled by (1 - fraction) and the recovery
variable at the crossing is interpolated, which takes 13 multiplies in a slot
of 15 cycles at M = 1. A neuron crosses at most once a step.

The formats of the state variables, the parameters of each model, the
exponential table, the rounding and the saturation at write-back are given in
``doc/numerics.rst``.


Spike delivery
==============

Row reader
----------

A source's row is four 64-bit words of its lane's synapse bank, read one word a
cycle, which gives eight synapses. The row address is registered as soon as the
source is known, before its crossing time arrives. Local crossings take
priority over virtual sources in the row reader's source queue. The integrator
starts a new neuron only while that queue has room for two sources, so a
crossing cannot be lost.

A synapse entry is empty when its weight is zero or its delay code lies outside
8 to 48. An empty entry produces no event. Any other code would put a current
into the slot that the integrator is reading in this step, or eight steps late.

Weight split
------------

For a source with crossing time ``t`` (1/256 step) and a synapse with delay
code ``d`` (1/8 step) and signed weight ``w``, the arrival time in 1/256 step
is ``a = t + 32 d``. With ``k = a >> 8`` and ``f = a & 255`` the event covers two
adjacent slots:

* early slot ``(step + k) mod 8``, current ``w - late``
* late slot ``(step + k + 1) mod 8``, current ``late = (w * f) >>> 8``
  (arithmetic shift, rounding toward minus infinity)

The two currents always add up to the weight. Because ``a`` lies between 256
and 1,791, ``k`` lies between 1 and 6, so both slots are one to seven steps
ahead and cannot be the slot of the current step. One 16x8 multiply a cycle serves
one synapse.

Crossbar
--------

The crossbar carries one event a transfer, 45 bits and a valid:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Content
   * - ``target_lane``
     - [44:43]
     - lane of the target neuron
   * - ``neuron``
     - [42:35]
     - target neuron within its lane
   * - ``early_slot``
     - [34:32]
     - ring slot of the early current, the late slot is the next one
   * - ``early_current``
     - [31:16]
     - signed current for the early slot
   * - ``late_current``
     - [15:0]
     - signed current for the late slot

Each path takes two registered hops, from the source lane's register to a
register in the shared cell and from there to the target lane's accumulator
input register, so all 16 paths have the same latency. Each target port
arbitrates among the four sources in round robin. Flow control uses credits in
both directions. A source sends only while it holds a credit for the shared
cell, and the shared cell sends to a lane only while it holds a credit for that
lane's accumulator input queue. The channels carry 4 x 46 wires into the shared
cell and 4 x 46 out, with one credit return each.

Ring accumulator
----------------

Each ring accumulator performs one 32-bit read-modify-write of its ring bank a
cycle. A ring word holds the two slots of one neuron that share ``slot[2:1]``.
An event whose early slot is even has both slots in one word and costs one
update with both halves. An event whose early slot is odd straddles two words
and costs two updates. The integrator's read-and-clear of a slot goes through
the same pipe with priority, is always accepted, and returns the old value of the
slot at a fixed latency.

The pipe reads on port B, registers the word at the macro pins, registers the
sum and writes on port A with the bit mask, so an update writes only the
halves that it changes. Between its read and its write an update is in
flight for three cycles. The macro has no conflict handling, so each port-B
read is compared with all three updates in flight (the sum register, the word
written in the previous cycle and the word written two cycles before) and takes
the newest match as a whole resolved word. Forwarding the whole word is needed
because a half-only forward leaves the other half without a valid source when
an update to that half is written at the same edge. A read that meets a write
of the same word on port A therefore takes the forwarded value instead of the
macro output, and a same-word accumulate is forwarded in one cycle.

Each add saturates to signed 16 bits (-32,768 to 32,767). A saturation pulses
a status line that sets the sticky ``ring_saturated`` bit. Slots that never
saturate hold the exact sum in any delivery order. Once a slot has saturated,
its final value can depend on the order, which is free.


Memories and word formats
=========================

Each lane holds three macros behind the wrappers ``nsc_sram_state``,
``nsc_sram_ring`` and ``nsc_sram_synapse``. The read word is registered at the
macro pins inside the wrapper, with no logic between the macro output and that
register. A request in cycle t is answered in that register in cycle t+2.
The ``*_DLY`` pins are tied high.

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 32

   * - Bank
     - Macro
     - Size (um)
     - Use
   * - state
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - one word a neuron
   * - ring
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.5 x 385.4
     - eight 16-bit current slots a neuron, port B reads and port A writes
   * - synapse
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.5 x 336.5
     - eight synapses a neuron, two a word

.. list-table:: Word formats
   :header-rows: 1
   :widths: 14 40 46

   * - Bank
     - Address
     - Word
   * - state
     - local neuron ``n[7:0]``
     - {13 spare bits at zero, ``pop[2:0]``, ``u[23:0]``, ``v[23:0]``}
   * - ring
     - {``n[7:0]``, ``slot[2:1]``}
     - slot with ``slot[0]`` = 0 in [15:0], ``slot[0]`` = 1 in [31:16]
   * - synapse
     - 4n to 4n+3 for the row of ``n``
     - synapse 2j in [31:0] and synapse 2j+1 in [63:32] of word j

A synapse is {``target[9:0]``, ``delay[5:0]``, ``weight[15:0]``} with the
target's lane in ``target[9:8]``. Ring slot ``(step + k) mod 8`` holds the
current that arrives k steps after the current step.

Power-up contents are random. After ``rst_n`` the sequencer clears all 12
macros in 1,024 cycles, and after an engine reset it clears the four ring banks
in 1,024 cycles. The host sees the clear as ``clear_busy``.


Step sequence and drain
=======================

A step runs in this order:

#. The step starts with a one-cycle ``step_start`` to the lanes, and
   ``out_step`` marks that cycle at the output port. The sequencer notes the
   input FIFO's fill level.
#. The lanes integrate their neurons. At the same time the row readers serve
   the crossings of this step and the input words noted at the step start, and
   the ring accumulators write the events.
#. The drain waits until all lanes have written back their last neuron, all
   queues and the crossbar are empty, all noted input words are served and at
   least 14 cycles have passed since the last crossing or virtual source.
#. The next step starts when both the step timer (``STEP_PERIOD`` cycles) and
   the drain are done.

A step whose work takes longer than ``STEP_PERIOD`` is not cut short. It ends
when the drain is done, the next ``out_step`` marks the actual start, and the
sticky overrun count is incremented. The drain is needed because an event that
lands after the step advances can hit the slot that the integrator is reading
or has just cleared. A fixed-length drain or a start on the timer alone does
not prevent that.

The run bit is sampled at each step boundary. When it is clear there, the
engine stops and only then do the SRAMs serve the SPI window and bulk load.

Recorded input timing
---------------------

A word that arrives in the input FIFO during step s is a source of step s+1 at
its time field, because the sequencer serves only the words noted at the step
start. A word written early in step s and one written late in step s are
therefore both replayed in step s+1. To keep the latency of a recorded spike
constant, the recording system must send the words of the spikes of step s
during step s+1, after the ``out_step`` that starts it. A recorded spike is
then replayed two steps after the step in which it was recorded, at the same time
within the step. Words that arrive while the engine is stopped are discarded. The timing
window at the port is given in ``doc/interface.rst``.

The input FIFO holds 64 words, twice the specification's maximum of 32 input
words a step, so one step of input can wait while the previous one is served.


Throughput and latency
======================

Neuron updates
--------------

A normal update takes 8/M cycles in its lane, and the four lanes work in
parallel. At M = 1 the chip completes one update every 2 cycles, and 1,024
updates take 2,048 cycles of a 10,000-cycle step. At M = 2 the figures are one
update a cycle and 1,024 cycles. A crossing neuron adds a rest-of-step slot of
15 cycles at M = 1. Its cost at M = 2 is given in Neuron numerics, section
Integrator timing.

Event delivery
--------------

The rates at each stage are:

* A row reader splits one synapse a cycle, so each source lane offers at
  most one event a cycle and a row takes eight cycles.
* A crossbar target port accepts one event a cycle.
* A ring accumulator does one update a cycle, and an event costs one or two
  updates.

With targets spread over the four lanes, the four accumulators take at least
four updates a cycle, which is two events a cycle even if all events
straddle two words. The chip therefore delivers one event a cycle for spread
traffic, and a single source lane is limited by its row reader to the same
figure.

Traffic into one lane is limited by that lane's accumulator. With mixed early
slots (half even, half odd) an event costs 1.5 updates on average, which gives
0.67 events a cycle. That average is not a guarantee. Equal delays from sources
of one step give all events the same early slot, and when that slot is odd
all of them straddle two words. The guaranteed limit is therefore taken from
two updates an event, which is 0.5 events a cycle for one-lane traffic. When you
map a network onto the lanes, spread the targets of heavily connected
populations over the lanes to stay clear of this limit.

Per-lane ring budget
--------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles a step
   * - step at 10,000 cycles
     - 10,000
   * - read-and-clear of 256 slots by the integrator
     - -256
   * - drain tail after the last crossing
     - -14
   * - left for events
     - 9,730
   * - allowance for queue bubbles from arbitration and credits (about 2%)
     - -230
   * - stated budget
     - about 9,500 updates

At two updates an event a lane takes about 4,750 events a step without
overrun. A step with more work into one lane still delivers all currents and
ends late (see Step sequence and drain).

Burst step
----------

In a population burst all neurons cross in one step. The rest-of-step slot
takes 15 cycles at M = 1, because no shorter schedule meets the multiplies'
dependency chain while a normal update keeps its 8 cycles. A lane therefore
spends 256 x (8 + 15) = 5,888 integration cycles, and the burst step measures
5,942 cycles on the testbench's burst run. Each lane sends 2,048 events
(256 rows of eight synapses), and with spread targets each lane receives 2,048
events, which is at most 4,096 updates, or 4,352 with the 256 clears. That fits within the
integration time, so delivery overlaps it. The last crossing adds its row
(8 cycles) and the crossing latency (at most 14 cycles), and the remaining
events and the drain take the step to about 5,900 cycles. This leaves about
4,000 cycles (40%) of margin in a 10,000-cycle step. If all synapses of a
burst target one lane, the 8,192 events need up to 16,384 updates in that
lane, and the step overruns to about 16,700 cycles.

Crossing latency
----------------

Without contention a crossing reaches its first ring write within 14 cycles.
The planned pipeline takes 11, which leaves 3 cycles for a queue register on
the way. The sequencer's drain tail of 14 cycles is sized for this bound.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - crossing flag registered in the lane
   * - 1
     - first row address registered, interpolator request accepted
   * - 2
     - synapse bank takes the address
   * - 3
     - synapse word registered at the macro
   * - 4
     - crossing time registered
   * - 5
     - split currents registered in the source lane's crossbar register
   * - 6
     - crossbar register in the shared cell
   * - 7
     - accumulator input register in the target lane
   * - 8
     - ring bank port B takes the address
   * - 9
     - ring word registered at the macro
   * - 10
     - sum registered
   * - 11
     - ring bank port A writes

The ``CROSSING_LATENCY`` register measures the figure on the running chip.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 100 MHz
     - everything not listed below, with all SRAM clock pins balanced with the
       register sinks on one tree whose root is placed at the centre of the L
   * - ``in_clk``
     - 100 MHz, asynchronous
     - write side of the input FIFO and its synchronizers, at the west edge
   * - ``spi_sck``
     - up to 25 MHz, asynchronous
     - SPI frame-open mark, bit counter, shift register, holding registers and
       toggles
   * - ``out_clk``
     - 100 MHz
     - ``clk`` forwarded through its output pad beside the output registers

Crossings between domains use only ``nsc_sync`` (two flops) and Gray-coded FIFO
pointers. Every pointer steps by one entry a cycle at most, a flush too: the
read pointer steps over the discarded words one a cycle, so the Gray pointer
seen by the other domain changes by at most one bit between samples. So that
an ``in_clk`` faster than ``clk`` cannot outrun that step, the input port's
discard level (engine stopped and ``load_enable`` clear, registered on
``clk``) crosses into ``in_clk`` through ``nsc_sync``; while it is set the
write side counts no drop and skips a word once 16 entries lie ahead of the
read pointer that it has seen, and below that it writes, so that a word that
arrives in the last cycles before ``run`` or ``load_enable`` takes effect is
kept. The SPI
write word and read address cross with a toggle that is
synchronized into ``clk``, while the word stays stable in a holding register.
The register read word crosses back into ``spi_sck`` without a synchronizer,
because it is loaded at edge 16 of a frame and has been stable since at least
200 ns before (derived under Timing budgets).

Clock tree targets
------------------

The ``clk`` tree is judged at every corner on the late rising arrivals from the
``clk`` port, with the 5% derates of the constraints. A lane means the
registers under ``u_core.g_lane[L].u_lane`` and the shared cell the rest of
``u_core``, wherever placement puts them.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Figure
     - Bound
   * - SRAM clock pin less the mean of the ``clk`` registers on the macro's
       other pins
     - within 300 ps
   * - clock at a capture register less the clock at its launch register, on
       every timed ``func`` path whose two registers lie in one lane or both
       in the shared cell
     - within 300 ps either way
   * - insertion delay at any register clock pin
     - at most 4.35 ns
   * - global skew of each lane, of the shared cell and of the whole core
     - reported, not bounded

The 300 ps bar equals the setup uncertainty of the constraints and is 2% of
the period rounded up to it. It takes 0.3 ns of the core stage's 1.05 ns
allowance for wire and clock skew (see Timing budgets) and leaves the rest to
wire. Pairs whose registers lie in different cells are the crossbar hops and
the shared control. Their skew is reported beside the others and left to the
slack check of sign-off. Global skew is not bounded, because registers that
share no timed path need no common edge.

The insertion bound adds up the levels of the tree at the slow corner, from
the kit's Liberty and the platform's clock wire (2.5 ohm and 0.145 fF a
micrometre), with the 5% late derate. The tree builder halves the sinks at each
level down to about 800 leaf buffers of 8 sinks, which takes 10 levels above
the leaves, and it places buffers at most 300 um apart. A level is then an
``sg13g2_buf_16`` into at most 300 um of wire and two buffer inputs, about
0.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Stage
     - Levels
     - ns
   * - ``clk`` port and pad, into the first wire segment
     - 1
     - 0.45
   * - wire from the pad in the north row to the root at the centre of the
       L, about 2,100 um in two buffered segments, the root buffer last
     - 2
     - 1.0
   * - tree from the root to the leaf buffers
     - 11
     - 2.2
   * - clock gate (``sg13g2_slgcp_1``) into its subtree
     - 1
     - 0.4
   * - the gate's own subtree, over a few hundred micrometres
     - 2
     - 0.3
   * - insertion delay at the latest register
     - 17
     - 4.35

Registers without a gate reach the same figure through the balance buffers at
the root of their own tree. A register over the bound hangs on a level that is
longer or more loaded than the tree builder's, such as a leaf buffer placed far
from its driver.


Resets
======

``rst_n`` asserts asynchronously in all domains and is released through an
``nsc_reset_sync`` in each of ``clk`` and ``in_clk``. In the ``spi_sck`` domain
every register is reset by ``rst_n``. ``spi_cs_n`` high clears only a
frame-open mark and holds ``spi_miso`` low. The first edge of the next frame
finds the mark clear and restarts the bit counter and the read flag, so the host
can raise ``spi_cs_n`` right after the last edge of a frame and nothing that edge
captures is cleared. The mark tells edge 48 from the first edge after a frame
cut at edge 47, so its clear must reach the request toggles after the capture
edge plus hold. The flow delays that clear, and the project's SPI clear-path
check times it with the clear arcs at every corner and mode.

Two register bits reset one domain alone. The engine reset (``CONTROL`` bit 1)
resets the core datapath: lanes, crossbar, interpolator, the sequencer's step
state and the output FIFO. The register file, the SPI port and the parameter
bank keep their contents, and so do the state and synapse banks. The ring banks
are cleared after it. The input-port reset (``CONTROL`` bit 2) resets the
``in_clk`` side and the ``clk`` side of the input FIFO and cancels the
sequencer's count of input words still to serve in this step.

The minimum lengths are set by the logic each reset must clear. Assertion is
asynchronous everywhere, but release is synchronous, and each reset must be
low long enough that each two-flop reset synchronizer and the registered engine
reset see it at a clock edge before it is released. For ``rst_n`` that is four
cycles of ``clk`` and four of ``in_clk``, which covers two synchronizer stages
with one cycle of margin on each side. The two register resets need three
``clk`` cycles and three ``in_clk`` cycles. They are set by one SPI write frame
and cleared by another, which are at least 48 ``spi_sck`` periods (1.92 us at
25 MHz, 192 ``clk`` cycles) apart, so the minimum is met by construction. What
each reset does at the ports is given in ``doc/interface.rst``.


Test
====

The chip has three modes: ``func``, ``bist`` and ``shift``. The ``bist`` mode
runs on the functional clock with the BIST controller driving the macros' BIST
pins. In test mode
(``test_mode`` high) all registers are clocked from ``clk`` through the
``nsc_clock_mux`` wrappers of the ``in_clk`` and ``spi_sck`` domains, and the
asynchronous resets are held inactive after their synchronizers.

All flops are scan flops on four balanced chains, stitched by placement.
The scan inputs are ``in_data[3:0]`` and the scan outputs ``out_data[3:0]``,
selected in ``nsc_output_port`` while ``test_mode`` is high. Shift runs at
25 MHz with ``scan_en`` high. Clock gates are ``sg13g2_slgcp_1`` cells behind
the ``nsc_clock_gate`` wrapper, with SCE on ``scan_en`` so that gated flops
shift. Synchronizers are ``nsc_sync`` wrappers, and no chain ends on a
synchronizer's first stage.


Memory BIST
===========

The BIST controller tests all 12 macros in parallel through their BIST pins
with March C-. The ring bank is tested through both ports. One collar beside
each macro drives its BIST pins from the broadcast bus, registers the read word
at the macro and compares it there, so only a pass or fail bit travels to the
controller. The controller holds all MEN and BIST_MEN pins low in the cycle before
and the cycle after each change of BIST_EN, as the macros' datasheet requires.

March C- makes ten accesses a word, one access a cycle. Over 1,024 words that
is 10,240 cycles, and a second pass for the ring bank's other port doubles it.
With the guard cycles around BIST_EN and the wait for the last compare, BIST
takes exactly 20,493 cycles of ``clk`` (about 0.205 ms), counted from the cycle
in which the controller takes the start:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Controller state
     - Cycles
   * - before BIST_EN is raised
     - 2
   * - BIST_EN raised, before the first access
     - 2
   * - March C-, two passes of 10,240 accesses
     - 20,480
   * - after the last access, before BIST_EN falls
     - 2
   * - after BIST_EN falls
     - 2
   * - last compare through the collar flags into ``BIST_RESULT``
     - 5
   * - BIST
     - 20,493

The last March element reads zeros, so BIST leaves all macros cleared. BIST is
started only while the engine is stopped, and its use from the host is
described in ``doc/interface.rst``.


Floorplan
=========

The core's bounding box is divided into three columns and two rows of equal
cells. The plan gave about 890 x 1,000 um a cell; the floorplan stage sizes the
core from the synthesized netlist (Roskilde-NSC floorplan, Sizes), and for the
RTL of the freeze its core box is 3,334 x 2,491 um, so a cell is 1,111 x 1,246
um. The northeast cell is reserved for the bias
and temperature block of the next revision and stays empty of cells, wires and
grid below TopMetal2, so the core is an L of five cells. Lane 0 is placed
southwest, lane 1 northwest, lane 2 north-centre and lane 3 southeast. The
shared logic fills the south-centre cell, next to lanes 0, 2 and 3 and to the
output pads. Paths from lane 2 to lane 3 run around the reserved corner through
the shared cell (the core margin north and east of the corner is kept out of
routing below TopMetal1, so that they cannot run round its outside), and lane
1 reaches it through a channel along its boundary with lane 2.

In each lane cell the three macros stand in one column, in R0 or MX, with their
pins facing a logic channel. The ring accumulator sits at the ring bank's pins,
the row reader at the synapse bank's pins and the integrator between the state
and ring pins. The crossbar and the parameter buses run in channels and not over
macros, because the macros block Metal1 to Metal4.

Area budget
-----------

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - mm2
   * - 12 macros, 4 x (0.0932 + 0.2642 + 0.2640)
     - 2.49
   * - 20 um halos, 4 x (0.0377 + 0.0444 + 0.0464)
     - 0.51
   * - standard cells after clock tree and repair (estimate)
     - 0.75
   * - free area for 52% utilization, 0.75 / 0.52
     - 1.44
   * - L = macros + halos + free area
     - 4.44
   * - bounding box = L x 6/5
     - 5.33 (about 2,670 x 2,000 um)

A lane cell (0.89 mm2) holds 0.62 mm2 of macros and 0.13 mm2 of halos, which
leaves about 0.14 mm2 of free area. A lane's logic needs about 0.21 mm2 at 52%,
so about 0.07 mm2 of each lane's logic area is placed outside its cell, in the
shared cell for lanes 0, 2 and 3 and in the channel toward lane 2 for lane 1.
The four lanes' logic takes 4 x 0.21 x 0.52 = 0.44 mm2 of the 0.75 mm2 of
cells. The remaining 0.31 mm2 of shared logic needs 0.60 mm2 of free area,
which with the 0.21 mm2 from lanes 0, 2 and 3 fits within the shared cell's
0.89 mm2. The outline is reset from
the first synthesis so that the cells fill 52% of the L less macros and halos.

The synthesized design is much larger than this budget. With
``MULTIPLIERS_PER_LANE`` at 1, its smallest setting, the flat synthesis gives
93,684 standard cells without buffers on 1.43 mm2 (93,678 by the sign-off
count, which also leaves out tie cells), where about 31,000 cells and 0.75 mm2
after repair were planned. The planned figure of about 31,000 cells is
therefore corrected to the measured figure of about 94,000, and the sign-off
limits set the cell ceiling at 188,000, twice the corrected figure. The
floorplan script sizes the outline from the synthesized area, so the die grows
to about 4.0 x 3.2 mm and the L to about 6.9 mm2, with the cells at 52% of its
free area after the clock tree and repair.

The flat netlist does not tell which unit a cell belongs to, so the cells are
counted by unit in a second synthesis that keeps the hierarchy. It uses the
flow's own synthesis settings (ABC area script, Booth multipliers, memories up
to 8,192 bits mapped to logic, pads kept out of mapping), with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=100``, so every module
estimated above 100 NAND2 gates keeps its boundary. Each kept module's cells go
to the unit that contains it. The tables below are the output of
``make area-report`` at commit 42da279, whose RTL and synthesis settings are
those of commit b4151f7, and the target prints them again with the flat
synthesis beside them. Cells and areas leave out buffers, which the floorplan
stage removes, and the 81 macros and pads. The share is of the cell area of all
units. The lane units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, lane 0
     - Cells, lane 1
     - Cells, lane 2
     - Cells, lane 3
     - Area of 4 lanes, um2
     - Share
   * - integrator
     - 11,369
     - 11,390
     - 11,431
     - 11,416
     - 597,774
     - 40.0%
   * - of which multiplier
     - 3,091
     - 3,117
     - 3,117
     - 3,117
     - 130,503
     - 8.7%
   * - of which exponential table
     - 589
     - 589
     - 630
     - 589
     - 20,041
     - 1.3%
   * - row reader
     - 1,940
     - 1,940
     - 1,940
     - 1,958
     - 137,657
     - 9.2%
   * - ring accumulator
     - 1,539
     - 1,539
     - 1,539
     - 1,539
     - 120,481
     - 8.1%
   * - BIST collars
     - 465
     - 465
     - 465
     - 465
     - 26,635
     - 1.8%
   * - SRAM wrappers
     - 220
     - 220
     - 220
     - 220
     - 39,503
     - 2.6%
   * - other lane logic
     - 835
     - 844
     - 844
     - 844
     - 52,038
     - 3.5%
   * - lane total
     - 16,368
     - 16,398
     - 16,439
     - 16,442
     - 974,089
     - 65.2%

The shared units, and the totals, are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area, um2
     - Share
   * - parameter bank
     - 22,201
     - 264,352
     - 17.7%
   * - input port and FIFO
     - 3,482
     - 84,095
     - 5.6%
   * - crossbar
     - 3,398
     - 59,536
     - 4.0%
   * - interpolator
     - 3,054
     - 34,008
     - 2.3%
   * - registers
     - 2,813
     - 47,852
     - 3.2%
   * - output port
     - 491
     - 12,043
     - 0.8%
   * - sequencer
     - 438
     - 6,806
     - 0.5%
   * - SPI port
     - 244
     - 6,223
     - 0.4%
   * - BIST controller
     - 280
     - 5,171
     - 0.3%
   * - other shared logic
     - 20
     - 298
     - 0.0%
   * - four lanes
     - 65,647
     - 974,089
     - 65.2%
   * - all units
     - 102,068
     - 1,494,473
     - 100%
   * - flat synthesis
     - 93,684
     - 1,433,722
     - 95.9%

The largest units are the four integrators, with about 11,400 cells and 149,000
um2 each and 40% of the area together (about 3,100 cells of each in the
multiplier), and the parameter bank, with 22,201 cells and 17.7% of the area in
its 2,040 flip-flops and five 80-to-1 read multiplexers. The row readers
(9.2%), the ring accumulators (8.1%) and the input port (5.6%, about 70% of it
in the FIFO's flip-flops) follow, and these five units hold 81% of the area.

The units add up to 8,384 cells (8.9%) and 0.061 mm2 (4.2%) more than the flat
synthesis. The excess comes from the kept boundaries: the same hierarchical
script with no module kept (``SYNTH_MINIMUM_KEEP_SIZE`` above the size of the
design) gives 94,102 cells, 0.4% more than the flat synthesis, while keeping
only the 35 modules estimated above 4,000 gates gives 100,597. ABC maps every
kept module as a network of its own, so logic is neither shared nor removed
across module ports, and the mapping differs. The hierarchical netlist has
39,526 two- and three-input NAND gates against 26,093 and 18,629 AND-OR and
OR-AND gates against 24,802, and 97 more flip-flops. The figures of the tables
therefore give each unit's part of the design, while the flat synthesis, which
is the netlist that is placed and signed off, sets the totals.

Die and pads
------------

From the die edge inward come the 70 um seal ring offset, the 70 um bond pads,
the 180 um pad cells and a core margin of about 40 um, which is 360 um a side.
The plan gave a die of about 3.39 x 2.72 mm. The built floorplan sizes the core
from the measured cell area with the growth that the clock tree, its clock gate
copies and repair added in run8, and for the RTL of commit 642e587 its die is
4,057 x 3,219 um (13.06 mm2, within the goal of 13.1 mm2). A pad row is the die side less
640 um. The west row holds 25 pads (20 signals and 5 supplies) at 80 um, which
needs 2,000 um and sets the least die height at 2.64 mm. The 69 pads are 49
signal pads, six core VDD, six core VSS and eight I/O supply pads. The input port
is on the west side, the output port on the south side, and clock, reset, SPI
and test on the west half of the north side. The pad sites beside the reserved
corner are held for the next revision's supply. You will find the pad map and the
segment table in ``doc/floorplan.rst``.


Power grid
==========

A core ring of TopMetal1 and TopMetal2 follows the L and is fed only by the 12
core supply pads. Over logic the grid is TopMetal1 (vertical) and TopMetal2
(horizontal). Over the SRAMs it is Metal5 straps across the macros' Metal4
supply stripes, under TopMetal1, at a pitch that leaves Metal5 tracks for the
pin escapes. Metal1 rails join the straps through via stacks. Nothing is drawn
below TopMetal2 over the reserved corner.

The burst power is estimated at 0.2 to 0.3 W, mostly in the SRAMs, and is
measured on the testbench's burst run. The straps are sized for 1.25 times that
load, 0.375 W or 0.31 A at 1.2 V, which is about 52 mA a core supply pad when
shared evenly by the six pads of each rail. The static IR drop must stay under
2% of 1.2 V (24 mV) on each rail at that load, which is 1.6% at the burst
power itself. The current density must stay under 70% of the technology LEF's
DC limits in each strap, via and pad connection, and the TopMetal straps must
pass the maximum density of 70% with fill. Strap widths and pitches are derived
in Roskilde-NSC power grid.


Timing budgets
==============

All setup figures are at the slow corner (1.08 V, 125 C) and hold figures also
at the fast corner. Flop and pad delays below are taken from the kit's Liberty
at the slow corner. Clock insertion and wire delays are estimates until the
design is routed, and sign-off measures the real figures.

Core stage
----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock period
     - 10.0
   * - setup uncertainty
     - -0.3
   * - on-chip variation, 5% of about 9 ns
     - -0.45
   * - clock to output of the launching flop, loaded
     - -0.35
   * - setup of the capturing scan flop (``sg13g2_sdfrbpq_1``)
     - -0.35
   * - wire and clock skew allowance
     - -1.05
   * - logic in one stage
     - 7.5

A 24-bit add with a multiplexer takes about 2.5 ns, and each 24x24 multiplier
takes two stages. The integrator engine cannot select an operand, add five
terms and saturate in one stage. It registers the merged microcode fields of
the next bank a cycle ahead, sums its operands in carry-save form, and ends
each sum in a parallel-prefix adder. The multiplier reduces its radix-4 Booth
rows to a carry-save pair in the first stage and adds in the second. Synthesis
keeps the prefix nodes of the membrane adder and of the multiplier's final
adder, which would otherwise be mapped back into ripple chains. The SRAM read stage holds no logic. The slowest macro
output (7.4 ns for the ring and synapse banks, up to 7.5 ns at a large load,
and 5.2 ns for the state bank) with 5% variation, wire, setup and uncertainty
added comes to about 8.7 ns, which leaves a margin of about 1.3 ns. The macros' address and data setup times are negative, so the request
stage is bounded by the core stage above.

Ports
-----

Output pads are ``sg13g2_IOPadOut30mA`` with 2.5 pF on the board, which gives
3.2 ns from the core pin to the pad and a 1.5 ns edge. Input pads are
``sg13g2_IOPadIn`` at about 0.7 ns. The clock tree of the capturing domain is
estimated at 1.5 ns after its pad.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Path
     - Budget
     - Estimated margin
   * - input port, setup
     - 10 - 4.5 - 0.3 = 5.2 ns for pad and capture, plus the ``in_clk`` tree
     - about 5 ns, of which hold repair uses about 1 ns
   * - output port, setup
     - 10 - 5.0 - 0.3 = 4.7 ns for clock to output and wire, with the data pad
       and the ``out_clk`` pad matched
     - about 4 ns
   * - output port, hold
     - data must change after the ``out_clk`` edge, 0.05 ns
     - about 0.6 ns less the skew between the output registers and the
       forwarding point
   * - ``spi_mosi``, ``spi_cs_n``
     - 40 - 16 - 0.3 = 23.7 ns
     - about 24 ns
   * - ``spi_miso``, rising launch
     - 40 - 18 - 0.3 = 21.7 ns for the clock pad, tree, flop and output pad
       (about 5.8 ns)
     - about 16 ns
   * - ``spi_miso``, falling launch (rejected)
     - 20 - 18 - 0.3 = 1.7 ns against the same 5.8 ns
     - fails by about 4 ns
   * - SPI read turnaround
     - address complete at edge 9, data launched at edge 16, 7 periods
       (280 ns, 28 ``clk`` cycles)
     - about 200 ns after the ``clk`` side answers in under 7 cycles
   * - shift mode, all ports
     - 40 - 10 - 0.3 = 29.7 ns
     - more than 20 ns

The output registers sit beside the south pads and are clocked from the same
tree branch that feeds the ``out_clk`` pad, to keep the hold margin.


Sizes at a glance
=================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Limit
   * - chip cycles per neuron update at M = 1
     - 2
     - 2 (x M)
   * - events a cycle, spread traffic
     - at least 1
     - 1
   * - events into one lane a step, guaranteed
     - about 4,750
     - stated
   * - crossing to first ring write
     - 11 cycles
     - 14 cycles
   * - burst step at M = 1
     - about 5,600 cycles
     - 10,000 cycles
   * - utilization of the L's free area
     - 52%
     - 52%
   * - die
     - 3.39 x 2.72 mm planned; 4,057 x 3,219 um built (run14)
     - height at least 2.64 mm; area at most 13.1 mm2
   * - static IR drop at 1.25 x burst power
     - grid sized in Roskilde-NSC power grid
     - 24 mV a rail
