==========================
Roskilde-NSC release notes
==========================

Release 1.0: not made
=====================

Release 1.0 has not been made and the tag ``v1.0`` does not exist. A release
is one ``make signoff`` from a clean checkout at the release commit, with
``signoff run --release`` passing and every project check passing. That does
not hold yet. The current layout, run16, is made from the RTL of commit
642e587 (five defects mended after the freeze, the last the input port's
discard): run14's routes through its first repair round, then the repair
stage's second round with the scripts of commit 162f172, and it misses setup
and hold by the figures below. No ``make signoff`` from a clean checkout has
run whole.

The figures below are those of run16, from the sign-off run so26 (from the
repository at commit ca76660) and from the project's checks on its database,
netlist and so26's results (run record ``runs/run16_repair_mends.rst``).

What passes sign-off on run16
=============================

so26 ended SIGNOFF FAIL with 27 groups passed; slack failed with its row in
``signoff/pending``, and clocks and electrical failed only on their pending rows, under which
nothing failed any more, and which are removed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - function on the RTL
     - 16 bench items, coverage 99.6% of lines and 99.4% of branches by the
       design's own bench, mutants 2 of 2 items
   * - the final netlist
     - equal to the synthesized netlist and to the RTL (124 of 48,111 compare
       points rest on 20,000 random cycles); gate-level bench 22 of 22 items
   * - antenna, placement, crossings, constraints, grid, corners, power
     - pass
   * - clock slew and the electrical limits
     - pass in every mode at every corner
   * - static drop at burst power
     - 0.53% (6.35 mV) against 1.6%; burst power 110.44 mW at the typical
       corner
   * - DRC, LVS, routing
     - clean; the kit's extra rules were not run (a design of over 10,000
       cells), and the macros and pads are black boxes
   * - die
     - 4,057 x 3,219 um, 13,059,483 um2 against at most 13,100,000 um2

The project's own checks on run16 that pass: scan shift through the four
chains, BIST of the 12 macros and the fault sweep, four-state reset on the
final netlist (no unknown among 1,402 control flops), the SPI clear paths
(+0.801 ns at the fast corner), the port margins at the pads, the hand-off
views and their planted faults, the pad map and its self-test, the fill
density self-test, electromigration (no item at or over 70%) and the
gate-level bench from 20 power-up states (``latency`` and ``resets``, 20 of 20 each).

What is not closed
==================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure
     - Cause
   * - setup and hold
     - setup -0.684 ns at the slow corner in ``func`` and ``bist`` (333
       endpoints, TNS -90.24 ns), hold -0.087 ns at the fast corner at 13
       endpoints in lane 2, in every mode
     - setup: lane 0's engine index registers capture on a clock 0.39 ns
       earlier than their launch clock, and no sizing or repair move gained
       on them; hold: the new route of a resized lane 2 clock buffer's net
       made the ring accumulator's registers under it later
   * - utilization (project check)
     - 55.9% in the final database (52% +/- 2)
     - the growth from placement (46.8%) was 9.1 points
   * - clock skew (project check)
     - insertion 4.576 ns in lane 2 (at most 4.35), register pairs up to
       1,013 ps in lane 2 and 678 ps in the shared cell (at most 300), lane
       2's state SRAM clock pins +337 ps (at most 300)
     - the balanced tree on the routes, and the slower route of
       ``clkbuf_7_61__f_clk_root``'s net after its size-up
   * - figures against the layout before the mend
     - every timing and clock-skew figure above is worse than run13e1's
       (so24: setup -0.226 ns, hold -0.005 ns, insertion 4.417 ns, pairs
       802 ps)
     - run14's placement chains (mended in the flow, not yet laid out
       whole), the trees' skew on the engine paths, and the above
   * - reproduction and run time
     - run14's stages through detailed routing 2 h 9 min, its first round
       92 min, run16's second round 75 min
     - the rounds ran with the scripts of two commits, and no flow ran in
       sequence from a clean checkout

Hand-off outputs
================

The views (``make views``), the pad map, the power document's tables and drop
map and the port margins are made from run16 where the documents name it.
They serve integration trials and board planning; they are not the views of a
released design, and they will be made again from the database that the
release run signs off.
