=====================================================================
run10: padded placement, routing in 1 h 43 min, repair stages rebuilt
=====================================================================

run10 is the RTL of commit 20cad38 through the flow of commits da0a489 and
c3c42b6 (synthesis to detailed routing; ``flow/route.tcl`` as at commit
61eca96, which only removed the in-session repair from it), in
``build/roskilde_nsc``. Synthesis was not run again: its inputs' hash was that
of run9's synthesis in the same folder. Every later stage ran from run9's
synthesized netlist.

Detailed routing converged to no violation in 1 h 41 min. The repair stages
could not run as committed at the start of the run and were rebuilt while it
routed (see Repair stages below); their first round on run10's routes
(``eco1``) is recorded at the end. The whole sign-off run of this record,
called so11, is on **run10r**: run10's routed database taken through the
final stage and the GDS stage unchanged, with no repair round, so that the
committed flow up to routing has sign-off figures. run10r's folder holds
``8_route.odb`` copied as ``8_eco.odb``, then ``flow/final.tcl`` and
``flow/gds.py`` run there with the stage runner's own commands.

``run10_routed.png`` shows run10's routed database.

Changes against run9
--------------------

- **Placement padding.** One site on each side of every cell, in every stage
  that legalizes (``flow/setup.tcl``). run9's last 482 routing violations were
  Metal2 spacing and shorts, and the router had found no planar access point
  on any cell pin, so every pin is reached by a via to Metal2.
- **Clock buffers.** 8x roots and 4x cluster buffers (commit c0fe416).
- **Routing stage.** No antenna round of its own ahead of the repair rounds;
  the violation report is written every third iteration.

Stage wall times
----------------

From ``logs/stage_times.csv``; 15 cores, 4 threads a stage and 14 for
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - run9
     - run10
   * - floorplan, scan, grid
     - 18 s
     - 20 s
   * - placement
     - 8 min 30 s
     - 10 min 22 s
   * - clock trees
     - 22 min 40 s
     - 24 min 33 s
   * - global routing and its repairs
     - 11 min
     - 14 min 54 s
   * - detailed routing
     - stopped after 3 h 15 min with 482 violations
     - 1 h 43 min, no violation (pin access 3.5 min, 22 iterations)

Detailed routing
----------------

Violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 9
     - 12
     - 21
   * - run9
     - 79,678
     - 36,958
     - 35,750
     - 4,632
     - 2,101
     - 1,429
     - 1,110
     - 667
     - stopped
     - 
   * - run10
     - 73,059
     - 29,719
     - 27,130
     - 2,045
     - 409
     - 201
     - 100
     - 62
     - 48
     - 0

The report after the third iteration put 936 of its 2,045 violations in
x 1,800 to 2,600 um, y 1,400 to 1,600 um, the top of the shared cell under
lane 2 where the parameter bank stands: the nets named are the bank's clock
gate copies, their subtrees' nets with the tree's non-default rule, and its
word registers, almost all Metal2 shorts and spacing. The last 48 were there
too. A trial of the global route on run10's tree with the layer shares of
0.65, 0.5 and 0.15 that the kit's notes give did not remove its overflow in
over 250 extra iterations, and disabled the non-default rule on the parameter
bank's clock nets; it was stopped. The next placement spreads the parameter
bank instead.

Clock trees and global routing
------------------------------

The tree stage copied 475 clock gates into 1,556 copies, added 14 balance and
40 trim buffers.

.. list-table::
   :header-rows: 1

   * - Point (slow corner, ``func`` flow constraints)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - placed, ideal clocks
     - -0.08 / -0.38
     - -0.59
   * - after the tree, before repair
     - -1.96 / -80.0
     - -2.91
   * - after the tree's slew and hold repair
     - -0.87 / -62.1
     - -0.23
   * - after setup repair with buffering (placement parasitics)
     - -0.54 / -20.2
     - -0.23
   * - global routes, before repair
     - -3.41 / -994.7
     - -0.86
   * - global routes, end of stage
     - -0.67 / -67.5
     - -0.84

Global routing ended with no overflow; its antenna repair inserted 1,071
diodes and 354 jumpers. The hold miss at the end of the stage is a scan input:
``u_interpolator.divisor_1_q[15]/SCD``, the first flop of chain 3, fed from
the ``in_data[3]`` pad through six delay cells and buffers, against a clock
that reaches it 2.03 ns after the port at the fast corner. The stage's hold
repair could not mend it (RSZ-0064).

Sign-off run so11 on run10r
---------------------------

``signoff run signoff/roskilde_nsc.toml -D build=<run10r folder> -j 8 --out
build/signoff/run10r``, beside the first repair round, so its times are not
those of a run alone.

Floorplan check on run10r's final database: every check passes, utilization
52.3% of the free area (128,370 cells of 2.082 mm2), inside the 52 +/- 2%
band; run9 after global routing stood at 56.0%.

so11 ended::

    SIGNOFF FAIL roskilde_nsc (not signed off): 26 passed; failed: record;
    open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels

Its last long group, lvs, ended 4,092 s after the start, with the repair round running beside it. ``record`` fails
because ``runs/signoff.csv`` holds run8's figures (so10) and run10 changed the
die, the cells and the timing; a pending row now says so until a closing run
records its figures.

.. list-table::
   :header-rows: 1

   * - Group
     - so11 on run10r
     - so10 on run8
   * - DRC, LVS, routing, grid, macros, placement
     - pass
     - pass
   * - ir, power
     - pass (burst power 103.7 mW)
     - pass
   * - goals
     - pass: die 13,041,718 um2 of at most 13,100,000
     - no die goal then
   * - antenna
     - open: 127 nets, worst ratio 849.98 on Metal4 at ``fanout57838/A``; no
       repair round ran
     - open: 7 nets after its repair stage
   * - electrical, slow corner
     - open: 392 slew pins (worst 4.50 ns), 261 over 300 fF (worst 605.6 fF),
       2 clock buffers at fanout 9
     - open: 222 slew and 187 load pins after its repair stage
   * - setup, slow corner, ``func`` and ``bist``
     - -5.20 ns, 403 endpoints: lane 2's ``param_index`` into the parameter
       bank's ``g_read[2].value_q``, through the crowded channel
     - -1.45 ns after its repair stage
   * - hold, ``func``
     - -0.33 ns (13 endpoints, scan inputs); output hold -0.36 to -0.43 ns at
       ``out_data[10]``
     - -0.22 ns; output hold -0.36 ns at ``out_step``
   * - hold, ``shift``
     - -2.78 ns at the slow corner, 202 endpoints, into the input FIFO's
       read-pointer synchronizer
     - not reported in so10's figures
   * - clock slew, typical corner
     - 470 ps at 13 of 14,786 clock pins (at the input FIFO's read-pointer
       synchronizer)
     - 381 ps at 229 pins
   * - ``shift`` port skew, slow corner
     - 2.53 ns at the input port's capture registers
     - 1.73 ns

The forwarded clock's own paths now pass: output setup +2.93 ns at the slow
corner; output hold misses remain on the data bits, so the shared leaf has not
closed the port by itself.

Own checks on run10r, run beside the repair round:

- **Electromigration** (``scripts/electromigration.py`` on so11's current
  files): PASS, no item at or over 70% of its DC limit at 1.25 times the burst
  load (93.2 mA a rail). The worst Metal1 rail stands at 21.1% (run8: 94.7% at
  the west rail ends, which now end at the core edge); the pad connections on
  Metal3 to Metal5 at 10.4%, TopMetal1 5.8%, TopMetal2 6.2%, every via under
  3.4%. The pending row is removed.
- **Clock skew** (``scripts/clock_skew.sh`` on so11's parasitics), slow
  corner: ``clk`` insertion 3.41 ns at the mean and up to 4.91 ns in lane 2
  (at most 4.35; lanes 0, 1 and 3 at most 3.91); launch-capture pairs over
  300 ps in every cell, worst -1,463 ps in lane 2, -971 ps in the shared cell
  and -541 to +641 ps in the other lanes; every SRAM clock pin within 116 ps
  of its registers (run8: +374 ps). FAIL, pending row updated.
- **Floorplan** (``scripts/check_floorplan.py``): PASS, 52.3%.

Repair stages
-------------

When run10 reached the repair stage, the stage as committed at the run's start
had never run on a database of this design, and it failed in turn on run10's
routes and on the kit's small example (the stock flow's ``gcd``, routed by the
stock flow, with its clock tightened to 2.2 ns so that repair has work). Each
failure and its fix, all in commits after run10's routing began:

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause found
     - Fix
   * - RSZ-0075, then RSZ-0074 in the first repair (example)
     - opened from a routed database, the global router held no routes for the
       repair's buffering
     - global routes before the repair
   * - DRT-0206, pins of untouched nets not connected (example)
     - extraction reorders the wires in the database; a plain route after
       extraction alone failed the same way
     - extraction of a snapshot in a session of its own (``flow/extract.tcl``)
   * - pins of moved cells not reached (example)
     - the global router's incremental end did not route the changed nets
       again
     - a full global route after the repair, with each unchanged net's own
       guides put back
   * - DRT-1010 on port nets (example, as on run8)
     - the router cannot read back its wires into off-track pins
     - the nets of ports, pads and SRAMs are routed again in each round
   * - RSZ-0074 in a second round (example), then at once in run10's first
       round (a route to one of eight pins)
     - the global router takes a routed net's detailed wires as its route
     - the repair runs on a snapshot in a session without wires
       (``flow/eco_repair.tcl``) and writes its changes as a script of edits
       that the stage applies to the routed database
   * - EST-0104 after the far-sink split (run10)
     - a netlist change after the extracted parasitics were read
     - the split runs first, ahead of any estimate
   * - DRT-0222, an output pin that no guide reached (run10)
     - a leaf buffer whose sinks were all far was left driving nothing
     - such a buffer moves to its sinks instead of getting a copy

``make eco-example`` runs both rounds on the example; at 2.2 ns it passes
(setup -1.42 to -0.77 ns in round 1, 89 nets changed in round 2, no routing
violation), and at 10 ns, with nothing to repair, it fails as it must.

First repair round on run10's routes
------------------------------------

``python3 flow/run_stages.py eco1`` on run10's folder, with the repair stages
of commit 55502be. The repair session's
report::

    Round 1 before repair:
    worst slack max -5.20
    tns max -129.80
    worst slack min -0.30
    tns min -3.70
    Round 1 before repair: 768 slew, load and fanout violations

It split 20 far clock sinks to 15 leaf buffer copies and moved 2 leaf buffers
to their sinks, repaired 204 slew, 86 fanout and 322 load violations (288
buffers, 103 cells resized), took setup to -0.505 ns on its own estimate with
98 buffers, 146 resized cells and 89 pin swaps (28 endpoints left, worst at
``out_data[0]``, a port path), and inserted 105 hold buffers, leaving -0.103
ns at ``out_data_q[17]/SCD`` (RSZ-0064). Its report after the repair,
``-3.69`` ns, reads the old routes' extraction back onto nets that the
repair buffered or resized, and is not a figure of the result. The stage
applied 2,772 pin connections, 499 new cells and 4 removed cells to the routed
database, unrouted 3,508 changed nets and the 3,195 nets of ports, pads and
SRAMs, and put back the guides of 124,273 nets that kept their wires.

Its detailed routing went from 48,571 violations through 743 (fourth
iteration) and 1 to none. The antenna check then found 235 nets over the
ratio (274 pins); the first antenna pass inserted diodes and its detailed
routing was down to 42 violations when this record was written, about 1 h 50
min after the round began. The second antenna pass, the extraction after the
round and the round's report had not run when run10 was stopped, so the round's figures, the second round, the final stage and a
sign-off run on a repaired database are left to the next run.
