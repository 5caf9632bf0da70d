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

![Final database of trial12fe (bond pads, macros, power grid, signal routes and the reserved northeast corner)](runs/trial12fe_final.png)

**The design is not signed off.** The last whole sign-off run, so14, is on
trial12fe: the routes of trial12f (lane 2's macro column at the west side of
its cell, commit 2d90263, and the clock and scan structure of commit daa662c;
RTL of commit 20cad38) after one repair round, taken through the final and
GDS stages (record in `runs/trial12f_routes_and_repair.rst`). It ended
SIGNOFF OPEN with 26 groups passed, DRC, LVS, routing, grid, IR drop, power,
goals, the gate-level bench and the function checks among them, and antenna,
slack, clocks and electrical open. Against so12 on run10e (run10's routes
after one repair round), setup at the slow corner went from -4.86 to -1.44 ns,
`shift` hold from -2.24 to -0.17 ns at the slow corner, output hold from -0.43 to -0.22 ns,
clock slew from 384 to 272 ps, the port skew class passes in every mode, and
the slew and load misses fell from 123 and 120 to 74 and 99 pins; `func` hold
is -0.25 ns (so12: -0.11 ns) at lane 2's ring macro, whose clock arrives
0.55 ns late, and 3 antenna nets are left, as on run10e. The repair round took
2 h 5 min (run10e's: 3 h 44 min). so14 ran from the repository at commit
067709c (bench, constraints and sign-off configuration); trial12f's layout
stages ran from the flow of commit fc12c69 with lane 2's column moved
(commit 2d90263) and, in the repair round, the sessions' congestion setting of
commit 29b1de2.

so13, on the same routes without repair (trial12fr), was stopped by the
out-of-memory killer after 15 groups; its timing figures are in the record.
Its gate-level check failed on a bench race at a reset on a clock edge, which
commit 7521b9b corrects; so14 passes it. The repair rounds now also give
outputs that miss their hold margin against `out_clk` delay cells ahead of
their pads, repair `shift` hold at the slow corner, move a tree's last-level
buffer to sinks that all stand far from it, and accept congestion in their
repair sessions' estimate routes (commit 29b1de2); only the last of these ran
in trial12fe's round, the others have been tried on trial12fr's database.
`runs/burndown.rst` gives the next step for each open class.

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
| Routing | no open or short, signals up to Metal5 | pass on trial12fe; the repair round's routing ended with no violation | sign-off routing check on trial12fe (so14) |
| Coverage, lines and branches | 90% | 99.65% and 99.53% (99.6% and 99.4% by the main bench alone) | sign-off coverage check, commit 2a5c688 |
| Standard cells | about 94,000 planned, 188,000 allowed | 93,678 | sign-off size check on run9's synthesized netlist |
| Die area | at most 13,100,000 um2 | 13,041,718 um2 (4,054 x 3,217 um), pass | sign-off goals check on trial12fe (so14) |
| Setup WNS after placement, func, slow | within 0.5 ns of the period | -0.08 ns | run10's placement stage |
| Setup WNS after global routing, func, slow | no negative slack | -0.67 ns (miss; run9: -0.71 ns) | run10's global-route stage |
| Setup and hold in every mode, extracted | no negative slack | trial12fe, one repair round: setup -1.44 ns in `func` and `bist` at the slow corner (136 of 33,566 endpoints, lane 2's reads of the parameter bank), hold -0.25 ns in `func` at the fast corner (107 endpoints, lane 2's ring macro inputs behind its late clock), output hold -0.22 ns at out_step and out_valid, hold -0.17 ns in `shift` at the slow corner (u_input_port's write reset synchronizer); output setup passes (miss; run10e: -4.86, -0.11, -0.43 and -2.24 ns; trial12fr without repair: -2.83, -0.19, -0.22 and -0.69 ns) | sign-off slack check on trial12fe (so14) |
| Netlist equal to the synthesized one | proved | pass | sign-off equiv check on trial12fe (so14) |
| Netlist equal to the RTL | proved | pass | sign-off rtl check on trial12fe (so14) |
| Bench on the routed netlist | every run from every start | 22 of 22 items pass on the synthesized and trial12fe's final netlists (so13 on trial12fr failed every run from power-up seed 2 on a bench race, corrected in commit 7521b9b); run8: 20 of 20 power-up states of each of the latency and reset benches on its final netlist | sign-off gatesim check on trial12fe (so14), gate-level sweep on so9's bench |
| Static IR drop at 1.25 x burst | within the limit | pass, with the supply pads as sources: 0.48% (5.7 mV); burst power 102.4 mW | sign-off ir, power and grid checks on trial12fe (so14) |
| Electromigration at 1.25 x burst | under 70% of the DC limits | pass: worst Metal1 rail 20.5%, pad connections 10.4% (run10e: 22.7%; run8: 94.7%) | electromigration check on so14's current files, trial12fe |
| Constraints (sdc, constrained, exceptions) | no miss | pass | sign-off run on trial12fe (so14) |
| SRAM clock pins against their registers | within 300 ps | lane 2's ring macro +365 ps at the slow corner on trial12fe, behind a trim buffer at the end of a 373 fF net (miss; trial12fr: within 287 ps, run10e: 181 ps) | clock skew check on trial12fe with so14's parasitics |
| Register pairs in a lane or the shared cell, insertion delay | within 300 ps; at most 4.35 ns | up to -1,143 ps in lane 2, +985 ps in lane 1 and +619 ps in the shared cell, insertion up to 4.38 ns in lane 2 at the slow corner (miss; run10e: +1,395 ps, 4.75 ns) | clock skew check on trial12fe with so14's parasitics |
| Clock slew and `shift` port skew | at most 150 ps at the typical corner; at most 1.2 ns | clock slew 272 ps at 20 of 14,786 clock pins (miss; run10e: 384 ps); port skew passes in every mode, 0.33 ns at the slow corner (run10e: 2.09 ns) | sign-off clocks check on trial12fe (so14) |
| Electrical (slew, load, fanout) | no miss at any corner | 74 slew and 99 load pins at the slow corner, 8 load pins at the fast corner, no fanout miss after one repair round (miss; run10e: 123 and 120; trial12fr without repair: 245 and 251) | sign-off electrical check on trial12fe (so14) |
| Scan shift through every chain | all four chains | pass, 3,696 or 3,697 flops each | scan shift simulation on trial12fr's and run10e's final netlists |
| BIST on the netlist | pass on all 12 macros, and each macro with a stuck read bit fails alone | 12 of 12; fault sweep 12 of 12 | BIST simulation and fault sweep on trial12fr's and run10e's final netlists |
| Utilization, keep-outs, pads, macros, chains, layers | as planned, final utilization 52% +/- 2 | all pass; 52.6% on trial12fe, 52.3% on trial12fr | floorplan check on trial12fe's and trial12fr's final databases |
| No unknown control output after reset | none | none, and no unknown control register | four-state reset simulation on the RTL of commit 20cad38 and on trial12fr's and run10e's final netlists |
| Antennas | none | 3 nets after one repair round (worst ratio 1,511 on Metal2 at a hold buffer's input; run10e: 3; trial12fr without repair: 139) | sign-off antenna check on trial12fe (so14) |
| Fill density of the final GDS | every layer within the kit's limits | every layer passes; without its fill the same GDS misses 172 limits | GDS stage and fill density self-test on run8 |
| DRC | clean | pass on trial12fe's GDS with fill and seal ring, main rules and density; the kit's extra rules left out, as at a release of this size | sign-off drc check on trial12fe (so14) |
| LVS | clean | pass, the macros and pads as black boxes | sign-off lvs check on trial12fe (so14) |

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

On trial12fe (trial12f's routes after one repair round) DRC, LVS, routing,
grid, the static drop, power, the die goal, the gate-level bench and the
function checks pass sign-off (so14), and the project's floorplan, scan shift,
BIST, BIST fault sweep and four-state reset checks pass on trial12fr's
database and netlist (the same routes before the round). The electromigration
and utilization classes are closed (20.5% at the worst rail and 52.6% of the
free area on trial12fe), detailed routing ends in 79.6 min with no
violation, the fanout misses are gone, and the port skew class passes.

Open, with their figures in `signoff/pending`:
- Setup: -1.44 ns on trial12fe (136 endpoints, lane 2's reads of the
  parameter bank; run10e: -4.86 ns).
- Hold: -0.25 ns in `func` at lane 2's ring macro inputs, whose clock arrives
  0.55 ns late through a trim buffer at the end of a 373 fF net; output hold
  -0.22 ns at out_step and out_valid (the pad's rising `out_clk` into the
  board load against falling data); `shift` hold -0.17 ns at the slow corner
  at the input port's write reset synchronizer. Commit 29b1de2 puts delay
  cells ahead of such output pads and adds a slow-corner `shift` session to
  the rounds; it has not run in a round.
- Clocks: clock slew 272 ps at the input port's capture registers, whose
  in_clk leaf buffers stood 800 um away (commit 29b1de2 moves such leaves in
  the round; not yet run); lane 2's insertion 4.38 ns, its ring macro clock
  +365 ps from its registers, and register pairs up to 1,143 ps apart.
- Electrical and antenna: 74 slew and 99 load misses at the slow corner and
  3 antenna nets after the round, on the round's own buffers.
- Run time: detailed routing 79.6 min, the repair round 2 h 5 min beside
  other runs, the final and GDS stages about 20 min and the sign-off run
  1 h 23 min; a whole `make signoff` from a clean checkout has not run.
- Hand-off items that need the closed database: views, pad map and power
  tables from it, release notes and release 1.0.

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
  were unrouted). The second round has run only on the kit's small example
  (`make eco-example`); the first ran in full on run10 (run10e). On run10e
  its own estimate (-0.505 ns) and the extraction after its routing (-4.86
  ns) differ because the router took nets round the parameter bank's crowded
  channel, several times their global route's length.
- The rounds' hold sessions (`flow/eco_hold.tcl`) load one corner alone, so
  the fast-corner sessions see no slow-corner setup. In `func` mode they are
  held to the outputs against `out_clk`, whose setup has the 5 ns output
  budget; in `shift` mode every path has the 40 ns period. On the kit's small
  example, whose hold session is given 0.35 ns of extra hold uncertainty to
  have work, the round's setup gain fell from -1.42 to -0.77 ns to -1.42 to
  -1.25 ns. On trial12f's first round the `func` session inserted nothing
  (out_step's miss sits at a pad input, which repair_timing does not buffer)
  and the `shift` session 10 hold buffers; the output delay cells and the
  slow-corner `shift` session of commit 29b1de2 have not run in a round.
- The repair rounds' own detailed routes make new antenna misses: trial12f's
  first round left 112 nets after its routing and 10 after its first antenna
  pass, each pass a detailed route over the die (18 min for the first).
- The power document's drop map and electromigration figures are of run10e,
  whose lane 2 column stood at the east side of its cell; so14's drop (0.48%)
  is within 0.02 points of so12's, and the pad ring and grid are the same.
- A buffering repair whose own legalization cannot place a buffer (the
  detailed placer's default reach inside it cannot be widened) stops; the flow
  moves the buffer to the nearest row, legalizes and runs the repair again
  from the start, up to five times (`repair_reaching` in `flow/setup.tcl`).
  Each such restart of the global-route stage's repair took 10 to 12 minutes
  on run12. With the corner margin kept out of routing, run12's repair needed
  no restart.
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
| `make signoff` | everything above from a clean checkout, the whole `signoff run` with the project's own checks on the layout beside it, then those that read its results |
| `make own-checks` | `own-checks-layout`: four-state reset (RTL and final netlist), scan shift, BIST and the BIST fault sweep over the 12 macros on the final netlist, floorplan targets on the final database and the fill density self-test; `own-checks-signoff`: clock skew, electromigration and the gate-level bench from 20 power-up states, on the sign-off run's results |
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
