================================================================
run14: the input discard mend, laid out and run through sign-off
================================================================

The input FIFO's stepped flush of commit 986440f keeps the Gray read pointer
to one bit a cycle, but a stream faster than ``clk`` outran it while the
engine was stopped. Commit 642e587 mends that, and run14 lays the design out
anew from that RTL with the flow of the same commit (the flow of run13, with
the supply connection of commit b7aa120). Figures are at the slow corner
unless a row says otherwise.

The defect
----------

The interface document says that words which arrive while the engine is
stopped and ``load_enable`` is clear are discarded without being counted, and
that ``in_clk`` is asynchronous to ``clk``. In the RTL of commit 986440f the
input port asserts the flush in every cycle while stopped, and the read side
discards by stepping its pointer one entry a ``clk`` cycle, while the write
side writes every word. With ``in_clk`` faster than ``clk`` the words waiting
to be discarded grow by the difference of the rates; at 64 the write side sees
the FIFO full and every further word is dropped and counted.

The mend (commit 642e587): the discard level (engine stopped and
``load_enable`` clear) is registered on ``clk`` and crosses into the write
clock through ``nsc_sync`` (``u_discard_sync``). While it is set, the write
side counts no drop and skips a word once 16 entries lie ahead of the read
pointer that it has seen; below that it writes, so that words arriving in
the last cycles before ``run`` or ``load_enable`` takes effect are kept as
before. The read pointer still steps one entry a cycle.

A first form of the mend that wrote nothing while the synchronized level was
set failed two bench runs: the first load parts sent right after the
``CONTROL`` write that sets ``load_enable`` were lost (``input``: the word
loaded after a ``load_enable`` clear read 0x...009d for 0x...1230;
``resets``: the bulk-loaded words after ``rst_n`` lost their first part).
That form was not committed.

The test
--------

The ``input`` run ends with 80,000 words in consecutive ``in_clk`` cycles at
9.990 ns (0.1% faster than ``clk``) into the stopped engine with
``load_enable`` clear, and reads ``INPUT_DROP_COUNT`` and
``STATUS.input_overflow`` after every 10,000 words and after the stream; each
must read 0. The flush probe bench runs the same run with its probe on the
Gray read pointer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - commit 986440f (before the mend)
     - ``input`` fails with 8 errors: ``INPUT_DROP_COUNT`` reads 2 after
       60,000 words, 12 after 70,000 and 22 after the stream, and
       ``input_overflow`` is set from 60,000 words on
   * - commit 642e587 with the test of c87ebad
     - bench 16 of 16 items, the Gray read pointer probe passing; coverage
       99.65% of lines and 99.53% of branches (99.6% and 99.4% by the main
       bench alone); mutants 29 of 30 and 18 of 20 in the control logic,
       the same survivors 20, 91 and 103; the ports unit bench passes; the
       sign-off gate-level bench on run14's synthesized netlist passes all
       11 runs, each from three random power-up states and all ones

The layout
----------

No routed database of the mended RTL existed to change by an ECO, and the mend
adds three flops and the write side's skip logic across the input port, so
run14 lays the design out anew with the flow of commit 642e587, the flow of
run13 unchanged. Synthesis gave 93,981 cells (run13: 93,737) and the
floorplan, which sizes the core from the cell area, a die of 4,057 x 3,219 um
(run13: 4,054 x 3,218). The stage runner ran through the first repair round;
run14e1 is that round's database taken through the final and GDS stages by
the stage runner's commands, as run13e1 was. The flow's second round was not
run, to leave time for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - run14
     - run13 (RTL of commit 986440f)
   * - placement
     - -1.07 ns, TNS -60.8 ns; utilization 46.8%; 12.9 min
     - -0.50 ns, TNS -19.0 ns; 46.7%; 13.2 min
   * - clock trees
     - -1.68 ns, TNS -362 ns; 1,436 hold buffers; 20.3 min
     - -0.98 ns, TNS -98.5 ns; 1,331 hold buffers; 22.0 min
   * - global routing
     - -2.30 ns after routing, -1.44 ns (TNS -507 ns) at the stage's end;
       one SPI clear delay cell (+0.622 ns); 25.5 min
     - -1.36 ns, -0.99 ns (TNS -268 ns); one cell (+0.509 ns); 24.3 min
   * - detailed routing
     - 0 violations, 67.4 min
     - 0 violations, 76.9 min
   * - first repair round
     - -0.81 ns extracted before the repair (229 diodes placed at its start),
       -1.11 ns on its own extraction after it (TNS -69.0 ns); 91.8 min
     - -0.41 ns before, -0.23 ns after; 92.2 min

The first round's setup repair did not move the worst endpoint (lane 0's
engine ``head_index_q[7]`` stayed at -0.627 ns through its 1,200 iterations),
and the round's estimate after its first setup pass read -1.87 ns. The worst
path of the result, in the interpolator from ``remainder_carry_2_q[24]`` to
``result_fraction[0]``, runs through a chain of 12 ``rebuffer`` cells
(1.55 ns) that the round strung; the start of a second round takes such chains
out, and none ran. The causes of the 0.6 to 0.7 ns worse start at placement
and the trees were not traced beyond the worst paths' reports.

Sign-off so25
-------------

so25 ran on run14e1 from the checkout of commit 30312d7 (the limits, the
configuration and the pending rows of that commit, the rows' reasons still
naming run13e1) and ended SIGNOFF OPEN, 27 groups passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Result on run14e1
   * - slack (open)
     - setup -1.110 ns at the slow corner in ``func`` and ``bist`` (329 of
       33,547 endpoints, TNS -68.96 ns); hold -0.035 ns at the fast corner
       (-0.016 slow, -0.032 typical) in every mode at lane 2's
       ``g_fetch_entry[1].state_entry_q[29]`` scan data input (two endpoints
       at the fast corner)
   * - electrical (open)
     - ``fanout66446/X`` 334.7 fF at the slow corner (302.8 fF typical; at
       most 300) and five SRAM outputs at the slow corner (lane 0's synapse
       ``A_DOUT[27]`` 68.5 fF, at most 64, the worst), in every mode
   * - clocks (open)
     - clock slew 251.7 ps at the typical corner at 12 of 14,797 pins (at
       most 150), lane 3's ``state_enable`` the worst; ``shift`` port skew 0.425 ns (pass)
   * - drc, lvs, routing, antenna
     - pass: DRC on the GDS with fill and seal ring (main rules and density;
       the kit's extra rules left out), LVS with the macros and pads as
       black boxes (99 min), routing, antenna
   * - ir, power, grid
     - pass: drop 0.53% (6.34 mV) against 1.6%; burst power 110.19 mW at the
       typical corner; every strap joined
   * - equiv, rtl, gatesim
     - pass; 124 of 48,111 compare points rest on 20,000 random cycles;
       22 of 22 gate-level items
   * - goals, size
     - die 13,059,483 um2 against at most 13,100,000; 93,981 cells
   * - bench, coverage, mutants
     - 16 of 16 items; 99.65% of lines and 99.53% of branches; 29 of 30 and
       18 of 20 (survivors 20, 91, 103)

The project's own checks on run14e1
-----------------------------------

All ran on run14e1's final database, netlist or GDS, and those marked with
so25 on that run's extraction, drop files or gate-level build.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift_sim.sh``) and its self-test
     - pass, chains of 3,700, 3,699, 3,699 and 3,699 flops; the crossed
       netlist fails on chains 1 and 2 only
   * - BIST on the netlist, self-test and fault sweep
     - 12 of 12 macros; the planted macro fails alone; each of the 12 fails
       alone with its read bit stuck
   * - four-state reset on the RTL and the netlist, and their self-tests
     - no unknown (1,402 control flops on the netlist); the planted missing
       reset shows
   * - floorplan (``scripts/check_floorplan.py``)
     - final database: utilization 55.8% (miss, band 50.0 to 54.0%), every
       other target passes; placed database 46.8% (pass, band 43.7 to 47.0%)
   * - fill density self-test
     - with fill every layer within its limits (TopMetal1 44.3%, TopMetal2
       43.7%); without fill 213 limits missed
   * - hand-off views and their self-test
     - every view written and checked; every planted fault caught
   * - pad map and its self-test
     - the map matches the floorplan's map, the chip top and the database;
       the swapped pads are caught
   * - SPI clear paths and self-test (so25)
     - +0.812 ns at the fast corner, +2.339 ns at the slow corner (worst
       judged: ``write_toggle``); the early ``spi_cs_n`` fails
   * - port margins (so25)
     - every group passes; output port setup +2.180 and +3.651 ns, hold
       +0.889 and +0.109 ns; ``shift`` input hold +0.037 ns fast
       (``in_data[7]``)
   * - clock skew and self-test (so25)
     - fail: insertion 4.568 ns in lane 2 (at most 4.35); register pairs
       -1,002 ps in lane 2, +684 ps in lane 1, +557 ps in lane 0, +406 ps
       in lane 3 and +686 ps in the shared cell (at most 300); SRAM clock
       pins +298 ps (pass); the self-test's planted faults are caught
   * - electromigration (so25)
     - pass, no item at or over 70%; Metal1 rail 26.8% the worst
   * - gate-level bench from 20 power-up states (so25's build) and its
       self-test
     - ``latency`` and ``resets`` 20 of 20 each

The clock-skew, SPI clear, port-margin, electromigration and sweep checks ran
while so25's DRC and LVS were still running, on its extraction, drop files
and gate-level build, which were complete by then; electromigration ran again
after so25 ended, to read its burst power (110.2 mW), with the same result.

