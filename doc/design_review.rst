============================
Roskilde-NSC design review
============================

The plan was reviewed against the Roskilde-NSC requirements before design work
started, by reviewers who had no part in it. They worked concrete cases
through the plan and reported only faults that they could show. A second review
of the revised plan found six more cases (S1 to S6). All findings below were
accepted, and the plan and the Roskilde-NSC specification carry the fix.

The last column names what covers each case: a run of the top-level testbench
(``workload``, ``burst``, ``latency``, ``bist``, ``resets``, ``ring``,
``input``, ``spi``, ``overrun``), a unit test under ``tests/unit/``, the
floorplan check ``scripts/check_floorplan.py``, or a sign-off check by name.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A recorded spike taken from the input FIFO in the last cycles of step
       s with delay 1.0 writes its slot early in step s+1, after the
       integrator has read and cleared that slot for the first neurons. The
       current is lost or applied eight steps late, because the drain sat
       after integration and not at the step boundary.
     - serious
     - A word that arrives in step s is a source of step s+1 at its time
       field. The sequencer notes the FIFO fill at each step start, and a step
       advances only when both the timer and the drain are done.
     - ``input`` run, with words in the last cycles of a step and in every
       phase of a step
   * - R2
     - Two updates of one ring word three cycles apart, with an update of
       another word between them. The second reads before the first writes,
       and only a same-cycle collision was forwarded, so the first current is
       lost.
     - serious
     - Each port-B read is compared with all three updates in flight and
       takes the newest match.
     - ``ring`` run, ``tests/unit/nsc_ring_accumulator_tb.sv``
   * - R3
     - The crossbar word carried one 16-bit current, so an event whose two
       slots share a word needed two transfers, and the delivery and burst
       figures were wrong by a third.
     - serious
     - One transfer carries both currents, 45 bits and a valid, on channels
       of 4 x 46 wires into and out of the shared cell.
     - ``workload`` run (``cycles_per_event``),
       ``tests/unit/nsc_crossbar_tb.sv``
   * - R4
     - The rest-of-step integration after a crossing needs about 13
       multiplies, because every RK2 increment is scaled by (1 - fraction) and
       the recovery variable is interpolated, not 8.
     - minor
     - The rest-of-step slot has its own length, and the burst budget is
       about 5,600 cycles at M = 1.
     - ``burst`` run (``burst_step_cycles``),
       ``tests/unit/nsc_integrator_tb.sv`` against the model on crossing
       neurons
   * - R5
     - A burst in which every synapse targets lane 0 needs about 12,500 ring
       updates in one lane, more than a 10,000-cycle step, and the plan did
       not say what then happens.
     - serious
     - The per-lane limit is stated. A step that is not done waits for the
       drain, ``out_step`` marks the actual start and a sticky overrun count
       records it.
     - ``overrun`` run, checking that no current is lost and that the count
       increments
   * - R6
     - The host raises ``spi_cs_n`` 16 ns after the last ``spi_sck`` edge,
       within its budget. The clear of the shifter wipes the received word
       before the ``clk`` side takes it, so a write is lost or writes a
       partly cleared word.
     - serious
     - The received word goes into a holding register and a toggle flips on
       the last edge, both reset by ``rst_n`` alone. ``spi_cs_n`` resets only
       the bit counter and shift register.
     - ``spi`` run, ``tests/unit/nsc_spi_tb.sv``, every frame type at 25 MHz
       with ``spi_cs_n`` raised at the earliest legal time
   * - R7
     - An engine reset either wiped the network with the start-up clear or
       left stale ring currents, and an SPI write of a state word while the
       engine ran was overwritten by the integrator's write-back.
     - serious
     - A run bit stops the engine at a step boundary, and host SRAM access is
       allowed only while stopped, else an error bit. All 12 macros are
       cleared after ``rst_n`` and the ring banks after an engine reset, with
       a busy bit.
     - ``spi`` run (engine reset in mid-step, refused access while running),
       ``resets`` run
   * - R8
     - A 10 pF board load exceeds the output pads' Liberty capacitance
       (2.10 pF for 16 mA, 2.63 pF for 30 mA at the slow corner) and gives
       slow edges on a 100 MHz forwarded clock.
     - serious
     - All outputs use ``sg13g2_IOPadOut30mA``, and the board load is
       2.5 pF, stated in the pad map.
     - sign-off checks ``electrical`` and ``sdc`` in all modes
   * - R9
     - BIST started while the engine runs breaks the macros' rule of no
       access around a BIST_EN change, sends crossings computed from March
       patterns to the stimulator and overwrites the network.
     - serious
     - BIST starts only while the engine is stopped, else an error bit. MEN
       and BIST_MEN are low in the cycles around each BIST_EN change, and the
       last March element leaves all macros at zero.
     - ``bist`` run on RTL and on the final netlist,
       ``tests/unit/nsc_bist_tb.sv``
   * - R10
     - A delay code outside 8 to 48 (4, or 63 with a late crossing) puts a
       current into the slot being read, so it is applied in this step or
       eight steps late depending on the target's index.
     - minor
     - Such codes are empty entries and produce no event.
     - ``ring`` run, with codes 0, 7, 49 and 63
   * - R11
     - The pads, with 70 um bond pads and a 70 um seal ring offset, need
       320 um a side before the core margin, and the plan gave 285 um, so the
       core did not fit inside the pad rows.
     - serious
     - The die is the core box plus 360 um a side, about 3.39 x 2.72 mm. The
       west row's 25 pads set the least die height at 2.64 mm.
     - ``scripts/check_floorplan.py`` (pad sides and order)
   * - R12
     - A 20 um halo round each of the 12 macros takes 0.51 mm2, not 0.3, so
       the planned L gave 58% utilization instead of 52%.
     - serious
     - The area budget uses 0.51 mm2, which gives an L of about 4.44 mm2 and
       a box of about 5.33 mm2, to be reset from the first synthesis.
     - ``scripts/check_floorplan.py`` (utilization)
   * - R13
     - A lane cell of 830 x 1,035 um left 5.5 um beside its macro column and
       about 0.11 mm2 of free area, less than the lane's logic needs at 52%,
       and lane 1 had no channel to the shared cell.
     - serious
     - Lane logic that does not fit beside its macros is placed in the shared
       cell (lanes 0, 2 and 3) or in the channel toward lane 2 (lane 1). Cell
       boundaries are set from the first synthesis.
     - ``scripts/check_floorplan.py`` (utilization and keep-outs)
   * - S1
     - A ring read that meets a write to the other half of its word at the
       same edge had no valid source for that half, because forwarding worked
       half by half.
     - serious
     - The newest in-flight match is forwarded as a whole resolved word.
     - ``ring`` run, ``tests/unit/nsc_ring_accumulator_tb.sv``
   * - S2
     - Recorded spikes late in a step were replayed one step later than the
       others of the same step.
     - serious
     - The recording system sends the words of step s during step s+1, after
       its ``out_step``, which gives a constant latency of two steps from the
       spike.
     - ``input`` run
   * - S3
     - Stopping the engine left recorded spikes in the FIFO that also carries
       bulk-load words, so they could be written into the SRAMs as load data.
     - serious
     - Words are discarded while the engine is stopped, the FIFO is flushed
       at the stop boundary, words are load words only with ``load_enable``,
       and the FIFO is flushed again when ``load_enable`` clears.
     - ``input`` run
   * - S4
     - An input-port reset in mid-step left the sequencer waiting for words
       that were gone, so the step never ended.
     - serious
     - The input-port reset cancels the step's remaining word count.
     - ``input`` and ``resets`` runs
   * - S5
     - Overflow of a 16-bit ring slot was undefined.
     - minor
     - Each add saturates to signed 16 bits and sets a sticky status bit.
       Once a slot has saturated, the order of its adds is free.
     - ``ring`` run
   * - S6
     - The stated one-lane limit of about 6,300 events a step assumed 1.5
       updates an event and failed with equal delays, which make all events
       straddle two ring words.
     - serious
     - The limit is derived from two updates an event, which gives about 4,750 events
       into one lane a step and 0.5 events a cycle.
     - ``overrun`` run, with equal-delay traffic into one lane
