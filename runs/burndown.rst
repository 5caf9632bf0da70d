================
Burn-down plan
================

This plan orders what run6 and run6e left open by class, with the cause found so far and
the next step for each. The figures come from run6's stage logs unless a line
says otherwise. ``signoff/pending`` lists each open sign-off item with its
figure.

Function on the netlist
-----------------------

Closed. The bench judged the output port before reset, so a power-up state
with the reset synchronizer released failed on either netlist; it now arms one
``clk`` edge after ``rst_n`` falls, and gatesim passes 20 of 20 runs on run6e.
The ``rtl`` check passes on run6e once the registers that synthesis merged
are listed as moved.

Size
----

The synthesized design has 93,678 cells against the sign-off ceiling of 93,000.
The pipelined integrator adds about 1,200 cells, most of them in the kept
prefix nodes of the membrane adder and the multiplier's final adder
(``run5_engine_trials.rst``). The parameter bank's five 80-to-1 read
multiplexers (about 8,600 cells) and the input FIFO (about 4,100) are the next
places to look. Next step: a hierarchical synthesis that counts cells by unit,
then an RTL change with the size report as its reason.

Setup timing
------------

Setup repair on the global routes ended at -1.29 ns (1,370 endpoints), and the
stage ended at -3.08 ns. The sign-off run found -3.81 ns in ``func`` and
``bist`` at the slow corner, on the ring BIST collar of lane 2, with 1,258 of
31,961 endpoints failing. Two causes are read from the paths of the stage:

- On lane 3 the repair built a chain of about 30 ``sg13g2_buf_1`` cells
  (``rebuffer*``) in series on the recovery variable's path, about 3.5 ns.
  Next step: repair setup on the global routes without buffering
  (``-skip_buffering``) and compare, and an ECO stage on the routed database
  that removes such chains and resizes their drivers.
- ``integrate_enable`` leaves the sequencer at the centre and reaches lane 3's
  engine through a long wire into its next-field logic (a weak ``nor2`` drove
  0.42 pF before repair). Next step: a register stage for the sequencer's
  controls in each lane, with the bench showing that the step timing holds.

Hold timing
-----------

After global routing, hold at the fast corner (flow constraints) was -1.38 ns
before repair and -0.28 ns after, on a scan input into the parameter bank. The
sign-off run found -0.96 ns on scan inputs in ``func`` at the slow corner, and
-0.36 ns of output hold at ``out_step`` against the forwarded clock at the fast
corner.
Next step: hold repair on extracted parasitics as a scripted ECO on the routed
database.

Clocks
------

The tree builder balances clock-gate inputs, not the registers behind them.
The clock stage now balances the ungated trees against the gated ones at the
median and trims the SRAM pins and the forwarded clock to their registers.
Registers behind the state-FIFO gates still arrive up to 5.8 ns at the slow
corner against a median of 3.7 ns, because one gate drives 51 registers spread
across its lane. The sign-off clocks check found 931 ps of clock slew at 229
pins at the typical corner (at most 150 ps) and port registers of ``clk`` up to
1.94 ns from their mean in ``shift``. Next step: clone those gates by register
cluster before the tree, drive the gates' subtrees from stronger roots, and run
the clock skew check on the final database.

Routing and antennas
--------------------

The first detailed routing ended without violations after 1 h 46 min, and 151
nets were then over the antenna ratio. Diodes could not be placed in rows full
of filler, and the routes were lost (``run6_first_full_pass.rst``). The routing
stage now saves its database first and makes room for the diodes; its two
rounds left 3 nets over the ratio. Next step:
repair antennas on the global routes with a larger ratio margin, so that fewer
nets need diodes after routing.

The sign-off routing check found one VDD to VSS short on Metal3 at
(312.16, 408.24) um, at the southwest macro grid, and counted the 49 signal
ports above Metal5, because their terminals lie on the bond pads' TopMetal2.
Next step: read the short in the grid stage's shapes at that point, and place
the port terminals on the pad cells' own pins below TopMetal2, or raise the
question of pad terminals with the sign-off command's maintainers if the rule
cannot see them.

Power grid and electromigration
-------------------------------

The static IR drop passes. On the sign-off run's current files two Metal1 rail
segments reach 73.7% of the DC limit at 1.25 times the burst load (at most
70%); every via is under 4% and every strap under 23%. Next step: find the
cells beside those two segments, and add via stacks or halve the TopMetal1
strap pitch over them.

Electrical
----------

At the slow corner 226 pins are over the slew limit and 231 over 300 fF, most
of them on long nets that the antenna diodes load further (``ANTENNA_36``
shares the worst slew, 5.83 ns), and 24 clock-gate subtree roots drive 16
sinks against a fanout limit of 8. Next step: repair design on the routed
parasitics in the ECO stage, and set the tree's leaf cluster so that the
subtrees of the gates keep to 8.

Fill and layout decks
---------------------

The GDS stage missed 15 density limits on the final database: Metal2 at 34.8%
global and windows of Metal2 and Metal3 down to 19.7% and 22.6%, in the
central logic, where the 3.5 um fill squares find too little room between the
routes. DRC and LVS were not run, because no passing GDS was made. Next step:
a second fill pass of smaller squares on Metal2 and Metal3, then ``make gds``
and the whole sign-off run on the final database, recorded with
``--record``.

After run6e
-----------

The repair stage on the routed database (``run6e_repair_and_signoff.rst``)
brought setup to -1.36 ns and hold to -0.04 ns, and cut 20 pad straps off the
grid, which its current version no longer does. Next steps, in order: a whole
sign-off run on a routed database of the current flow (ring clear of the pads,
terminals on Metal5, setup repair without buffers, repair stage keeping the pad
vias) with nothing else running beside it, since the sign-off process alone
reached 18 GB; then a second repair round on the new routes for slew and load;
then the clock spread, which three clock-tree trials did not narrow.

After run8
----------

The whole sign-off run on run8 (``run8_signoff.rst``) ran every group. The
grid, drop and routing classes are closed on run8: no open or short, every
signal up to Metal5, every strap joined, and the drop within its limit. What is
left, by class, with the next step read from the reports:

- Setup (-1.45 ns). The worst paths launch from registers behind a clock gate
  and are captured on the ungated tree 1.3 ns earlier, through the smallest
  placement buffers on long wires. Next steps: balance the gated subtrees at
  the registers rather than at the gates (the clock item below), and let the
  repair stage size up the placement buffers before it routes again.
- Clocks (381 ps of clock slew, 1.73 ns of port skew in ``shift``, one SRAM
  pin 374 ps off its registers). The leaf nets behind clock gates span up to
  1,900 um of half-perimeter with 5 to 10 sinks each. Next step: cluster each
  gate's registers in placement (a region for each gate's registers, or the
  gate cloned per cluster of its registers before placement), so that each
  leaf stays inside the 60 um cluster diameter that the tree builder is given.
- Electrical (222 slew and 187 load misses). The repair stage repairs on the
  old routes and then routes every net again. Next step: a second repair round
  on the new routes, on the nets it changes only, once the router accepts the
  SRAM and pad pin wires that an earlier OpenROAD run drew; and the reset network's
  ``sg13g2_buf_1`` drivers sized up.
- Electromigration (94.7% on Metal1 rail ends at the west core edge). Next
  step: read the grid's straps near the rows' west end, and add one there that
  takes the rails' current upward before it reaches the ring.
- Antenna (7 nets). Next step: one more antenna round in the repair stage.
- Size (678 cells over the ceiling): unchanged, as in the Size section.

After run9
----------

run9 (``run9_clock_gates.rst``) cloned each clock gate per cluster of its
registers, enlarged the outline from run8's measured growth and ended the row
rails at the core edge. It was stopped in detailed routing with 482
violations after 3 h 15 min; the repair rounds, GDS and sign-off did not run.
By class:

- Size: closed. The size check passes at 93,678 of the corrected 188,000
  cells.
- Clock structure. Gated registers now stand 0.48 ns after ungated ones at
  the median before balancing, against 1.3 ns on run8's worst path, and every
  SRAM pin is within 300 ps on the placement estimate. Register pairs in lane
  2 are still 1,265 ps apart, behind one leaf buffer 1,236 um from its driver,
  and insertion reaches 4.91 ns against the bound of 4.35 ns. Next step: cap
  the tree's wire between levels, since the builder's buffer distance of
  300 um is not held at the leaf that feeds lane 2's fetch entry 1 (1,236 um),
  for example by buffering the long leaf nets after the tree and before the
  balance step.
- Setup. -0.71 ns after global routing against run8's -1.17 ns. Next step:
  read the extracted paths after the repair rounds.
- Utilization. 56.0% after global routing; the tree's 6,767
  ``sg13g2_buf_16`` cells (0.307 mm2) are most of the growth. The clock stage
  now uses 8x roots and 4x cluster buffers, which took the tree to 0.161 mm2
  in a trial on run9's placement, about 3.7 points of utilization less.
- Electrical. ``test_mode`` drove the test multiplexers' selects with 7.3 ns
  edges, because repair skips a net under case analysis; the repair stage now
  lifts the case for slew and load repair.
- Electromigration. The rails no longer join the ring, which removes the
  parallel path that loaded run8's west rail ends; to be measured on the next
  sign-off run.
- Run time. Detailed routing is the longest stage: run9's had not converged
  after 3 h 15 min (482 violations, mostly Metal2 shorts and spacing at pin
  access), against 1 h 46 min in all on run6. The clock gate copies and the
  tree's buffers add about 8,300 cells beside the registers, a likely cause
  that the router's violation map, not yet read, must confirm. Next steps:
  read that map, try the global-route adjustments of 0.65 on Metal2
  and 0.5 on Metal3 that shorten detailed routing on this kit (run6's
  overflow with them came before the larger outline), and start routing
  early in a session.

After run10
-----------

run10 (``run10_padded_routing.rst``) padded every cell by a site and routed in
1 h 43 min with no violation. The whole sign-off run so11 on its routes, with
no repair round, passed 26 groups, DRC and LVS among them; the repair stages
were rebuilt during the run and their first round had not finished when the
run was stopped. By class:

- Run time. Closed for detailed routing: 1 h 43 min against run9's 3 h 15 min
  unfinished. Synthesis to routing took 2 h 33 min; with a repair round of
  about 1 h 30 min, the GDS and a sign-off run of about 1 h 15 min, ``make
  signoff`` comes to about 5 h 30 min. Next steps: spread the parameter bank,
  where the router's last violations were, and run the project's own checks
  beside the sign-off run.
- Electromigration. Closed on run10r: the worst Metal1 rail at 21.1% of its
  DC limit (run8: 94.7%), nothing at or over 70%.
- Utilization. In the band: 52.3% on run10r.
- Clock structure. Clock slew misses fell from 229 pins (run8) to 13, all at
  the input FIFO's read-pointer synchronizer; every SRAM clock pin is within
  116 ps. Lane 2 still reaches 4.91 ns of insertion and has register pairs
  1,463 ps apart, and ``shift`` port skew is 2.53 ns at the input port's
  capture registers. The repair round now splits leaf buffers whose sinks lie
  over 300 um away. Next steps: a tree level over lane 2's macro column that
  does not route through the row south of it, and the input port's capture
  registers and the scan ends on one early branch near their pads.
- Setup. -5.20 ns on run10r before any repair, on lane 2's reads of the
  parameter bank through its crowded channel; the repair round's own estimate
  reached -0.505 ns, with the output port's paths left. Next step: the repair
  round's extracted result.
- Hold. -0.33 ns in ``func`` at scan inputs, output hold -0.36 to -0.43 ns on
  the data bits, and -2.78 ns in ``shift`` into the input FIFO's read-pointer
  synchronizer. Next step: the repair round's extracted result, then the
  output port's data registers beside their pads.
- Electrical and antenna. 392 slew and 261 load misses and 127 antenna nets
  on routes that no repair round had touched; the round repairs both.

After run10e
------------

run10e (``run10e_first_repair.rst``) is run10's routes after the first repair
round; the whole sign-off run so12 on it passed 26 groups, as so11 did, and
the project's electromigration, floorplan, scan shift and BIST checks pass.
By class:

- Antenna. 127 nets to 3 (worst 695.88 on Metal2); the round's two antenna
  passes took 2 h 8 min. Next step: repair antennas on the round's global
  routes before its detailed routing, with a margin, as the global-route
  stage does.
- Electrical. 653 slew and load misses at the slow corner to 243, fanout
  misses gone. The rest sit on nets that the router took round the parameter
  bank's crowded channel after the repair had buffered them on short global
  routes. Next step: room for the bank's read logic at placement, judged at
  global route; then the second round.
- Setup. -5.20 to -4.86 ns, 403 to 178 endpoints, at lane 2's reads of the
  parameter bank: a 320 um net routed with 0.33 pF. Same next step.
- Hold. ``func`` -0.33 to -0.11 ns (SRAM data inputs); output hold unchanged
  at -0.43 ns and ``shift`` hold -2.78 to -2.24 ns, since no flow session timed
  either. Commit f8342c8 repairs both at the fast corner alone in each round;
  commit daa662c takes shift hold after the tree from -1.62 to -0.55 ns and
  out_data hold from -0.39 to +0.82 ns by clocking (trial on run10's
  placement, not routed). Next step: route a run with both.
- Clocks. Clock slew 470 to 384 ps at the same 13 pins (the input FIFO's
  read-pointer synchronizer, behind the test clock mux), ``shift`` port skew
  2.53 to 2.09 ns, lane 2's insertion 4.91 to 4.75 ns. Commit daa662c moves
  the test clock muxes' feed to the top of the tree. Next step: as for hold,
  and a tree level for lane 2.
- Run time. One round takes 3 h 44 min; ``make signoff`` with two rounds
  would take about 9 h. Next steps: the antenna repair before detailed
  routing, and the parameter bank's channel, which held the routers' longest
  tails.

After run11 and run12
---------------------

Both runs were judged at global route (``run11_run12_global_route_trials.rst``).

- Setup and electrical. Placement judged by global routes (run11) placed at
  -1.38 ns and stopped in global routing on congestion; dropped. The detours
  are traced to lane 2: its macro column stands 20 um from the reserved
  corner, the macros block Metal1 to Metal4 and Metal5 runs horizontally, so
  every vertical route between the shared cell and lane 2's integrator channel
  and state bank climbed one strip beside lane 1's channel. Commit 2d90263
  moves lane 2's column to the west side of its cell (trial12f at global
  route: TNS -203.0 to -124.0 ns against run12, WNS -0.86 ns). Next step:
  route it and run the first repair round with the antenna diodes ahead; the
  detours left start in lane 2's reader channel under its synapse bank.
- Hold and clocks. The new structure (commit daa662c) ends global routing at
  -0.24 ns hold against run10's -0.84 ns; not yet routed.
- Antenna and run time. The repair rounds give their starting routes' antenna
  misses diodes before the repair (tried on run10's routes); the first round
  with it is the measure.
- Flow robustness. Three stops of run12's global routing stage are fixed in
  the flow: the legalization reach out of the reserved corner, repairs that
  recover when their own legalization cannot place a buffer, and the routing
  obstructions in the corner's margin.


After trial12f
--------------

trial12f's routes were signed off without a repair round (so13 on
trial12fr, ``trial12f_routes_and_repair.rst``) and its first repair round
ran on them (trial12fe).

- Setup. -2.83 ns on the routes against run10r's -5.20 ns: the west column
  halved the loss between global route and extraction. The worst paths are
  the SRAM read registers' long nets (lane 1's ring BIST compare, 367 fF on
  one read register). Next step: the repair round on extracted parasitics,
  then the read registers' loads at placement.
- Hold. ``func`` -0.19 ns at SRAM data inputs behind a late macro clock, output
  hold -0.22 ns (the pad's rising forwarded clock against falling data),
  ``shift`` -0.69 ns at the slow corner on ``spi_mosi``. Commit 29b1de2 adds
  the outputs' delay cells and a slow-corner ``shift`` session to the rounds.
- Clocks. The port skew class passes. Clock slew 274 ps at the input port's
  capture registers, whose in_clk leaf buffers stood 800 um away; commit
  29b1de2 moves such leaves to their sinks in the round. Register pairs up to
  +1,382 ps in lane 2 and its insertion 4.58 ns stay open.
- Electrical and antenna. The routes without repair: 245 slew and 251 load
  misses, 139 antenna nets; the round is the measure.
- Gate-level bench. A bench race at a reset on a clock edge, corrected in the
  bench (commit 7521b9b).
- Run time. Detailed routing 79.6 min (run10: 1 h 43 min).

After trial12fe
---------------

so14 on trial12fe (the first repair round on trial12f's routes) passed 26
groups. Next steps, by class:

- Setup -1.44 ns at lane 2's reads of the parameter bank: the second repair
  round on the round's routes.
- Hold at lane 2's ring macro (-0.25 ns) and its clock pins +365 ps: the
  trim buffer stands at the end of a 373 fF net; re-trim the macros' clocks on
  extracted parasitics in the round, or place each trim buffer beside its
  driver.
- Output hold, clock slew: run a round with commit 29b1de2.
- Electrical (74 and 99 pins) and antenna (3 nets): the second round.
- Run time: a whole ``make signoff`` from a clean checkout, started at the
  beginning of a session.

After trial12fe2
----------------

so15 on trial12fe2 (trial12f's routes after two repair rounds) passed 26
groups; every hold check now passes, with the output port's delay cells and
the slow-corner ``shift`` session. Next steps, by class:

- Setup -1.15 ns at lane 2's reads of the parameter bank: the repair's
  estimates of the nets it changes read about 1 ns better than their routes
  in both rounds. A round with the setup margin raised by that gap
  (``REPAIR_SETUP_MARGIN``, commit aa48c12), and on the next placement
  repeaters on the decoder's long nets; the lane 2 clock reaches the launch
  0.49 ns after the bank's capture.
- Clock slew 229 ps at one register on a tree buffer that drives buffers:
  commit ec570f3 moves it in the next round. Lane 2's insertion, its ring
  macro's +370 ps and the register-pair skew: the tree-buffer pull of commit
  ac07a86 (cts14: lane 2's pair skew +894 to +684 ps on the tree's
  estimates, +1,382 to +1,106 ps and insertion 4.58 to 4.20 ns on the
  extracted routes before repair) from the next full run.
- Electrical (37 slew and 85 load pins) and antenna (1 net): the repair
  buffers' own long nets; the next round.
- Run time: the stage times measured on this machine (placement 9.4 min,
  clock trees 24.3 min, global routing 9.2 min, detailed routing 79.6 min,
  the first round 2 h 5 min beside other runs, the second 63 min, final and
  GDS 12.4 min, so15 1 h 30 min) add up to about 7 hours for a clean
  ``make signoff``, more than the five-hour target and more than a session
  leaves with its records; no clean run has been started. The rounds' routing
  passes over the whole die, since every net of a port, pad or SRAM pin is
  routed again (DRT-1010), and sign-off's DRC and LVS end 70 and 90 min into
  its run.

A third round on trial12fe2 (trial12fe3, so16; not part of the flow) with the
setup margin raised to 1.0 ns took setup to -0.97 ns (26 endpoints, TNS
-4.13 ns), the slew and load misses to 24 and 77, and left 2 antenna nets;
the gap between the repair's estimate and the routes stayed at about 0.9 ns,
so a margin does not remove it. Its cause is the next step for setup: the
repair's global-route estimates of the nets that it changes against their
detailed routes, read net by net on the worst paths.

After trial12fe4
----------------

The repair's estimate of its own changes was read against the routes on
trial12fe3 and fixed at four causes (``trial12fe4_repair_view.rst``): Metal5
at half its extracted capacitance in the platform's wire values, estimates
dropped by ``read_spef`` (changed and unrouted nets timed with no wire),
rebuffer chains, and rerouted neighbours (not fixed). so17 on the fourth
round's result passed 24 groups and the clocks class in full. Next steps, by
class:

- Setup -0.109 ns (18 endpoints) and hold -0.114 ns (63 scan inputs): a
  fifth round with the merged parasitics of commit 2031f80, which the fourth
  round lacked, read -0.08 ns and +0.04 ns on its own extraction; sign it
  off, then run the two rounds of the flow from placement with every fix,
  which have not run together.
- Clock skew: lane 2's insertion 4.59 ns and its pairs +1,411 ps on
  trial12fe4; the tree-buffer pull (cts14) took lane 2 to 4.29 ns and
  -1,066 ps after two rounds. The next full run takes the pull from the tree
  stage, with the fitted wire values in the tree builder's estimates.
- Electrical: spi_sck's pad output (1.402 ns), which commit 0458215 stops in
  new runs, lane 0's state macro ``A_REN`` and 7 load pins on the rounds'
  ``fanout`` buffers; antenna: net59857, which no antenna pass has taken since
  so15.
- Run time: the rounds routed again 3,455 to 3,523 nets of ports, pads and
  SRAMs each, and the fourth took 92 min on 7 threads; sign-off's DRC and LVS
  hold about 35 GB, so nothing large can run beside them (the fifth round was
  ended by the kernel for memory).

After trial12fe5
----------------

so18 on the fifth round's result (``trial12fe5_signoff.rst``) passed 27
groups with none failed and every hold check passing. Next steps, by class:

- Setup -0.076 ns (10 endpoints, the interpolator's remainder sums): a sixth
  round with commits a89fa02 and c70c3bd on trial12fe5 (trial12f6), signed
  off; then the flow from placement with every fix (trial16), judged at
  global routing.
- Clock skew: commit fa556ff balances the registers after the tree; trial16's
  tree reads pairs of 296 to 452 ps in the lanes at the tree stage. The
  output port's ``out_data`` registers stay late by design (4.37 ns, the
  shared cell's worst pair): timing the port's hold with data delay instead
  of a later clock would take them into the balance.
- Electrical: the repair's estimates pass nets whose routes break their limits;
  commit c70c3bd sizes those drivers up from the extracted routes ahead of the
  repair. Antenna: net59857 takes a buffer (commit a89fa02).
- Run time: the tree stage took 17 min on trial16 once the SRAM trims added
  their buffers in one step (27 min before); the global routing stage now
  repairs edges first, which adds buffers to place and route.

After trial12fe6
----------------

so19 on the sixth round's result (``trial12fe5_signoff.rst``) failed no group
and left one setup endpoint (-0.108 ns), four shift-mode hold endpoints at the
input port (-0.024 ns), three SRAM pins within 1% of their limits and one
antenna net. Next steps, by class:

- Antenna: commit 560716b sizes the failing gate up (``wire59957`` to
  ``sg13g2_buf_16``); setup, hold and the SRAM pins: a seventh round on
  trial12fe6 with commits 560716b and ea292ae, as a scripted repair of the
  last misses, then sign-off.
- The flow from placement (trial16): its routes read -0.54 ns before repair
  (trial12f's: -2.50 ns) and its first round ended at -0.54 ns, hold
  -0.03 ns; its second round, then the final, GDS and sign-off stages, and
  the clock-skew check on its routed, balanced tree.
- Clock skew: the output port's data registers (late by design) and the lanes'
  remaining late subtrees (pairs of 370 to 452 ps at trial16's tree stage).
- Global routing stage: its repairs add about 3,300 buffers and the
  legalization of them in full rows undoes part of the setup repair (-0.13 to
  -3.31 ns on trial16); spreading the repair's buffers, or repairing in the
  placement stage, is the next step there.
- Run time: the tree stage takes 17 min; detailed routing took 64 min on
  trial16 beside other runs; the repair rounds 76 to 115 min each.

After trial12fe9
----------------

so22 on the ninth round's result (``trial12fe9_signoff.rst``) ended
SIGNOFF PASS with 30 groups passed. The setup sizing on the extraction (commits b2d63a7 and 731f254)
closed the last setup endpoint, the macro pin margin (ec14dc3) the SRAM
pins, and the gate size-up (560716b) the antenna net. Next steps, by class:

- Reproduction: a clean ``make signoff`` runs two rounds; trial12fe9 took
  nine. The flow from placement with every fix (trial16: -0.47 ns after two
  rounds; trial17 with the global routing change: -0.75 ns on its routes
  before its first round) has to reach a passing database in its own rounds,
  with the sizing session in them from the first.
- Global routing reads about 4 ns worse than the placement estimate (two-pin
  nets of 700 um at three times their estimated load); reading where those
  routes run, and buffering such nets before global routing, is next.
- Clock skew: on trial16's routes the balance meets insertion and the SRAM
  pins, and the register pairs (378 to 691 ps, at most 300) run between the
  gated and ungated trees and between padded and unpadded subtrees; a balance
  on the extracted tree in the repair round, which reads the pairs on timed
  paths as the check does, is the next attempt.
- Run time: the rounds took 59 to 89 min each and trial17's detailed routing
  111 min on 6 threads beside other runs; a whole ``make signoff`` still adds
  up to about 7 hours.

After run13e1
-------------

Commit 986440f mends four RTL defects after the freeze, and run13 lays the
design out anew from that RTL with the flow of commit bad3558
(``run13_rtl_mends.rst``). run13e1, its first round's database, misses
setup by 0.226 ns (70 endpoints), hold by 5 ps at one SRAM input, the SRAM
input slew at lane 2's synapse and the load of five fanout buffers, and the
clock slew at 14 pins. Next steps, by class:

- Reproduction and rounds: run the flow's second round on run13 (and further
  rounds as trials, as trial12f took nine), so that the setup sizing on the
  extraction and the macro pin margin close the remaining misses; the same
  misses closed on trial12f's routes in rounds seven to nine.
- Clock skew on run13e1: insertion 4.42 ns in lane 0, SRAM pins +309 ps,
  register pairs up to 810 ps; the balance on the extracted tree in the
  repair round remains the next attempt.
- Run time: run13's stages through routing took 2 h 17 min and its first
  round 92 min on 14 threads; with the second round, final, GDS and sign-off
  a whole ``make signoff`` still adds up to about 6 hours.

After run14e1
-------------

Commit 642e587 mends the input discard, and run14 lays the design out anew
from that RTL with the same flow (``run14_input_discard.rst``). run14e1, its
first round's database, misses setup by 1.110 ns (329 endpoints), hold by
35 ps at two scan data inputs, the load of one fanout buffer and five SRAM
outputs, and the clock slew at 12 pins. Its worst setup path runs through a
chain of 12 ``rebuffer`` cells that the first round strung and that only the
next round's start takes out. Next steps, by class:

- Reproduction and rounds: run the flow's second round on run14, whose start
  removes the first round's rebuffer chains, and further rounds as trials.
- Clock skew on run14e1: insertion 4.57 ns in lane 2, register pairs up to
  1,002 ps, SRAM pins +298 ps (pass); the balance on the extracted tree in
  the repair round remains the next attempt.
- Run time: run14's stages through routing took 2 h 9 min and its first
  round 92 min on 14 threads; with the second round, final, GDS and sign-off
  a whole ``make signoff`` still adds up to about 6 hours.

After run16
-----------

run14's losses were traced (``run16_repair_mends.rst``): its placement
repair's rebuffer chains (mended by commit ca76660, judged through global
routing on run17), the first round's chains, the second round's stop on the
incremental route (GRT-0229), the balancing chains' far registers (clock
slew) and lane 2's slow seventh-level clock net (insertion). run16, run14's
routes after the mended second round, passes the clock slew and electrical
limits and misses setup by 0.684 ns and hold by 0.087 ns (so26). Next
steps, by class:

- Setup: the worst endpoints, lane 0's engine index registers, capture on a
  clock that arrives 0.39 ns before their launch clock, and neither round's
  sizing nor repair gained on them; sizing the six buffers of their two gate
  trees down to ``sg13g2_buf_1`` gained only 70 ps in the timer (on the
  round's own extraction of run16). A delay cell ahead of each of their
  clock gates, chosen on the extraction with its hold cost repaired in the
  same round, is the next trial; lane 3's engine ``x_q`` and ``u_q``
  (-0.52 ns) are the next group.
- The repair session's setup passes read worse once their cells are legal in
  every round so far (run16: -0.70 to -2.81 ns estimated); the global-routing
  stage's repair runs without the rebuffering move for the same reason
  (trial17). A repair session on run16's routes with its passes limited to
  sizing, swaps, cloning and splits read -0.68 ns before and -0.66 ns after,
  estimated, with hold repaired to +0.04 ns: a round with that setting is the
  next trial for hold, and setup needs the clock move above.
- Clock: a clock buffer's size-up makes the round route its nets again, and
  the new route of ``clkbuf_7_61__f_clk_root``'s net was slower than the
  first, which cost lane 2 its insertion gain and made the new hold misses.
  Keeping the wires of a resized clock buffer's nets, or sizing only leaf
  buffers, is the next step; a balance on the extracted tree in the repair
  round remains the attempt for the register pairs.
- Reproduction: run17 has the mended flow through global routing; its
  detailed routing and rounds are next, so that a layout comes from one flow.
- Run time: run16's round took 75 min on 14 threads; with final, GDS and
  sign-off (so26 92 min) a whole ``make signoff`` still adds up to
  about 6 hours.
