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

![Globally routed design, run6 (bond pads, macros, power grid and the reserved northeast corner)](runs/run6_global_routed.png)

**The design is not signed off.** The full-size design is synthesized,
placed, clock-tree built, routed, repaired on its extracted routes, routed
again without router violations and streamed to a GDS with seal ring and density fill
that meets every density limit (run6e: run6's routes of the RTL of commit
20cad38, repaired by the `eco` stage of commit a57b180). The whole sign-off run
on run6e (`signoff run` with `-D build=` naming run6e's folder) was started last and stopped after an hour, in the LVS extraction; the checks that it had finished are in the table below. DRC passes on run6e's
GDS, and LVS has not been judged. `runs/run6e_repair_and_signoff.rst` records the
runs and `runs/burndown.rst` gives the next step for each open class.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Chip cycles a neuron update, M = 1 | at most 2 | 2 | bench run workload, commit 59c85cb |
| Cycles a synapse event, spread traffic | at most 1 | 0.7226 | bench run workload, commit 59c85cb |
| Crossing to first ring write | at most 14 cycles | 13 | bench run latency, commit 59c85cb |
| Population burst step | at most 10,000 cycles | 5,942 | bench run burst, commit 59c85cb |
| Bench runs | all pass, under 40 s together | 10 of 10 pass, 19 s | sign-off bench check, commit 59c85cb |
| Mutants caught, all modules | 26 of 30 | 28 of 30 | sign-off mutants check, commit 59c85cb, and run6's sign-off run |
| Mutants caught, control logic | 14 of 20 | 19 of 20, and 18 of 20 in run6's sign-off run | sign-off mutants check, commit 59c85cb |
| Routing | no open or short, signals up to Metal5 | run6e: one VDD to VSS short on Metal3 at (312.16, 423.36) um where the core ring runs into the west pad row, and the 49 signal ports counted on TopMetal2; run7's flow draws the ring clear of the pads and the terminals on Metal5, not yet routed | sign-off routing check on run6 and run6e (so8) |
| Coverage, lines and branches | 90% | 99.56% and 99.44% | sign-off coverage check on the RTL of commit 20cad38 |
| Standard cells | about 31,000 planned, 93,000 allowed | 93,678 (miss) | sign-off size check, run6 |
| Setup WNS after placement, func, slow | within 0.5 ns of the period | -0.28 ns | run6, `runs/run6_first_full_pass.rst` |
| Setup WNS after global routing, func, slow | no negative slack | -3.08 ns (run6); -1.17 ns with setup repair inside an incremental route and without buffers (run7) | stage logs |
| Setup and hold in every mode, extracted | no negative slack | run6: setup -3.79 ns, hold -0.97 ns; run6e after the repair stage: setup -1.36 ns (TNS -230), hold -0.04 ns | sign-off slack check on run6 (so7a); repair stage's report on run6e, extracted with the sign-off capacitance scaling |
| Netlist equal to the synthesized one | proved | pass | sign-off equiv check on run6's routes |
| Netlist equal to the RTL | proved | pass, 124 of 48,078 points on random cycles | sign-off rtl check on run6e (so8) |
| Bench on the routed netlist | every run from every start | 20 of 20 runs pass on the synthesized and final netlists | sign-off gatesim check on run6e (so8), bench of commit f8e2550 |
| Static IR drop at 1.25 x burst | within the limit | pass on run6; not computed on run6e, whose repair stage cut 20 pad straps off the grid | sign-off ir and grid checks on run6 and run6e (so8) |
| Electromigration at 1.25 x burst | under 70% of the DC limits | 73.7% on two Metal1 rail segments | electromigration check on the sign-off run's currents, run6 |
| Constraints (sdc, constrained, exceptions) | no miss | pass | sign-off early run on run6's placed database |
| SRAM clock pins against their registers | within 300 ps | -74 to +93 ps over the corners | clock skew check on run6's globally routed database, estimated parasitics |
| Scan shift through every chain | all four chains | pass, 3,696 or 3,697 flops each | scan shift simulation on run6's final netlist |
| BIST on the netlist | pass on all 12 macros | 12 of 12 | BIST simulation on run6's final netlist |
| Utilization, keep-outs, pads, macros, chains, layers | as planned | all pass, 56.0% of the L's free area | floorplan check on run6's final database |
| No unknown control output after reset | none | none | four-state reset simulation on the RTL of commit 20cad38 |
| Antennas | none | 3 nets on run6's routes, 6 on run6e's | sign-off antenna check on run6 and run6e |
| Fill density of the final GDS | every layer within the kit's limits | every layer passes; Metal2 windows 33.1% to 49.0%, Metal3 30.4% to 56.3% | GDS stage on run6's and run6e's final databases |
| DRC | clean | pass on run6e's GDS with fill and seal ring, main rules and density; the kit's extra rules left out, as at a release of this size | sign-off drc check on run6e (so8) |
| LVS | clean | not judged: the comparison had not finished | so8 (not finished) |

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

Closed in this pass: the fill density of the GDS, the gate-level bench from
every power-up state (the bench judged the output port before reset), and a
repair stage on the routed database that brought setup from -3.79 ns to
-1.36 ns and hold from -0.97 ns to -0.04 ns, and the `rtl` check, which passes
on run6e once the registers that synthesis merged are listed as moved (124 of
48,078 compare points rest on 20,000 random cycles rather than a proof).

Open, with their causes in `signoff/pending`, `runs/` and the burn-down plan:
- No whole sign-off run has finished on a filled GDS: the first was killed
  for want of memory, and the one on run6e had not finished. DRC passes on
  run6e's GDS, and LVS, clocks and the project's own checks on run6e are not
  judged.
- The design is 678 cells over the sign-off size ceiling (93,678 against 93,000).
- Setup misses by 1.36 ns after the repair stage. Register clock arrivals
  spread from 2.0 to 5.5 ns at the slow corner, and three clock-tree trials
  did not narrow them.
- The repair stage of commit a57b180 also took out the vias that join the
  core ring to the signal pads' supply pins, so run6e's grid check fails and
  its drop is not computed. The stage keeps them from the next commit on and
  has not run since.
- One VDD to VSS short on Metal3 where the core ring runs into the west pad
  row, and the ports counted above Metal5, until a run of commit 033fdf8 is
  routed.
- Slew, load and fanout limits on the rerouted nets, clock slew and port skew
  in `shift`, 6 antenna nets, and two Metal1 rail segments at 73.7% of the DC
  limit in run6 (the electromigration check has not run on run6e).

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
- run6e's routes come from run6's global-route stage, not from the current
  one of commit 033fdf8, and run7, which used it, did not finish routing.
- Three mutants survive. The synapse wrapper's read capture stuck enabled
  (survivor 20) gives the same register contents as the original, because the
  kit's SRAM model changes its output only on a read. The `!fraction_load` term
  of a bank's hold (survivor 103) never decides anything, because a fraction
  only returns to a bank that has crossed. The BIST end guard cut from two
  cycles to one (survivor 5) still meets the specification, which gives the BIST
  length only as about 21,000 cycles. A lost reset of the sequencer's
  `crossbar_empty_q` (survivor 92) survived in run6's sign-off run, on a loaded
  machine, after an earlier run on the same RTL and bench had caught it.
- Ten lines and six branches are never reached: the BIST collar's mismatch
  branch and the controller's default state (the SRAM models never fail), the
  parameter bank's last `else`, the output port's marker branch, the output
  overflow flag and the sequencer's step length above 65,535 cycles.
- A population change between consecutive neurons costs about 23 cycles, so
  alternating populations run at about 7 cycles an update; the specification
  asks for grouped populations.
- Registers behind the state-FIFO clock gates arrive up to 5.8 ns at the slow
  corner against a median of 3.7 ns, because one gate drives 51 registers spread
  across its lane.
- The port registers of `clk` sit up to 543 ps from the mean register arrival
  at the slow corner, where the sign-off clocks check allows 300 ps.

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
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the project's own checks |
| `make own-checks` | four-state reset, scan shift and BIST simulations on the final netlist, floorplan targets on the final database, clock skew, electromigration, the fill density self-test and the gate-level bench from 20 power-up states |
| `make cases` | regenerates the exponential table and every test case from the model |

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
| `flow/` | synthesis settings and the project's floorplan, scan, grid, placement, clock, routing, final and GDS stages |
| `scripts/` | the floorplan check, clock skew, electromigration, netlist simulations and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, numerics, floorplan and design review |
| `runs/` | the runs table, run records and the burn-down plan |
