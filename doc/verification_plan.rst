==============================
Roskilde-NSC verification plan
==============================

Roskilde-NSC is verified from its ports by one self-checking testbench,
``roskilde_nsc_tb``, with eleven runs selected by ``+test=<run>``. Each run
loads a network that the reference model has simulated, runs it, and compares
the output words, state words, ring words and counters with the model before
its own directed checks. The sign-off command runs the bench on the RTL
(check ``bench``), on the synthesized and final netlists from three random
power-up states and from all ones (``gatesim``), with coverage
(``coverage``) and against mutants (``mutants``). A second bench,
``roskilde_nsc_bist_fault_tb``, binds stuck read bits into the SRAM models.
Sign-off runs it in the coverage and mutant checks only. A third,
``roskilde_nsc_flush_tb``, runs the ``input`` run with a probe on the input
FIFO's Gray read pointer, which fails when the pointer changes in more than one
bit between two ``clk`` edges. It reaches inside the design, so it runs on the
RTL alone, in the coverage and mutant checks. On the final netlist
the BIST simulation's fault sweep plants a stuck read bit in each of the 12
macros in turn and requires that macro alone to fail, and the four-state reset
simulation runs on the final netlist as well as on the RTL.

This plan maps every reset requirement, every finding of the design review and
every throughput figure to the run or check that covers it. The networks of
the runs are described in Bench cases.

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Directed checks after the network run
   * - ``workload``
     - update and event rates, ``CONFIG``, length of the stopping step
   * - ``burst``
     - length and counters of the step in which every neuron crosses
   * - ``latency``
     - ``CROSSING_LATENCY`` of one lone crossing
   * - ``bist``
     - refused starts, BIST clears every macro, exact BIST length
   * - ``resets``
     - every reset alone, together, in mid-traffic, at its minimum length and
       across clock crossings, with the ports refusing transfers
   * - ``ring``
     - forwarding distances, straddles, saturation, empty delay codes
   * - ``input``
     - input timing window, FIFO depth, flushes, input-port reset in mid-step,
       40 waiting words flushed at the stop boundary and at an engine reset
       with later words discarded uncounted, 80,000 words in consecutive
       ``in_clk`` cycles at 9.990 ns into the stopped engine with no drop
       counted
   * - ``spi``
     - register map, frame lengths, SRAM window, refused host access, writes
       of the read-only counters ignored, a refused commit in each refusal
       state changing nothing
   * - ``overrun``
     - convergent traffic into one lane, ``LAST_STEP_CYCLES`` of every step
   * - ``numeric``
     - every exponential table entry, a crossing exactly on ``vpeak``,
       saturation in both directions
   * - ``populations``
     - step lengths with populations alternating from neuron to neuron
   * - ``bist_faults`` (second bench)
     - six BISTs with stuck read bits, each macro planted in two of them and
       no two macros in the same two, and every ``BIST_RESULT`` must flag
       exactly the planted macros


Resets
======

The resets and their minimum lengths are given in the specification, section
Resets, and their effect at the ports in the interface document, section
Resets. The resets are ``rst_n``, ``CONTROL.engine_reset``,
``CONTROL.input_reset`` and ``spi_cs_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requirement
     - Covered by
   * - each reset alone
     - ``resets``: ``rst_n`` pulses, the engine reset in step 1 and during
       delivery, the input-port reset around bulk-load words. ``input``: the
       input-port reset in step 6. ``spi`` and ``resets``: frames cut by
       ``spi_cs_n`` after 47 edges
   * - each reset in mid-traffic
     - ``resets``: ``rst_n`` at a random point of a step with recorded words
       streaming and 30 edges into a write frame, the engine reset aimed into
       step 1 while its events cross (``EVENT_COUNT`` proves that the reset
       cut them), the engine and input-port resets together at a random point
       with words streaming, and a frame cut by ``spi_cs_n`` while the engine
       runs. ``input``: the input-port reset while the step's words are served
   * - behaviour after a reset in mid-traffic
     - ``resets``: after the delivery reset the ring reads zero, and steps 0
       and 1 run again from the reloaded state words must give the model's
       output words, ``EVENT_COUNT`` and step lengths, with no overrun
   * - an access in the first cycle after each reset ends
     - ``resets``: an input word and an ``ID`` read right after ``rst_n``
       rises, an SRAM read in the frame after the engine reset is cleared
       (refused during the ring clear, else zero), a load word 5 ``clk`` and
       3 ``in_clk`` cycles after the frame that clears the input-port reset.
       ``spi``: frames one ``spi_sck`` period after ``spi_cs_n`` rises
   * - each reset at its minimum length
     - ``resets``: ``rst_n`` for four cycles of the slower clock in every
       pulse after the first, the register resets set and cleared by
       consecutive frames, ``spi_cs_n`` high for exactly one ``spi_sck``
       period between consecutive frames of every run
   * - resets together
     - ``resets``: the engine and input-port resets together in mid-traffic,
       and a minimum ``rst_n`` over both register resets, which returns both
       bits to 0
   * - from a random start state
     - ``resets``: reset points drawn at random within a step. ``gatesim``:
       every run from three random power-up states and from all ones on both
       netlists, and the gate-level sweep of the ``resets`` run from 20
       power-up states
   * - in each cycle of a transfer between clocks
     - ``resets``: a minimum ``rst_n`` in each of 6 ``clk`` cycles after an
       SPI write frame, in each of 8 cycles after edge 9 of an SPI read frame
       and in each of 6 cycles after a bulk-load word, and the input-port
       reset in each of 8 ``in_clk`` cycles around a bulk-load word. The
       engine reset acts in ``clk`` alone and no crossing ends in the logic
       that it resets, so it has no such case
   * - no port accepts a transfer while the logic behind it is in reset
     - all runs: the output port is checked low 1 ns after every fall of
       ``rst_n`` and in every cycle of it, and ``spi_miso`` at every
       ``spi_sck`` edge during ``rst_n``. ``resets``: a write frame, a read
       frame (which returns zero) and 80 input words during a held ``rst_n``
       change nothing and count nothing, 72 load parts during a held
       input-port reset load and count nothing, and during a held engine
       reset the output port stays quiet, an SRAM write is refused and
       recorded words are not served, and the output port stays quiet
       during every engine reset
   * - output port from power-up until reset
     - all runs: ``out_clk`` is counted against ``clk`` from power-up, and
       the port is judged from the first fall of ``rst_n`` on, as the
       interface document specifies


Design review
=============

The findings are listed in the Roskilde-NSC design review.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Id
     - Covered by
   * - R1
     - ``input``: recorded words in every phase of a step and in the last
       cycles of the served window, compared with the model's ring and
       output words
   * - R2
     - ``ring``: updates of one ring word one, two and three cycles apart.
       Ring accumulator unit bench
   * - R3
     - ``workload``: at most one delivery busy cycle an event for spread
       traffic. Crossbar unit bench
   * - R4
     - ``burst``: the burst step within 10,000 cycles. Integrator unit bench
       against the model on crossing neurons
   * - R5
     - ``overrun``: no current lost, ``OVERRUN_COUNT`` set,
       ``LAST_STEP_CYCLES`` equal to the spacing of the ``out_step`` marks
   * - R6
     - ``spi``: every frame type at 25 MHz with ``spi_cs_n`` raised 1 ns
       after the last edge. SPI unit bench. The SPI clear-path check
       (``make spi-clear``) times the clear from ``spi_cs_n`` through the
       clear arcs against the capture at every mode and corner on the
       sign-off extraction, and fails on a planted early ``spi_cs_n``
   * - R7
     - ``resets``: engine resets in step 1 and during delivery, with the ring
       cleared and the registers, parameters, state and synapse words kept.
       ``spi``: refused SRAM access while the engine runs
   * - R8
     - sign-off checks ``electrical`` and ``sdc`` in every mode
   * - R9
     - ``bist``: starts refused while the engine runs and while it stops,
       every macro cleared, the exact length. ``bist_faults``: each macro's
       fail bit. BIST unit bench (no MEN around a change of BIST_EN). BIST
       simulation on the final netlist, and its fault sweep, in which each
       macro with a stuck read bit fails alone
   * - R10
     - ``ring``: delay codes 0, 7, 49 and 63 give no event
   * - R11, R12, R13
     - floorplan check on the placed and final databases (pad sides and
       order, utilization, keep-outs)
   * - S1
     - ``ring``: a read meeting a write of the other half of its word.
       Ring accumulator unit bench
   * - S2
     - ``input``: words of one step sent early and late in the next step,
       replayed at one latency
   * - S3
     - ``input``: words while stopped, a clear of ``load_enable`` while parts
       cross into ``clk``, the flush at the stop boundary
   * - S4
     - ``input``: the input-port reset while the step's words are served.
       ``resets``: the engine and input-port resets together and the
       input-port reset around bulk-load words
   * - S5
     - ``ring``: saturating slots and the sticky ``ring_saturated`` bit
   * - S6
     - ``overrun``: equal delays into one lane, so every event straddles two
       ring words


Throughput and timing figures
=============================

The figures are given in the specification, sections Throughput and latency,
Neuron update pipeline, Memory BIST and Sizes at a glance. A run prints each
measured figure as a ``FIGURE`` line, which sign-off reports as
``bench_<name>``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Specified
     - Run and check
   * - chip cycles a neuron update
     - 2 at M = 1
     - ``workload``: ``INTEGRATE_CYCLES`` / ``UPDATE_COUNT`` at most 2/M
       (``cycles_per_update``)
   * - events a cycle, spread traffic
     - at least 1
     - ``workload``: at most one delivery busy cycle an event, with delivery
       busy for at least half of the steps (``cycles_per_event``)
   * - crossing to first ring write
     - at most 14 cycles
     - ``latency``: ``CROSSING_LATENCY`` from 1 to 14
       (``crossing_latency_cycles``)
   * - burst step at M = 1
     - at most 10,000 cycles
     - ``burst``: ``LAST_STEP_CYCLES`` of the burst step
       (``burst_step_cycles``)
   * - events into one lane a step
     - about 4,750, 0.5 a cycle
     - ``overrun``: one-lane traffic with equal delays overruns and loses no
       current. The figure itself is not measured
   * - step length
     - ``STEP_PERIOD``, never shorter
     - every run: a step shorter than its period fails. ``workload``:
       ``LAST_STEP_CYCLES`` of the stopping step. ``overrun``: every step's
       ``LAST_STEP_CYCLES``
   * - step with alternating populations
     - 7,945 cycles quiet, 15,628 with every neuron crossing
     - ``populations``: both lengths exactly, the quiet one within a
       10,000-cycle period and the burst one counted in ``OVERRUN_COUNT``
       (``alternating_step_cycles``, ``alternating_burst_step_cycles``)
   * - BIST length
     - 20,493 cycles
     - ``bist``: exactly, from the first ``out_step`` of a run set during a
       second BIST against that of the network run (``bist_cycles``)
   * - recorded words a step, input FIFO
     - 32 a step, 64 words
     - ``workload``: 32 words in one step. ``input``: 80 words into the FIFO
       from two pointer positions, 16 dropped and counted
   * - memory clears
     - 1,024 cycles
     - every run: ``clear_busy`` falls within 100 us. The length itself is
       not measured


Known gaps
==========

The output FIFO's overflow flag, the output port's marker branch, the
parameter bank's last ``else``, the BIST controller's default state and the
sequencer's step length above 65,535 cycles are never reached by any run.
Three mutants survive or are set aside: the synapse wrapper's read capture
stuck enabled and the ``!fraction_load`` term of a bank's hold cannot change
an output under the kit's SRAM model and the integrator's order of crossings,
and the lost reset of the sequencer's ``crossbar_empty_q`` cannot either,
because the engine cannot start a step before the memory clear that every
reset starts has ended. The mutant check proves the last one equivalent when
its proof ends in time.
