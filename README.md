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

![Final database of run8 (bond pads, macros, power grid and the reserved northeast corner)](runs/run8_final.png)

**The design is not signed off.** The full-size design is synthesized,
placed, clock-tree built, routed, repaired on its extracted routes, routed
again without router violations and streamed to a GDS with seal ring and
density fill (run8: the RTL of commit 20cad38, the flow of commit 033fdf8
through detailed routing, then the repair, final and GDS stages of commit
c388e7e, whose flow files are those of this commit). A whole sign-off run on
run8, every group in every mode (`func`, `bist`, `shift`) at the slow, typical
and fast corners, passed DRC, LVS, grid, drop and routing, and left size,
slack, electrical, clocks and antenna open (so9, 1 h 29 min). so9 ended SIGNOFF
FAIL only because the pending rows for grid, ir and routing, written for
run6e's misses, had nothing left to hold. With those rows removed (commit
ea699bf), a second whole run on run8 (so10, 1 h 25 min) repeated every figure
of so9 and ended SIGNOFF OPEN: 25 groups passed, and size, slack, electrical,
clocks and antenna are open, each with its pending row. so10's figures are in
`runs/signoff.csv`. `runs/run8_signoff.rst` records
the run and `runs/burndown.rst` gives the next step for each open class.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Chip cycles a neuron update, M = 1 | at most 2 | 2 | bench run workload, commit 59c85cb |
| Cycles a synapse event, spread traffic | at most 1 | 0.7226 | bench run workload, commit 59c85cb |
| Crossing to first ring write | at most 14 cycles | 13 | bench run latency, commit 59c85cb |
| Population burst step | at most 10,000 cycles | 5,942 | bench run burst, commit 59c85cb |
| Bench runs | all pass, under 40 s together | 10 of 10 pass, 19 s | sign-off bench check, commit 59c85cb |
| Mutants caught, all modules | 26 of 30 | 28 of 30 | sign-off mutants check, commit 59c85cb, and the sign-off run on run8 (so9) |
| Mutants caught, control logic | 14 of 20 | 19 of 20, and 18 of 20 in the sign-off runs on run6 and run8 | sign-off mutants check, commit 59c85cb, and so9 |
| Routing | no open or short, signals up to Metal5 | pass on run8 (run6e: one VDD to VSS short where the core ring ran into the west pad row, and the ports counted on TopMetal2) | sign-off routing check on run8 (so9) |
| Coverage, lines and branches | 90% | 99.56% and 99.44% | sign-off coverage check on the RTL of commit 20cad38 |
| Standard cells | about 31,000 planned, 93,000 allowed | 93,678 (miss) | sign-off size check, run8 (so9) |
| Setup WNS after placement, func, slow | within 0.5 ns of the period | -0.28 ns | run6, `runs/run6_first_full_pass.rst` |
| Setup WNS after global routing, func, slow | no negative slack | -3.08 ns (run6); -1.17 ns with setup repair inside an incremental route and without buffers (run7) | stage logs |
| Setup and hold in every mode, extracted | no negative slack | run8: setup -1.45 ns in `func` and `bist` at the slow corner (646 of 31,961 endpoints), hold -0.22 ns (12 endpoints), output hold -0.36 ns at `out_step` at the fast corner; run6 before the repair stage: setup -3.79 ns, hold -0.97 ns | sign-off slack check on run8 (so9) and run6 (so7a) |
| Netlist equal to the synthesized one | proved | pass | sign-off equiv check on run8 (so9) |
| Netlist equal to the RTL | proved | pass, 124 of 48,078 points on random cycles | sign-off rtl check on run8 (so9) |
| Bench on the routed netlist | every run from every start | 20 of 20 runs pass on the synthesized and final netlists; 20 of 20 power-up states of each of the latency and reset benches on the final netlist | sign-off gatesim check on run8 (so9), gate-level sweep on so9's bench |
| Static IR drop at 1.25 x burst | within the limit | pass, with the supply pads as sources | sign-off ir and grid checks on run8 (so9) |
| Electromigration at 1.25 x burst | under 70% of the DC limits | 94.7% on Metal1 rail ends at the west core edge, 94 segments at or over 70% (miss); every via and strap under 15% | electromigration check on so9's current files, run8 |
| Constraints (sdc, constrained, exceptions) | no miss | pass | sign-off run on run8 (so9) |
| SRAM clock pins against their registers | within 300 ps | -225 to +374 ps at the slow corner; lane 1's synapse SRAM +374 ps slow and +306 ps typical (miss), the fast corner within | clock skew check on run8's final database with so9's parasitics |
| Scan shift through every chain | all four chains | pass, 3,696 or 3,697 flops each | scan shift simulation on run8's final netlist |
| BIST on the netlist | pass on all 12 macros | 12 of 12 | BIST simulation on run8's final netlist |
| Utilization, keep-outs, pads, macros, chains, layers | as planned | all pass, 56.1% of the L's free area | floorplan check on run8's final database |
| No unknown control output after reset | none | none | four-state reset simulation on the RTL of commit 20cad38 |
| Antennas | none | 7 nets on run8's routes (worst ratio 1,510.9 at a hold buffer's input) | sign-off antenna check on run8 (so9) |
| Fill density of the final GDS | every layer within the kit's limits | every layer passes; without its fill the same GDS misses 172 limits | GDS stage and fill density self-test on run8 |
| DRC | clean | pass on run8's GDS with fill and seal ring, main rules and density; the kit's extra rules left out, as at a release of this size | sign-off drc check on run8 (so9) |
| LVS | clean | pass: 581,280 instances, 125,599 nets and 53 ports, the macros and pads as black boxes | sign-off lvs check on run8 (so9) |

## What is closed and what is open

Closed: the full RTL at M = 1 with every unit of the plan, the fixed-point
reference model, the self-checking testbench with its ten runs, unit benches of
every block, coverage and mutants in CI, the constraints of the three modes, and
the flow through placement on the designed floorplan within 0.5 ns of the period
(run6: -0.28 ns). The flow has stages for the clock trees (rooted at the centre
of the L, SRAM clock pins and the forwarded clock trimmed to their registers),
global and detailed routing with antenna repair and filler, final views and a
GDS with seal ring and density fill. The project's own checks are written: scan
shift, four-state reset and BIST simulations on a netlist, the floorplan targets,
clock skew, electromigration and fill density, each with a planted fault.

Closed in this pass: a whole sign-off run on a filled GDS of the current flow
(run8), in which DRC, LVS, the grid, the static drop and routing pass (the core
ring now stands clear of the pads, and the port terminals lie on Metal5), and
every one of the project's own checks run on run8's final database, netlist and
the sign-off run's files, each of them also seen failing on its planted fault.

Open, with their figures in `signoff/pending` and their causes and next steps
in `runs/run8_signoff.rst` and the burn-down plan:
- The design is 678 cells over the sign-off size ceiling (93,678 against 93,000).
- Setup misses by 1.45 ns at the slow corner (646 endpoints), and hold by
  0.22 ns (12 endpoints) and output hold at `out_step` by up to 0.36 ns. The
  worst paths launch behind a clock gate 1.3 ns after their capturing
  registers' edge, through the smallest placement buffers on long wires.
- Clock slew of 381 ps at the typical corner (229 pins, at most 150 ps), on
  leaf nets behind clock gates that span up to 1,900 um; the `clk` port
  registers in `shift` 1.73 ns from their mean (at most 1.2 ns); lane 1's
  synapse SRAM clock pin 374 ps after its registers (at most 300 ps).
- 222 slew and 187 load misses at the slow corner on the rerouted nets.
- 7 antenna nets.
- Metal1 rail ends at the west core edge at up to 94.7% of the DC limit at
  1.25 times the burst load (94 segments at or over 70%).

## RTL freeze

The RTL is frozen at commit 20cad38 (the pipelined integrator). Later commits
change only the testbench, the flow, the checks and the documents. A later RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the commit that makes it names that reason.

## Known weaknesses

- The bench judges the output port only from one `clk` edge after `rst_n`
  first falls, so the port's behaviour from power-up to reset is not tested.
- The repair stage routes every signal net again (about an hour), because the
  router could not reuse its own wires into off-track SRAM and pad pins, and it
  repairs slew and load on the old routes, so the new routes keep violations.
- run8's routing stage was stopped in its first antenna round after its
  detailed routing had finished, so its routes went into the repair stage with
  126 antenna nets instead of the stage's two rounds; `make final` from a clean
  checkout runs both rounds.
- Four mutants survive in run8's sign-off run. The synapse wrapper's read capture stuck enabled
  (survivor 20) gives the same register contents as the original, because the
  kit's SRAM model changes its output only on a read. The `!fraction_load` term
  of a bank's hold (survivor 103) never decides anything, because a fraction
  only returns to a bank that has crossed. The BIST end guard cut from two
  cycles to one (survivor 5) still meets the specification, which gives the BIST
  length only as about 21,000 cycles. A lost reset of the sequencer's
  `crossbar_empty_q` (survivor 92) survived in the sign-off runs on run6 and
  run8, after an earlier run on the same RTL and bench had caught it.
- Ten lines and six branches are never reached: the BIST collar's mismatch
  branch and the controller's default state (the SRAM models never fail), the
  parameter bank's last `else`, the output port's marker branch, the output
  overflow flag and the sequencer's step length above 65,535 cycles.
- A population change between consecutive neurons costs about 23 cycles, so
  alternating populations run at about 7 cycles an update; the specification
  asks for grouped populations.
- Registers behind the clock gates arrive up to 1.3 ns after the ungated
  registers they talk to, because each gate's registers are spread across its
  lane (run8's worst setup path).
- The electromigration target stops after its check fails, so its planted
  fault runs only by hand on a failing design (on so9's files it passed:
  4,066 items over with the raised currents, 94 without). The check stopped
  with a type error whenever the sign-off report was present, because the
  report gives each check's figures as tables; it now reads their values.
- In the electromigration check the bond pads carry 41% of each rail's burst
  current, because the drop analysis feeds the grid at the supply pins'
  Metal5 shapes; the pad connections are therefore not fully judged. Their
  worst share is 6.0% of the limit, so even 2.4 times that current would stay
  under 15%.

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
| `make final` | the clock trees, global and detailed routing, the repair stage on the extracted routes and the final views, after `place` |
| `make gds` | the GDS with seal ring and density fill |
| `make views` | the hand-off views in `build/roskilde_nsc/views`: GDS, abstract, netlists, and timing models, parasitics and constraints by corner and mode, each checked |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the project's own checks |
| `make own-checks` | four-state reset, scan shift and BIST simulations on the final netlist, floorplan targets on the final database, clock skew, electromigration, the fill density self-test and the gate-level bench from 20 power-up states |
| `make pad-map` | the board's pad map, its table and the ring picture from the final database, held to the floorplan's pad map; `make pad-map-self-test` swaps two pads in a copy and expects the failure |
| `make cases` | regenerates the exponential table and every test case from the model |
| `make area-report` | synthesizes the design flat and with its hierarchy kept, and prints the cells and area of every unit against the flat total, into `build/area` |

Each flow stage saves its database (`1_synth.odb` to `9_final.odb`) and runs
again only when the content of its inputs changes. The stages pin their thread
count (4, and 14 for detailed routing and the repair stage), so a run repeats exactly.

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
| `doc/` | specification, interface, numerics, floorplan, pad map, design review and the integration guide |
| `runs/` | the runs table, run records and the burn-down plan |
