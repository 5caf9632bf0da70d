=====================================================================
trial12f: lane 2's west column routed, signed off, and its first repair
=====================================================================

trial12f is the run whose global routes adopted lane 2's macro column at the
west side of its cell (commit 2d90263, record
``run11_run12_global_route_trials.rst``). Its placement, trees and global
routes are those of that record; its stages ran from a work tree of commit
fc12c69 with the column moved, whose flow files differ from commit 3a0befd only
in comment lines. This record covers its detailed routing, the final and GDS
stages on those routes without repair (trial12fr), the sign-off run so13 on
them, and the first repair round on the routes (trial12fe). It is compared
with run10r, run10's routes through the same stages without repair, and its
sign-off run so11 (record ``run10_padded_routing.rst``).

Detailed routing
----------------

The route stage took 4,778 s (run10: 1 h 43 min) on 14 threads and ended with
no violation after 22 iterations; 1,026,729 vias. check_antennas found 139
nets over the ratio (run10: 127), which the stage leaves to the repair
rounds.

Sign-off on the routes without repair (so13)
--------------------------------------------

The final and GDS stages took 18 min. A timing-only run
(``--only antenna,slack,clocks,electrical``, 14 min) came first; so13 then
ran the whole sign-off on trial12fr from the same work tree, with 6 jobs
beside the repair round and a CI run, so its lock check had nothing to
compare. After 1 h 42 min the kernel's out-of-memory killer stopped it (its
main process held 18.9 GB, the repair round 13.8 GB): 15 groups had passed
(design, size, bench, coverage, structure, crossings, equiv, placement,
parasitics, corners, grid, power, sdc, constrained and exceptions), antenna, electrical, slack and clocks were open with the timing
run's figures, gatesim had failed (below), and mutants, rtl, macros, routing,
ir, drc, lvs, goals and record never reported. The project's floorplan check
(utilization 52.3%), scan shift simulation and the final-netlist checks were
run on trial12fr's database and netlist afterwards: all pass, BIST 12 of 12,
the four-state reset simulation with no unknown output or control register,
and the fault sweep 12 of 12.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, routes without repair
     - run10r (so11)
     - trial12fr (so13)
   * - setup, slow corner, ``func``
     - -5.20 ns, 403 endpoints, TNS -125.7 ns
     - -2.83 ns, 461 endpoints, TNS -147 ns
   * - hold, ``func``, slow and fast corner
     - -0.33 ns, -0.31 ns
     - -0.04 ns, -0.19 ns
   * - output hold against ``out_clk``, fast corner
     - -0.43 ns, 20 of 21 outputs
     - -0.22 ns, 2 of 21 outputs
   * - hold, ``shift``, slow corner
     - -2.78 ns, 202 endpoints
     - -0.69 ns, 12 endpoints
   * - clock slew, typical corner
     - 470 ps at 13 pins
     - 274 ps at 20 pins
   * - port skew in ``shift``, slow corner
     - 2.53 ns (at most 1.2)
     - 0.31 ns, passes
   * - insertion delay; skew over all clock pins
     - 3.48 ns; 3.19 ns
     - 3.31 ns; 1.47 ns
   * - slew and load misses, slow corner
     - 392 and 261 pins, 2 fanout misses
     - 245 and 251 pins, no fanout miss
   * - antenna
     - 127 nets
     - 139 nets

The flip of lane 2's column halved the loss between global route and
extraction: -0.86 ns at global route became -2.83 ns, where run10's -0.67 ns
became -5.20 ns. The worst path is now lane 1's ring BIST compare
(``u_ring.read_data_q[13]`` into ``u_ring_collar.fail``), whose read
register drives 367 fF through four loads with a 2.3 ns edge; the SRAM read
registers of every lane drive long nets (lane 2's ``u_ring.read_data_q[27]``:
556 fF), which the repair round buffers on extracted parasitics.

The clock and scan structure of commit daa662c shows here for the first time
after routing: the port skew class passes in every mode and corner, shift hold
fell from -2.78 to -0.69 ns, and output hold from -0.43 to -0.22 ns. The
causes of what is left, read in the reports:

- Output hold: ``out_clk`` rises through its pad into the board load in
  1.44 ns at the fast corner, a falling ``out_step`` takes 1.06 ns, so the
  port registers on the forwarded clock's own leaf miss by 0.22 ns.
  repair_timing inserted nothing at the pad inputs. Commit 29b1de2 puts up to
  two delay cells ahead of each output pad that misses a 0.1 ns margin; on
  trial12fr's database (fast corner, so13's extraction) one
  ``sg13g2_dlygate4sd3_1`` on out_step and out_valid and on eight out_data
  bits gave +0.11 ns at least, with output setup unchanged at 1.32 ns.
- Shift hold: ``spi_mosi`` into ``u_spi.read_address[0]``, worst at the slow
  corner, where the test clock's tree is slower than the input pad. The
  round's shift session repaired only the fast corner; commit 29b1de2 adds a
  slow-corner session in shift mode.
- Clock slew: the in_clk tree's last level stood at x 1,180 to 1,280 um, 800 um
  east of the capture registers beside the west pads (x 360 to 420 um), so its
  leaf wires carried 267 fF. Commit 29b1de2 lets the round move such a leaf
  buffer to its sinks; on trial12fr's database this moved three in_clk leaves
  to the capture registers and split 24 far sinks of other leaves.
- ``func`` hold at the SRAM data inputs (lane 2's ring ``A_DIN``, -0.19 ns at
  the fast corner): the macro's clock arrives 0.49 ns after its registers,
  through a trim buffer at the end of a 401 fF wire; the repair round's hold
  repair takes it.

Gate-level bench: so13's gatesim check failed every run of the final netlist
from power-up seed 2 ("40 ns: output port active during rst_n"); seeds 1 and
3, the all-ones start and the synthesized netlist passed. A rebuilt bench with
probes showed the cause: the bench drops ``rst_n`` at 40 ns, on a fall of
``clk`` and so of ``out_clk``, and its port check at that ``out_clk`` fall ran
in the same time step, before the zero-delay netlist's reset had passed the
reset synchronizer and ``engine_rst_n_q`` (seed 2 powers those up high, so the
port still showed power-up values). The port was clear 1 ns after the fall,
as the check for that requires. The bench now judges the port low from the
second ``out_clk`` fall of a reset on (commit 7521b9b); the netlist is
unchanged. With that bench, rebuilt on so13's flat netlist, the latency and
workload runs from seed 2 pass; so13 itself ran the old bench.

First repair round (trial12fe)
------------------------------

The first try stopped after 30 min: the shift-mode hold session's incremental
global route ended congested after its ten hold buffers (GRT-0116). The
sessions' own global routes serve only their estimates, so they now accept
congestion (commit 29b1de2); the round ran again from the start.

At the round's start, the antenna repair ahead of the round (commit fd012d4)
placed 255 diodes on 139 nets and unrouted them, and 11 far clock sinks went
to 9 copies of their leaf buffers. The repair session found setup -2.50 ns
(TNS -148.7 ns), hold -0.79 ns and 603 slew, load and fanout misses on the
routes' own extraction (implementation constraints, slow and fast corner),
inserted 320 buffers and resized 103 cells in repair_design, then 141 buffers,
194 resized cells and 118 pin swaps for setup (its own estimate -0.405 ns),
and 131 hold buffers (+0.05 ns). The hold sessions then found -0.22 ns at
out_step in ``func`` (nothing inserted) and repaired ``shift`` with 10 buffers.
The round changed 4,979 nets, unrouted 4,312 of them and the 3,244 nets of
ports, pads and SRAMs, and routed them in detail: 54,061 violations in the
first pass, none after the eighth. Its new routes broke the antenna ratio on
112 nets; the first antenna pass left 10, the second 3.

.. list-table::
   :header-rows: 1

   * - Round's own extraction (implementation constraints, slow and fast)
     - routes (start of round)
     - after round 1
   * - setup WNS, TNS
     - -2.50 ns, -148.7 ns
     - -1.44 ns, -35.2 ns
   * - hold WNS, TNS
     - -0.79 ns, -4.36 ns
     - -0.25 ns, -9.17 ns
   * - slew, load and fanout misses (the pad pins' board loads among them)
     - 603
     - 217 (22 at pads)
   * - antenna nets
     - 139
     - 3

The round took 7,473 s (run10e's first round: 3 h 44 min), beside so13 and a
CI run for most of it: about 32 min of repair sessions, 53 min of detailed
routing, 18 and 17 min for the two antenna passes and 3 min for the closing
extraction. The antenna repair ahead of the round removed the pass that
run10e's round spent on its starting routes' 127 nets; the passes left are
those of the round's own routes. trial12fe, the round's database through the
final and GDS stages, went to the sign-off run so14.

Sign-off after the repair round (so14)
--------------------------------------

so14 ran the whole sign-off on trial12fe from the repository, alone on the
machine, with 10 jobs and ``--record`` (``runs/signoff.csv`` holds its
figures), in 1 h 23 min. It ended SIGNOFF OPEN with 26 groups passed, DRC
(3 of 3), LVS (26 of 26), routing, grid, IR drop (0.48%, 5.7 mV), power
(102.4 mW at burst), goals, gatesim (22 of 22), mutants and rtl among them;
antenna, slack, clocks and electrical are open. Against so13 on the same
routes without repair and so12 on run10e:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - run10e (so12)
     - trial12fr (so13)
     - trial12fe (so14)
   * - setup, slow corner, ``func``
     - -4.86 ns, 178 endpoints
     - -2.83 ns, 461 endpoints
     - -1.44 ns, 136 endpoints, TNS -35.1 ns
   * - hold, ``func``, fast corner
     - -0.11 ns
     - -0.19 ns, 65 endpoints
     - -0.25 ns, 107 endpoints
   * - output hold, fast corner
     - -0.43 ns
     - -0.22 ns
     - -0.22 ns
   * - hold, ``shift``, slow corner
     - -2.24 ns
     - -0.69 ns
     - -0.17 ns (the input port's write reset synchronizer)
   * - clock slew, typical corner
     - 384 ps
     - 274 ps
     - 272 ps at 20 pins
   * - slew and load misses, slow corner
     - 123 and 120
     - 245 and 251
     - 74 and 99
   * - antenna nets
     - 3
     - 139
     - 3
   * - gate-level bench
     - 22 of 22
     - 12 of 22 (bench race)
     - 22 of 22

The worst setup path is again lane 2's ``param_index`` into the parameter
bank's read registers (run10e's path class), now at -1.44 ns. The ``func``
hold misses sit at lane 2's ring macro inputs: its clock arrives 0.55 ns after
the registers that feed it at the fast corner, through ``clk_trim_buffer_24``
at the end of a 373 fF net that takes 0.50 ns, against the macro's 0.31 ns
hold time; the round repaired hold on estimates before that net was routed
again. Output hold is unchanged, since the round ran without the output
delay cells of commit 29b1de2, and the clock slew is unchanged, since it ran
without that commit's leaf moves. The three antenna nets are on nets of the
round's own buffers (a hold buffer input at a ratio of 1,511).

The project's clock skew check on trial12fe with so14's parasitics fails:
insertion up to 4.38 ns in lane 2 at the slow corner (at most 4.35; trial12fr
4.58 ns), lane 2's ring macro clock pins +365 ps from their registers (at most
300; trial12fr +287 ps), and register pairs up to -1,143 ps in lane 2, +985 ps
in lane 1 and +619 ps in the shared cell. The electromigration check on
so14's current files passes (worst Metal1 rail 20.5% of its DC limit at 1.25
times the burst load, pad connections 10.4%), and the floorplan check passes
on trial12fe's final database (utilization 52.6% of the free area).
