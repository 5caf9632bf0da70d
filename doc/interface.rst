======================
Roskilde-NSC interface
======================

You control Roskilde-NSC through three interfaces. A host writes the network
into the chip, sets the populations' parameters and starts and stops the engine
over SPI. The recording system streams recorded spikes into the west input
port. The chip streams its model spikes and a step marker out of the south
output port to the stimulator. This document gives what is seen at the ports
and registers, enough to verify the chip from. The architecture behind it is in
the Roskilde-NSC specification and the number formats in Neuron numerics.


Ports
=====

Inputs use ``sg13g2_IOPadIn`` pads and outputs
``sg13g2_IOPadOut30mA`` pads. The board load on each output is 2.5 pF, which
the pad map states as a receiver or buffer placed next to the die.

.. list-table::
   :header-rows: 1
   :widths: 20 7 12 29 32

   * - Port
     - Dir
     - Side
     - Timing
     - Function
   * - ``clk``
     - in
     - north
     - 100 MHz
     - core clock
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - chip reset, active low
   * - ``in_clk``
     - in
     - west
     - 100 MHz, asynchronous to ``clk``
     - input port clock from the recording system
   * - ``in_valid``, ``in_data[17:0]``
     - in
     - west
     - 4.5 ns maximum input delay on ``in_clk``
     - one input word in each ``in_clk`` cycle with ``in_valid`` high
   * - ``out_clk``
     - out
     - south
     - ``clk`` forwarded
     - clock for the output port
   * - ``out_valid``, ``out_step``, ``out_data[17:0]``
     - out
     - south
     - 5.0 ns output delay on ``out_clk``
     - one spike word in each cycle with ``out_valid`` high, step marker
   * - ``spi_sck``
     - in
     - north
     - up to 25 MHz, asynchronous
     - SPI clock
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - 16 ns input delay on ``spi_sck``
     - SPI select and data in
   * - ``spi_miso``
     - out
     - north
     - 18 ns output delay on ``spi_sck``
     - SPI data out
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - static in each mode
     - test mode and scan shift enable

All port timing is given against the rising edge of the named clock. Both
minimum delays are 0 ns. In test mode ``in_data[3:0]`` are the four scan inputs
and ``out_data[3:0]`` the four scan outputs, and in scan shift all ports are
timed against ``clk`` at 25 MHz with 10 ns input and output delays. Hold
``test_mode`` and ``scan_en`` low in normal operation.

The output port's margins against ``out_clk`` at its pads, into the 2.5 pF
board load, were measured on run16 by ``make port-margins`` with so26's
sign-off extraction. run16 is not signed off, since so26 finds setup and
hold misses inside the core (see
Integrating Roskilde-NSC, section Port timing at the pads).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``out_valid``, ``out_step``, ``out_data[17:0]``
     - slow corner
     - fast corner
   * - setup against the 5.0 ns output delay
     - +2.181 ns (``out_data[12]``)
     - +3.652 ns (``out_data[12]``)
   * - hold against the 0 ns minimum output delay
     - +0.889 ns (``out_data[16]``)
     - +0.109 ns (``out_data[16]``)

On that database a receiver at the pins could therefore need up to 7.18 ns of
setup before the next rising ``out_clk`` edge (the 5.0 ns budget and the slow
corner's margin) and up to 0.109 ns of hold time (the fast corner's margin).
Design the board to the specification's 5.0 ns and 0 ns budgets, not to these
margins. The integration guide gives the margins of every port.


Event words
===========

Both spike ports carry 18-bit words {``neuron[9:0]``, ``time[7:0]``}. The
neuron index holds the lane in ``neuron[9:8]`` and the neuron within the lane in
``neuron[7:0]``. The time is the spike's position within its step in 1/256 of a
step, so 0 is the start of the step.

On the output port a word is a crossing of a model neuron. A word belongs to the
step that the last ``out_step`` marked, and every word of step s leaves before
the ``out_step`` of step s+1. Words of one step leave in the order in which the
crossings were found, which is not the order of their times.

On the input port a word is a recorded spike while the engine runs and
``load_enable`` is clear. Its ``neuron`` field names the synapse row that is read
(row ``neuron[7:0]`` in lane ``neuron[9:8]``) and its ``time`` field stands in
for a crossing time. The same port carries bulk-load words while
``load_enable`` is set (see Bulk load).


SPI frames
==========

A frame is 48 rising edges of ``spi_sck`` while ``spi_cs_n`` is low, most
significant bit first. The chip samples ``spi_mosi`` and launches ``spi_miso``
on the rising edge, and you sample ``spi_miso`` on the following rising edge.
Edge n samples frame bit 48 - n.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Edges
     - Content
   * - 47
     - 1
     - 1 for a read, 0 for a write
   * - 46 to 39
     - 2 to 9
     - register address
   * - 38 to 32
     - 10 to 16
     - turnaround, ignored
   * - 31 to 0
     - 17 to 48
     - write data on ``spi_mosi``, or read data on ``spi_miso``

In a read frame the chip launches data bit 31 on edge 16 and bit 0 on edge 47,
and you sample them on edges 17 to 48. Outside those bits, and in write
frames, ``spi_miso`` is low. A write takes effect in the registers within
5 ``clk`` cycles after edge 48. Writes of ``STEP_PERIOD`` and ``run`` reach
the step sequence later, as given in Steps and out_step and in Stopping. You
may raise ``spi_cs_n`` right after edge 48, and it must stay high for at least
one ``spi_sck`` period between frames. ``spi_sck`` may rest high or low between
frames. A frame that ``spi_cs_n`` ends before edge 48 writes nothing. Edges
after the 48th are ignored.


Registers
=========

Addresses are 8 bits and data 32 bits. Reads of unlisted addresses and of
unused bits return zero, and writes to them are ignored. All registers return
to its reset value on ``rst_n`` only. The engine reset and the input-port reset
leave the registers as they are.

.. list-table::
   :header-rows: 1
   :widths: 9 23 13 14 41

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - ro
     - 0x4E534301
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - rw
     - 0
     - engine control bits, table below
   * - 0x02
     - ``STATUS``
     - ro, w1c
     - 0x00000002
     - status bits, table below (``clear_busy`` is set while the power-up
       clear runs)
   * - 0x03
     - ``STEP_PERIOD``
     - rw
     - 10000
     - [15:0] minimum step length in ``clk`` cycles
   * - 0x04
     - ``STEP_COUNT``
     - ro
     - 0
     - [31:0] steps completed
   * - 0x05
     - ``OVERRUN_COUNT``
     - ro, write clears
     - 0
     - [15:0] steps that ended after ``STEP_PERIOD``, stops at 0xFFFF
   * - 0x06
     - ``INPUT_DROP_COUNT``
     - ro, write clears
     - 0
     - [15:0] input words dropped because the input FIFO was full, stops at
       0xFFFF
   * - 0x07
     - ``BIST_RESULT``
     - ro
     - 0
     - [11:0] fail bit of each macro, [12] done
   * - 0x08
     - ``SRAM_ADDRESS``
     - rw
     - 0
     - [9:0] word address, [13:12] bank, [17:16] lane
   * - 0x09
     - ``SRAM_DATA_LOW``
     - rw
     - 0
     - [31:0] low half of the SRAM word
   * - 0x0A
     - ``SRAM_DATA_HIGH``
     - rw
     - 0
     - [31:0] high half, a write commits {HIGH, LOW} to the SRAM
   * - 0x0B
     - ``SRAM_READ``
     - wo
     - none
     - a write of any value reads the SRAM word into ``SRAM_DATA_LOW`` and
       ``SRAM_DATA_HIGH``
   * - 0x0C
     - ``LAST_STEP_CYCLES``
     - ro
     - 0
     - [15:0] length of the last completed step in ``clk`` cycles, stops at
       0xFFFF
   * - 0x0D
     - ``EVENT_COUNT``
     - ro, write clears
     - 0
     - [31:0] events accepted by the four ring accumulators, a write clears
       0x0D to 0x11
   * - 0x0E
     - ``DELIVERY_BUSY_CYCLES``
     - ro
     - 0
     - [31:0] cycles in which a row reader, the crossbar or an accumulator
       holds work. The integrator's ring read-and-clear counts as accumulator
       work
   * - 0x0F
     - ``UPDATE_COUNT``
     - ro
     - 0
     - [31:0] normal neuron updates completed in all lanes
   * - 0x10
     - ``INTEGRATE_CYCLES``
     - ro
     - 0
     - [31:0] the four lanes' cycles with a multiply of a normal update, summed
       and divided by four, rest-of-step slots excluded. At M = 1 a lane
       spends 8 such cycles on an update, so ``INTEGRATE_CYCLES`` /
       ``UPDATE_COUNT`` is 2. At M = 2 a lane cycle counts when either
       multiplier does such a multiply, and the ratio lies between 1 (no
       crossings) and 2
   * - 0x11
     - ``CROSSING_LATENCY``
     - ro
     - 0
     - [7:0] cycles from the last crossing found while the delivery path was
       idle to the first ring write of one of its events. The path is idle
       while no row reader, crossbar or accumulator holds work, ring clears
       included. A crossing that finds the path busy is not measured, so at
       M = 2 the register can keep its last value
   * - 0x12
     - ``CONFIG``
     - ro
     - M
     - [1:0] ``MULTIPLIERS_PER_LANE``
   * - 0x80 + 16 p + i
     - ``PARAM[p][i]``
     - rw
     - 0
     - [23:0] parameter i (0 to 9) of population p (0 to 7), indexes 10 to 15
       read zero

The parameter map of each model is given in ``doc/numerics.rst``.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Function
   * - 0
     - ``run``
     - 1 runs the engine, 0 stops it at a step boundary (see Stopping)
   * - 1
     - ``engine_reset``
     - 1 holds the engine in reset
   * - 2
     - ``input_reset``
     - 1 holds the input port in reset
   * - 3
     - ``load_enable``
     - 1 turns input words into bulk-load words
   * - 4
     - ``bist_start``
     - a write of 1 starts BIST, reads zero

A write of ``CONTROL`` sets all five bits, so write the full value each time.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 22 12 58

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - ``running``
     - ro
     - the engine is stepping
   * - 1
     - ``clear_busy``
     - ro
     - a memory clear is in progress
   * - 2
     - ``bist_busy``
     - ro
     - BIST is in progress
   * - 3
     - ``bist_done``
     - ro
     - BIST has finished, until the next start
   * - 8
     - ``sram_access_error``
     - w1c
     - an SRAM access or a load word was refused
   * - 9
     - ``bist_start_error``
     - w1c
     - a BIST start was refused
   * - 10
     - ``input_overflow``
     - w1c
     - an input word was dropped
   * - 11
     - ``ring_saturated``
     - w1c
     - a ring slot add saturated
   * - 12
     - ``output_overflow``
     - w1c
     - a crossing word was lost because the output FIFO was full

A sticky bit that is set by the hardware in the same cycle as your write of 1
stays set.

Counters count events of all lanes in the cycle in which they happen. A write
that clears a counter wins over a count in the same cycle.


Running the engine
==================

After ``rst_n`` the chip clears all 12 macros in 1,024 cycles. Wait until
``clear_busy`` is low, load the network and the parameters with the engine
stopped, then set ``run``. The first ``out_step`` comes within 10 ``clk``
cycles after edge 48 of the write, once no clear and no BIST is in progress.
``STATUS.running`` is high while the engine steps.

Steps and out_step
------------------

``out_step`` is high for one cycle, the first cycle of each step, and the
``STEP_COUNT`` register counts completed steps. A step lasts ``STEP_PERIOD``
cycles unless its work takes longer. In that case it ends when the drain is
done, the next ``out_step`` comes late, ``OVERRUN_COUNT`` is incremented and
``LAST_STEP_CYCLES`` shows the length. A step is not shorter than the
``STEP_PERIOD`` that applies to it.

A new ``STEP_PERIOD`` applies to the step in progress as well. The sequencer
decides each step boundary 4 cycles before its ``out_step``. A
``STEP_PERIOD`` whose edge 48 comes at least 9 ``clk`` cycles before an
``out_step`` applies to the step that this ``out_step`` ends, and a later one
applies at that boundary or the next. A step that has already run longer than
a newly written ``STEP_PERIOD`` ends at its next boundary and counts as an
overrun.

The engine handles about 4,750 events into one lane in a 10,000-cycle step
without overrun (derived in the specification, section Throughput and
latency).

Place each population's neurons at consecutive addresses of a lane, because a
change of population from one neuron to the next costs 23 cycles at M = 1. If
populations alternate from neuron to neuron, a step without crossings lasts
7,945 cycles and still fits a ``STEP_PERIOD`` of 10,000 (0.1 ms), but each
crossing adds about 30 cycles in its lane. A step in which every neuron crosses
then lasts 15,628 cycles, and ``OVERRUN_COUNT`` counts it (derived in the
specification, section Neuron update pipeline).

Stopping
--------

A write of ``run`` = 0 stops the engine at a step boundary, and ``running``
falls there. If its edge 48 comes at least 10 ``clk`` cycles before the cycle
in which the next ``out_step`` would come, the engine stops at that boundary
and that ``out_step`` does not come. A later write stops it at that boundary or
the next. A ``run`` bit that is cleared and set again before the boundary has
no effect. The step in progress is completed, with all its events written.
Input words still waiting in the FIFO at the stop boundary are flushed.

The step slot advances at every step boundary, the stop boundary included, and
continues when ``run`` is set again. Only ``rst_n`` and the engine reset
return it to 0.

Recorded input
--------------

A recorded spike of step s is replayed exactly two steps later, in step s+2 at
its own time, if you send the words of the spikes of step s
during step s+1, starting after the ``out_step`` that begins step s+1 and
ending at least 16 ``clk`` cycles before the next ``out_step``. Because no
step is shorter than ``STEP_PERIOD``, you can close your window
``STEP_PERIOD`` minus 16 cycles after the ``out_step`` without watching for the
next one.

The chip serves, during each step, the words that it held at the start
of that step. A word presented in the last 16 cycles before an ``out_step``
may be served in either of the two following steps. The 16 cycles cover the
capture and write on ``in_clk``, the pointer synchronizer and the fill register
on ``clk`` (about 7 cycles) with margin. Words presented before the first
``out_step`` after you set ``run`` are discarded. At most 32 words a step are
supported. The input FIFO holds 64 words, and a word that arrives while it is
full is dropped, counted in ``INPUT_DROP_COUNT`` and flagged in
``input_overflow``. Words that arrive while the engine is stopped and
``load_enable`` is clear are discarded without being counted.


Host access to the SRAMs
========================

The SRAMs can be reached only while the engine is stopped: ``run`` clear,
``running`` low, no clear or BIST in progress, and no engine reset. Any other
access is refused, sets ``sram_access_error`` and changes nothing, neither the
SRAM nor ``SRAM_ADDRESS`` nor the data registers. Writes of ``SRAM_ADDRESS``
and ``SRAM_DATA_LOW`` are never refused.

``SRAM_ADDRESS`` selects the lane in [17:16], the bank in [13:12] (0 state,
1 ring, 2 synapse) and the word in [9:0]. The state bank has words 0 to 255,
and the ring and synapse banks 0 to 1,023. Keep the word address of the state
bank below 256. The word address advances by one
after each window write, window read and bulk-load word, and wraps from 1,023
to 0 in the same lane and bank. A write of ``SRAM_ADDRESS`` in the same cycle
as an advance wins. The word formats are given in the specification, section
Memories and word formats.

SPI window
----------

To write a word, set ``SRAM_ADDRESS``, write ``SRAM_DATA_LOW`` and then
``SRAM_DATA_HIGH``. The write of ``SRAM_DATA_HIGH`` commits {HIGH, LOW}. For the
32-bit ring bank only ``SRAM_DATA_LOW`` is stored, but the write of
``SRAM_DATA_HIGH`` is still what commits it.

To read a word, write any value to ``SRAM_READ``. The word is in
``SRAM_DATA_LOW`` and ``SRAM_DATA_HIGH`` within 5 ``clk`` cycles, long before
your next frame can read it. For the ring bank use ``SRAM_DATA_LOW`` only.

The window is refused while ``load_enable`` is set, so the window and bulk load
cannot meet on the SRAM bus or the address counter.

Bulk load
---------

Bulk load writes the network at the rate of the input port. With the engine
stopped, set ``SRAM_ADDRESS`` to the first word, then write ``CONTROL`` with
``load_enable`` set. Every input word is then a load part
{``part[1:0]``, ``data[15:0]``}, and part p carries bits [16p+15:16p] of the
SRAM word. A 64-bit word of the state or synapse bank takes parts 0, 1, 2 and
3, and part 3 writes the word and advances the address. A ring word takes parts
0 and 1, and part 1 writes it. Send the parts of each word in ascending order.
A writing part uses the latest value received for each of the lower parts.
While the engine runs, ``load_enable`` has no effect and input words stay
recorded spikes.

A load of one lane takes 4 x 256 state parts and 4 x 1,024 synapse parts, which
is 5,120 input cycles. Read ``INPUT_DROP_COUNT`` after a load, because a
dropped part corrupts the rest of the load. Clear ``load_enable`` to finish. The
input FIFO is flushed when ``load_enable`` clears while the engine is stopped,
so do that only after the last part has been written, for example once
``SRAM_ADDRESS`` reads the address after the last word. A load part that arrives while SRAM access is not allowed is
lost and sets ``sram_access_error``.


Memory BIST
===========

To run BIST, write ``CONTROL`` with ``bist_start`` = 1 and ``run`` = 0 while
``running``, ``clear_busy`` and ``bist_busy`` are low. ``bist_busy`` rises one
cycle after the write takes effect and stays high for exactly 20,493 cycles
(derived in the specification, section Memory BIST), and ``bist_done`` rises in
the cycle in which it falls. ``BIST_RESULT`` then holds one fail bit a macro at
index 3 x lane + bank (bank 0 state, 1 ring, 2 synapse), and its bit 12 mirrors
``bist_done``.

A start written while the engine runs, while it is stopping, while a clear or
BIST is in progress, or together with ``run`` = 1 is refused and sets
``bist_start_error``. If you set ``run`` while BIST is in progress, the engine
starts its first step after BIST ends. Its ``out_step`` then comes exactly
20,494 cycles later than the first ``out_step`` after a write of ``run`` alone
to the stopped engine, timed like the start write: the 20,493 cycles of BIST
and the one cycle in which the start reaches the controller. SRAM access is
refused during BIST. BIST leaves all macros cleared, so load the network again
afterwards.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Reset
     - Resets
     - Minimum length
     - Ports during the reset
   * - ``rst_n`` low
     - the whole chip, in all domains
     - 4 ``clk`` cycles and 4 ``in_clk`` cycles
     - input words are ignored, ``out_valid``, ``out_step`` and
       ``out_data`` are low, ``out_clk`` keeps running with ``clk``, SPI
       frames are ignored and ``spi_miso`` is low
   * - ``CONTROL.engine_reset``
     - lanes, crossbar, interpolator, sequencer step state, output FIFO
     - 3 ``clk`` cycles
     - ``out_valid`` and ``out_step`` are low, input words are discarded,
       SRAM access is refused, registers work normally
   * - ``CONTROL.input_reset``
     - ``in_clk`` side of the input port and the ``clk`` side of the input
       FIFO
     - 3 ``clk`` and 3 ``in_clk`` cycles
     - input words are ignored without being counted, the other ports work
       normally
   * - ``spi_cs_n`` high
     - SPI frame-open mark (the next frame's first edge restarts the bit
       counter)
     - one ``spi_sck`` period
     - ``spi_miso`` is low

The two register resets are set by one write of ``CONTROL`` and released by a
later one, so they always last more than their minimum.

Before the first ``rst_n``
--------------------------

The registers power up in random states. From power-up until ``rst_n`` first
falls, ``out_valid``, ``out_step`` and ``out_data`` can take any value in any
cycle, so the stimulator must ignore the port until then. ``out_clk`` follows
``clk`` from power-up, whether or not the chip is in reset. The output
registers are reset asynchronously, so when ``rst_n`` falls, ``out_valid``,
``out_step`` and ``out_data`` go low without waiting for a ``clk`` edge. They
stay low until the first step starts, and ``out_data`` stays zero until the
first spike word.

After ``rst_n``
---------------

The ``clk`` side leaves reset within 3 ``clk`` cycles after ``rst_n`` rises,
and the ``in_clk`` side within 3 ``in_clk`` cycles. A frame whose first
``spi_sck`` edge comes after ``rst_n`` has risen is served. A frame in progress
when ``rst_n`` falls is lost. The power-up clear of all 12 macros then runs for
1,024 cycles with ``clear_busy`` set, and the engine is stopped because ``run``
is 0. If the recording system does not drive ``in_clk`` during the reset, the
``in_clk`` side is still cleared, because assertion is asynchronous, and it
leaves reset 3 ``in_clk`` cycles after ``in_clk`` starts.

After an engine reset
---------------------

The state and synapse banks keep their contents. Neurons already updated in
the step that the reset cut short hold their new state, and the rest hold their
old one. Events in flight and crossing words in the output FIFO are lost.
Words waiting in the input FIFO are lost too. The step slot returns to 0. When
``engine_reset`` is cleared, the four ring banks are cleared in 1,024 cycles
with ``clear_busy`` set. An engine reset does not stop BIST, and the ring
clear after it waits until BIST has ended. If ``run`` is still set, the first
step starts when that clear ends. Clear ``run`` before the engine reset if you
want the engine to stay stopped.

After an input-port reset
-------------------------

The words in the FIFO are lost, and the count of words still to serve in the
current step is cancelled, so the step ends normally once the words already
taken are delivered. The input port accepts words presented more than
5 ``clk`` cycles and 3 ``in_clk`` cycles after the last ``spi_sck`` edge of the
frame that clears ``input_reset``.

Resets together
---------------

The resets are independent, and any combination can overlap in any order.
``rst_n`` overrides the others and returns both register bits to 0. With both
register resets set, each behaves as alone, and the chip leaves each one as
described above.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two to four updates of one ring word in flight at once (1, 2 or 3
       cycles apart, same or opposite halves)
     - each read takes the newest in-flight value of the whole word, so the
       result equals the updates applied one after the other in the order in
       which the accumulator took them
   * - read and write of the same ring word on port B and port A in one cycle
     - the read takes the word being written, never the macro output
   * - integrator clear against an event
     - an event never targets the slot being cleared, because both of its
       slots are one to seven steps ahead. A clear and an event on the two
       halves of one word both take effect. Every event of step s is written
       before step s+1 starts, so each clear returns all currents that were
       sent to its slot
   * - several events into one ring slot
     - the order is free. A slot that never saturates holds the exact sum in
       any order
   * - ring slot saturation
     - each add saturates to -32,768 or 32,767 and sets ``ring_saturated``.
       Once a slot has saturated, the order is free and its final value can
       depend on it
   * - several sources into one target lane in one cycle
     - round robin among the sources, no event lost
   * - several lanes requesting the interpolator in one cycle
     - round robin, one request taken a cycle, results in request order for
       each lane
   * - host SRAM access while the engine runs or is stopping, or during a
       clear, BIST or engine reset
     - refused, ``sram_access_error`` set, nothing changed
   * - SPI window access while ``load_enable`` is set
     - refused, ``sram_access_error`` set
   * - BIST start while the engine runs or is stopping, during a clear or
       BIST, or with ``run`` = 1
     - refused, ``bist_start_error`` set
   * - ``run`` set during BIST
     - the first step starts after BIST ends
   * - parameter write while the engine runs
     - accepted and used from the next cycle, so one step can use both the
       old and the new value. Write parameters while the engine is stopped
   * - input word while the FIFO is full
     - dropped, ``INPUT_DROP_COUNT`` incremented, ``input_overflow`` set. The
       full flag reaches the ``in_clk`` side through two synchronizer stages,
       so a word can be dropped while up to three entries have just been freed
   * - input word while the engine is stopped and ``load_enable`` is clear
     - discarded, not counted
   * - engine stopped with words waiting in the input FIFO
     - the FIFO is flushed at the stop boundary
   * - ``load_enable`` cleared with parts waiting
     - the FIFO is flushed when ``load_enable`` clears while the engine is
       stopped
   * - input-port reset in mid-step
     - the remaining word count is cancelled and the step ends normally
   * - synapse with a delay code outside 8 to 48, or weight 0
     - empty entry, no event
   * - step work longer than ``STEP_PERIOD``
     - the step waits for the drain, ``out_step`` marks the actual start,
       ``OVERRUN_COUNT`` is incremented, no current is lost
   * - crossing word while the output FIFO is full
     - does not occur. The output FIFO holds 4 words, takes at most one entry
       a cycle and sends one a cycle, so it never fills and
       ``output_overflow`` stays clear
   * - hardware set and a write of 1 to a sticky ``STATUS`` bit in one cycle
     - the bit stays set
   * - counter clear and count in one cycle
     - the clear wins
   * - write of ``SRAM_ADDRESS`` and an address advance in one cycle
     - the write wins
