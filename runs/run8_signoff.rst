=======================================================
run8: the current flow to GDS, and a whole sign-off run
=======================================================

run8 is run7's detailed routes (RTL of commit 20cad38; floorplan, grid,
placement, clock-tree, global-route and routing stages of commit 033fdf8:
core ring clear of the pads, port terminals on Metal5, setup repair inside an
incremental global route without buffers) taken through the repair stage,
final views and GDS stage of commit c388e7e, whose flow files are those of the
commit that records this run. run7's routing stage had finished its detailed
routing with no violation and written ``8_route.odb``; it was stopped in its
first antenna round, so run8's routes went into the repair stage with 126 nets
over the antenna ratio, and the repair stage's own antenna round took them to 7.

The whole sign-off run on run8 (``signoff run signoff/roskilde_nsc.toml
--record`` with ``build/roskilde_nsc`` naming run8's folder, called so9 below)
ran with nothing else heavy beside it, in 1 h 29 min, and ended SIGNOFF FAIL,
for stale pending rows alone. The second whole run, so10 at commit ea699bf
with those rows removed, took 1 h 25 min, repeated every figure of so9 and
ended::

    SIGNOFF OPEN roskilde_nsc (not signed off): 25 passed; open: size, antenna,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Its figures are in ``signoff.csv``.
``run8_final.png`` shows run8's final database.

Repair on the routed database
-----------------------------

The stage's report, extracted with the sign-off run's capacitance scaling::

    Before repair:
    worst slack max -3.12
    tns max -524.47
    worst slack min -0.29
    tns min -4.81
    ...
    After repair:
    worst slack max -1.45
    tns max -201.53
    worst slack min -0.22
    tns min -1.88

It repaired 108 slew, 31 fanout and 212 load violations (64 buffers, 38
resized cells), resized 382 cells and swapped 193 pin pairs for setup (every
buffering move failed again with RSZ-0075), added 140 hold buffers and split 27
clock buffers over the fanout limit of 8. No supply via had to come out of a
signal pad, since the core ring no longer reaches the pads. The reroute of
every signal net ended with no router violation; the antenna round inserted
184 diodes and left 7 nets over the ratio.

Sign-off run so9
----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure
   * - lock, design, bench, structure, placement, crossings, equiv, coverage,
       gatesim, mutants, power, parasitics, corners, exceptions, constrained,
       sdc, macros, rtl, drc
     - pass
     - gatesim 20 of 20; coverage as in the README; mutant survivors 5, 20, 92
       and 103 (see the README); DRC main rules and density, the kit's extra
       rules left out as at a release of this size
   * - grid, ir, routing
     - every item on the design passes; so9 marks each group FAIL only
       because its pending row (run6e's misses) had nothing left to hold.
       With those rows removed (commit ea699bf), so10 passes all three
     - no open or short, every signal up to Metal5; every strap joined; static
       drop within the limit with the pads as sources
   * - size
     - open
     - 93,678 cells against 93,000
   * - electrical
     - open
     - slow corner: 222 pins over the slew limit (worst 5.39 ns against 2.51)
       and 187 over 300 fF (worst 564 fF)
   * - slack
     - open
     - setup -1.45 ns in ``func`` and ``bist`` at the slow corner (646 of
       31,961 endpoints); hold -0.22 ns (12 endpoints); output hold at
       ``out_step`` -0.18 to -0.36 ns
   * - clocks
     - open
     - clock slew 381 ps at the typical corner at 229 of 14,786 pins (at most
       150); ``clk`` port registers in ``shift`` 1.73 ns from their mean (at
       most 1.2)
   * - antenna
     - open
     - 7 nets, worst ratio 1,510.9 on Metal2 at a hold buffer's input
   * - lvs, faults, goals
     - pass
     - LVS compared 581,280 instances, 125,599 nets and 53 ports with no
       open, short or port fault (the macros and pads as black boxes);
       the planted faults and the goals pass

The project's own checks
------------------------

Run on run8's final database and netlist, and on so9's parasitics, current
files and gate-level bench (``make own-checks`` targets, each named):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset-sim``: four-state reset simulation of the RTL, and its planted
       fault
     - pass; the planted fault fails
   * - ``netlist-sims``: scan shift through the four chains, BIST of the 12
       macros on the final netlist
     - pass; chains of 3,697, 3,697, 3,696 and 3,696 flops; 12 of 12 macros
       pass
   * - ``netlist-self-tests``: crossed chains, a broken macro
     - each fails as planted (chains 1 and 2; lane 2's synapse macro)
   * - ``check-final``: utilization, reserved corner, pads, macros, chains,
       layers
     - pass; 56.1% of the L's free area
   * - ``clock-skew``
     - fail: lane 1's synapse SRAM clock pin 374 ps after its registers' mean
       at the slow corner and 306 ps at the typical one (at most 300); the
       fast corner passes (+274 ps)
   * - ``electromigration``
     - fail: 94 Metal1 VSS rail segments at or over 70% of the DC limit, worst
       94.7%; every via and strap under 15%. The target's self-test line did
       not run after the failure; run by hand on so9's files with the report
       beside them, it first stopped with a type error (the report gives a
       check's figures as tables), and after the fix of commit 164c54c it
       passed (4,066 items over with the raised currents). The bond pads carry
       41% of each rail's current in this check, since the drop analysis feeds
       the grid at the supply pins' Metal5 shapes
   * - ``gds-self-test``
     - pass; the GDS without its fill misses 172 density limits
   * - ``gatesim-sweep``: the final netlist's bench from 20 power-up states
     - pass; 20 of 20 runs each of the latency and reset benches; its
       self-test sorts a bench failing before reset, one failing after it and
       one with no verdict

What the reports show
---------------------

Setup. The worst path (-1.45 ns) runs from the ring BIST collar's
``expect_2_q`` to its ``fail`` register in lane 2. Its launch clock passes the
collar's clock gate and arrives at 4.44 ns, while the capturing register hangs
on the ungated register tree and sees its edge at 3.14 ns, so 1.3 ns of the
period is lost to skew. The data path is held by placement buffers of the
smallest sizes on long wires (an ``sg13g2_buf_1`` into 204 fF, a
``sg13g2_buf_2`` into 452 fF), which the repair stage's sizing left as they
were.

Clock slew. On run6e's database with so8's typical parasitics, the 50 clock
nets that carry pins over 150 ps are leaf nets behind clock gates (the state
FIFO's, the ring accumulators' and the row readers' gates), each with 5 to 10
sinks but a bounding box of 217 to 1,878 um of half-perimeter (median 1,093
um); the ``sg13g2_buf_16`` drivers' own slew stays near 40 ps, so the wire
makes the slew. The gates' registers are spread across their lane by
placement, and the tree builder joins them anyway.

Reset network. The recovery paths from the reset synchronizer pass an
``sg13g2_buf_1`` driving 540 fF (3.41 ns of slew), which is among the slew
misses; recovery still meets timing.

Electromigration. The segments over the limit lie from x = 337.62 to
391.4 um, where the Metal1 rails leave the west end of the rows (the rows start
at x = 360 um) and join the core ring: each rail there carries its row's
current into the ring. run6's grid, whose ring lay further out, gave 73.7% on
two segments; why the share rose this far has not been traced.
