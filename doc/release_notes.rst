==========================
Roskilde-NSC release notes
==========================

Release 1.0: not made
=====================

Release 1.0 has not been made and the tag ``v1.0`` does not exist. A release
is one ``make signoff`` from a clean checkout at the release commit, with
``signoff run --release`` passing and every project check passing. That does
not hold yet. The current layout, run14e1, is made from the RTL of commit
642e587 (five defects mended after the freeze, the last the input port's
discard) by the flow through detailed routing and its first repair round
only, and it misses setup, hold, load and clock slew by the figures below. No
``make signoff`` from a clean checkout has run whole.

The figures below are those of run14e1, from the sign-off run so25 (from the
repository at commit 30312d7) and from the project's checks on its database,
netlist and so25's results (run record ``runs/run14_input_discard.rst``).

What passes sign-off on run14e1
===============================

so25 ended SIGNOFF OPEN with 27 groups passed; slack, clocks and electrical
failed, each with its row in ``signoff/pending``.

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
   * - static drop at burst power
     - 0.53% (6.34 mV) against 1.6%; burst power 110.19 mW at the typical
       corner
   * - DRC, LVS, routing
     - clean; the kit's extra rules were not run (a design of over 10,000
       cells), and the macros and pads are black boxes
   * - die
     - 4,057 x 3,219 um, 13,059,483 um2 against at most 13,100,000 um2

The project's own checks on run14e1 that pass: scan shift through the four
chains, BIST of the 12 macros and the fault sweep, four-state reset on the
final netlist (no unknown among 1,402 control flops), the SPI clear paths
(+0.812 ns at the fast corner), the port margins at the pads, the hand-off
views and their planted faults, the pad map and its self-test, and the fill
density self-test, electromigration (no item at or
over 70%) and the gate-level bench from 20 power-up states (``latency`` and
``resets``, 20 of 20 each).

What is not closed
==================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure
     - Cause
   * - setup and hold
     - setup -1.110 ns at the slow corner in ``func`` and ``bist`` (329
       endpoints), hold -0.035 ns at two scan data inputs in lane 2
     - one repair round of the flow's two; the worst path runs through a
       chain of 12 rebuffer cells that the second round's start would take
       out
   * - load
     - ``fanout66446/X`` 334.7 fF (at most 300), five SRAM outputs up to
       68.5 fF (at most 64)
     - one repair round of the flow's two
   * - clock slew
     - 252 ps at the typical corner at 12 of 14,797 clock pins (at most 150)
     - one repair round of the flow's two
   * - utilization (project check)
     - 55.8% in the final database (52% +/- 2)
     - the growth from placement (46.8%) was 9.0 points
   * - clock skew (project check)
     - insertion 4.568 ns in lane 2 (at most 4.35), register pairs up to
       1,002 ps in the lanes and 686 ps in the shared cell (at most 300);
       SRAM clock pins +298 ps (pass)
     - the balanced tree on the routes
   * - reproduction and run time
     - run14's stages through detailed routing 2 h 9 min, its first round
       92 min
     - the flow's second round, final, GDS and sign-off were not run in
       sequence from a clean checkout

Hand-off outputs
================

The views (``make views``), the pad map, the power document's tables and drop
map and the port margins are made from run14e1 where the documents name it.
They serve integration trials and board planning; they are not the views of a
released design, and they will be made again from the database that the
release run signs off.
