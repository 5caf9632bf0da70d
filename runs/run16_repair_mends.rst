=====================================================================
run16: the re-layout's losses traced, the flow mended, a second round
=====================================================================

run14e1, the layout of the input discard mend (RTL of commit 642e587), signed
off worse than run13e1, the layout that it replaced (RTL of commit 986440f).
This record traces where run14 lost its timing, gives the flow's mends and
their trials, and the layout that the mended repair round made of run14's
routes, run16. Figures are at the slow corner unless a row says otherwise.

The case
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run13e1 (so24)
     - run14e1 (so25)
   * - setup, slow corner, ``func`` and ``bist``
     - -0.226 ns, 70 endpoints, TNS -7.03 ns
     - -1.110 ns, 329 endpoints, TNS -68.96 ns
   * - hold, fast corner
     - -0.005 ns at one SRAM input
     - -0.035 ns at two scan data inputs, in every mode
   * - clock slew, typical corner
     - 231 ps at 14 pins
     - 252 ps at 12 pins
   * - clock-skew check, insertion
     - 4.417 ns
     - 4.568 ns
   * - clock-skew check, register pairs in a lane
     - 802 ps
     - 1,002 ps

Where run14 lost
----------------

Placement. Both runs' placement repairs reached about zero slack before
legalization (run13 +0.018 ns, run14 -0.037 ns); legalized, run13 read
-0.50 ns and run14 -1.07 ns. run14's repair had strung 259 ``rebuffer``
cells, 173 of them in series chains (each cell's input net with no other
load, its output net with one load, its driver and load within 100 um);
run13's repair strung 42, none in such chains. Taking the 173 out of run14's
placed database (``remove_rebuffer_chains``, which the repair rounds already
ran at their start) took it from -1.07 to -0.39 ns, TNS from -60.75 to
-35.33 ns, at the placement estimate. A second setup repair on the legal
places, tried first (the same flow with a second ``repair_timing`` after
legalization), ended at -0.54 ns on its own estimate and at -2.81 ns once
legal again, and is not kept.

Clock trees. With the chains taken out at placement (run17, below), the tree
stage still ended at -1.68 ns, as run14 did (TNS -330 against -362 ns): the
stage repairs no setup, and its worst endpoints are lane 1's and lane 3's
engine registers, whose paths the trees skew. The tree stage's loss is not
the chains; its cause is not traced further here.

The first round. Its repair session's first setup pass ended at -0.627 ns on
its own estimate and at -1.87 ns once legal; the result's worst path
(-1.110 ns at sign-off) ran through 12 ``rebuffer`` cells in series (1.55 ns)
that the round strung, and only a next round's start took such chains out.

The flow's second round. Run on run14's first-round routes with the flow of
commit 4d7438d (run14r2), it took out 157 chain cells at its start and sized
43 cells on the extraction (-0.693 ns), and stopped 19 minutes in: its repair
session's first setup pass had removed 20 buffers, and the incremental
global route counted an edge's use below zero (GRT-0229, usage 65535).

Clock slew. The 12 pins over 150 ps at the typical corner (so25) hang on
three balancing-chain buffers (``clk_skew_buffer_1103``, ``1106``,
``1187``, each a ``sg13g2_buf_4``), which the tree's balance places at the
centre of a tree cell's own registers: ``clk_skew_buffer_1103`` drove three
registers across 982 um. The rounds' far-sink split took only the tree's own
buffers. On so25's extraction a clock slew at the slow corner was 1.50 to 1.71
times the typical one at every clock pin over 100 ps, and the 12 pins read
351 to 420 ps slow.

Insertion and pairs. Only the clones of lane 2's state FIFO entry gates
stood over 4.35 ns (4.42 to 4.57 ns, so25), behind a ``sg13g2_buf_8`` of the
tree's seventh level with a 0.23 ns edge and a ``sg13g2_buf_4`` leaf
0.54 ns after it; lane 2's worst pair (-1,002 ps) launches from one of them.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Commit
     - Mend
   * - 162f172
     - The repair session's setup passes remove no buffers
       (``-skip_buffer_removal``). Each round takes out the series chains of
       its own repair once its changes are applied, ahead of its global
       route, so that no round leaves any. The sizing session sizes clock
       buffers on the round's extraction before its setup sizing: the
       drivers of register clock pins over 0.2 ns at the slow corner (about
       120 ps typical), and the tree buffers ahead of registers over 4.25 ns
       of insertion, each trial through the timer, a buffer with more than
       400 registers below it left alone; the repair session applies them
       before it times anything, and the round applies them first. The
       far-sink split takes the balancing chains' buffers as leaves. The
       stage runner takes ``--start``.
   * - ca76660
     - The placement takes out its repair's series chains after legalizing.

On run14e1 with so25's slow extraction, in the timer, the clock sizing left no
register clock pin over 0.2 ns (14 before) with 7 size-ups, and took the
latest register from 4.568 to 4.391 ns with 18; the trials of the buffer
ahead of half the die (``clkbuf_0_clk_root``) are what the 400-register bound
keeps out. The repair stage's test on the kit's small example sets the clock
limits among its own edges and passes (both rounds routed, setup -1.42 to
-1.39 ns in round 1, clock buffers sized for both limits and applied).

run16: run14's routes after the mended second round
---------------------------------------------------

run16 is run14's first-round database (``8_eco_1.odb``) taken through the
repair stage's second round with the scripts of commit 162f172 (74.6 min),
then through the final and GDS stages with ``flow/run_stages.py gds --start
final``. The round ran by the stage's own command (``ECO_ROUND=2``,
``openroad -threads 14 -exit flow/eco.tcl`` with the build folder), since
the stage runner would have run the first round again for its changed
scripts. A first start of the mended round, without the insertion sizing,
was stopped by hand 13 minutes in, before its repair session ended, to add it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step of the round
     - run16
   * - start
     - 10 far clock sinks moved to 8 copies of their drivers; 157 chain
       cells taken out (43 joined nets unrouted)
   * - sizing session, on the round's extraction
     - clock slew: 2 register clock pins over 0.2 ns, one buffer sized;
       insertion: 18 size-ups on 17 cells, the latest register from 4.568 to
       4.391 ns, 55 registers left over 4.25 ns; setup: 89 cells,
       -0.693 ns (TNS -14.92 ns), 50 endpoints left
   * - repair session, estimated
     - -0.70 ns before the repair, -1.70 ns after its first setup pass,
       -2.81 ns after the second (TNS -137 ns); hold +0.05 ns
   * - applied
     - 177 chain cells of the round's own repair taken out, 984 nets
       changed, 793 unrouted and routed again with the 3,511 nets of ports,
       pads and SRAMs; three antenna passes
   * - after the round, its own extraction
     - setup -0.68 ns (TNS -90.25 ns), lane 0's engine ``head_index_q[7]``
       the worst; hold -0.09 ns (TNS -0.62 ns), lane 2's
       ``ring_write_address[7]`` scan data input the worst; 23 slew, load
       and fanout misses

The setup passes again read worse once their new cells were legal, as in
run14's first round (-0.627 against -1.87 ns) and in the second repair tried
at placement; taking the passes' chains out after the changes made the routed
result (-0.68 ns) better than the repair's closing estimate (-2.81 ns), but
no better than the round's start (-0.70 ns). A repair session run again on
run16's routes and extraction as a trial (outside the flow), with the setup
passes limited to sizing, pin swaps, cloning and load splitting (``-sequence
sizeup,swap,clone,split``), read -0.68 ns before, -0.59 ns after its first
pass and -0.66 ns (TNS -96.0 ns) at its end, all estimated, and repaired hold
to +0.04 ns with two hold buffers: without the rebuffering move the estimates
no longer fall apart once the cells are legal, and the setup gain is small.
The worst endpoints are the same as at the first round's start: lane 0's engine index registers, whose
capture clock, behind their clock gates, arrives 0.39 ns before the launch
clock of their start point (0.39 ns in so25 and in so26), and lane 3's engine ``x_q`` and ``u_q``.
Sizing found no gain on them in either round.

run17: the placement mend judged through global routing
-------------------------------------------------------

run17 runs the flow of commit ca76660 on run14's netlist and floorplan.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Stage (slack, TNS)
     - run17 (commit ca76660)
     - run14 (commit 642e587)
     - run13 (RTL of commit 986440f)
   * - placement
     - -0.39 ns, -35.33 ns (173 chain cells taken out); 12.6 min
     - -1.07 ns, -60.75 ns
     - -0.50 ns, -19.01 ns
   * - clock trees
     - -1.68 ns, -329.5 ns; 1,436 hold buffers; 20.7 min
     - -1.68 ns, -362.5 ns; 1,436 hold buffers
     - -0.98 ns, -98.5 ns
   * - global routing, stage's end
     - -1.12 ns, -403.4 ns (-2.33 ns after routing); 27.0 min
     - -1.44 ns, -506.6 ns (-2.30 ns after routing)
     - -0.99 ns, -268 ns (-1.36 ns after routing)

The chains were run14's loss at placement, and the mend takes run14's
placement past run13's. The trees then lose as much as run14's did: the
tree stage's worst endpoints are clock-skewed engine paths in lanes 1 and 3,
and global routing ends 0.32 ns better than run14 and 0.13 ns worse than
run13. run17's detailed routing, started beside sign-off so26 at the lowest
priority, was stopped 41 minutes in, when the memory available on the machine
fell to about 1 GB, and started again from the global-routing database once
so26's heaviest steps were over; it had not ended at this record's commit.

Sign-off so26
-------------

so26 ran on run16 from the checkout of commit ca76660 (the limits, the
configuration and the pending rows of that commit, the rows' reasons still
naming run14e1) and ended SIGNOFF FAIL with 27 groups passed: slack open,
clocks and electrical failed only on their pending rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Result on run16
   * - slack (open)
     - setup -0.684 ns at the slow corner in ``func`` and ``bist`` (333 of
       33,547 endpoints, TNS -90.24 ns), lane 0's engine ``issue_owner[0]``
       to ``head_index_q[7]``, launched at 3.742 ns and captured at
       3.353 ns; hold -0.087 ns at the fast corner (13 endpoints, TNS
       -0.616 ns) and -0.037 ns typical in every mode, lane 2's
       ``ring_accumulator`` ``data_address_q[7]`` to
       ``ring_write_address[7]`` scan data input the worst
   * - clocks, electrical
     - every item passes; each group failed only on its pending row, under
       which nothing failed any more (the rows are removed)
   * - drc, lvs, routing, antenna
     - pass: DRC on the GDS with fill and seal ring (main rules and density;
       the kit's extra rules left out), LVS with the macros and pads as
       black boxes (92 min), routing, antenna
   * - ir, power, grid
     - pass: drop 0.53% (6.35 mV) against 1.6%; burst power 110.44 mW at
       the typical corner; every strap joined
   * - equiv, rtl, gatesim
     - pass; 124 of 48,111 compare points rest on 20,000 random cycles;
       22 of 22 gate-level items
   * - goals, size
     - die 13,059,483 um2 against at most 13,100,000; 93,981 cells
   * - bench, coverage, mutants
     - 16 of 16 items; 99.6% of lines and 99.4% of branches by the design's
       own bench; survivors 20, 91 and 103

The clock sizing's gain on insertion did not survive the round. The round
routes every net of a resized cell again, and the new route of
``clkbuf_7_61__f_clk_root``'s net read 0.353 pF against 0.317 pF on run14e1;
the stages of its leaves grew (``clkbuf_leaf_137_clk_root`` 0.569 ns against
0.538 ns, ``clkbuf_leaf_138_clk_root`` 0.661 ns), so lane 2's latest register
stayed at 4.568 ns and the ring accumulator's registers under
``clkbuf_leaf_138_clk_root`` became the latest (``ring_write_address[3]`` at
4.576 ns). Those registers capture the paths of so26's new hold misses. The
repair session had timed the resized buffers' nets on their old extraction.
The slew sizing and the far-sink split held: the worst clock pin reads 116 ps at
the typical corner (so26).

The project's own checks on run16
---------------------------------

All ran on run16's final database, netlist or GDS, and those marked with so26
on that run's extraction, drop files or gate-level build, while so26's DRC and
LVS were still running where its log shows them earlier.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - scan shift and its self-test
     - pass, chains of 3,700, 3,699, 3,699 and 3,699 flops; the crossed
       netlist fails on chains 1 and 2 only
   * - BIST on the netlist, self-test and fault sweep
     - 12 of 12 macros; the planted macro fails alone; each of the 12 fails
       alone with its read bit stuck
   * - four-state reset on the RTL and the netlist, and their self-tests
     - no unknown (1,402 control flops on the netlist); the planted missing
       reset shows
   * - floorplan
     - final database: utilization 55.9% (miss, band 50.0 to 54.0%), every
       other target passes; run14's placed database 46.8% (pass)
   * - fill density self-test
     - with fill every layer within its limits (TopMetal1 44.3%, TopMetal2
       43.7%); without fill 213 limits missed
   * - hand-off views and their self-test
     - every view written and checked; every planted fault caught
   * - pad map and its self-test
     - the map matches the floorplan's map, the chip top and the database;
       the swapped pads are caught
   * - SPI clear paths (so26)
     - +0.801 ns at the fast corner, +2.308 ns at the slow corner (worst
       judged: ``read_toggle``)
   * - port margins (so26)
     - every group passes; output port setup +2.181 and +3.652 ns, hold
       +0.889 and +0.109 ns; ``shift`` input hold +0.052 ns fast
       (``in_data[14]``)
   * - clock skew (so26)
     - fail: insertion 4.576 ns in lane 2 (at most 4.35); register pairs
       -1,013 ps in lane 2, +558 ps in lane 0, -493 ps in lane 1, -521 ps
       in lane 3 and +678 ps in the shared cell (at most 300); lane 2's
       state SRAM clock pins +337 ps (at most 300)
   * - electromigration (so26)
     - pass: no item at or over 70% of its DC limit; worst Metal1 rail
       26.8%, every via at most 3.7%, worst pad connection 11.3% (Metal3 to
       Metal5 at ``u_pad_vdd_west1``)
   * - gate-level sweep (so26's build)
     - ``latency`` and ``resets`` from 20 power-up states each, 20 of 20;
       the sweep's self-test passes
