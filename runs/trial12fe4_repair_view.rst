==================================================================
trial12fe4: how the repair timed its own changes (round 4), so17
==================================================================

Every repair round so far ended about 1 ns worse on its routes than on its
own closing estimate (trial12f's round 1: -0.41 against -1.44 ns; round 2:
-0.18 against -1.15 ns; the third round, with a 1.0 ns setup margin: -0.11
against -0.97 ns). This record reads that gap on trial12fe3's database, with
so16's path reports and the round's files, names its four causes, and gives
the fourth round that ran with the first three fixed (trial12fe4, signed off
as so17) and a fifth with the last one fixed (measured on its own extraction).

The worst paths of so16
-----------------------

- Lane 3's engine, ``issue_owner[1]`` into ``operand_b_q[3]`` (-0.972 ns):
  after the a21o ``_303418_`` the path runs through 35 ``rebuffer`` cells
  (``sg13g2_buf_1``, one load each) that the third round's setup repair strung
  in series within a 50 um box, 0.10 to 0.20 ns each, about 5 ns in all. In
  trial12fe3's database the longest chains of series rebuffer cells hold 35,
  30, 28 and 22 cells; the first round's database already had chains of 14,
  11, 10 and 9.
- The register file's ``write_data_q[3]`` into the parameter bank's words
  (-0.41 to -0.29 ns, four endpoints): ``place42485`` (``sg13g2_buf_2``,
  placement) drives 494 fF over a 2,156 um route (1,234 um of it on Metal5),
  then three ``fanout`` buffers that the three rounds stacked at one point
  (1,855, 1,561 um), each a ``sg13g2_buf_1`` driving 232 to 309 fF over
  1,000 to 1,435 um.

Reproducing the repair's view
-----------------------------

A scratch session opened trial12fe3's routed database at the slow corner,
timed it on its extraction, then took out every wire, routed it globally as
the repair session does and timed it three ways:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup (ns)
     - TNS (ns)
     - operand_b_q[3] (ns)
     - parameter bank word (ns)
   * - the routes' extraction
     - -0.97
     - -4.13
     - -0.972
     - -0.414
   * - global-route estimates, the platform's wire values
     - -0.76
     - -42.06
     - -0.759
     - +2.929
   * - the same, with the round's starting extraction read over them (the
       round's closing estimate)
     - -0.25
     - -8.40
     - +0.194
     - +1.312
   * - global-route estimates, wire values fitted to the extraction
     - -1.50
     - -350.67
     - -1.152 (with the first fit)
     - +0.648 (with the first fit)

Four causes follow from these and from the files.

1. **Metal5 at half its capacitance.** A least-squares fit of each signal
   net's extracted capacitance on its routed length per layer and its vias
   (129,661 nets of trial12fe3, residual rms 5.45 fF) gives 0.161, 0.183,
   0.176 and 0.193 fF/um on Metal2 to Metal5; the platform's values are
   0.169, 0.183, 0.166 and 0.086. Long nets run on Metal5: over nets of more
   than 1,000 um the extraction reads 1.36 times the platform's values on the
   same routed lengths, and the slow corner adds 12%. The estimate of
   ``net42485`` was 191 fF against 490 fF routed. The repair sized and
   buffered its long new nets for about half their load.
2. **read_spef drops every estimate.** After ``estimate_parasitics`` a
   session reads the extraction; a net that the file lacks is then timed with
   no wire at all (a scratch session on the kit's example: one net read from
   a file left every other net at 0 fF). The repair sessions read the round's
   starting extraction, so every net unrouted at the round's start (antenna
   diodes, far clock sinks) had no wire, and the closing estimate read it
   back over the repair's changes: the new net of ``fanout60020`` (1,219 um)
   read 19 fF, its pins alone, against 280 fF routed, and the 35-buffer chain
   was timed on its old branch.
3. **Rebuffer chains.** ``repair_timing`` strings ``rebuffer`` cells at one
   point, where their nets are nearly free; legalized, they stand tens of um
   apart and cost 0.1 to 0.2 ns each.
4. **Rerouted neighbours.** Of the nets that kept their pins through
   round 3, 4,870 were routed again (their resistance changed) and gained
   1.71 pF in all, up to 75 fF a net (``net51279``, 239 to 314 fF); the rest
   changed only by coupling (2.51 pF over 47,000 nets). These are the round's
   unrouted port, pad and SRAM nets and the nets of moved cells, which the
   repair times on their old extraction. This cause is not fixed.

The fixes
---------

- Commit e0525c4: ``scripts/fit_layer_rc.py`` (``make layer-rc``) fits the
  per-layer capacitance over all nets and the resistance over the 7,367 nets
  longer than 300 um (vias counted into the length: 0.79 to 1.26 ohm/um), and
  writes ``flow/layer_rc.tcl`` (generated, from trial12fe3 and so16's
  typical extraction), which every stage reads after the platform's values,
  with the capacitance scaled 1.12 and 0.88 at the slow and fast corners. The
  repair session runs a second setup pass on legal places. The fit reads
  short nets' global-route estimates about 1.7 times their extraction
  (nets under 5 fF), so timing on estimates alone turns pessimistic (the
  -1.50 ns above); the repair times only its changed nets so.
- Commit 15a6293: the rebuffer chains come out of the routed database at each
  round's start, ahead of its extraction (``remove_buffers`` crashed in the
  global router's ``removeNet`` in any session that had routed globally);
  each net that a removal joins loses its wires.
- Commit c9dcb94: far clock sinks also leave the placement repair's ``wire``
  buffers on clock nets (so16's clock slew: ``wire58043``, a
  ``sg13g2_buf_16`` of the in_clk tree, drove the input port's capture
  registers 900 um west of it).
- Commit 2031f80: each session reads one SPEF a corner that merges the
  extraction of untouched nets with its own estimates of the rest
  (``flow/spef_merge.py``); a cell resized in place keeps its nets'
  extraction; legalization frees a cell whose name the repair reused.

The fourth round (trial12f4)
----------------------------

The round ran the ``eco`` stage (``ECO_ROUND`` 2) of commit 15a6293 (the
first three fixes, without the merge) on trial12fe3's ``8_eco.odb``, with
7 threads beside cts14's second round, in 5,516 s. Its lines, in order:

- ``Round start: 3 diodes placed or cells moved, 2 nets left unrouted``;
  ``Far clock sinks: 6 sinks moved to 2 copies of their drivers; 2 buffers
  whose sinks were all far moved to them``.
- ``Rebuffer chains: 190 series cells removed, 37 joined nets unrouted``.
- Before repair, on the round's extraction: setup -0.40 ns (TNS -2.49 ns;
  trial12fe3 read -0.97 ns), hold +0.03 ns, 129 slew, load and fanout misses.
- repair_design: 177 buffers in 243 nets (round 3: 21 buffers in 249 nets,
  with the platform's values). First setup pass: 27 endpoints, 8 buffers and
  13 cells resized, -0.067 ns on its estimates; after legalization, on the
  extraction kept for 129,331 untouched nets: +0.05 ns. Second pass: 1
  endpoint, +0.056 ns. Hold: 25 endpoints, 5 hold buffers.
- The closing estimate read hold at -0.72 ns; a scratch session on the
  repaired snapshot found the cause (the second cause above:
  ``host_write_data[48]`` at 17 fF against 310 fF estimated), which commit
  2031f80 fixes. The ``shift`` sessions, which read the same kept extraction,
  inserted 7 hold buffers at the fast corner and none at the slow one.
- ``Round 2: 479 nets changed, 265 of them unrouted``; ``3489 nets of ports,
  pads and SRAMs unrouted``; check_antennas found 31 nets after detailed
  routing, the first antenna pass left 1.
- After the round, own extraction: setup -0.11 ns (TNS -0.82 ns), hold
  -0.11 ns (TNS -2.71 ns), 68 slew, load and fanout misses by the flow's own
  report (round 3: -0.97 ns, +0.01 ns, 130).

The final and GDS stages took 14 min (started 16:37, ended 16:51, beside
cts14's second round).

Sign-off (so17)
---------------

so17 ran from a work tree at commit 2031f80 (bench, constraints and sign-off
configuration as at so16), with 10 jobs and ``--record``, beside the
project's netlist simulations, floorplan check and views and, for its first
34 minutes, a fifth round, which the kernel then ended for memory (sign-off's
DRC and LVS held about 35 GB). It took 4,119 s and ended SIGNOFF FAIL: 24
groups passed, antenna, slack and electrical open, lock not applicable and
faults failed, both because a work tree has no ``build`` link and no lock
beside it (faults: ``missing input .../build/roskilde_nsc/5_place.odb``), and
clocks failed only on its pending row, whose class now passes in full
(``nothing fails under the pending row roskilde_nsc:clocks:*: remove the
row``; the row is gone). ``signoff run --only faults,lock`` from the
repository's own checkout on the same database passed both (its own
``--out``). Against so16:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - trial12fe3, three rounds (so16)
     - trial12fe4, four rounds (so17)
   * - setup, slow corner, ``func`` and ``bist``
     - -0.97 ns, 26 endpoints, TNS -4.13 ns
     - -0.109 ns, 18 of 33,566 endpoints, TNS -0.82 ns (the interpolator's
       ``last_grant_q[0]`` into ``remainder_carry_1_q[16]``)
   * - hold, fast corner, every mode
     - +0.010 ns ``func``, +0.001 ns ``shift``, pass
     - -0.114 ns, 63 endpoints, TNS -2.71 ns (lane 2's engine ``y_q[46]``
       into the scan input of ``y_q[20]``)
   * - hold, slow and typical corners
     - pass
     - -0.082 ns (1 endpoint) and -0.073 ns (13), the parameter bank's
       ``word_q[18]`` scan path
   * - clock slew, typical corner (at most 150 ps)
     - 219 ps at 4 pins
     - 116 ps, pass; port skew passes in every mode (``shift`` 0.33 ns)
   * - slew misses, slow corner
     - 24 pins, worst 2.690 ns at place49289/A
     - 28 pins, worst 1.402 ns at ``u_pad_spi_sck/p2c`` (at most 1.2), then
       lane 0's state macro ``A_REN`` 0.765 ns (at most 0.595)
   * - load misses, slow, typical and fast corners
     - 77, 16 and 3 pins
     - 7, 1 and 1 pins, worst 399.5 fF at ``fanout60047/X`` (at most 300)
   * - antenna
     - 2 nets (312.4, 223.3)
     - 1 net, net59857 at ``wire59957/A``, ratio 225.6 (so15's net)
   * - static drop, burst power
     - 0.479%, 102.81 mW
     - 0.482% (5.78 mV on VSS), 102.9 mW
   * - DRC, LVS, routing, goals, gatesim 22 of 22, equiv, rtl, mutants
     - pass
     - pass

The hold misses are where the round's sessions timed changed nets with no
wire (the second cause above, fixed only in commit 2031f80): the repair
session's own view read +0.05 ns and its closing estimate -0.72 ns, and the
``func`` session leaves registers to the repair session. The clock slew class
passes since the placement repair's ``wire58043`` lost the input port's
capture registers to a copy by them (commit c9dcb94). The same rule moved
spi_sck's ``wire58046``, which its pad drives, about 1,100 um to its registers, and
the pad's output now drives a wire of about 2,100 um: so17's worst slew.
Commit 0458215 leaves such a buffer by its pad; the database keeps the move.

The project's checks on trial12fe4's database, netlist and so17's results:
scan shift, BIST 12 of 12 and the fault sweep, four-state reset, floorplan
(chains, layers, utilization), views, electromigration and port margins
(output port setup +1.272 ns at the slow corner, hold +0.112 ns at the fast
one) pass; clock skew fails, worse than on trial12fe3: lane 2's insertion
4.59 ns (4.42), its ring macro +519 ps (+404), register pairs +1,411 ps in
lane 2 and +1,181 ps in lane 1 at the slow corner.

Excerpt of so17's report (``signoff.log``)::

    OPEN  antenna      0 of 1 items passed, 308 s
            fail nets: 1 nets break an antenna rule: net59857 on Metal2 at wire59957/A (ratio 225.59, at most 200.00)
    OPEN  electrical   16 of 28 items passed, 1020 s
            fail slew/func/slow_1p08V_125C: 28 pins over; worst u_pad_spi_sck/p2c 1.402 ns (at most 1.2), u_core.g_lane[0].u_lane.u_state.u_macro/A_REN 0.765 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout60047/X 399.5 fF (at most 300), place49911/X 324.3 fF (at most 300)
    OPEN  slack        46 of 57 items passed, 1032 s
            fail setup/func/slow_1p08V_125C: -0.10919 ns (at least 0), u_core.u_interpolator.last_grant_q[0]$_DFFE_PN1P_/Q to u_core.u_interpolator.remainder_carry_1_q[16]$_DFF_PN0_/D; 18 of 33566 endpoints miss, by 0.8185 ns in all
            fail hold/func/fast_1p32V_m40C: -0.11424 ns (at least 0), u_core.g_lane[2].u_lane.u_integrator.g_engine[0].u_engine.y_q[46]$_DFF_PN0_/Q to u_core.g_lane[2].u_lane.u_integrator.g_engine[0].u_engine.y_q[20]$_DFF_PN0_/SCD; 63 of 33262 endpoints miss, by 2.712 ns in all
    FAIL  clocks       27 of 28 items passed, 1534 s
            fail pending/*: nothing fails under the pending row roskilde_nsc:clocks:*: remove the row
    PASS  drc          3 of 3 items passed, 3269 s
    PASS  lvs          26 of 26 items passed, 4119 s
    ERROR faults       0 of 1 items passed, 1 s
    SIGNOFF FAIL roskilde_nsc (not signed off): 24 passed; failed: clocks, faults; open: antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, record

and of the run with ``--only faults,lock``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 15 s


The fifth round (trial12f5)
---------------------------

A fifth round ran the ``eco`` stage (``ECO_ROUND`` 2) of commit 2031f80, the
merged parasitics with it, on trial12fe4's ``8_eco.odb`` (10 threads, after
so17's DRC and LVS; a first start beside them was ended by the kernel for
memory), in 4,549 s. It has no final, GDS or sign-off run. Its lines:

- ``Rebuffer chains: 5 series cells removed``; before repair, on the round's
  merged parasitics (129,675 nets from the extraction, 6 estimated): setup
  -0.11 ns, hold -0.11 ns, as so17 and the fourth round's routes read.
- repair_design: 33 buffers in 91 nets. First setup pass: 44 endpoints,
  -0.027 ns on its own view, -0.02 ns merged (187 nets estimated); second
  pass: 12 endpoints, +0.017 ns. Hold: 119 endpoints, 6 hold buffers; the
  closing estimate read setup -0.02 ns and hold +0.04 ns (400 nets
  estimated), and the ``func`` and ``shift`` sessions read hold +0.04 ns
  before and after their repairs.
- After the round, own extraction: setup -0.08 ns (TNS -0.42 ns), hold
  +0.04 ns, 49 slew, load and fanout misses by the flow's own report.

The repair's own view and its closing estimate now read 0.10 and 0.06 ns
better than the routes in setup, and the closing estimate equals them in
hold; in rounds 1 to 3 the repair's own view read about 1 ns better in setup,
and in round 4 the closing estimate read hold 0.61 ns worse than the routes.

cts14's two rounds (cts14e)
---------------------------

cts14 (the tree-buffer pull of commit ac07a86 on trial12f's placement,
routed; see ``trial12fe2_second_round.rst``) took its first round with the
repair stage of commit 37d2450 (4,577 s, 12 threads): before repair setup
-3.07 ns on its extraction, after the round -1.56 ns (TNS -53.7 ns), hold
-0.03 ns, 211 slew, load and fanout misses. Its second round ran the stage of
commit 15a6293 (7 threads, beside the fourth round): ``Rebuffer chains: 52
series cells removed``, then -1.08 ns (TNS -5.99 ns), hold +0.03 ns, 70
misses on the round's extraction (trial12fe2's two rounds: -1.15 ns,
+0.03 ns, 152). The project's clock-skew check on its routes, on the round's
own extraction at each corner: lane 2's insertion 4.29 ns (trial12fe3: 4.42,
trial12fe4: 4.59; at most 4.35), its ring macro +400 ps, register pairs
-1,066 ps in lane 2 and +869 ps in lane 1, global skew 1.80 ns (2.37). It has
no final, GDS or sign-off run.

