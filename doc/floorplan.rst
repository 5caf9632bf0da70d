=======================
Roskilde-NSC floorplan
=======================

Roskilde-NSC is one flat level with its pad ring. The core inside the pads is
an L: the core's bounding box is cut into a grid of three columns and two rows
of equal cells, and the northeast cell is reserved for the bias and
temperature block of the next revision. Each of the other five cells holds a
lane or the shared logic.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Grid cell
     - Content
     - Neighbours
   * - southwest
     - lane 0
     - shared cell to the east
   * - northwest
     - lane 1
     - lane 0 below, lane 2 to the east
   * - north-centre
     - lane 2
     - shared cell below, reserved corner to the east
   * - southeast
     - lane 3
     - shared cell to the west, reserved corner above
   * - south-centre
     - shared logic
     - lanes 0, 2 and 3, output pads
   * - northeast
     - reserved corner
     - empty of cells, wires and grid below TopMetal2

The flow finds the 12 SRAM macros by master name and takes the lane from the
instance path, so the scripts hold no instance names.

Sizes
=====

Die, core and L
---------------

From the die edge inward come the 70 um seal ring offset, the 70 um bond pad,
the 180 um pad cell and a core margin of 40 um, 360 um on each side. The die is
the core box plus 720 um in each direction. A pad row is the die side less
640 um, so the west row, with 25 pads of 80 um and a filler of at least 1 um
beside each, needs a die height of at least 2,666 um.

The floorplan stage sizes the core from the synthesized netlist. It takes the
standard cell area after buffer removal, adds the area that scan replacement
will add, adds 26% for the clock tree, the clock gate copies and repair, and
divides by the 52% utilization target. That gives the free area of the L. The
allowance is run8's measured growth: 1.648 mm2 of cells in the scan netlist
became 2.076 mm2 in the final database, 56.1% of that outline's free area,
against the flat 15% that sized it. The L is the free area plus the macros and
their 20 um halos, and the box is the L times 6/5. The strip between a lane's
synapse and ring banks lies in both banks' halos and is counted once. For the
RTL of commit 642e587 this gives a die of 4,057 x 3,219 um (13.06 mm2, within
the goal of 13.1 mm2) and a free area of about 4.0 mm2, so the final database
should stand at about 53% once the clock gate copies are in. Each
grid cell has the aspect of the architecture's 890 x 1,000 um cell, and is
never smaller than one macro column with its channels (885 x 1,001 um).

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Area
     - Planned
     - First full synthesis (2.29 mm2 of cells, 16,228 flops)
   * - 12 macros (mm2)
     - 2.49
     - 2.49
   * - halos, 20 um round each macro (mm2)
     - 0.51
     - 0.51
   * - standard cells after tree and repair (mm2)
     - 0.75
     - 2.91
   * - free area at 52% (mm2)
     - 1.44
     - 5.59
   * - L (mm2)
     - 4.44
     - 8.59
   * - grid cell (um)
     - 890 x 1,000
     - 1,236 x 1,389
   * - core box (um)
     - 2,670 x 2,000
     - 3,710 x 2,775
   * - die (um)
     - 3,390 x 2,720
     - 4,430 x 3,499

Lane columns and channels
-------------------------

The three macros of a lane stand in one column of 785 um. From the cell's south
edge upward come the row reader's channel, the synapse bank in R0 with its pins
facing down into that channel, the ring bank in MX with its pins facing up, the
integrator's channel, and the state bank in R0 with its pins facing down into
the integrator's channel. The synapse and ring banks stand back to back, 20 um
apart. The reader's channel is at least 50 um high and the integrator's at
least 70 um, each including the 20 um halo of the macros beside it, and any
height above the least goes 40% to the reader and 60% to the integrator.

Lanes 0, 1 and 2 put their column against the cell's west edge and lane 3
against the east edge, 20 um in. This leaves a strip of about 300 um beside
each column. The strips of lanes 0 and 3 face the shared cell; lane 1's strip
runs along its boundary with lane 2 and is its channel to the shared cell;
lane 2's strip stands beside the reserved corner, directly above the shared
cell. Lane logic that does not fit in its own cell is placed in the shared
cell or in lane 1's channel.

Lane 2's column stood at the east side of its cell until run12. The macros
block Metal1 to Metal4 and Metal5, the only signal layer over them, runs
horizontally, so with the column 20 um from the reserved corner every vertical
route between the shared cell and lane 2's integrator channel and state bank
climbed the strip west of the column, beside lane 1's channel; run12's global
routes took lane 2's state read data (990 um of half-perimeter) through 4,130
um. With the column at the west side (trial12f, the same netlist and flow
otherwise), global routing ended at -0.86 ns setup and -124.0 ns TNS against
-0.94 and -203.0 ns, with 69 slew misses against 96, and the state read data
took 2,510 um; hold ended at -0.34 ns against -0.24 ns. Record:
``runs/run11_run12_global_route_trials.rst``.

Macros are placed on the site grid (0.48 x 3.78 um from the core origin) in R0
or MX only. Each has a hard placement blockage 20 um round it, and the rows
under the macros and the reserved corner are cut.

Reserved corner
---------------

The reserved corner is the northeast grid cell, exactly a sixth of the core
box. It carries a hard placement blockage and routing obstructions on Metal1
to TopMetal1, and its rows are removed, so that nothing below TopMetal2 enters
it. The power grid stage fails if any supply shape below TopMetal2 lies in it.
The only exception is the floating density fill that the GDS stage adds on
every layer, because an 800 um density window inside the corner would
otherwise be empty. Fill joins no net, so the next revision can remove it.
The pad sites beside it, on the east part of the north row and the upper part
of the east row, hold only I/O filler.
The 40 um margin between the core and the pad cells north and east of the
corner carries routing obstructions on Metal1 to Metal5, so that paths from
lane 2 to lane 3 run through the shared cell and not round the corner: on
run12's placement the global router took such nets through that margin, and
the repair after it put buffers there, where no row reaches. No pad pin stands
in that margin, and the core ring on TopMetal1 and TopMetal2 runs through it
as before.

The clock tree root of ``clk`` belongs at the centre of the L, which lies in
the northwest part of the shared cell (1.3 cell widths from the core's west
edge and 0.9 cell heights from its south edge). Clock tree synthesis places it
there.

Pad ring
========

The pad ring has 69 pads: 49 signal pads, 6 core VDD, 6 core VSS, 4 IOVDD and
4 IOVSS. Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``.
Each side's pads are spread evenly over its segment with I/O filler between
every pair, because some supply pads break the kit's rules where they abut
another pad. The west and south rows use their whole length, the north pads
the west half of the north row, and the east pads the part of the east row
below the reserved corner. ``flow/pad_map.csv`` holds the map below and is read
by the floorplan script and by the floorplan check.

Order counts from the south on the west and east sides and from the west on
the north and south sides. Every output drives a board load of 2.5 pF, which
means a receiver or buffer placed next to the die.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 22 14 22

   * - Pad
     - Side
     - Order
     - Type
     - Port
     - Load
   * - ``u_pad_in_data_0``
     - west
     - 1
     - input, scan in 0
     - ``in_data[0]``
     -
   * - ``u_pad_in_data_1``
     - west
     - 2
     - input, scan in 1
     - ``in_data[1]``
     -
   * - ``u_pad_in_data_2``
     - west
     - 3
     - input, scan in 2
     - ``in_data[2]``
     -
   * - ``u_pad_vdd_west0``
     - west
     - 4
     - core VDD
     -
     -
   * - ``u_pad_in_data_3``
     - west
     - 5
     - input, scan in 3
     - ``in_data[3]``
     -
   * - ``u_pad_in_data_4``
     - west
     - 6
     - input
     - ``in_data[4]``
     -
   * - ``u_pad_in_data_5``
     - west
     - 7
     - input
     - ``in_data[5]``
     -
   * - ``u_pad_iovdd_west``
     - west
     - 8
     - IOVDD
     -
     -
   * - ``u_pad_in_data_6``
     - west
     - 9
     - input
     - ``in_data[6]``
     -
   * - ``u_pad_in_data_7``
     - west
     - 10
     - input
     - ``in_data[7]``
     -
   * - ``u_pad_in_data_8``
     - west
     - 11
     - input
     - ``in_data[8]``
     -
   * - ``u_pad_vss_west0``
     - west
     - 12
     - core VSS
     -
     -
   * - ``u_pad_in_clk``
     - west
     - 13
     - input, clock
     - ``in_clk``
     -
   * - ``u_pad_in_data_9``
     - west
     - 14
     - input
     - ``in_data[9]``
     -
   * - ``u_pad_in_data_10``
     - west
     - 15
     - input
     - ``in_data[10]``
     -
   * - ``u_pad_in_data_11``
     - west
     - 16
     - input
     - ``in_data[11]``
     -
   * - ``u_pad_vdd_west1``
     - west
     - 17
     - core VDD
     -
     -
   * - ``u_pad_in_data_12``
     - west
     - 18
     - input
     - ``in_data[12]``
     -
   * - ``u_pad_in_data_13``
     - west
     - 19
     - input
     - ``in_data[13]``
     -
   * - ``u_pad_in_data_14``
     - west
     - 20
     - input
     - ``in_data[14]``
     -
   * - ``u_pad_iovss_west``
     - west
     - 21
     - IOVSS
     -
     -
   * - ``u_pad_in_data_15``
     - west
     - 22
     - input
     - ``in_data[15]``
     -
   * - ``u_pad_in_data_16``
     - west
     - 23
     - input
     - ``in_data[16]``
     -
   * - ``u_pad_in_data_17``
     - west
     - 24
     - input
     - ``in_data[17]``
     -
   * - ``u_pad_in_valid``
     - west
     - 25
     - input
     - ``in_valid``
     -
   * - ``u_pad_out_data_0``
     - south
     - 1
     - output, scan out 0
     - ``out_data[0]``
     - 2.5 pF
   * - ``u_pad_out_data_1``
     - south
     - 2
     - output, scan out 1
     - ``out_data[1]``
     - 2.5 pF
   * - ``u_pad_out_data_2``
     - south
     - 3
     - output, scan out 2
     - ``out_data[2]``
     - 2.5 pF
   * - ``u_pad_vss_south0``
     - south
     - 4
     - core VSS
     -
     -
   * - ``u_pad_out_data_3``
     - south
     - 5
     - output, scan out 3
     - ``out_data[3]``
     - 2.5 pF
   * - ``u_pad_out_data_4``
     - south
     - 6
     - output
     - ``out_data[4]``
     - 2.5 pF
   * - ``u_pad_out_data_5``
     - south
     - 7
     - output
     - ``out_data[5]``
     - 2.5 pF
   * - ``u_pad_iovdd_south``
     - south
     - 8
     - IOVDD
     -
     -
   * - ``u_pad_out_data_6``
     - south
     - 9
     - output
     - ``out_data[6]``
     - 2.5 pF
   * - ``u_pad_out_data_7``
     - south
     - 10
     - output
     - ``out_data[7]``
     - 2.5 pF
   * - ``u_pad_out_data_8``
     - south
     - 11
     - output
     - ``out_data[8]``
     - 2.5 pF
   * - ``u_pad_out_data_9``
     - south
     - 12
     - output
     - ``out_data[9]``
     - 2.5 pF
   * - ``u_pad_vdd_south0``
     - south
     - 13
     - core VDD
     -
     -
   * - ``u_pad_out_clk``
     - south
     - 14
     - output, forwarded clock
     - ``out_clk``
     - 2.5 pF
   * - ``u_pad_out_valid``
     - south
     - 15
     - output
     - ``out_valid``
     - 2.5 pF
   * - ``u_pad_out_step``
     - south
     - 16
     - output
     - ``out_step``
     - 2.5 pF
   * - ``u_pad_out_data_10``
     - south
     - 17
     - output
     - ``out_data[10]``
     - 2.5 pF
   * - ``u_pad_out_data_11``
     - south
     - 18
     - output
     - ``out_data[11]``
     - 2.5 pF
   * - ``u_pad_iovss_south``
     - south
     - 19
     - IOVSS
     -
     -
   * - ``u_pad_out_data_12``
     - south
     - 20
     - output
     - ``out_data[12]``
     - 2.5 pF
   * - ``u_pad_out_data_13``
     - south
     - 21
     - output
     - ``out_data[13]``
     - 2.5 pF
   * - ``u_pad_out_data_14``
     - south
     - 22
     - output
     - ``out_data[14]``
     - 2.5 pF
   * - ``u_pad_vss_south1``
     - south
     - 23
     - core VSS
     -
     -
   * - ``u_pad_out_data_15``
     - south
     - 24
     - output
     - ``out_data[15]``
     - 2.5 pF
   * - ``u_pad_out_data_16``
     - south
     - 25
     - output
     - ``out_data[16]``
     - 2.5 pF
   * - ``u_pad_out_data_17``
     - south
     - 26
     - output
     - ``out_data[17]``
     - 2.5 pF
   * - ``u_pad_vdd_north0``
     - north
     - 1
     - core VDD
     -
     -
   * - ``u_pad_test_mode``
     - north
     - 2
     - input
     - ``test_mode``
     -
   * - ``u_pad_scan_en``
     - north
     - 3
     - input
     - ``scan_en``
     -
   * - ``u_pad_iovdd_north``
     - north
     - 4
     - IOVDD
     -
     -
   * - ``u_pad_rst_n``
     - north
     - 5
     - input
     - ``rst_n``
     -
   * - ``u_pad_vss_north0``
     - north
     - 6
     - core VSS
     -
     -
   * - ``u_pad_clk``
     - north
     - 7
     - input, clock
     - ``clk``
     -
   * - ``u_pad_iovss_north``
     - north
     - 8
     - IOVSS
     -
     -
   * - ``u_pad_spi_sck``
     - north
     - 9
     - input, clock
     - ``spi_sck``
     -
   * - ``u_pad_spi_cs_n``
     - north
     - 10
     - input
     - ``spi_cs_n``
     -
   * - ``u_pad_spi_mosi``
     - north
     - 11
     - input
     - ``spi_mosi``
     -
   * - ``u_pad_spi_miso``
     - north
     - 12
     - output
     - ``spi_miso``
     - 2.5 pF
   * - ``u_pad_vdd_north1``
     - north
     - 13
     - core VDD
     -
     -
   * - ``u_pad_vss_east0``
     - east
     - 1
     - core VSS
     -
     -
   * - ``u_pad_vdd_east0``
     - east
     - 2
     - core VDD
     -
     -
   * - ``u_pad_iovdd_east``
     - east
     - 3
     - IOVDD
     -
     -
   * - ``u_pad_iovss_east``
     - east
     - 4
     - IOVSS
     -
     -
   * - ``u_pad_vss_east1``
     - east
     - 5
     - core VSS
     -
     -

The clock pads ``in_clk`` and ``out_clk`` sit in the middle of their groups,
and ``clk`` sits between a core VSS and an IOVSS pad.

The board's view of the ring, with pad numbers and bond pad positions, is in
Roskilde-NSC pad map.

Power grid
==========

The core ring, the TopMetal1 and TopMetal2 straps, the Metal1 row rails and the
Metal5 straps over the SRAMs, with their sizing, are described in Roskilde-NSC
power grid. Nothing of the grid below TopMetal2 enters the reserved corner.

Checks
======

``scripts/check_floorplan.py`` holds the placed and the final database and the
flow's settings to these targets. It fails on a missing input, and it reports
each check as it runs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - utilization
     - standard cells over the L's free area (core less reserved corner, macros
       and halos) within the band of the database's stage, given in
       Utilization bands below
   * - macros
     - 12 macros, three in each lane, in R0 or MX, inside the core and out of
       the reserved corner, each with 40 um free of macros in front of its pins
   * - keep-outs
     - no standard cell in a halo, no instance in the reserved corner, a hard
       blockage over it and routing obstructions on Metal1 to TopMetal1, no
       wire or supply shape below TopMetal2 in it
   * - pads
     - 69 pads on the sides and in the order of ``flow/pad_map.csv``, north
       pads in the west half, east pads below the corner, each signal port's
       pin at its pad
   * - routing layers
     - signal routing ends at Metal5, and no signal wire lies above it
   * - scan chains
     - four chains from ``in_data[3:0]`` to the core's ``scan_out[3:0]``
       through every scan flop once, lengths within one flop, each ending on
       a flop that logic feeds and never on a synchronizer's first stage

Utilization bands
-----------------

The check tells a final database from a placed one by its routes. When most
signal nets carry detailed routes it applies the final band, and otherwise the
placed band, so you run it the same way on ``5_place.odb`` and on
``9_final.odb``. It rounds the utilization to a tenth of a point, as it prints
it, and a figure on a band's edge passes.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Database
     - Band
     - Source
   * - final
     - 50.0% to 54.0%
     - the utilization target, plus or minus 2 points
   * - placed
     - 43.7% to 47.0%
     - the final band less the growth from placement to the final database

The growth was measured on the RTL of commit 20cad38 on the present outline.
run9's placed database held 1.832 mm2 of cells, 46.0% of the free area. run10
placed the same synthesized netlist on the same outline, and its routes
reached 52.3% in the final database without a repair round (run10r), a growth
of 6.3 points. Repair rounds add to this. trial12f's routes stood at 52.3%
without repair (trial12fr) and at 53.0% after nine rounds (trial12fe9), so the
rounds add 0.7 points and the growth with them is 7.0 points. The placed band's
lower edge is the final band's lower edge less the smaller growth, and its upper
edge is the final band's upper edge less the larger growth. A placed database inside the
band therefore ends inside the final band with either growth. The figures are
those of the run records listed in Runs.

``python3 scripts/check_floorplan.py --self-test`` needs no database. It
plants a figure a tenth of a point outside each edge of both bands and each
stage's typical figure in the other stage's band, and each of these must fail.
A figure on each edge must pass. It also plants routing counts of a placed, a
routed and an empty database and checks the stage that each gives.
