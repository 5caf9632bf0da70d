=====================================================================
run18: the closing stage for the last round's slew, load and antennas
=====================================================================

A clean ``make signoff`` at commit 6de8a20 runs the whole flow from synthesis
and fails two sign-off checks that the pending list does not cover: antenna
(one net, ``net66516``, on Metal4 at the ``GATE`` pin of
``u_core.u_param_bank.g_population[2].g_word[2].u_gate.u_cell_clone_5``,
ratio 248.61 against 200) and electrical (``fanout66429/X`` driving 329.1 fF
against 300 at the slow corner in ``func`` and ``bist``, lane 2's synapse SRAM
input ``A_DIN[53]`` at 0.3952 ns against the fast view's 0.38 ns in ``func``,
and three more items). run16, the layout signed off as so26, passed both: it
was not made by that flow (see ``run16_repair_mends.rst``).

Cause
-----

The repair stage's last round routes its own changes and then repairs the
antennas of its new routes in two passes, and nothing after it mends what its
routes leave: slew and load misses of its new wires, and antenna misses that
two passes did not clear. run18's first round shows both on the flow's own
extraction: after its route and two antenna passes one net still broke the
antenna rule (42 nets after the route, 3 after the first pass), and its
electrical report listed 34 items, lane 2's ``A_DIN[53]`` among them at
0.41 ns at the fast corner (at most 0.38) and ``fanout66458/X`` at 0.32 pF (at
most 0.30), beside the 22 output pads that sign-off times under its
``[[timing.macro_pin]]`` entry. A second round mends the first round's
misses and leaves its own. The near-limit rule for SRAM inputs in
``size_up_extracted_violators`` also held every corner to 0.6 ns, where the
fast view allows 0.38 ns; only the report at the fast corner held that
limit.

Mend
----

Commits 6d15253, 783d421 and 86fecd2 add the stage ``close`` between the
second round and the final views (``flow/close.tcl``, 8_eco.odb to
8_close.odb, 14 threads). In each of at most two passes it extracts a
snapshot and checks it in a session of its own (``flow/close_check.tcl``) at
the slow and fast corners with ``test_mode`` free, once at the limits and
once with every wire's resistance and capacitance 5% higher, as a margin for
the difference from sign-off's extraction; the margin's misses give size-ups,
a 4x buffer beside a driver with no larger size, a 16x repeater halfway to
the loads of a largest buffer, and 4x buffers over groups of the loads of a
net over the fanout limit. The antenna misses take diodes first (or a split
of a net that keeps its miss beside four diodes). The changes are routed as a
round routes them, with up to four antenna passes, and a last check reports
what is left. The rounds' routing procedures moved unchanged into
``flow/eco_route.tcl`` so that both stages use them.

Trials
------

The kit's small example (``make eco-example``): with a planted 0.25 ns slew
limit and fanout limit of 4 on round 2's routes, the stage's misses at the
limits went from 42 to 21 to 13 over its two passes (the clock nets that stay
are over the planted 4, not over the design's 8). With the slew limit alone
they went from 14 to 6 to 4; there a 4x buffer put beside a weak driver
(``_165_/_130_/Y``) made that edge slower (0.27 to 0.34 ns), since
legalization placed it 53 um from the pin, and the next pass put a second
buffer behind it. With no pass allowed (``CLOSE_PASSES=0``) the test fails:
"the closing stage applied no size-up".

run18t, the stage of commit 6d15253 on run18's detailed routes before any
round (``8_route.odb``), beside run18's first round at the lowest priority:
its first check found 79 items at the limits and 45 drivers to change, and 99
nets with an antenna miss. Its first pass placed 183 diodes or moved cells for
the antennas, applied the check's size-ups and buffers, unrouted 63 changed
nets and 3,466 nets of ports, pads and SRAMs, and routed them to 0
violations; its new routes left 12 nets with an antenna miss, and two antenna
passes took them to 1 and then 0. Its second check found 7 drivers to
change; of the 70 items left at the limits, 22 are the output pads, 37 are
fanout items (that stage did not yet split nets), 9 lie on the net of the
free ``test_mode`` pad (its ``p2c`` pin's edge and load and seven select
inputs; the rounds buffer that net, and sign-off holds it constant), one is
lane 2's state SRAM input ``A_DIN[60]`` (0.68 ns at the slow corner, whose
``sg13g2_nor2_1`` driver the second pass sized up), and one, lane 0's synapse
``A_DIN[14]``, was made worse by the stage:
the 4x buffer went beside ``place45835``, already an ``sg13g2_buf_16``, and
the edge became 0.84 ns at the slow corner (at most 0.5952). Commit 86fecd2
puts a 16x repeater halfway to the loads in that case. The trial was stopped
in its second pass to give run18 the cores.

run18
-----

run18 is the flow of commit 6de8a20 from synthesis, in a build folder of its
own; its stages through detailed routing and its first round repeat run17's
figures (placement -0.39 ns, global routing's end -1.12 ns and TNS
-403.38 ns, round 1 -1.26 ns and hold -0.09 ns on its own extraction). The
rounds' scripts of commits 6d15253 to 86fecd2 differ from 6de8a20's only in
where their procedures stand, in a comment, in a shared count of violators,
in a name lookup that acts only on a hierarchical database and in
``eco_drive_buffer``'s optional arguments, which the rounds do not pass; the
stage runner would run the rounds again for the changed files, so the closing,
final and GDS stages ran on run18 from the checkout of commit 82b0487 with
``run_stages.py gds --start close``.

The second round (79.9 min) ended at -0.57 ns, TNS -102.34 ns and hold
-0.03 ns on its own extraction, with the misses that the clean make showed:
its antenna passes went from 9 nets to 2 to 1, and its electrical report
listed ``fanout66429/X`` at 0.33 pF (at most 0.30), lane 2's synapse
``A_DIN[53]`` at 0.40 ns at the fast corner (at most 0.38), fanouts of 13 and
10 at ``place37593/X`` and ``fanout66421/X`` and of 14 and 9 at the clock
buffers ``clkbuf_7_95__f_clk_root`` and ``clkbuf_7_61__f_clk_root``, beside
the 22 output pads.

The closing stage (71.5 min on 14 threads) found 28 items at the limits and 30
with the margin, 8 drivers to change and the one antenna net. Its first pass
put a 16x repeater halfway from ``place45599`` (an ``sg13g2_buf_16``) to
``A_DIN[53]``'s loads, sized ``fanout66429`` from ``sg13g2_buf_1`` to
``sg13g2_buf_2`` and ``wire66422`` from ``sg13g2_buf_8`` to
``sg13g2_buf_16``, buffered a synapse SRAM output near its load limit, split
the two signal nets and the two clock nets over the fanout limit, and gave
the antenna net two diodes; its routes left no antenna miss, and its second
check found only the 22 output pads at the limits. One SRAM output within 3%
of its load limit started a second pass, whose route left one antenna net,
cleared by one antenna pass. The last check left the 22 output pads at the
limits; with the margin, lane 0's ring SRAM output ``B_DOUT[7]`` as well (0.07 pF as
the report rounds it, against 0.064 pF; three drivers to change); no antenna
miss.

Sign-off on run18's final database, antenna and electrical groups only
(``signoff run ... --only antenna,electrical``, 10 min)::

    PASS  antenna      1 of 1 items passed, 115 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut30mA
    PASS  electrical   28 of 28 items passed, 496 s
            note: 22 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    SIGNOFF PARTIAL roskilde_nsc (not signed off): 2 passed; not run: lock, design, bench, ...

Then the clocks and slack groups alone (``--only clocks,slack``, 21 min)::

    OPEN  slack        52 of 57 items passed, 434 s
            fail setup/func/slow_1p08V_125C: -0.57345 ns (at least 0), ...issue_owner[0]$_DFF_PN0_/Q to ...head_index_q[7]$_DFF_PN0_/D; 366 of 33547 endpoints miss, by 102.3 ns in all [open: ...]
            fail hold/func/fast_1p32V_m40C: -0.002313 ns (at least 0), ...ring_accumulator.data_address_q[8]$_DFF_PN0_/Q to ...u_state.read_data_q[21]$_DFF_P_/SCD; 1 of 33149 endpoints miss [open: ...]
    PASS  clocks       27 of 27 items passed, 758 s
    figures: period_ns=10 setup_slack_ns=-0.57345 hold_slack_ns=-0.002337

The slack misses fall under the pending slack row (setup and hold of the
same kind as run16's, -0.573 against -0.684 ns and -0.002 against
-0.087 ns). No other group ran on run18: its DRC, LVS, routing, power, drop,
equivalence and the rest are not judged, and the project's own checks did not
run on it, so run18 is not a signed-off layout, and run16 (so26) stays the
layout that the documents describe.
