==========================
Roskilde-NSC release notes
==========================

Release 1.0: not made
=====================

Release 1.0 has not been made and the tag ``v1.0`` does not exist. A release
is one ``make signoff`` from a clean checkout at the release commit, with
``signoff run --release`` passing and every project check passing. Neither
holds yet: the design is not signed off, and no ``make signoff`` from a clean
checkout has run (the measured stages add up to about 7 hours on this machine,
against a target of 5).

The figures below are those of the best routed database so far, trial12fe2
(trial12f's routes after two repair rounds, RTL of commit 20cad38), from the
sign-off run so15, which ran from the repository at commit ac07a86. The run
records are ``runs/trial12fe2_second_round.rst`` and the records it names.

A third repair round, which the flow does not run, was tried on trial12fe2:
so16 on its result (trial12fe3, from the repository at commit 21f276d) passed
the same 26 groups with every hold check passing, and read setup -0.97 ns
(26 endpoints, TNS -4.13 ns), clock slew 219 ps at 4 pins, 24 slew and 77
load misses and 2 antenna nets (ratios 312.4 and 223.3). It is recorded with
trial12fe2. A fourth round on trial12fe3 with the repair's estimates fixed
(commit 15a6293) gave trial12fe4: so17 (from the repository at commit
2031f80) passed 24 groups and the clocks class in full (clock slew 116 ps),
lock and faults in a run of their own, with setup -0.109 ns (18 endpoints),
hold -0.114 ns at the fast corner (63 endpoints), 28 slew and 7 load misses
and 1 antenna net (``runs/trial12fe4_repair_view.rst``). A fifth round with
the merged parasitics (commit 2031f80) gave trial12fe5: so18 (from the
repository at commit 06c80bd) ended SIGNOFF OPEN with 27 groups passed and
none failed, lock, faults and the clocks class among them, every hold check
passing (worst +0.043 ns), setup -0.076 ns at 10 endpoints (TNS -0.41 ns), 17
slew and 8 load misses and the same antenna net at 223.5; the project's clock
skew check fails on its tree (register pairs up to 1,407 ps,
``runs/trial12fe5_signoff.rst``). A sixth round with drivers sized up on the
extracted routes gave trial12fe6: so19 (from the repository at commits 4d69fae
to ea292ae) ended SIGNOFF OPEN with 27 groups passed and none failed, setup
-0.108 ns at one endpoint, hold -0.024 ns at four input-port registers in
``shift`` mode, 2 slew and 1 load misses at SRAM pins within 1% of their
limits, and one antenna net (225.6). The tables below are of the flow's own
two rounds.

What passes sign-off on trial12fe2
==================================

so15 ended SIGNOFF OPEN with 26 groups passed: lock, design, size, bench,
structure, placement, crossings, coverage, equiv, grid, gatesim, parasitics,
mutants, power, macros, corners, exceptions, constrained, sdc, ir, routing,
rtl, drc, lvs and goals. Among them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - function on the RTL
     - 16 bench items, coverage 99.6% of lines and 99.4% of branches by the
       design's own bench, mutants 2 of 2 items
   * - the final netlist
     - equal to the synthesized netlist and to the RTL; gate-level bench 22
       of 22 items
   * - hold, every mode and corner
     - ``func`` +0.033 ns at the fast corner, output hold +0.112 ns,
       ``shift`` +0.109 ns at the slow corner
   * - static drop at burst power
     - 0.48% (5.73 mV) against 1.6%; burst power 102.45 mW at the typical
       corner
   * - DRC, LVS, routing
     - clean; the kit's extra rules were not run (a design of over 10,000
       cells), and the macros and pads are black boxes
   * - die
     - 4,054 x 3,217 um, 13,041,718 um2 against at most 13,100,000 um2

The project's own checks pass on trial12fe2: floorplan and utilization
(52.7%), scan shift through the four chains, BIST of the 12 macros and the
fault sweep, four-state reset on the final netlist, electromigration (13.9% at
the worst rail) and the port margins at the pads.

What is not signed off
======================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure (so15 on trial12fe2)
     - Cause
   * - setup, ``func`` and ``bist``, slow corner
     - -1.15 ns, 100 of 33,566 endpoints, TNS -19.0 ns
     - lane 2's ``param_index`` into the parameter bank's read registers:
       weak buffers on 934 to 1,521 um routes and a launch clock 0.49 ns after
       the capture clock; the repair's estimates of the nets it changes read
       about 1 ns better than their routes
   * - clock slew, typical corner
     - 229 ps at 7 of 14,786 clock pins (at most 150)
     - a register on a tree buffer that drives buffers, 1,000 um from it
   * - electrical, slow corner
     - 37 slew and 85 load pins (worst 2.752 ns against 2.507, 399.9 fF
       against 300); 1 and 19 at the typical corner, 3 load pins at the fast
       one
     - the repair buffers' nets, routed longer than their estimates
   * - antenna
     - 1 net, ratio 225.6 against 200 on Metal2
     - a net of the second repair round's own buffers
   * - clock skew (project check)
     - lane 2 insertion 4.39 ns (at most 4.35), lane 2's ring macro +370 ps
       from its registers (at most 300), register pairs up to -1,144 ps
       (at most 300)
     - the tree's balance between lanes and between gated and ungated
       branches
   * - run time
     - about 7 hours from synthesis to the end of sign-off
     - two repair rounds whose routing passes over the whole die, and
       sign-off's DRC and LVS

Hand-off outputs
================

The views (``make views``), the pad map (``doc/pad_map.rst``), the power
document's tables and drop map (``doc/power.rst``) and the port margins
(``doc/integration.rst``) are made from trial12fe2. They serve integration
trials and board planning; they are not the views of a released design, and
they will be made again from the database that the release run signs off.
