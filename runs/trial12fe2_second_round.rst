==========================================================================
trial12fe2 and trial12fe3: the second and a third repair round, so15, so16
==========================================================================

trial12fe2 is trial12f's routed database after its first repair round (the
round recorded in ``trial12f_routes_and_repair.rst``, whose result trial12fe
was signed off as so14) and a second round, taken through the final and GDS
stages and signed off as so15. This record also covers cts14, a trial of the
clock-tree stage on trial12f's placement judged after the tree, at global
route and after detailed routing, and the hand-off outputs made from
trial12fe2.

The second round (trial12f2)
----------------------------

The round ran the ``eco`` stage (``ECO_ROUND`` 2) of commit aa10209 from a
work tree, on trial12f's ``8_eco_1.odb``, with 14 threads and beside the
cts14 trial. Against trial12fe's round it is the first to run the flow
changes of commit 29b1de2 (delay cells ahead of output pads that miss a
0.1 ns hold margin, a slow-corner ``shift`` hold session, the far-sink moves
for any tree's last level) and commit aa10209 (far sinks moved in every round,
not in the first alone). It took 3,779 s: repair sessions 14 min, detailed
routing 18 min 23 s, two antenna passes and the closing extraction the rest.
The tool's lines, in order:

- ``Round start: 3 diodes placed or cells moved, 3 nets left unrouted`` (the
  3 antenna nets that so14 reported).
- ``Far clock sinks: 16 sinks moved to 5 copies of their drivers; 3 buffers
  whose sinks were all far moved to them``: the in_clk leaves that stood
  800 um from the input port's capture registers.
- Before repair, on the round's own extraction (flow constraints, slow and
  fast corners together): setup -1.44 ns (TNS -35.1 ns), hold -0.25 ns,
  217 slew, load and fanout misses.
- repair_design: 67 slew, 20 fanout and 195 load misses found, 14 cells
  resized, 48 buffers. repair_timing, setup: 144 endpoints, ending at
  -0.177 ns on its estimates (RSZ-0062). Hold: 151 endpoints, the first
  lane 2's ring macro at A_BM[23] (-0.248 ns), 144 hold buffers.
- ``func`` session at the fast corner: repair_timing inserted nothing at
  out_step (-0.221 ns, RSZ-0064), then ``Output out_step: hold slack
  0.051 ns, sg13g2_dlygate4sd3_1 1 added ahead of its pad`` and ``12 delay
  cells ahead of output pads``.
- ``shift`` at the fast corner: 41 endpoints, 6 hold buffers. ``shift`` at
  the slow corner: ``No hold violations found`` (worst +0.11 ns).
- ``Round 2: 829 nets changed, 544 of them unrouted`` and ``3502 nets of
  ports, pads and SRAMs unrouted``; detailed routing ended with no violation;
  check_antennas found 21 nets, the first antenna pass left 2 and the second
  1.
- After the round, own extraction: setup -1.15 ns (TNS -19.0 ns), hold
  +0.03 ns, 152 slew, load and fanout misses by the flow's own report, which
  counts the SRAM output pins and the output pads that sign-off judges by its
  own macro-pin limits.

The final and GDS stages took 746 s.

Sign-off (so15)
---------------

so15 ran alone from the repository at commit ac07a86 (bench, constraints and
sign-off configuration unchanged since so14), with 10 jobs and
``--record``, beside the project's netlist simulations, floorplan check and
views and cts14's detailed routing (10 threads). It took 5,396 s and ended SIGNOFF OPEN with 26 groups passed (lock,
design, size, bench, structure, placement, crossings, coverage, equiv, grid,
gatesim 22 of 22, parasitics, mutants, power, macros, corners, exceptions,
constrained, sdc, ir, routing, rtl, drc, lvs, goals), and antenna, slack,
clocks and electrical open.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - trial12fe, one round (so14)
     - trial12fe2, two rounds (so15)
   * - setup, slow corner, ``func`` and ``bist``
     - -1.44 ns, 136 endpoints, TNS -35.1 ns
     - -1.15 ns, 100 of 33,566 endpoints, TNS -19.0 ns
   * - hold, ``func``, fast corner
     - -0.25 ns (107 endpoints, lane 2's ring macro)
     - +0.033 ns, pass
   * - output hold against ``out_clk``, fast corner
     - -0.22 ns at out_step and out_valid
     - +0.112 ns at out_data[12], pass
   * - hold, ``shift``, slow corner
     - -0.17 ns
     - +0.109 ns, pass (fast corner +0.033 ns)
   * - clock slew, typical corner (at most 150 ps)
     - 272 ps at 20 pins (input port capture registers)
     - 229 ps at 7 pins (lane 3's current_fifo_read_q)
   * - port skew, ``shift``
     - pass
     - pass, 0.32 ns
   * - slew misses, slow corner
     - 74 pins, worst 3.96 ns
     - 37 pins, worst 2.752 ns at place49289/A (at most 2.507)
   * - load misses, slow, typical and fast corner
     - 99, 32 and 8 pins
     - 85, 19 and 3 pins, worst 399.9 fF at fanout60017/X (at most 300)
   * - antenna
     - 3 nets, worst ratio 1,511
     - 1 net, net59857 on Metal2 at wire59957/A, ratio 225.6 (at most 200)
   * - static drop, burst power 102.45 mW
     - 0.48%
     - 0.48% (5.73 mV on VSS; VDD 3.69 mV)
   * - DRC, LVS, routing, goals
     - pass
     - pass

The worst setup path is the one so14 named, shorter: lane 2's
``param_index[0]`` register into the parameter bank's read register
``g_read[2].value_q[7]``. On the round's own extraction its launch clock
arrives 0.49 ns after its capture clock (3.52 against 3.03 ns), and its nets
are long: the decoder's ``fanout60021`` (``sg13g2_buf_1``) drives 216 fF on a
934 um route, ``fanout59993`` (``sg13g2_buf_2``) 352 fF on 1,501 um,
``place40895`` 1,521 um mostly on Metal5 (half-perimeters 881, 996 and
997 um). The round's repair read -0.177 ns on its estimates for the same
endpoints; the gap to the routes is again about 1 ns, as in the first round
(-0.41 against -1.44 ns). The other failing endpoints are the host's read of
the parameter bank (``read_address_q[5]`` into ``host_read_value``, -0.72 ns
on the round's extraction) and the interpolator's ``last_grant_q`` into its
remainder sums (-0.36 ns).

The clock slew miss is a register on the wrong level: lane 3's
``current_fifo_read_q`` hangs on ``clkbuf_6_47__f_clk_root_regs`` beside that
buffer's five leaf buffers, 1,000 um away on a 1,227 um net. The far-sink
moves took only the last level's buffers; commit ec570f3 also moves a sink
that is not a buffer off a buffer that drives buffers (on trial12fe2's
database: 23 sinks to 14 copies, in a scratch session).

Excerpt of so15's report (``signoff.log``)::

    OPEN  antenna      0 of 1 items passed, 253 s
            fail nets: 1 nets break an antenna rule: net59857 on Metal2 at wire59957/A (ratio 225.59, at most 200.00)
    OPEN  slack        55 of 57 items passed, 2054 s
            fail setup/func/slow_1p08V_125C: -1.1544 ns (at least 0), u_core.g_lane[2].u_lane.u_integrator.param_index[0]$_DFFE_PN0P_/Q to u_core.u_param_bank.g_read[2].value_q[7]$_DFF_PN0_/D; 100 of 33566 endpoints miss, by 18.99 ns in all
    OPEN  clocks       24 of 27 items passed, 2119 s
            fail slew/func/typ_1p20V_25C: 228.91 ps (at most 150), u_core.g_lane[3].u_lane.u_integrator.current_fifo_read_q$_DFFE_PN0P_/CLK; 7 of 14786 pins over
    OPEN  electrical   13 of 28 items passed, 1904 s
            fail slew/func/slow_1p08V_125C: 37 pins over; worst place49289/A 2.752 ns (at most 2.507), ANTENNA_1460/A 2.751 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 85 pins over; worst fanout60017/X 399.9 fF (at most 300), fanout60154/X 347.3 fF (at most 300)
    PASS  ir           2 of 2 items passed, 2602 s
    PASS  drc          3 of 3 items passed, 4223 s
    PASS  lvs          26 of 26 items passed, 5396 s
    SIGNOFF OPEN roskilde_nsc (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Own checks on trial12fe2
------------------------

Run on trial12fe2's final database and netlist, and on so15's parasitics and
current files:

- floorplan and scan: pass, utilization 52.7% of the free area, the four
  chains 3,697, 3,697, 3,696 and 3,696 flops;
- scan shift simulation: pass (199 s); BIST: 12 of 12 macros pass; fault
  sweep: each of the 12 macros fails alone; four-state reset: 1,400 control
  flops, none unknown;
- electromigration at 1.25 times burst: pass, worst Metal1 rail 13.9% (so14:
  20.5%), pad connections 10.4%, TopMetal2 6.1%;
- clock skew: fails, as on so14. Slow corner: insertion up to 4.39 ns in
  lane 2 (at most 4.35), lane 2's ring macro clock pins +370 ps from their
  registers (at most 300; +282 ps at the fast corner), register pairs up to
  -1,144 ps in lane 2, +996 ps in lane 1 and +620 ps in the shared cell;
- port margins at the pads (``scripts/port_margins.sh``): every port group
  passes at slow and fast in every mode; the figures are in the integration
  guide. They equal so15's own path reports where those name the same path
  (input port setup +0.865 ns, output hold +0.112 ns).
- views (``make views``, commit aa10209): every view written and checked,
  and every planted fault caught.

Excerpt of the electromigration check on so15's current files::

    electromigration: burst power 102.5 mW from .../trial12fe2/report.json, 88.3 mW without the pads, 73.6 mA a rail, 92.0 mA at 1.25 times
      Metal1     1130155      1/um      0.139   13.9%     0  grid wire
      Metal5       75936      2/um      0.208   10.4%     0  pad connection
      TopMetal1    30521     15/um      0.865    5.8%     0  pad connection
      TopMetal2    37721     16/um      0.969    6.1%     0  grid wire
    electromigration: 0 items at or over 70% of their DC limit

Excerpt of the clock skew check with so15's parasitics::

      figure                         slow    typical       fast
      lane2_insertion_max_ns        4.392      2.900      2.034
      sram_offset_ps                 +370       +320       +282
      lane2_pair_skew_ps            -1144       -839       -650
    clock_skew: FAIL (corners: slow typical fast)

A third round (trial12f3) and so16
----------------------------------

The flow has two rounds; to see what a further round on the extracted routes
gains, the second round's script (``ECO_ROUND`` 2, repair stages of commit
ec570f3) ran once more on trial12fe2's database, from a work tree, with 14
threads and ``REPAIR_SETUP_MARGIN`` = 1.0 ns (commit aa48c12): the gap that
both earlier rounds showed between the repair's estimates and the routes. It
took 5,139 s: repair sessions 26 min, detailed routing 22 min 21 s, two
antenna passes 13 and 11 min. The tool's lines:

- ``Round start: 1 diodes placed or cells moved, 1 nets left unrouted``;
  ``Far clock sinks: 23 sinks moved to 14 copies of their drivers`` (commit
  ec570f3 takes the sinks on buffers that drive buffers).
- Before repair, own extraction (flow constraints): setup -1.15 ns (TNS
  -24.0 ns), hold -0.25 ns, 150 slew, load and fanout misses.
- repair_design: 50 slew, 6 fanout and 193 load misses, 21 buffers.
  repair_timing, setup with the 1.0 ns margin: 2,044 endpoints under the
  margin, 560 cells resized up, 312 buffers, ending at -0.106 ns on its
  estimates (RSZ-0062); hold: 48 endpoints, 40 hold buffers. ``func``
  session: ``No hold violations found``, ``0 delay cells ahead of output
  pads``; ``shift`` at the fast corner 4 hold buffers; at the slow corner
  none.
- ``Round 2: 1908 nets changed, 1531 of them unrouted``; detailed routing
  ended with no violation; check_antennas found 13 nets, then 2, then 2.
- After the round, own extraction: setup -0.97 ns (TNS -4.1 ns), hold
  +0.01 ns, 130 misses by the flow's own report.

The final and GDS stages took 15 min. so16 ran alone from the repository at
commit 21f276d (bench, constraints and sign-off configuration as at so15),
with 10 jobs and ``--record``, beside the project's netlist simulations,
floorplan check and views. It took 3,940 s and ended SIGNOFF OPEN with the same 26 groups passed, and antenna, slack, clocks and
electrical open.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - trial12fe2, two rounds (so15)
     - trial12fe3, a third round (so16)
   * - setup, slow corner, ``func`` and ``bist``
     - -1.15 ns, 100 endpoints, TNS -19.0 ns
     - -0.97 ns, 26 of 33,566 endpoints, TNS -4.13 ns
   * - hold, every mode and corner
     - pass (``func`` fast +0.033 ns)
     - pass (``func`` fast +0.010 ns, ``shift`` fast +0.001 ns)
   * - clock slew, typical corner (at most 150 ps)
     - 229 ps at 7 pins
     - 219 ps at 4 pins (the input port's capture registers)
   * - slew misses, slow corner
     - 37 pins, worst 2.752 ns
     - 24 pins, worst 2.690 ns at place49289/A (at most 2.507)
   * - load misses, slow, typical and fast corner
     - 85, 19 and 3 pins
     - 77, 16 and 3 pins, worst 379.8 fF at fanout59932/X (at most 300)
   * - antenna
     - 1 net, ratio 225.6
     - 2 nets: net60569 on Metal3 at lane 2's state collar
       ``bist_a_address[0]`` (312.4) and net59857 (223.3)
   * - static drop, burst power
     - 0.48%, 102.45 mW
     - 0.48% (5.75 mV), 102.81 mW
   * - DRC, LVS, routing, goals
     - pass
     - pass

The worst setup path has moved: the parameter bank's reads now pass, and the
worst is lane 3's engine, ``issue_owner[1]`` into ``operand_b_q[3]``
(-0.97 ns). The round's own extraction read the same -0.97 ns: with the
1.0 ns margin the repair's estimate (-0.106 ns) and the routes differ by about
0.9 ns again, so the margin moved the repair's work to 2,044 endpoints but did
not close the gap. The clock slew miss is now at the input port's capture
registers, which the round's far-sink moves hung on copies of the in_clk
entry-gate tree's upper buffers; its cause has not been read further. The
third round's routes made one new antenna miss that its two passes left.

A third round is not part of the flow (``make final`` runs two); trial12fe3
is a trial of what one more round gains, and its database is the best routed
one so far by setup and electrical misses, not by antenna. The hand-off
outputs (views, pad map, power document, port margins) stay those of
trial12fe2.

Own checks on trial12fe3: floorplan and scan pass (utilization 52.9%), scan
shift, BIST, the fault sweep and the four-state reset simulation pass; the
clock skew check fails as on trial12fe2 (slow corner: lane 2 insertion
4.42 ns, lane 2's ring macro +404 ps, register pairs up to +1,208 ps in
lane 2 and +1,021 ps in lane 1).

The tree-buffer trial (cts14)
-----------------------------

The tree builder left three of lane 2's last-level buffers at the south edge
of the lane's macro column, up to 940 um from their sinks north of it; routed,
the 1,937 um net of ``clkbuf_7_58__f_clk_root`` (871 um on Metal2, 804 um on
Metal3) carried lane 2's ring macro clock and was the cause of so14's hold
miss there. Commit ac07a86 moves a tree buffer to the middle of its sinks
when its nearest sink and that middle both stand more than 250 um away. cts14
ran the clock-tree stage with it on trial12f's placement (1,459 s, 4
threads): ten buffers moved, among them four buffers of the in_clk
entry-gate tree (up to 1,230 um) and ``clkbuf_7_58``.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, tree estimates
     - trial12f's tree
     - cts14
   * - lane 2 insertion, global skew
     - 4.48 ns, 1.07 ns
     - 4.27 ns, 0.86 ns
   * - lane 2 register pairs
     - +894 ps
     - +684 ps
   * - lane 0 register pairs
     - +690 ps
     - +744 ps
   * - in_clk skew
     - 0.68 ns
     - 0.64 ns
   * - setup, hold after the tree (flow constraints)
     - -1.14 ns, +0.02 ns
     - -1.13 ns, +0.03 ns
   * - setup, hold after global routing (552 s)
     - -0.86 ns (TNS -124), -0.34 ns
     - -0.95 ns (TNS -147), -0.31 ns

Detailed routing of cts14 (route stage of commit ac07a86 on 10 threads,
beside so15) took 5,369 s and ended with no violation; check_antennas found
107 nets (trial12f: 139). On its own extraction (``flow/extract.tcl``) with
the flow constraints, slow and fast corners together, setup reads -2.93 ns
(TNS -128.9 ns) and hold -0.32 ns (TNS -8.8 ns); trial12f's routes read
-2.50 ns and -0.79 ns at the start of their first round, but with 139 nets on
estimates, so the two are not the same measure. The clock skew check on the
routes, before any repair:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, extracted routes
     - trial12f's routes (so13's parasitics)
     - cts14
   * - insertion, all registers (at most 4.35 ns)
     - 4.58 ns (lane 2)
     - 4.20 ns (lane 2), pass
   * - register pairs: lane 0, 1, 2, 3, shared
     - +902, +925, +1,382, +908, +617 ps
     - +898, +664, +1,106, +840, +607 ps
   * - SRAM clock pins (at most 300 ps)
     - +287 ps
     - +296 ps
   * - in_clk skew
     - 0.48 ns
     - 0.46 ns

The register pairs still miss the 300 ps bound in every cell. The repair
rounds have not run on cts14.

Figures come from so15's report and logs, the round's log and the own checks'
logs named above. Nothing here has been signed off.
