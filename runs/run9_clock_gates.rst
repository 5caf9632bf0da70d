=====================================================================
run9: clock gates cloned by register cluster, a larger outline
=====================================================================

run9 is the RTL of commit 20cad38 through the flow of commit 376c10b, with the
repair stage of commit 2adab4d, built from an empty build folder. It tries the
clock-structure fix that run8's reports pointed to, the grid and outline
changes, and the repair inside the routing session. It ran every stage through
global routing, and detailed routing was stopped after its twelfth
optimization iteration, 3 h 15 min in, with 482 violations left, because its
repair rounds, the GDS and the sign-off run could not have finished in the
time that remained. No sign-off figure here is of run9.

``run9_global_routed.png`` shows run9's globally routed database (macros,
grid, pads and the reserved corner; global routes are not drawn).

Changes against run8
--------------------

- **Clock gates.** Each ``sg13g2_slgcp_1`` gate's registers are split by
  halving along the longer side of their box until a group holds at most 16
  registers within 250 um of half-perimeter, and each group beyond the first
  gets a copy of the gate that shares its clock, enable and test enable. The
  gate stands in the middle of its group. A first trial with groups of 8
  within 80 um made 4,733 copies and 5,208 subtree roots, and detailed
  placement failed in the input FIFO (DPL-0036); it was stopped there.
- **Forwarded clock.** ``out_clk``, ``out_step`` and ``out_valid`` share one
  leaf buffer, in place of trimming ``out_clk`` to the mean of the port's
  registers, most of which sit behind the data gate.
- **Setup repair after the tree** with buffering, on placement parasitics and
  propagated clocks, ahead of global routing.
- **Repair on the routed database** inside the routing session, in two rounds
  that route only the changed nets (see the README's known weaknesses for why
  it cannot run in a session of its own), with ``test_mode``'s case analysis
  lifted for slew and load repair.
- **Grid.** The row rails end at the core edge and no longer join the core
  ring (see Electromigration below).
- **Outline.** The clock-tree and repair allowance is run8's measured growth
  of 26% from the scan netlist to the final database, in place of 15%, and the
  strip that a lane's synapse and ring banks share in their halos is counted
  once. The die grew from 3,983 x 3,165 um to 4,054 x 3,217 um (13.04 mm2,
  within the goal of 13.1 mm2).

Stage wall times
----------------

Logged by the stage runner in ``logs/stage_times.csv``; synthesis ran before
the log existed and its own log gives 90 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 30 s
   * - floorplan, scan, grid
     - 18 s
   * - placement
     - 8 min 30 s
   * - clock trees
     - 22 min 40 s, of which about 15 min in the SRAM trim loop
   * - global routing and its repairs
     - 11 min
   * - detailed routing
     - 3 h 15 min when stopped, in its thirteenth iteration

Clock trees
-----------

The stage's log::

    Clock gates: 475, clones added: 1558; before cloning at most 90 sinks and
    2071 um of half-perimeter behind a gate
    After cloning: at most 16 sinks and 250 um of half-perimeter, gate included,
    behind a gate
    clk: ungated median 3.265 ns (1691 registers), gated 3.747 ns (11786 registers)
    ...
    clk: ungated median 3.652 ns (1691 registers), gated 3.736 ns (11786 registers)
    Balance buffers added: 17
    Trim buffers added: 40

Before balancing, gated registers were 0.48 ns later than ungated ones at the
median, against 1.3 ns on run8's worst path. The clock skew check (placement
estimate on ``6_cts.odb``, no extraction) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion, min / mean / max (ns)
     - 2.63 / 3.73 / 4.91
     - 1.90 / 2.68 / 3.65
     - 2.06 mean / 2.90 max
   * - worst launch-capture pair in a lane (ps)
     - -1,265 (lane 2)
     - -981
     - -801
   * - worst pair in the shared cell (ps)
     - -604
     - -398
     - +299
   * - worst SRAM clock pin against its registers (ps)
     - -78
     - +84
     - +178

The SRAM pins are within 300 ps at every corner on this estimate (run8: +374
ps after routing). The register pairs are not: lane 2's worst pair runs from
the ring accumulator's ``data_from_recent_q`` into ``ring_write_data[15]``,
whose leaf buffer ``clkbuf_leaf_199_clk_root`` stands about 1,236 um from its
driver and puts 0.8 ns on that one level. The latest registers (4.91 ns) are
lane 2's ``state_entry_q`` of fetch entry 1 and the ring bank's
``read_data_q``; the earliest (2.63 ns) are the SPI read address registers
behind their own gate near the root.

Area. The tree added 6,767 buffers, every one an ``sg13g2_buf_16``
(0.307 mm2), and the gate copies 0.048 mm2. From placement (1.832 mm2, 46.0% of
the free area) the cells grew to 2.232 mm2 after global routing, 56.0%, so the
final database will stand above the 52 +/- 2% band. The tree builder drives
each gate's small subtree with a 16x root and 16x leaves.

A trial of the clock stage on run9's placement with 8x roots and 4x cluster
buffers (``-root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``,
everything else as run9) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - run9
     - trial
   * - clock buffers, count and area
     - 6,767, 0.307 mm2
     - 6,842, 0.161 mm2
   * - setup WNS / TNS after the tree's repair (ns)
     - -0.95 / -20.3
     - -0.51 / -12.3
   * - hold WNS after the tree's repair (ns)
     - -0.29
     - -0.25
   * - ``clk`` arrivals, min / median / max, slow (ns)
     - 2.63 / 3.73 / 4.91
     - 2.51 / 3.73 / 4.92

The clock stage of the commit after this record uses those buffers; run9 did
not. The late end is unchanged in the trial, and its cause is the same in
both: the path to lane 2's fetch entry 1 runs through
``clkbuf_7_110_0_clk_root`` at (2,245, 1,448) um into the leaf at (2,263,
2,684) um, 1,236 um of wire at one level, and that leaf serves gate copies up
to 570 um away, beyond the 60 um cluster diameter. The tree builder's buffer
distance of 300 um is not held there.

Timing
------

Slow corner, ``func`` flow constraints, 5% derates and 0.3 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - placed, ideal clocks
     - -0.03 / -0.08
     - -0.59
   * - after the tree, before repair
     - -1.83 / -36.5
     - -2.99
   * - after the tree's slew and hold repair
     - -0.95 / -20.3
     - -0.29
   * - after setup repair with buffering (placement parasitics)
     - -0.32 / -0.57
     - -0.41
   * - global routes, before repair
     - -4.06 / -1,056.3
     - -0.60
   * - global routes, after repair without buffers
     - -0.71 / -113.9
     - -0.38

run8 placed at -0.28 ns and reached -1.17 ns after global routing; run9 reached
-0.71 ns there. Global routing found no overflow. The antenna repair on the
global routes inserted 879 diodes and 340 jumpers and left none.

The electrical report at global routing shows the cause of the worst slews:
``test_mode``'s pad drives the test multiplexers' selects unbuffered (7.3 ns
edges), because repair skips a net under case analysis. The repair stage of
commit 2adab4d lifts the case for its slew and load repair.

Detailed routing
----------------

Violations after each iteration: 79,678, 36,958, 35,750, 4,632, 2,101, 1,429,
1,110, 896, 721, 667, 547, 482. Iterations 0 to 2 took about 16 min each and
the later ones 8 to 13 min, mostly Metal2 shorts and spacing at pin access.
run6's routing took 1 h 46 min in all. The stage was stopped there; nothing of
its routes was saved, since the stage writes its database once the router
ends. The repair rounds inside the routing session have therefore not run on
any database yet.

Electromigration
----------------

In run8 the row rails ran into the core ring, so every rail was a Metal1 path
in parallel with the TopMetal2 straps that carry the ring's current into the
core, and the segment between the ring and the first VSS strap (35 um in)
carried its share: 94 VSS segments reached up to 94.7% of the DC limit. run6
stayed at 73.7%, most likely because its ring ran into the signal pads and the
repair stage took out the rail vias there, which run8's ring, clear of the
pads, kept. run9's grid stage ends the rails at the core edge and checks that
no Metal1 rail shape lies outside the core (it counted 255 on the old grid and
failed). Nothing of run9's grid has been measured by the electromigration
check yet, since that needs the sign-off run's current files.

What did not run
----------------

The rest of detailed routing, the repair rounds, final views, GDS, the hand-off
views, the sign-off run and every project check that reads the final database
did not run on run9.
