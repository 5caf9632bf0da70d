=======================
Roskilde-NSC power grid
=======================

Roskilde-NSC has one core supply, VDD and VSS at 1.2 V, fed from 12 pads: six
core VDD and six core VSS pads spread over the four sides of the ring (see the
pad table of Roskilde-NSC floorplan). The grid stage (``flow/pdn.tcl``) draws
the whole grid on the scan netlist's floorplan, before placement, and checks
two things before it writes ``4_pdn.odb``: that no supply shape below
TopMetal2 lies in the reserved corner, and that no Metal1 row rail reaches
outside the core. Either fails the stage.

Grid as built
=============

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 22 28

   * - Part
     - Width (um)
     - Pitch a net (um)
     - Place
     - Share of the layer
   * - core ring, TopMetal1 (vertical sides) and TopMetal2 (horizontal sides)
     - 15.0, two bands 4 um apart
     - one band a net
     - from 1 to 35 um outside the core, 5 um clear of the pad cells
     -
   * - TopMetal1 straps, vertical
     - 6.0
     - 50
     - VDD centred 10 um from the core's west edge, VSS 25 um after each VDD
     - 24% (12 of every 50 um)
   * - TopMetal2 straps, horizontal
     - 6.0
     - 50
     - VDD centred 10 um above the core's south edge, VSS 25 um above each VDD
     - 24%
   * - Metal1 row rails
     - 0.44
     - 7.56 (one rail a row, nets alternating)
     - every row, ending at the core edge
     -
   * - Metal5 straps over each SRAM, horizontal
     - 3.0
     - 24
     - VDD and VSS alternating every 12 um, over the macro and its 2 um halo
     - 25% over the macros (6 of every 24 um)

The straps run to the ring (``-extend_to_core_ring``) and the ring is joined to
the pads' supply pins (``-connect_to_pads``). VDD has the inner band of the ring
and VSS the outer one. The ring is 15 um wide, under the kit's 30 um limit for a
top-metal line without slits (Slt.c.TM1 and Slt.c.TM2), and it stays clear of
the pad cells. At 20 um wide it ran 8 um into the signal pads, and a via stack
from it to a row rail met a pad's own supply metal on Metal3 (the VDD to VSS
short of run6e).

The layers are joined at every crossing of two shapes of the same net:

- a via stack from each Metal1 rail up to TopMetal1 (Via1 to Via4 and TopVia1)
  wherever the rail passes under a TopMetal1 strap of its net, so every rail is
  fed every 50 um;
- TopVia2 arrays wherever a TopMetal1 strap crosses a TopMetal2 strap;
- over each macro, Via4 arrays from the macro's upright Metal4 supply pins
  (``VDD!``, ``VDDARRAY!`` and ``VSS!``) to the Metal5 straps, and TopVia1 arrays
  from the Metal5 straps to the TopMetal1 straps above them.

No supply shape below TopMetal2 enters the reserved corner, so the TopMetal1
straps stop at its edge and the TopMetal2 straps cross it.

run9's grid database (``4_pdn.odb`` of the committed flow) holds:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Shapes
     - VDD
     - VSS
   * - TopMetal1 straps
     - 67
     - 66
   * - via stacks from Metal1 to TopMetal1
     - 10,562
     - 10,582
   * - TopVia2 arrays between TopMetal1 and TopMetal2
     - 3,296
     - 3,124
   * - Metal5 strap pieces over the 12 macros
     - 140
     - 140

In the same database the VDD straps on TopMetal2 north of the reserved
corner's south edge (y = 1,618 um and up) are 8.33 um wide and run from the VDD
band on the west to x = 3,774 um, into the east row's filler cells beside the
corner, the width of the generator's other VDD pad connections. The script
asks for 6 um straps that end at the ring, and why the generator drew these has
not been traced. There they take 28.7% of TopMetal2 in place of 24%.

Row rails end at the core edge
------------------------------

The row rails do not join the core ring. In run8 they did, and each rail then
formed a Metal1 path in parallel with the TopMetal2 straps that carry the
ring's current into the core. The rail segment between the ring and the first
VSS strap carried its share of that current, so 94 VSS rail segments at the
west core edge reached up to 94.7% of the DC limit at 1.25 times the burst
load, against 70% allowed (worst at (337.62, 1685.88) um, where the rows start
at x = 360 um). Ended at the core edge, a rail carries only the current of its
own cells, which the via stacks take up to the straps. The grid stage counts
the Metal1 rail shapes outside the core and fails on any. On the old grid it
counted 255, and on run9's none.

Sizing
======

Load
----

The straps are sized for 1.25 times the burst power. The burst power was
estimated at 0.2 to 0.3 W, so the design load is 0.375 W, or 0.31 A in each of
VDD and VSS at 1.2 V. Shared by the six pads of a rail, that is 52 mA a pad.
The static drop must stay within 2% of 1.2 V (24 mV) at that load, which is
1.6% (19.2 mV) at burst power, the limit that the sign-off drop analysis
applies (``ir_drop_pct``). The current density must stay under 70% of the DC
limits of the technology LEF in every strap, via and pad connection.

Current limits
--------------

The DC limits and sheet resistances are those of the kit's technology LEF. The
electromigration check reads the limits from the platform's copy, which states
the same values, and applies a via layer's limit to each cut.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 18 28

   * - Layer
     - Thickness (um)
     - Sheet (ohm/sq)
     - DC limit
     - At 70%, in the grid's width
   * - Metal1
     - 0.40
     - 0.135
     - 1 mA/um
     - 0.31 mA in a 0.44 um rail
   * - Metal5
     - 0.45
     - 0.103
     - 2 mA/um
     - 4.2 mA in a 3 um strap
   * - TopMetal1
     - 2.0
     - 0.021
     - 15 mA/um
     - 63 mA in a strap, 158 mA in a ring band
   * - TopMetal2
     - 3.0
     - 0.0145
     - 16 mA/um
     - 67 mA in a strap, 168 mA in a ring band
   * - Via1 to Via4
     -
     -
     - 0.4 mA a cut
     -
   * - TopVia1
     -
     -
     - 1.4 mA a cut
     -
   * - TopVia2
     -
     -
     - 10 mA a cut
     -

A single strap of either top layer can therefore take a whole pad's 52 mA, and
a ring band the current of three pads. The smallest macro, the state bank at
118.8 um, lies under at least four Metal5 straps of each net, 16.8 mA at 70%.

Drop
----

A 6 um strap every 50 um makes each top layer a mesh of 50/6 times its sheet
resistance: 0.175 ohm/sq for TopMetal1 and 0.121 ohm/sq for TopMetal2. A plate
fed all round its edge under an evenly spread load drops by about
I x R / (4 pi), with R the geometric mean of the two (0.145 ohm/sq), which gives 3.6 mV
at 0.31 A. Feeding the plate at 12 pads only, and the long way round the
reserved corner, raise that about threefold, to about 11 mV, within the
19.2 mV limit at burst power. This is the estimate the widths were chosen on.
The sign-off drop analysis measures the drop from the pads.

SRAM grid and pin escapes
-------------------------

The macros' supply pins are upright Metal4 stripes. The Metal5 straps cross
them, so that every pin has a via array at each crossing, and carry the current
up to the TopMetal1 straps. Signals are routed up to Metal5, the straps' own
layer, so the Metal5 straps are kept to 3 um on a 24 um pitch for each net.
They take a quarter of the Metal5 tracks over a macro and leave three quarters
for the pin escapes.

Density of the top metals
=========================

Chemical-mechanical polishing removes material at a rate that depends on the
local pattern density, and a layer of uneven density is over-polished where
it is sparse (dishing and erosion), as Why Chemical-Mechanical Polishing Needs
Metal Fill explains in its sections Chemical-Mechanical Planarization and
Dummy Metal Fill. Floating fill raises the density of the sparse areas, and a
maximum density bounds the dense ones. Modeling of Pattern Dependencies in
Abrasive-Free Copper Chemical Mechanical Polishing Processes shows the dense
side of the problem (section Intrinsic Stage 3: Overpolishing, and section
Experimental Data versus Modeling Fit): dishing grows with line width and with
the metal density, and the density that matters is averaged over a
planarization length of the order of 500 um. That paper models a copper
process, and it is used here only for the trend.

The kit's density deck judges the top metals over the whole chip and not in
windows:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layers
     - Global density (rule)
     - In any 800 x 800 um area (rule)
   * - TopMetal1
     - 25% to 70% (TM1.c, TM1.d)
     - not judged
   * - TopMetal2
     - 25% to 70% (TM2.c, TM2.d)
     - not judged
   * - Metal1 to Metal5
     - 35% to 60% (M1.j, M1.k, Mn.j, Mn.k)
     - 25% to 75% with fill (MFil.h, MFil.k)

Drawn metal and fill count together, less any slits. The kit's top-metal fill
rules ask for fill shapes at least 5 um wide and 3 um apart, and 4.9 um from
TRANS (TM1Fil.a, b and d, and the same for TM2Fil).

The GDS stage fills every layer over the whole die inside the seal ring,
except over the pad cells, macros and other hard cells that draw on that
layer. Its top-metal fill is
5 um squares on an 8 um pitch, kept 3 um from the design's metal, so over any
area much larger than the pitch it covers at most 25/64, or 39%. Inside the
core the straps take 24% of each top layer, and the fill can add at most 39% of
the remaining 76%, so drawn metal and fill together stay at or below about 54%
there, well under the 70% limit. The share of the north VDD straps drawn
8.33 um wide raises that bound by under 3 points. In run9's grid database the
grid's own top metal, ring included, takes about 14% of the die on TopMetal1
and 20% on TopMetal2. The dense parts of the die are the ring bands and the
pad cells with their bond pads, which take no fill, and they are averaged with
the core because the rule is global. The GDS stage measures the global density
of each layer against these limits. run16's GDS with fill meets every
limit in the density check of ``make gds-self-test``, with 44.3% of TopMetal1
and 43.7% of TopMetal2, and the same GDS without fill misses 213 of them.
It also passes the sign-off DRC deck with its density rules (so26).

Burst workload
==============

The sign-off power check runs the testbench's population burst run on the
final netlist with extracted parasitics, over the busy window that the bench
reports (``burst_start_ns`` to ``burst_end_ns``), and the drop analysis takes
that power. In so26, the sign-off run on run16, the window ran from
322,450 ns to 381,870 ns, 59.42 us or the 5,942 cycles of the burst step.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Corner
     - Burst power
     - Source
   * - typical, 1.2 V, 25 C
     - 110.44 mW (internal 75.1, switching 35.3, leakage 0.04; clock
       34.8, macros 16.2, pads 14.2)
     - sign-off power check on run16 (so26)
   * - slow, 1.08 V, 125 C
     - not computed
     - the power check runs at the typical corner alone
   * - fast, 1.32 V, -40 C
     - not computed
     - the power check runs at the typical corner alone

Without the pads' own 14.2 mW the core draws 96.3 mW, 80.2 mA a rail, and
100.3 mA at 1.25 times the burst load. That is under a third of the 0.31 A the
grid was sized for.

Measured results
================

Every figure in this section is of run16 (run14's routes after the repair
stage's second round, record ``run16_repair_mends.rst`` in ``runs/``), from
so26's drop analysis and power figure and from the electromigration check
(``make electromigration``) on so26's current files. The grid is the one of
the committed flow. run16 is not signed off: so26 finds setup short by
0.684 ns and hold by 0.087 ns.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Figure
     - Result
     - Run
   * - static drop at burst power, the 6 VDD and 6 VSS pad pins as sources
     - 0.53% of 1.2 V: VSS rises 6.35 mV, VDD drops 4.06 mV (limit 1.6% at
       burst power, which is 2% at 1.25 times burst); scaled linearly to
       1.25 times burst, 7.9 mV or 0.66%
     - so26
   * - every strap joined, every supply pin on the grid
     - pass
     - so26 (grid)
   * - worst Metal1 rail segment at 1.25 times burst
     - 26.8% of the DC limit, VSS rail at (1,447.3, 2,162.2) um
     - electromigration on so26's current files
   * - vias and straps at 1.25 times burst
     - every via at most 3.7%, every strap at most 8.1% (Metal5 at an SRAM, (2,895.4, 684.3) um), SRAM supply pins at most 9.3%, the pad ring at most 8.0%
     - electromigration on so26's current files
   * - share of each rail's current through the bond pads in that check
     - 41% (40.9 mA of 100.3 on VDD, 41.0 of 100.3 on VSS)
     - electromigration on so26's current files

The bond pads carry only part of each rail's current in the electromigration
check because the drop analysis feeds the grid at the supply pins' Metal5
shapes, so a pad connection is judged with that share and not with the whole
current of its pad. The largest pad connection in the check carries 16.8 mA
in ``u_pad_vss_west0``'s TopMetal1 at 6.2% of its limit; the whole
100.3 mA of a rail through that one connection would be 37%, under the 70%
target.

Core supply pads
----------------

From the electromigration check's summary of the largest current in each core
supply pad and its bond pad, at 1.25 times burst (so26's current files).

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Pad
     - Net
     - Pad cell, TopMetal1 (mA)
     - Bond pad, TopMetal2 (mA)
     - Pad cell's share of the DC limit
   * - ``u_pad_vdd_west0``
     - VDD
     - 10.81
     - 9.95
     - 4.0%
   * - ``u_pad_vdd_west1``
     - VDD
     - 13.08
     - 13.13
     - 4.8%
   * - ``u_pad_vdd_south0``
     - VDD
     - 0.94
     - 1.02
     - 0.3%
   * - ``u_pad_vdd_north0``
     - VDD
     - 5.03
     - 3.39
     - 1.9%
   * - ``u_pad_vdd_north1``
     - VDD
     - 1.74
     - 1.15
     - 0.6%
   * - ``u_pad_vdd_east0``
     - VDD
     - 13.33
     - 12.26
     - 4.9%
   * - ``u_pad_vss_west0``
     - VSS
     - 16.86
     - 13.19
     - 6.2%
   * - ``u_pad_vss_south0``
     - VSS
     - 6.03
     - 3.85
     - 2.2%
   * - ``u_pad_vss_south1``
     - VSS
     - 0.69
     - 0.45
     - 0.3%
   * - ``u_pad_vss_north0``
     - VSS
     - 4.95
     - 3.81
     - 1.8%
   * - ``u_pad_vss_east0``
     - VSS
     - 14.10
     - 9.85
     - 5.2%
   * - ``u_pad_vss_east1``
     - VSS
     - 13.15
     - 9.86
     - 4.9%

Worst item of each layer
------------------------

From the electromigration check's worst item of each layer at 1.25 times
burst (so26's current files). A share is of the layer's DC limit in the
technology LEF; the target is under 70%.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Worst share
     - Kind
     - Items judged
   * - Metal1
     - 26.8%
     - grid wire
     - 1,210,636
   * - Via1
     - 1.5%
     - via
     - 21,202
   * - Metal2
     - 2.1%
     - grid wire
     - 42,416
   * - Via2
     - 1.5%
     - via
     - 21,202
   * - Metal3
     - 11.3%
     - pad connection
     - 43,190
   * - Via3
     - 1.5%
     - via
     - 21,202
   * - Metal4
     - 11.3%
     - pad connection
     - 57,622
   * - Via4
     - 3.4%
     - via
     - 36,146
   * - Metal5
     - 11.3%
     - pad connection
     - 75,830
   * - TopVia1
     - 3.7%
     - via
     - 25,356
   * - TopMetal1
     - 6.2%
     - pad connection
     - 30,406
   * - TopVia2
     - 3.1%
     - via
     - 6,420
   * - TopMetal2
     - 6.7%
     - grid wire
     - 37,869

Drop map
--------

.. image:: drop_map.png
   :alt: Static drop of VDD and rise of VSS over the die in so26

``drop_map.png`` is generated by ``scripts/drop_map.py`` from so26's voltage
files (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) and says so in its
text chunks. The left panel is VDD's drop below 1.2 V, the right VSS's rise
above 0 V, at the burst load, in 10 um pixels, each the worst node in it, on
one scale from 0 mV (blue) to 6.35 mV (red); grey has no node (the SRAMs, the
reserved corner and the pad ring). VDD's worst drop is 4.06 mV at
(1,843.2, 1,001.7) um, in the core's logic south of its centre, and VSS's
worst rise 6.35 mV at (1,466.2, 2,161.8) um, beside a clock buffer of the
register tree.

Running the reports
===================

The sign-off run (``make signoff``, or ``signoff run signoff/roskilde_nsc.toml``
on a finished build) writes the power and drop figures to its report and the
current and voltage of every grid segment to ``build/signoff/roskilde_nsc/ir``
(``VDD.current.csv``, ``VDD.voltage.csv`` and the same for VSS). You then run
``make electromigration``, which reads those current files with the final
database, multiplies each current by 1.25 and judges it against 70% of the DC
limit of its layer. It fails unless the drop analysis' load is the burst
window, and it prints, for each layer, the worst items with their place, the
largest current of each core supply pad and its bond pad, and a table of the
worst item of each layer. A standard cell's own pin metal is listed and not
judged, because it carries that cell's current alone. Its self-test raises the
currents in a copy of the files and expects the check to fail.
