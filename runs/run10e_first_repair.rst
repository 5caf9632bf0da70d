=====================================================================
run10e: the first repair round on run10's routes, sign-off run so12
=====================================================================

run10e is run10's routed database (RTL of commit 20cad38, flow of commits
da0a489 and c3c42b6 through detailed routing, record
``run10_padded_routing.rst``) after one full repair round, taken through the
final and GDS stages. It is the first repaired database of this design to
reach a whole sign-off run (so12). The second repair round did not run. This
record also gives the causes that so12 points to and the clock and scan
changes judged on run10's placement for the next run.

What ran
--------

- ``python3 flow/run_stages.py eco1`` on run10's folder, with the repair
  stages of commit 7dbc193: the round's own session repaired a snapshot
  without wires, and its changes were applied to the routed database and
  routed.
- ``flow/final.tcl`` and ``flow/gds.py`` of the same commit, on the round's
  database copied into a folder of its own as ``8_eco.odb``.
- ``signoff run signoff/roskilde_nsc.toml -D build=<run10e folder> -j 8
  --record`` (so12), at commit f8342c8. The commit changed the repair stages
  and the flow-only block of the constraints, which so12 does not read; the
  sign-off modes are those of so11.
- The project's scan shift and BIST simulations and floorplan check on
  run10e's final netlist and database (``scripts/scan_shift_sim.sh``,
  ``scripts/bist_netlist_sim.sh``, ``scripts/check_floorplan.py``): all
  pass (four chains shifted, 12 of 12 macros, chain lengths 3,697 to 3,696).
  The clock skew and electromigration checks were run on so12's parasitics
  and current files (below).

Stage wall times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - repair session (extraction, global route, repair, change script)
     - 12 min (11:01 to 11:13)
   * - detailed routing of the changed nets and of the nets of ports, pads and
       SRAMs
     - 79 min, 48,571 violations in the first pass to none
   * - first antenna pass (235 nets; 476 diodes) and its detailed routing
     - 1 h 45 min
   * - second antenna pass (23 nets; 33 diodes) and its detailed routing
     - 23 min
   * - extraction and report after the round
     - 3 min
   * - the round in all (``eco1``)
     - 13,423 s (3 h 44 min)
   * - final stage, GDS with fill and seal ring
     - 3 min and 14 min
   * - so12
     - 1 h 22 min (15:04 to 16:26; LVS 20 min of it), at 8 cores

The first antenna pass took longer than the round's own routing: the diodes
moved their neighbours in legalization, and the router's first passes ran
again over the whole die. Repairing antennas on the round's global routes,
before its detailed routing, as the global-route stage does, is the next
step for the round's run time.

The repair round
----------------

The repair session found setup -5.20 ns (TNS -129.8), hold -0.30 ns and 768
slew, load and fanout violations on the extracted routes. It split 20 far
clock sinks to 15 copies of their leaf buffers and moved two leaf buffers to
their sinks, inserted 288 buffers and resized 103 cells for the electrical
limits, then 98 buffers, 146 resized cells and 89 pin swaps for setup (its
own estimate: -0.505 ns, worst at ``out_data[0]``), and 105 hold buffers
(-0.103 ns left). Its estimate after the repair still showed 284 electrical
violations on nets whose extracted routes it read. The stage applied 2,772
pin connections, 4,040 nets changed (3,508 unrouted) and 3,195 nets of
ports, pads and SRAMs were routed again; the guides of 124,273 nets were
kept.

After the round, on its own extraction: setup -4.86 ns (TNS -80.4), hold
-0.15 ns, 311 electrical violations, 3 antenna nets.

Sign-off run so12 against so11
------------------------------

SIGNOFF FAIL at run10e with 26 groups passed, as in so11 (DRC, LVS, routing,
grid, IR drop, power, goals and the function checks among them); antenna,
slack, clocks and electrical are open, and ``record`` failed only because the
pending row for the record, written when ``runs/signoff.csv`` held run8's
figures, had nothing left to cover (the row is removed; so12 wrote its 27
figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Class
     - so11 (run10r, no repair)
     - so12 (run10e, one round)
   * - setup, slow corner, ``func`` and ``bist``
     - -5.20 ns, 403 endpoints
     - -4.86 ns, 178 endpoints, -77.9 ns in all
   * - hold, fast corner, ``func``
     - -0.33 ns, 13 endpoints
     - -0.11 ns, 25 endpoints (SRAM data inputs)
   * - output hold against ``out_clk``
     - -0.36 to -0.43 ns
     - -0.37 (slow) to -0.43 ns (fast), 20 of 21 ports at the fast corner
   * - hold, ``shift``
     - -2.78 ns, 202 endpoints
     - -2.24 ns at the slow corner (179 endpoints), -1.05 ns at the fast one
       (219)
   * - clock slew, typical corner
     - 470 ps at 13 pins
     - 384 ps at 13 pins (input FIFO's read-pointer synchronizer)
   * - ``shift`` port skew, slow corner
     - 2.53 ns
     - 2.09 ns (input port's capture registers; 19 of 47 over)
   * - slew, slow corner
     - 392 pins, worst 4.50 ns
     - 123 pins, worst 5.27 ns
   * - load, slow corner
     - 261 pins, worst 605.6 fF
     - 120 pins, worst 543.4 fF
   * - fanout
     - 2 clock buffers at 9
     - none
   * - antenna nets
     - 127, worst 849.98
     - 3, worst 695.88 (Metal2 at ``capture_data_q[3]/D``)
   * - power at burst
     - 103.7 mW
     - 103.9 mW
   * - cell area
     - 2.088 mm2
     - 2.099 mm2

The project's own checks on run10e: electromigration passes (worst Metal1
rail 22.7%, pad connections 10.4%; run10r 21.1%), the floorplan and scan
checks pass, scan shift through all four chains and BIST of all 12 macros
pass on the final netlist, and the clock skew check fails: lane 2's insertion
4.75 ns (at most 4.35; run10r 4.91), register pairs up to +1,395 ps in lane
2 and -968 ps in the shared cell, every SRAM clock pin within 181 ps of its
registers (run10r 116 ps).

Causes
------

**Setup and electrical: detours in the parameter bank's channel.** The
worst path is the one of so11: lane 2's ``param_index[1]`` into the
parameter bank's read register ``g_read[2].value_q[18]``. Its stage
``_182019_`` (``sg13g2_o21ai_1``) drives one pin of ``_182069_``, 67 um
across and 253 um up (half-perimeter 320 um), but the routed net, in 31
guides through the bank at x 2,127 to 2,194 um and y 1,247 to 1,501 um,
carries 0.33 pF, about five times its half-perimeter's wire, and its edge
takes 3.65 ns at the slow corner (4.88 ns slew). The repair session buffered
such nets on global-route estimates of their short routes, which the
detailed router then did not follow in the crowded channel; the repair
cannot see that. The same bank held most of run10's late routing violations.
The cure is at placement: give the bank's read logic room (its cells are the
densest of the die) and judge the channel at global route against the
detailed routes of run10.

**Output hold: not timed by any flow session.** ``out_data[10]`` misses
hold against ``out_clk`` by 0.43 ns at the fast corner and 0.37 ns at the
slow one, as in so11: the flow's constraints leave the forwarded-clock
outputs out, since with both corners loaded ``out_clk`` mixes them, and no
session of one corner repaired them. The data registers were clocked 0.25
ns before the forwarded clock's buffer at the fast corner, and the output
pad's falling edge is 0.39 ns faster than its rising one. Commit f8342c8
adds hold repair at the fast corner alone in ``func`` mode to each round
(``flow/eco_hold.tcl``), and commit daa662c clocks the data registers' gates
from below the forwarded clock's leaf.

**Shift hold and shift port skew: the test clock muxes fed from a leaf.**
In shift mode the test clock muxes pass ``clk`` to the registers of
``in_clk`` and ``spi_sck``. The tree builder fed each mux from a leaf of the
core tree, so those registers were clocked after the core's by the leaf,
the mux and the balanced ``in_clk`` tree (1.4 ns at the fast corner), and the
scan paths into them and the input port's capture registers missed. No flow
session times shift mode. Commit daa662c feeds each mux's test input from
the top of the core tree, and commit f8342c8 repairs hold at the fast corner
in ``shift`` mode in each round.

**Func hold at the SRAM inputs.** 25 endpoints miss by up to 0.11 ns at the
fast corner, from the host write registers into lane 2's synapse macro data
inputs: the repair session's hold repair left -0.103 ns (RSZ-0064) and the
round's new routes moved these paths. The round's fast ``func`` session
(commit f8342c8) leaves registers and macros to the repair session, so a
second round is what takes them; a margin of 0.1 ns there is the next step.

Clock and scan changes judged after the tree
--------------------------------------------

Commit daa662c was tried on run10's placement: the placement stage with the
new chain ends, then the clock-tree stage, each judged at one corner at a
time with the sign-off constraints and placement parasitics (sessions of
``flow/setup.tcl`` with ``FLOW_CORNERS`` set), against run10's own tree:

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - run10
     - trial
   * - shift hold, fast corner
     - -1.62 ns, TNS -149.8 ns
     - -0.55 ns, TNS -18.0 ns (input port capture registers)
   * - func hold, fast corner
     - -0.48 ns, TNS -6.06 ns
     - -0.22 ns, TNS -0.44 ns (``out_step``, ``out_valid``)
   * - func hold, slow corner
     - -0.39 ns (``out_data[10]``)
     - +0.06 ns
   * - ``out_data`` hold against ``out_clk``, slow corner
     - -0.39 ns
     - +0.82 ns
   * - ``in_clk`` registers in shift mode against the core registers'
       median, slow corner
     - 5.25 against 3.74 ns (leaf feed)
     - 4.16 against 3.81 ns (fed from the root)
   * - ``spi_sck`` registers in shift mode, slow corner
     - 4.84 against 3.81 ns
     - 4.04 against 3.81 ns
   * - scan inputs' path delay in func mode (chain heads), slow corner
     - -0.87 ns
     - +3.97 ns
   * - func setup, slow corner
     - -0.87 ns, TNS -59.0 ns (lane 2 engine ``x_q``)
     - -1.00 ns, TNS -104.7 ns (lane 0 engine ``product_y_overflow``)
   * - output setup against ``out_clk``, slow corner
     - +2.90 ns
     - +0.73 ns

The shift and output hold misses fall by their causes, and what is left is
for the rounds' fast sessions. Setup after the tree is 0.13 ns worse at
other paths, which global-route repair meets next; output setup keeps 0.73
ns, which the routes will take some of. The chain heads are the input port's
capture registers and the chain ends lane 0's synapse read registers, 139 to
368 um from their pads. The trial's placement and tree were not routed.
