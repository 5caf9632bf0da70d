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

![Routed database of run10 (bond pads, macros, power grid, signal routes and the reserved northeast corner)](runs/run10_routed.png)

**The design is not signed off.** The last whole sign-off run, so11, is on
run10r: run10's routed database (RTL of commit 20cad38, flow of commits
da0a489 and c3c42b6 through detailed routing) taken through the final and GDS
stages with no repair round. It ended SIGNOFF FAIL with 26 groups passed, DRC,
LVS, routing, grid, IR drop, power, goals and the function checks among them;
antenna, slack, clocks and electrical are open, and `record` fails because
`runs/signoff.csv` still holds run8's figures (record in
`runs/run10_padded_routing.rst`). The project's electromigration and
floorplan checks pass on run10r; its clock skew check fails.

run10 padded every cell by one site and routed in 1 h 43 min with no
violation (run9: stopped after 3 h 15 min with 482). While it routed, the
repair stages were rebuilt: each round now repairs a snapshot in a session
without wires (`flow/eco_repair.tcl`) and applies the changes to the routed
database as a script of edits, extracts in a session of its own, keeps each
unchanged net's guides, and routes again only the changed nets and those of
ports, pads and SRAMs. Both rounds run on the kit's small example (`make
eco-example`). The first round on run10's routes repaired slew, load, setup
and hold on its own estimate and was still in detailed routing, down to one
violation when run10 was stopped; no repaired database of this design has
reached sign-off. `runs/burndown.rst` gives the next step for each open
class.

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
| Routing | no open or short, signals up to Metal5 | pass on run10r; run10's detailed routing ended with no violation in 1 h 43 min | sign-off routing check on run10r (so11) |
| Coverage, lines and branches | 90% | 99.65% and 99.53% (99.6% and 99.4% by the main bench alone) | sign-off coverage check, commit 2a5c688 |
| Standard cells | about 94,000 planned, 188,000 allowed | 93,678 | sign-off size check on run9's synthesized netlist |
| Die area | at most 13,100,000 um2 | 13,041,718 um2 (4,054 x 3,217 um), pass | sign-off goals check on run10r (so11) |
| Setup WNS after placement, func, slow | within 0.5 ns of the period | -0.08 ns | run10's placement stage |
| Setup WNS after global routing, func, slow | no negative slack | -0.67 ns (miss; run9: -0.71 ns) | run10's global-route stage |
| Setup and hold in every mode, extracted | no negative slack | run10r, no repair round: setup -5.20 ns in `func` and `bist` at the slow corner (403 of 33,517 endpoints, lane 2's reads of the parameter bank), hold -0.33 ns in `func` (13 endpoints), output hold -0.36 to -0.43 ns at the data bits, hold -2.78 ns in `shift` (202 endpoints); output setup +2.93 ns (miss) | sign-off slack check on run10r (so11) |
| Netlist equal to the synthesized one | proved | pass | sign-off equiv check on run10r (so11) |
| Netlist equal to the RTL | proved | pass, 124 of 48,078 points on random cycles | sign-off rtl check on run10r (so11) |
| Bench on the routed netlist | every run from every start | 22 of 22 items pass on the synthesized and run10r's final netlists; run8: 20 of 20 power-up states of each of the latency and reset benches on its final netlist | sign-off gatesim check on run10r (so11), gate-level sweep on so9's bench |
| Static IR drop at 1.25 x burst | within the limit | pass, with the supply pads as sources; burst power 103.7 mW | sign-off ir, power and grid checks on run10r (so11) |
| Electromigration at 1.25 x burst | under 70% of the DC limits | pass: worst Metal1 rail 21.1%, pad connections 10.4%, vias under 3.4% (run8: 94.7%) | electromigration check on so11's current files, run10r |
| Constraints (sdc, constrained, exceptions) | no miss | pass | sign-off run on run10r (so11) |
| SRAM clock pins against their registers | within 300 ps | pass: within 116 ps at the slow corner (run8: +374 ps) | clock skew check on run10r with so11's parasitics |
| Register pairs in a lane or the shared cell, insertion delay | within 300 ps; at most 4.35 ns | up to 1,463 ps in lane 2 and 971 ps in the shared cell, insertion up to 4.91 ns in lane 2 at the slow corner (miss) | clock skew check on run10r with so11's parasitics |
| Clock slew and `shift` port skew | at most 150 ps at the typical corner; at most 1.2 ns | 470 ps at 13 of 14,786 clock pins (run8: 229 pins); port skew 2.53 ns at the slow corner (miss) | sign-off clocks check on run10r (so11) |
| Electrical (slew, load, fanout) | no miss at any corner | 392 slew and 261 load pins at the slow corner and two clock buffers at fanout 9, on routes that no repair round touched (miss) | sign-off electrical check on run10r (so11) |
| Scan shift through every chain | all four chains | pass, 3,696 or 3,697 flops each | scan shift simulation on run8's final netlist |
| BIST on the netlist | pass on all 12 macros | 12 of 12 | BIST simulation on run8's final netlist |
| Utilization, keep-outs, pads, macros, chains, layers | as planned, final utilization 52% +/- 2 | all pass; 52.3% on run10r (run9 after global routing: 56.0%) | floorplan check on run10r's final database |
| No unknown control output after reset | none | none | four-state reset simulation on the RTL of commit 20cad38 |
| Antennas | none | 127 nets on run10r's routes, which no repair round touched (worst ratio 849.98 on Metal4) | sign-off antenna check on run10r (so11) |
| Fill density of the final GDS | every layer within the kit's limits | every layer passes; without its fill the same GDS misses 172 limits | GDS stage and fill density self-test on run8 |
| DRC | clean | pass on run10r's GDS with fill and seal ring, main rules and density; the kit's extra rules left out, as at a release of this size | sign-off drc check on run10r (so11) |
| LVS | clean | pass, the macros and pads as black boxes | sign-off lvs check on run10r (so11) |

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

On run10r (run10's routes with no repair round) DRC, LVS, routing, grid, the
static drop, power, the die goal and the function checks pass sign-off, and
the project's electromigration and floorplan checks pass. The electromigration
and utilization classes are closed there (21.1% at the worst rail, 52.3%), and
detailed routing now ends in 1 h 43 min with no violation.

Open, with their figures in `signoff/pending`:
- Repair on the routed database: the rebuilt rounds have run in full only on
  the kit's small example; the first round on run10 was in detailed routing
  when run10 was stopped. No repaired database of this design has reached
  sign-off.
- Setup: -5.20 ns on run10r before repair (lane 2's reads of the parameter
  bank); the first round's own estimate reached -0.505 ns.
- Hold: -0.33 ns in `func`, output hold -0.36 to -0.43 ns on the data bits,
  -2.78 ns in `shift` into the input FIFO's read-pointer synchronizer.
- Clocks: clock slew 470 ps at 13 pins; `shift` port skew 2.53 ns; lane 2's
  insertion 4.91 ns and register pairs 1,463 ps apart.
- Electrical and antenna: 392 slew, 261 load and 2 fanout misses and 127
  antenna nets on routes that no repair round touched.
- Record: `runs/signoff.csv` holds run8's figures until a closing run
  records its own.
- Run time: synthesis to routing 2 h 34 min; with the repair rounds, GDS and
  sign-off, `make signoff` is estimated at about 5 h 30 min, over the five
  hours asked.
- Hand-off items that need the closed database: views, pad map and power
  tables from it, the final-netlist simulations on it, release notes and
  release 1.0.

## RTL freeze

The RTL is frozen at commit 20cad38 (the pipelined integrator). Later commits
change only the testbench, the flow, the checks and the documents. A later RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the commit that makes it names that reason.

## Known weaknesses

- The repair rounds (`eco1`, `eco`) repair a snapshot with every signal wire
  taken out, because the global router takes a routed net's detailed wires as
  its route and such routes missed pins (RSZ-0074); the repair therefore sees
  global-route estimates for the nets it changes, not their later detailed
  routes. Its report after the repair reads the old extraction back onto
  changed nets and is pessimistic (run10: -3.69 ns against the repair's own
  -0.505 ns); only the extraction after the round's routing is a result.
  Each round routes again every net of a port, pad or SRAM pin, since the
  router cannot read back its own wires into those off-track pins (DRT-1010),
  and the round's detailed routing passes over the whole die (run10's first
  round: 48,571 violations in its first pass, mostly where the changed nets
  were unrouted). Both rounds have run in full only on the kit's small example
  (`make eco-example`).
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
