=====================================================
run6e: repair on the routed database, fill, sign-off
=====================================================

run6e is run6's routed database (RTL of commit 20cad38, routing stage of
commit a6fb9e2) taken through the repair stage of commit a57b180, then the
final views and the GDS stage of commit fbe254c. run7 tried the floorplan,
grid and global-route changes of commit 033fdf8 on the same netlist and was
stopped in detailed routing.

Fill density
------------

The kit's 3.5 um squares alone left Metal2 at 19.7% and Metal3 at 22.6% in
800 um windows over the central logic, against 25%. The GDS stage now cuts the
free metal that the squares leave into 4.4 um tiles on the same grid and keeps
every piece at least 1 um wide. Every layer then meets its limits, on run6's
final database and again on run6e's:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before, global
     - Before, lowest window
     - After, global
     - After, windows
   * - Metal2
     - 34.8%
     - 19.7%
     - 40.4%
     - 33.1% to 49.0%
   * - Metal3
     - 44.9%
     - 22.6%
     - 48.9%
     - 30.4% to 56.3%
   * - Metal5
     - 48.7%
     - 25.9%
     - 56.9%
     - 41.3% to 64.4%

The stage now takes 10 minutes instead of 16.

Gate-level simulation
---------------------

The bench judged the output port from time zero. When both stages of the reset
synchronizer powered up released, the output port ran on random state for the
four cycles before ``rst_n`` and printed words before the first ``out_step``,
and the bench then lost count of the steps. Over 40 power-up states of the
latency run this failed 5 times on the final netlist and 3 times on the
synthesized one, so the synthesized netlist had passed the sign-off run's three
starts by chance. The monitor now arms one ``clk`` edge after ``rst_n`` falls.
The sign-off bench and gatesim checks then passed every run on both netlists of
run6 (20 of 20), and ``tests/gatesim/seed_sweep.sh`` passed 12 starts of the
latency run on the final netlist.

The 6 registers that the ``rtl`` check found different are registers that
synthesis merged with an equal twin (``quotient_minus_1_q[1]``,
``clear_valid_q`` and ``cache_population_q``). The sign-off configuration now
lists them as moved, and the check then passed on run6e, with 124 of 48,078
compare points resting on 20,000 random cycles.

Repair on the routed database
-----------------------------

The new ``eco`` stage extracts the routes, raises the wire capacitance by 12%
at the slow corner and lowers it by 12% at the fast one, as the sign-off
extraction does, and repairs on those parasitics. With the scaling, the flow's
own figures before repair came within 20 ps of the sign-off run's (-3.79 ns
against -3.81 ns)::

    Before repair:
    worst slack max -3.79
    tns max -718.05
    worst slack min -0.97

The stage repaired 96 slew, 46 fanout and 222 load violations (87 buffers),
resized 636 cells and swapped 226 pin pairs for setup (every buffering move
failed with RSZ-0075), added 189 hold buffers, split 28 clock buffers over the
fanout limit of 8, and took 339 supply vias of the core ring out of the signal
pads, where one rail via stack made the Metal3 VDD to VSS short. That removal
was too wide: 69 of the vias joined the ring's TopMetal1 to TopMetal2 straps
into the pads' supply pins, and the sign-off grid check on run6e found 20 of
those straps cut off (so the ir check could not run). The stage now keeps
every via up to TopMetal2; that version has not run.

Routing only the changed nets did not work. The router could not read its own
wires into off-track SRAM and pad pins back in a new session (DRT-1010), and
with those nets unrouted as well, its first pass grew past 1.4 million
violations. The stage therefore routes every signal net again on the repaired
placement, with the routing stage's layer adjustments. Detailed routing ended
with no violation, and one antenna round left 6 nets (99 before it)::

    After repair:
    worst slack max -1.36
    tns max -230.46
    worst slack min -0.04
    tns min -0.17

.. list-table::
   :header-rows: 1

   * - Routed database, extracted, slow and fast corners
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Antenna nets
     - Routing violations
   * - run6
     - -3.79
     - -718.05
     - -0.97
     - 3
     - 0
   * - run6e
     - -1.36
     - -230.46
     - -0.04
     - 6
     - 0

The flow's report on the final views of run6e, without the capacitance
scaling, gives -1.12 ns (TNS -75.60) and -0.05 ns of hold. Slew, load and
fanout violations remain on the new routes (387 report lines, worst slew
5.45 ns at ``fanout58055/A`` against 2.51 ns), because the repair judged the
old routes and the new ones differ.

Clock-tree trials
-----------------

Three ways to narrow the spread of register clock arrivals (2.0 to 5.5 ns at
the slow corner in run6) were tried on run6's placement, each judged at the end
of the clock stage against run6's -1.41 ns (TNS -131.6). None is kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``-balance_levels`` for the tree builder
     - the same tree, medians equal to the last digit
   * - each clock gate fed from higher or delayed until its registers' median
       is within 0.2 ns of the ungated median, 8 rounds
     - did not converge (worst gate 1.44 ns off, then 1.05 ns), arrivals
       spread to 6.25 ns, -1.76 ns
   * - a copy of each clock gate for every group of at most 16 registers or
       150 um, 585 copies
     - -2.29 ns (TNS -135.3), skew 3.83 ns against 3.53 ns

run7
----

run7 drew the core ring 15 um wide from 1 um outside the core (5 um clear of
the pads), drew the port terminals on Metal5, and repaired setup on the global
routes inside an incremental route and without buffering. Its first attempt
crashed in ``remove_buffers`` inside the incremental route (signal 11 in
``GlobalRouter::removeNet``) and that step was dropped. Placement and the
clock stage matched run6 (-0.28 ns, then -1.41 ns). The global-route stage
ended at -1.17 ns (TNS -586.7) against run6's -3.08 ns (TNS -691.8), with hold
at -0.73 ns. run7 was stopped in the third iteration of detailed routing (426
violations left) to give its cores to the sign-off run, so the ring and the
terminals have not been judged by the routing check.

Sign-off runs
-------------

A whole sign-off run on run6's final database with the new fill (out folder
``so7a``) was killed by the kernel's out-of-memory handler after 22 minutes,
when the sign-off process held 18 GB beside a repair run, a clock trial and
the DRC decks. Its checks that had finished are listed below. One of the
kit's extra DRC decks that it had started, ``sg13g2_maximal``, ran on to the
end and reported no error in 6,272 s, and the LVS extraction by Magic
finished. The main DRC deck, the density deck's verdict and the LVS comparison
did not run, so DRC and LVS are not judged.

.. list-table::
   :header-rows: 1

   * - Check
     - run6 with fill (so7a, killed)
   * - lock, design, bench, structure, placement, crossings, equiv, coverage,
       parasitics, corners, grid, power, constrained, exceptions, sdc
     - pass
   * - size
     - 93,678 cells against 93,000
   * - antenna
     - 3 nets
   * - electrical
     - 221 slew, 231 load and 24 fanout pins at the slow corner
   * - slack
     - setup -3.79 ns, hold -0.97 ns, output hold -0.36 ns
   * - clocks
     - clock slew 938 ps at the typical corner, port skew 1.91 ns in
       ``shift``
   * - gatesim
     - every run passes, with the bench change arriving during the run
   * - rtl, mutants, routing, ir, macros, drc, lvs, faults, goals
     - not finished

The whole sign-off run on run6e (out folder ``so8``, 10 cores, the kit's
extra DRC rules left out as a release run of this size leaves them out) was
stopped after an hour, during the LVS extraction. Its finished checks:

.. list-table::
   :header-rows: 1

   * - Check
     - run6e (so8, after 22 minutes)
   * - lock, design, bench, structure, placement, crossings, equiv, coverage,
       gatesim (20 of 20), mutants, parasitics, corners, power, macros,
       constrained, sdc, rtl (124 points on random cycles)
     - pass
   * - size
     - 93,678 cells against 93,000
   * - antenna
     - 6 nets (worst ratio 260 on Metal3)
   * - electrical
     - 157 slew and 184 load pins at the slow corner (worst 5.45 ns at
       ``fanout58055/A``, 440 fF)
   * - slack
     - setup -1.36 ns (603 of 31,961 endpoints, on lane 3's ``u_q``), hold
       -0.02 ns at the typical corner (one scan input), output hold -0.30 ns
       at ``out_step``
   * - grid
     - fail: 19 VSS and 1 VDD pad straps cut off on TopMetal2 by the repair
       stage's via removal
   * - ir
     - error: VSS is not in one piece
   * - drc
     - pass: the kit's main rules and density on the GDS with fill and seal
       ring, extra rules left out; 934 markers where a bond pad meets its I/O
       cell are not counted, as the check provides
   * - routing
     - one VDD to VSS short on Metal3 at (312.16, 423.36) um, where the ring
       still runs into the west pad row outside the signal pads, and the 49
       ports on TopMetal2
