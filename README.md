# Roskilde-NSC

Roskilde-NSC is a 1,024-neuron spiking network simulator for closed-loop
electrophysiology rigs, on IHP SG13G2 at 100 MHz. Four lanes of 256 neurons
integrate Izhikevich or adaptive-exponential neurons with second-order
Runge-Kutta in 24-bit fixed point at a 0.1 ms step, place each threshold
crossing within its step to 8 bits, and deliver every synapse event through a
4x4 crossbar into ring buffers of currents, split between the two delay slots
around its exact arrival time. Recorded spikes enter as virtual sources on the
input port, and model spikes leave on the output port. The die holds 12 SRAM
macros, a 69-pad ring and one flat level, `roskilde_nsc`.

![Final database of run8, the earlier flow (bond pads, macros, power grid and the reserved northeast corner)](runs/run8_final.png)

**The design is not signed off.** The last whole sign-off run is on run8
(RTL of commit 20cad38, the flow of commits 033fdf8 and c388e7e, streamed to a
GDS with seal ring and fill). It passed DRC, LVS, grid, drop, routing and 20
more groups in every mode (`func`, `bist`, `shift`) at the slow, typical and
fast corners, and left size, slack, electrical, clocks and antenna open (so10,
1 h 25 min, figures in `runs/signoff.csv`, record in `runs/run8_signoff.rst`).

The committed flow has changed since run8, and its run, run9, was stopped in
detailed routing after 3 h 15 min with 482 violations left
(`runs/run9_clock_gates.rst`). run9 was
built from an empty folder with the flow of commit 376c10b and the repair
stage of commit 2adab4d. It clones each clock gate per cluster of its
registers, puts the forwarded clock on one leaf with `out_step` and
`out_valid`, repairs setup with buffering after the tree, ends the row rails
at the core edge, sizes the outline from run8's measured growth (die 4,054 x
3,217 um), and repairs the routed database inside the routing session, routing
only the nets it changes. Its setup after global routing is -0.71 ns against
run8's -1.17 ns. Since run9, the clock stage uses 8x roots and 4x cluster
buffers in place of 16x ones (commit c0fe416), tried on run9's placement
through the clock stage only. None of run9's sign-off figures exists yet, so
the rows below marked run8 are of the earlier flow. `runs/burndown.rst` gives the next step
for each open class.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Chip cycles a neuron update, M = 1 | at most 2 | 2 | bench run workload, commit 59c85cb |
| Cycles a synapse event, spread traffic | at most 1 | 0.7226 | bench run workload, commit 59c85cb |
| Crossing to first ring write | at most 14 cycles | 13 | bench run latency, commit 59c85cb |
| Population burst step | at most 10,000 cycles | 5,942 | bench run burst, commit 59c85cb |
| Bench runs | all pass, under 40 s together | 11 of 11 pass and the BIST fault bench, 38.8 s together run one at a time beside the flow | sign-off bench check, commit 2a5c688; times from a serial run of the same benches |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (survivor 20) | sign-off mutants check, commit 2a5c688 |
| Mutants caught, control logic | 14 of 20 | 19 of 20 (survivor 103; 92 proved equivalent in this run) | sign-off mutants check, commit 2a5c688 |
| Routing | no open or short, signals up to Metal5 | pass on run8 (run6e: one VDD to VSS short where the core ring ran into the west pad row, and the ports counted on TopMetal2) | sign-off routing check on run8 (so9) |
| Coverage, lines and branches | 90% | 99.65% and 99.53% (99.6% and 99.4% by the main bench alone) | sign-off coverage check, commit 2a5c688 |
| Standard cells | about 94,000 planned, 188,000 allowed | 93,678 | sign-off size check on run9's synthesized netlist |
| Die area | at most 13,100,000 um2 | 13,041,718 um2 (4,054 x 3,217 um) | run9's floorplan stage; the sign-off goals check has not run on it |
| Setup WNS after placement, func, slow | within 0.5 ns of the period | -0.03 ns | run9's placement stage |
| Setup WNS after global routing, func, slow | no negative slack | -0.71 ns (miss; run8's routes: -1.17 ns) | run9's global-route stage |
| Setup and hold in every mode, extracted | no negative slack | run8: setup -1.45 ns in `func` and `bist` at the slow corner (646 of 31,961 endpoints), hold -0.22 ns (12 endpoints), output hold -0.36 ns at `out_step` at the fast corner; run6 before the repair stage: setup -3.79 ns, hold -0.97 ns | sign-off slack check on run8 (so9) and run6 (so7a) |
| Netlist equal to the synthesized one | proved | pass | sign-off equiv check on run8 (so9) |
| Netlist equal to the RTL | proved | pass, 124 of 48,078 points on random cycles | sign-off rtl check on run8 (so9) |
| Bench on the routed netlist | every run from every start | 20 of 20 runs pass on the synthesized and final netlists; 20 of 20 power-up states of each of the latency and reset benches on the final netlist | sign-off gatesim check on run8 (so9), gate-level sweep on so9's bench |
| Static IR drop at 1.25 x burst | within the limit | pass, with the supply pads as sources | sign-off ir and grid checks on run8 (so9) |
| Electromigration at 1.25 x burst | under 70% of the DC limits | 94.7% on Metal1 rail ends at the west core edge, 94 segments at or over 70% (miss); every via and strap under 15% | electromigration check on so9's current files, run8 |
| Constraints (sdc, constrained, exceptions) | no miss | pass | sign-off run on run8 (so9) |
| SRAM clock pins against their registers | within 300 ps | run9 after the tree: -78 to +178 ps over the three corners (placement estimate); run8: +374 ps (miss) | clock skew check on run9's `6_cts.odb`, and on run8's final database with so9's parasitics |
| Register pairs in a lane or the shared cell, insertion delay | within 300 ps; at most 4.35 ns | run9 after the tree: up to 1,265 ps in lane 2 and 4.91 ns at the slow corner (miss, placement estimate) | clock skew check on run9's `6_cts.odb` |
| Scan shift through every chain | all four chains | pass, 3,696 or 3,697 flops each | scan shift simulation on run8's final netlist |
| BIST on the netlist | pass on all 12 macros | 12 of 12 | BIST simulation on run8's final netlist |
| Utilization, keep-outs, pads, macros, chains, layers | as planned, final utilization 52% +/- 2 | all pass; 46.0% placed and 56.0% after global routing on run9 (outside the band), 56.1% on run8's final database | floorplan check on run9's `5_place.odb` and `7_grt.odb` and on run8's final database |
| No unknown control output after reset | none | none | four-state reset simulation on the RTL of commit 20cad38 |
| Antennas | none | 7 nets on run8's routes (worst ratio 1,510.9 at a hold buffer's input) | sign-off antenna check on run8 (so9) |
| Fill density of the final GDS | every layer within the kit's limits | every layer passes; without its fill the same GDS misses 172 limits | GDS stage and fill density self-test on run8 |
| DRC | clean | pass on run8's GDS with fill and seal ring, main rules and density; the kit's extra rules left out, as at a release of this size | sign-off drc check on run8 (so9) |
| LVS | clean | pass: 581,280 instances, 125,599 nets and 53 ports, the macros and pads as black boxes | sign-off lvs check on run8 (so9) |

## What is closed and what is open

Closed: the full RTL at M = 1 with every unit of the plan, the fixed-point
reference model, the self-checking testbench with its eleven runs and the BIST
fault bench, unit benches of every block, coverage and mutants in CI, the
constraints of the three modes, and the flow through placement on the designed
floorplan. The flow has stages for the clock trees (rooted at the centre of the
L, each clock gate copied per cluster of its registers, SRAM clock pins trimmed
to their registers, the forwarded clock on one leaf with its ungated
registers), global and detailed routing with antenna repair and filler, the
repair rounds on the extracted routes, final views, a GDS with seal ring and
density fill, and the hand-off views (`make views`). The project's own checks
are written: scan shift, four-state reset and BIST simulations on a netlist,
the floorplan targets, clock skew with insertion and register-pair skew by
lane, electromigration, fill density and the pad map, each with a planted
fault. The size class is closed at 93,678 of 188,000 cells.

On run8, the earlier flow, DRC, LVS, grid, the static drop and routing passed
sign-off, and every project check ran on its final database.

Open, with their figures in `signoff/pending`:
- Every sign-off class on the committed flow, which has not reached sign-off
  (run9 was stopped in detailed routing). The repair rounds inside the routing
  session have not run on any database.
- Setup: run8 -1.45 ns after its repair stage; run9 -0.71 ns after global
  routing. Hold: run8 -0.22 ns and output hold at `out_step` -0.36 ns; run9's
  port leaf is meant to remove the latter and has not been timed extracted.
- Clocks: run8's clock slew of 381 ps at the typical corner and `shift` port
  skew of 1.73 ns; run9's register pairs in lane 2 up to 1,265 ps apart and
  insertion up to 4.91 ns on the placement estimate.
- Electrical: run8's 222 slew and 187 load misses; run9's `test_mode` selects
  at 7.3 ns after global routing, which the repair stage now repairs.
- Antennas: 7 nets on run8.
- Electromigration: run8's rail ends at 94.7% of the DC limit; run9's grid
  ends the rails at the core edge and has not been measured.
- Utilization: run9 at 56.0% after global routing against 52% +/- 2, from
  the tree's 6,767 `sg13g2_buf_16` cells.
- Run time: run9's detailed routing had not converged after 3 h 15 min
  (Metal2 pin access), so `make signoff` from a clean checkout does not yet
  fit five hours.

## RTL freeze

The RTL is frozen at commit 20cad38 (the pipelined integrator). Later commits
change only the testbench, the flow, the checks and the documents. A later RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the commit that makes it names that reason.

## Known weaknesses

- The repair stages (`eco1`, `eco`) have been run only on the kit's small
  example (`make eco-example`) before run10. There, a second round in a fresh
  session found global routes that miss pins of cells that the first round
  had moved (EST-0026): the global router takes a routed net's detailed wires
  as its route. The round now unroutes those nets first, but its first repair
  still stopped on another net (RSZ-0074); the stage reports such a stop and
  routes what was repaired before it, so a second round can end without
  repairing anything. Each round also unroutes every net of a port, pad or SRAM pin
  before it routes in detail, since the router cannot read back its own wires
  into those off-track pins (DRT-1010).
- Mutants 20, 92 and 103 survive or go undecided. The synapse wrapper's read
  capture stuck enabled (survivor 20) gives the same register contents as the
  original, because the kit's SRAM model changes its output only at the edge
  of a read and nothing samples the register before the first read. The
  `!fraction_load` term of a bank's hold (survivor 103) never decides
  anything, because a fraction returns, in request order, only to the bank
  that crossed, and that bank waits in its crossed state until the fraction
  arrives; the interpolator and the order queue are cleared by the same engine
  reset. A lost reset of the sequencer's `crossbar_empty_q` (mutant 92) only
  feeds the drain condition, which can end a step only while a step runs, and
  every reset that clears it also starts the 1,024-cycle memory clear, by the
  end of which the register follows the crossbar again. The mutants check
  proves 92 equivalent when its proof finishes in time and leaves it
  undecided otherwise, so its verdict varies between runs. Survivor 5 (the
  BIST end guard) is now caught by the exact BIST length of 20,493 cycles.
- The BIST fault bench plants stuck read bits in the kit's SRAM models and
  runs only in the coverage and mutants checks, not on a netlist; the
  netlist's own BIST simulation plants no fault.
- Eight lines and five branches are never reached: the BIST controller's
  default state, the parameter bank's last `else`, the output port's marker
  branch, the output overflow flag and the sequencer's step length above
  65,535 cycles.
- An engine reset in each cycle of a transfer between clocks is not run,
  since the engine reset acts in `clk` alone and no crossing ends in the logic
  that it resets (see the verification plan).
- The electromigration target stops after its check fails, so its planted
  fault runs only by hand on a failing design. In the check the bond pads
  carry the share of each rail's current that the drop analysis puts on the
  supply pins' Metal5 shapes, so a pad connection is judged with that share,
  not with the current its pad carries.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
is not part of this repository, together with OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`,
Yosys, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with coverage and mutants, unit benches, four-state reset simulation, flow through placement, floorplan check, early sign-off and planted faults |
| `make bench` | the lock, design and bench checks of the sign-off command |
| `make unit` | the unit benches of the blocks |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/roskilde_nsc` |
| `make final` | the clock trees, global and detailed routing, the two repair rounds on the extracted routes and the final views, after `place` |
| `make eco-example` | both repair rounds on the kit's small example routed by the stock flow, which must pass at a 2.2 ns clock and fail at 10 ns, where nothing is left to repair |
| `make gds` | the GDS with seal ring and density fill |
| `make views` | the hand-off views in `build/roskilde_nsc/views`: GDS, abstract, netlists, and timing models, parasitics and constraints by corner and mode, each checked |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the project's own checks |
| `make own-checks` | four-state reset, scan shift and BIST simulations on the final netlist, floorplan targets on the final database, clock skew, electromigration, the fill density self-test and the gate-level bench from 20 power-up states |
| `make pad-map` | the board's pad map, its table and the ring picture from the final database, held to the floorplan's pad map; `make pad-map-self-test` swaps two pads in a copy and expects the failure |
| `make cases` | regenerates the exponential table and every test case from the model |
| `make area-report` | synthesizes the design flat and with its hierarchy kept, and prints the cells and area of every unit against the flat total, into `build/area` |

Each flow stage saves its database (`1_synth.odb` to `9_final.odb`) and runs
again only when the content of its inputs changes. The stages pin their thread
count (4, and 14 for detailed routing and the repair rounds), so a run repeats exactly.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the case generators |
| `tests/` | unit benches, generated cases, netlist simulations, planted faults |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the project's floorplan, scan, grid, placement, clock, routing, final, GDS and hand-off view stages |
| `scripts/` | the floorplan check, clock skew, electromigration, netlist simulations, the area by unit, the layout picture and the pad map |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, numerics, floorplan, power grid, pad map, design review and the integration guide |
| `runs/` | the runs table, run records and the burn-down plan |
