==========================
Roskilde-NSC release notes
==========================

Release 1.0: not made
=====================

Release 1.0 has not been made and the tag ``v1.0`` does not exist. A release
is one ``make signoff`` from a clean checkout at the release commit, with
``signoff run --release`` passing and every project check passing. That does
not hold yet. The current layout, run13e1, is made from the RTL of commit
986440f (four defects mended after the freeze) by the flow through detailed
routing and its first repair round only, and it misses setup, hold, slew, load
and clock slew by the figures below. No ``make signoff`` from a clean checkout
has run whole. Commit 642e587 mends a further defect of the input port (a
stream with ``in_clk`` faster than ``clk`` was counted as dropped while the
engine was stopped), found after run13e1; no layout of that RTL is signed off
by the commit of these notes.

The figures below are those of run13e1, from the sign-off run so24 (from the
repository at commit b7aa120) and from the project's checks on its database,
netlist and so24's results (run record ``runs/run13_rtl_mends.rst``).

What passes sign-off on run13e1
===============================

so24 ended SIGNOFF OPEN with 27 groups passed; slack, clocks and electrical failed, each with its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - function on the RTL
     - 16 bench items, coverage 99.6% of lines and 99.4% of branches by the
       design's own bench, mutants 2 of 2 items
   * - the final netlist
     - equal to the synthesized netlist and to the RTL (125 of 48,102 compare points rest on 20,000 random cycles); gate-level bench 22 of 22
       items
   * - antenna, placement, crossings, constraints, grid, corners, power
     - pass
   * - static drop at burst power
     - 0.51% (6.08 mV) against 1.6%; burst power 111.76 mW at the typical
       corner
   * - DRC, LVS, routing
     - clean; the kit's extra rules were not run (a design of over 10,000
       cells), and the macros and pads are black boxes
   * - die
     - 4,054 x 3,218 um, 13,045,772 um2 against at most 13,100,000 um2

The project's own checks on run13e1 that pass: scan shift through the four
chains, BIST of the 12 macros and the fault sweep, four-state reset on the
final netlist (no unknown among 1,400 control flops), the SPI clear paths
(+0.602 ns at the fast corner), the port margins at the pads, the hand-off views and their planted faults, and the fill density self-test. Electromigration and the gate-level sweep from 20 power-up states were not run on run13e1 by the commit of these notes.

What is not closed
==================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure
     - Cause
   * - setup and hold
     - setup -0.226 ns at the slow corner in ``func`` and ``bist`` (70
       endpoints), hold -0.005 ns at lane 2's state ``A_DIN[2]``
     - one repair round of the flow's two
   * - slew and load
     - lane 2's synapse ``A_DIN[12]`` 0.785 ns (at most 0.595), five fanout
       buffers over 300 fF
     - one repair round of the flow's two
   * - clock slew
     - 231 ps at the typical corner at 14 of 14,794 clock pins (at most 150)
     - one repair round of the flow's two
   * - utilization (project check)
     - 55.8% in the final database (52% +/- 2)
     - the growth from placement (46.7%) was 9.1 points
   * - clock skew (project check)
     - insertion 4.417 ns in lane 0 (at most 4.35), SRAM clock pins up to
       +309 ps, register pairs up to 802 ps in the lanes and 810 ps in the
       shared cell (at most 300)
     - the balanced tree on the routes
   * - reproduction and run time
     - run13's stages through detailed routing 2 h 17 min, its first round
       92 min
     - the flow's second round, final, GDS and sign-off were not run in
       sequence from a clean checkout

Hand-off outputs
================

The views (``make views``), the pad map, the power document's tables and drop
map and the port margins are made from run13e1 where the documents name it.
They serve integration trials and board planning; they are not the views of a
released design, and they will be made again from the database that the
release run signs off.
