===========================================================================
trial12fe5: the fifth round signed off (so18), and the fixes that follow it
===========================================================================

This record gives the final, GDS and sign-off run of the fifth repair round
(trial12f5, ``trial12fe4_repair_view.rst``), the cause of each item that so18
leaves open, the fixes made for them, and the clock tree balance that the
project's clock-skew check asks for, judged on two trees.

The fifth round signed off (so18)
---------------------------------

The final stage of commit 2031f80 made trial12fe5 from the fifth round's
``8_eco.odb``; the GDS stage (seal ring, fill, density) took 628 s. so18 ran
from the repository's checkout at commit 06c80bd (sign-off configuration,
constraints and bench as at so17), with 10 jobs and ``--record``, beside the
project's netlist simulations, floorplan check and views, in 3,843 s (64 min),
with nothing large beside its DRC and LVS. It ended SIGNOFF OPEN: 27 groups
passed, lock and faults among them, and antenna, slack and electrical are
open. No group failed. Against so17:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - trial12fe4, four rounds (so17)
     - trial12fe5, five rounds (so18)
   * - setup, slow corner, ``func`` and ``bist``
     - -0.109 ns, 18 of 33,566 endpoints, TNS -0.82 ns
     - -0.076 ns, 10 endpoints, TNS -0.41 ns (the interpolator's
       ``last_grant_q[0]`` into ``remainder_sum_1_q[23]``)
   * - hold, every mode and corner
     - -0.114 ns at the fast corner (63 endpoints), -0.082 ns at the slow one
     - pass: +0.043 ns (``shift``, fast), +0.043 ns (``func``, fast),
       +0.098 ns (typical), +0.159 ns (slow)
   * - slew misses, slow corner
     - 28 pins, worst 1.402 ns at ``u_pad_spi_sck/p2c``
     - 17 pins, worst 1.378 ns at ``u_pad_spi_sck/p2c`` (at most 1.2), then
       lane 2's synapse macro ``A_ADDR[3]`` 0.743 ns (at most 0.595)
   * - load misses, slow, typical and fast corners
     - 7, 1 and 1 pins
     - 7, 1 and 0 pins, worst 324.8 fF at ``place49911/X`` (at most 300);
       lane 3's state macro ``A_DOUT[7]`` 64.18 fF at the typical corner
       (at most 64)
   * - antenna
     - 1 net, net59857 at ``wire59957/A``, ratio 225.6
     - the same net, ratio 223.5
   * - clock slew, port skew, clock class
     - 116 ps, pass
     - 116 ps, pass (port skew 0.338 ns)
   * - static drop, burst power
     - 0.482%, 102.9 mW
     - 0.482% (5.78 mV), 102.9 mW
   * - DRC, LVS, routing, goals, gatesim 22 of 22, equiv, rtl, mutants, lock,
       faults
     - pass (lock and faults in a run of their own)
     - pass

Every hold check passes, so the slack class is down to setup at 10 endpoints.
The project's checks on trial12fe5's database, netlist and so18's results:
scan shift, BIST 12 of 12 and the fault sweep, four-state reset, floorplan,
views, electromigration and port margins (output port setup +1.273 ns at the
slow corner, hold +0.112 ns at the fast one) pass; clock skew fails as on
trial12fe4, whose tree it keeps: lane 2's insertion 4.60 ns, its ring macro
+523 ps, register pairs +1,407 ps in lane 2, +1,191 ps in lane 1 and
+717 ps in the shared cell at the slow corner.

Excerpt of so18's report (``signoff.log``)::

    OPEN  antenna      0 of 1 items passed, 145 s
            fail nets: 1 nets break an antenna rule: net59857 on Metal2 at wire59957/A (ratio 223.51, at most 200.00)
    OPEN  electrical   19 of 28 items passed, 824 s
            fail slew/func/slow_1p08V_125C: 17 pins over; worst u_pad_spi_sck/p2c 1.378 ns (at most 1.2), u_core.g_lane[2].u_lane.u_synapse.u_macro/A_ADDR[3] 0.7434 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place49911/X 324.8 fF (at most 300), _240653_/Y 322.3 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core.g_lane[3].u_lane.u_state.u_macro/A_DOUT[7] 64.18 fF (at most 64)
    OPEN  slack        55 of 57 items passed, 832 s
            fail setup/func/slow_1p08V_125C: -0.075904 ns (at least 0), u_core.u_interpolator.last_grant_q[0]$_DFFE_PN1P_/Q to u_core.u_interpolator.remainder_sum_1_q[23]$_DFF_PN0_/D; 10 of 33566 endpoints miss, by 0.4132 ns in all
    PASS  clocks       27 of 27 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 2935 s
    PASS  lvs          26 of 26 items passed, 3817 s
    PASS  faults       1 of 1 items passed, 16 s
    SIGNOFF OPEN roskilde_nsc (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, record

Causes of what so18 leaves open
-------------------------------

- Antenna: net59857, the 1,000 um input net of the wire buffer
  ``wire59957``, has broken the Metal2 rule since so15 (223.5 to 225.6
  against 200) while each round's antenna pass gave it another diode: it
  carries 14, all beside the failing pin, and the checker credits none of them
  on Metal2, since the gate's Metal2 run reaches them only through Metal3.
- Electrical: the repair's ``repair_design`` judges a net by its own estimate
  of the net's wire. ``place49911``, an ``sg13g2_buf_1``, drove 325 fF on its
  route, under 300 on the estimate, and no round touched it; the slow edges at
  lane 2's synapse and ring address pins come from ``sg13g2_o21ai_1`` cells,
  which have no larger size, and lane 3's state macro output drives its net
  alone. spi_sck's pad output still drives the 2,100 um wire that a far-sink
  move of the fourth round made, since commit 0458215 only stops new moves.
- Setup: the interpolator's ``last_grant_q[0]`` into its remainder sums and
  carries (four of the five worst, -0.076 to -0.045 ns) and lane 3's
  ``order_emit_q[0]`` into ``interp_request_denominator[23]`` (-0.065 ns),
  paths that the fifth round's repair left at -0.02 ns on its closing
  estimate.
- Clock skew (the project's check): the tree is trial12f's; see the balance
  below.

The fixes
---------

- Commit a89fa02: a net that keeps its antenna miss beside four or more
  diodes loses them and takes a buffer halfway from its driver to the failing
  pin. On trial12fe5's database it split net59857 into two nets of about
  510 um.
- Commit c70c3bd: each round sizes up, ahead of ``repair_design``, every
  driver that the extracted routes show over its load or slew limit, to the
  smallest larger size whose load limit covers the load with a quarter to
  spare, or at least twice the drive for a slow edge; a register, a macro or
  a cell with no larger size takes a 4x buffer beside its pin instead. On
  trial12fe5's database (so18's extraction of the fifth round) 9 drivers size
  up and 15 take a buffer, and the report's misses other than the 22
  board-facing pad pins fall from 27 to 5 on the old routes (spi_sck's pad
  output, two fanout misses, and the state macro's two outputs, whose new
  buffers have no route of their own in that test). The same commit brings a buffer that a pad
  output drives alone back beside its pad when it stands more than 300 um
  away.
- Commits fa556ff and fd5013a: the clock tree balance below, and the SRAM
  trims' buffers added in one step a macro.
- Commit b05f84a: the global routing stage repairs edges to 0.8 ns ahead of
  its setup repair (below).

Clock tree balance
------------------

The project's clock-skew check holds launch and capture registers of timed
paths within 300 ps in each lane and in the shared cell. On trial12fe5 (the
tree of trial12f) the lanes' registers spread over 0.74 to 1.52 ns at the
slow corner, and pairs reach 1,407 ps. Read register by register on
trial12fe4's routes (so17's slow extraction), the spread has two parts: the
tree builder's levels end at different depths behind the clock gates (3.08 to
3.9 ns across each lane), and lane 2's northern leaf buffers hang 850 um
north of their H-tree level (``clkbuf_7_56`` to ``7_59`` at y = 1,731 um, the
leaves at y = 2,520 to 2,630 um): 0.2 to 0.42 ns on the wire and 0.37 to
0.47 ns in the slowed leaf buffer, 4.1 to 4.6 ns at 316 of the lane's 2,377
registers.

Commit fa556ff balances the core clock's registers after the tree: each cell
of the L gets a target, the arrival that 90% of its registers reach; a
subtree whose every register is later by more than 0.1 ns is fed from the net
above its parent buffer; an early subtree takes buffers ahead of its highest
cell that can take them, and a tree cell's own registers a chain of their
own. Three passes:

.. list-table::
   :header-rows: 1

   * - Register spread, slow corner, placement estimate (min to max, ns)
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - shared
   * - cts14's tree (trial12f's placement) as built
     - 3.33 to 4.19
     - 3.33 to 3.98
     - 3.28 to 4.19
     - 3.30 to 4.30
     - 3.23 to 4.08
   * - the same, balanced (1,596 buffers, 259 subtrees fed higher)
     - 3.72 to 3.95
     - 3.73 to 4.02
     - 3.72 to 4.10
     - 3.71 to 4.09
     - 3.57 to 4.23

On trial16 (the flow from placement at commit fa556ff) the tree stage added
1,535 balance buffers; the project's clock-skew check on its database at the
slow corner (placement estimate with the platform's wire values) reads
register pairs of -390 ps in lane 0, +370 ps in lane 1, -452 ps in lane 2,
+296 ps in lane 3 and +528 ps in the shared cell (trial12fe5 on its routes:
+628, +1,191, +1,407, +712 and +717 ps), and every SRAM clock pin within
111 ps of its registers. Two misses remain at the tree: the output port's
``out_data`` registers, which the tree builds to launch after the forwarded
clock for the port's hold and which the balance leaves alone, reach 4.37 ns
(at most 4.35) and make the shared cell's worst pair; and lanes 0 to 2 keep
pairs of 370 to 452 ps where a late subtree could not move up past a full
net.

trial16: the flow from placement with the fixes
-----------------------------------------------

trial16 runs the flow's stages from trial12f's synthesis (RTL of commit
20cad38) with every fix since: the fitted wire values in every stage's
estimates (commit e0525c4, which commit 06c80bd makes an input of every
stage, so that placement and the tree ran again), the tree balance, and the
global routing stage's edge repair. Placement (commit 06c80bd, 558 s) read
-0.24 ns (TNS -18.1 ns) against trial12f's -0.30 ns (TNS -8.3 ns), on the
fitted wire values. The tree stage (commit fd5013a, 1,029 s; 1,623 s before
the SRAM trims took their buffers in one step) read -1.39 ns after the tree
and -1.95 ns (TNS -292 ns) after its hold repair, with hold at -0.04 ns.

The worst path after the tree runs from lane 3's ``state_fifo_read_q``
through two 1x ``fanout`` buffers of the placement stage, each driving 142 to
239 fF with 0.9 to 1.5 ns edges (1.0 to 1.1 ns of delay each) on the fitted
wire values. The global routing stage of commit b05f84a therefore repairs
edges to 0.8 ns first (3,103 slew violations: 2,202 cells resized and 2,867
buffers in 3,099 nets), which took setup from -1.95 to -0.69 ns, and its setup
repair to -0.13 ns (TNS -1.1 ns) on its own places. Legalizing those buffers
moved cells up to 209 um where the rows were full and left -3.31 ns (TNS
-134 ns), global routing read -5.11 ns, and the stage ended at -0.87 ns (TNS
-476 ns, 1,374 endpoints) and hold -0.39 ns on its global routes (trial12f:
-0.86 ns, TNS -124 ns, on the platform's wire values). The stage took
1,695 s. Its worst path at the end is lane 3's engine, ``issue_owner[2]`` into
``tail_index_q[4]``: a chain of some thirty 2-input gates and eight
``rebuffer`` cells in series (0.9 ns), which the setup repair strung.

A second setup pass on legal places (commit 8bbd248, trial16g, judged before
global routing) took -3.31 to -1.46 ns on its own places with 845 more
buffers, and legalizing them left -5.93 ns (TNS -882 ns): the damage is done
by the legalization's long moves in full rows, so the pass was taken out
again (commit fff1c22). trial16's global routes went on to detailed routing
(commit b05f84a; 63.7 min on 14 threads at a lower priority beside the sixth
round, no violation, 109 antenna nets left to the rounds) to measure the
fitted wire values against the routes. The first repair round (commit
4d69fae) read its extraction before any repair at setup -0.54 ns (TNS
-35.9 ns) and hold -0.27 ns, with 114 slew, load and fanout misses: the global
routes' estimate (-0.87 ns) is now within 0.33 ns of the routes and on the
safe side, where trial12f's routes read -2.50 ns on extraction against
-0.86 ns on its global routes, and cts14's -3.07 ns. The round returned the
``clk`` and ``spi_sck`` pads' buffers, moved 29 far clock sinks to 12 copies,
took out 286 rebuffer cells and listed 4 drivers to size up and 11 to buffer;
its repair session read -0.45 ns (TNS -6.4 ns) after the first setup pass
and -0.55 ns (TNS -12.0 ns) after the second and the hold repair, on its
closing estimate.

The sixth round (trial12f6)
---------------------------

A sixth round ran the ``eco`` stage (``ECO_ROUND`` 2) on trial12fe5's
``8_eco.odb`` with the fixes above. It took four starts, each stopped by a
tool fault that the next commit removed:

- Commit c70c3bd: ``insert_buffer -location`` in the repair session stopped
  with a floating-point exception in its own legalization
  (``Opendp::pointOffMacro``); commit f9fa4ab builds the drive buffers in the
  database instead.
- Commits f9fa4ab and 6bdb9c9: repair_design stopped with EST-0104
  (inconsistent parasitics state) once the session had edited the netlist after
  reading its SPEF, inside an incremental route or not; commit b721a90 has the
  repair session only list the edits (``eco_size_up`` and
  ``eco_drive_buffer``), which the round applies after the sessions' changes.
- Commit b721a90: after 53 minutes, the antenna pass that follows the round's
  detailed route stopped with a segmentation fault in
  ``RepairAntennas::setDiodeLoc`` on one of the diodes that the antenna split
  had destroyed; commit 4d69fae moves them to the far half instead and saves
  the routes before the antenna passes.

The fourth start (commit 4d69fae, 10 threads beside trial16's route and first
round, 4,879 s) ran through. Its lines:

- ``Antenna: net59857 keeps its miss at wire59957/A beside 14 diodes, which
  move to the far half; a buffer at (476.5, 2128.2) um splits it``.
- ``Pad buffers returned: 5``: the loads of ``clk`` (1,043 um away),
  ``in_clk`` (1,762 um), ``rst_n`` (530 um), ``spi_sck`` (2,094 um) and
  ``test_mode`` (520 um).
- ``Rebuffer chains: 25 series cells removed``; before repair, on the round's
  merged parasitics: setup -0.05 ns (TNS -0.10 ns), hold +0.04 ns, 47 slew,
  load and fanout misses by the flow's report (22 of them the board-facing pad
  pins that sign-off does not judge).
- ``Sized up on the extracted routes: 9 drivers, 15 to buffer``;
  repair_design 11 buffers in 71 nets; the setup passes reached -0.006 ns on
  their own places and -0.05 ns on the closing estimate; 6 hold buffers.
- After the round, own extraction: setup -0.11 ns at one endpoint (TNS
  -0.11 ns), hold +0.04 ns, 27 misses by the flow's report: the 22 pad pins,
  lane 0's and lane 3's state macro ``A_MEN`` at 0.60 ns (at most 0.595), and
  three fanout counts of 9 to 17 where OpenROAD counts antenna diodes as
  fanout (sign-off counts them as capacitance only).
- The antenna passes left one net: the split net's far half,
  ``antenna_split_059928``, still breaks the Metal2 rule at ``wire59957/A``
  at 225.6, the figure before the split, so the Metal2 by the gate and not
  the long run breaks it; its 16 diodes reach the gate only through Metal3.
  Commit 560716b gives such a gate a larger size of its cell when that
  carries it under the rule (``sg13g2_buf_16``, about 113 against 200).

trial16's first round
---------------------

trial16's first round (commit 4d69fae, 14 threads at a lower priority beside
the sixth round and so19, 6,873 s) ended on its own extraction at setup
-0.54 ns (TNS -15.7 ns; before it -0.54 ns, TNS -35.9 ns), hold -0.03 ns and
40 slew, load and fanout misses by the flow's report (22 of them the pad
pins; the worst a 1x ``fanout`` buffer's net with 2.73 ns edges at the slow
corner), and 2 antenna nets. Its second round, with the repair stage of commit
ea292ae, follows so19.

The sixth round signed off (so19)
---------------------------------

The final and GDS stages made trial12fe6 in 760 s, and so19 ran from the
repository's checkout (commits 4d69fae to ea292ae; the sign-off configuration,
constraints and bench as at so18) with 10 jobs and ``--record``, beside the
netlist simulations and, for its first 20 minutes, trial16's first round, in
3,430 s. It ended SIGNOFF OPEN with 27 groups passed and none failed. Against
so18:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - trial12fe5, five rounds (so18)
     - trial12fe6, six rounds (so19)
   * - setup, slow corner, ``func`` and ``bist``
     - -0.076 ns, 10 endpoints, TNS -0.41 ns
     - -0.108 ns at one endpoint (lane 3's ``order_emit_q[0]`` into
       ``interp_request_denominator[23]``)
   * - hold
     - pass, worst +0.043 ns
     - ``func`` +0.041 ns at the fast corner; ``shift`` -0.024 ns at the fast
       corner, 4 endpoints (``in_data[12]`` into the input port's
       ``capture_data_q[12]``)
   * - slew misses, slow corner
     - 17 pins, worst 1.378 ns at ``u_pad_spi_sck/p2c``
     - 2 pins: lane 3's and lane 0's state macro ``A_MEN``, 0.601 and
       0.596 ns (at most 0.595)
   * - load misses
     - 7 at the slow corner, 1 at the typical one
     - 1 at the slow corner: lane 1's state macro ``A_DOUT[38]``, 64.2 fF
       (at most 64)
   * - antenna
     - net59857 at ``wire59957/A``, 223.5
     - ``antenna_split_059928`` at ``wire59957/A``, 225.6
   * - clock slew, port skew
     - 116 ps, 0.338 ns, pass
     - 116.5 ps, 0.338 ns, pass
   * - static drop, burst power
     - 0.482%, 102.9 mW
     - 0.482% (5.79 mV), 102.9 mW
   * - DRC, LVS, routing, goals, gatesim 22 of 22, equiv, rtl, mutants, lock,
       faults
     - pass
     - pass

The shift-mode hold misses come from the pad-buffer return: the round moved
``wire58044``, the load of the ``clk`` pad, from 1,043 um away back to the
pad, so that the clock root's long wire now hangs on its output and
``clk_root_buffer`` takes 0.48 ns at the fast corner; in shift mode the input
port's capture registers take ``clk`` through the test clock mux, later than
before, while ``in_data`` keeps its delay. Commit ea292ae keeps the return to
pads whose edge breaks its limit (beyond 1,800 um). The project's checks on
trial12fe6's database, netlist and so19's results: scan shift, BIST 12 of 12
and the fault sweep, four-state reset, floorplan, views, electromigration and
port margins (output port setup +1.361 ns at the slow corner, hold +0.112 ns
at the fast one) pass; clock skew fails as on trial12fe5, with the insertion
0.1 ns later from the same move (lane 2: 4.70 ns; register pairs +1,407 ps).

Excerpt of so19's report (``signoff.log``)::

    OPEN  antenna      0 of 1 items passed, 141 s
            fail nets: 1 nets break an antenna rule: antenna_split_059928 on Metal2 at wire59957/A (ratio 225.59, at most 200.00)
    OPEN  electrical   22 of 28 items passed, 760 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_lane[3].u_lane.u_state.u_macro/A_MEN 0.601 ns (at most 0.5952), u_core.g_lane[0].u_lane.u_state.u_macro/A_MEN 0.5957 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_lane[1].u_lane.u_state.u_macro/A_DOUT[38] 64.22 fF (at most 64)
    OPEN  slack        54 of 57 items passed, 766 s
            fail setup/func/slow_1p08V_125C: -0.10791 ns (at least 0), u_core.g_lane[3].u_lane.u_integrator.order_emit_q[0]$_DFFE_PN0P_/Q to u_core.g_lane[3].u_lane.u_integrator.interp_request_denominator[23]$_DFF_PN0_/D; 1 of 33568 endpoints miss, by 0.1079 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.023555 ns (at least 0), in_data[12] to u_core.u_input_port.capture_data_q[12]$_DFF_PN0_/D; 4 of 33565 endpoints miss, by 0.02957 ns in all
    PASS  clocks       27 of 27 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 2702 s
    PASS  lvs          26 of 26 items passed, 3430 s
    PASS  faults       1 of 1 items passed, 15 s
    SIGNOFF OPEN roskilde_nsc (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, record

trial16's second round started after so19 with the repair stage of commit
2c500ea (its first start stopped at once on a far-sink copy's net name that
the first round had made; the commit takes free names).
