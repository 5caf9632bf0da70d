=====================
Roskilde-NSC pad map
=====================

Roskilde-NSC is bonded at 69 pads in one ring round the die: 49 signal pads,
six core VDD, six core VSS, four IOVDD and four IOVSS. The input port is on the
west side, the output port on the south side, and clock, reset, SPI and test
on the west half of the north side. The east side carries supply pads only,
below the reserved corner. The rest of the north and east rows is held for
the next revision's supply and carries no pad.

.. image:: pad_map.png
   :alt: Pad ring of roskilde_nsc with pad numbers, ports and supplies, the held sites and the reserved corner
   :width: 100%

Every pad is an IHP SG13G2 I/O cell, 80 um along the side and 180 um deep,
with a 70 um bond pad on its outer edge. The whole map, with each pad's cell,
function, supply, drive and load, is in the map file ``doc/pad_map.csv``.


Die and bond pads
=================

Coordinates are given from the die's lower-left corner, seen from above with
north up, as in the layout. The die outline includes the seal ring: the GDS
stage draws the kit's seal ring inside it, with its outer edge on the die
edge.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Note
   * - die, seal ring included
     - 4,057 x 3,219 um
     - 13.06 mm2, in run16
   * - bond pad metal
     - 70 x 70 um
     - ``bondpad_70x70``, Metal2 to TopMetal2
   * - passivation opening
     - 65.7 x 65.7 um
     - 65.725 um, centred, 2.14 um in from the metal edge
   * - bond pad centre from the die edge
     - 105 um
     - on every side
   * - pad pitch, west
     - 102 um
     - the smallest, 36.3 um between openings
   * - pad pitch, south
     - 129 um
     -
   * - pad pitch, north
     - 127 um
     - also the pitch of the held sites
   * - pad pitch, east
     - 228 um
     - also the pitch of the held sites

Each side's pads are spread evenly along their part of the row, so the pitch
differs between the sides. The opening is measured on the bond pad cell that
the GDS stage streams, on the kit's passivation layer (Passiv, 9/0).

Pads are numbered 1 to 69 counterclockwise, seen from above, from the north end
of the west side. The map also gives each pad's side and its order along the
side, which counts from the south on the west and east sides and from the west
on the south and north sides, as in the floorplan's pad map (Roskilde-NSC
floorplan, section Pad ring).


Supplies, drive and load
========================

The signal pads switch at the I/O supply. The chip is timed at the kit's
corners from 1.08 V core with 3.0 V I/O to 1.32 V core with 3.6 V I/O, and
the voltages below are the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Supply
     - Voltage
     - Pads
     - Pad numbers
   * - VDD
     - 1.2 V
     - 6
     - 9, 22, 38, 53, 57, 69
   * - VSS
     - 0 V
     - 6
     - 14, 29, 48, 52, 56, 64
   * - IOVDD
     - 3.3 V
     - 4
     - 18, 33, 54, 66
   * - IOVSS
     - 0 V
     - 4
     - 5, 44, 55, 62

Inputs are ``sg13g2_IOPadIn`` cells. The constraints time every input as
driven by a board driver as strong as an ``sg13g2_buf_8``. Outputs are
``sg13g2_IOPadOut30mA`` cells with 30 mA drive, timed into a board load of
2.5 pF, which means a receiver or buffer placed next to the die. A heavier
load or a longer trace is outside what the outputs are timed for.
The port timing is given in Roskilde-NSC interface, section Ports.


Test mode
=========

With ``test_mode`` high, every register is clocked from ``clk`` and the
asynchronous resets are held inactive. The tester uses the pads as below. In
scan shift every port is timed against ``clk`` with 10 ns input and output
delays.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pads
     - Use in test mode
   * - ``test_mode``
     - high
   * - ``scan_en``
     - high to shift, low to capture
   * - ``clk``
     - test clock, 25 MHz in shift
   * - ``in_data[3:0]``
     - scan inputs, ``in_data[n]`` into chain n
   * - ``out_data[3:0]``
     - scan outputs, chain n out on ``out_data[n]``
   * - ``in_clk``, ``spi_sck``
     - unused, ``clk`` clocks their logic
   * - ``rst_n``, ``spi_cs_n``
     - no effect, their resets are held inactive
   * - ``out_clk``
     - ``clk`` forwarded
   * - other inputs and outputs
     - tester inputs and outputs on ``clk``

In operation ``test_mode`` and ``scan_en`` must be held low, so the board
needs a low level on both (for example a pull-down that a tester can
overdrive).


Held sites
==========

The held sites are the places where each side's next pads would go at that
side's pitch, up to the row's end. Each holds only I/O filler in this
revision. A board meant to take the next revision as well can keep room for
bond fingers there.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Side
     - Orders
     - Bond pad centres (um)
     - Beside
   * - north
     - 14 to 26
     - x 2,030 to 3,530 every 125, y 3,060
     - the east half of the north row
   * - east
     - 6 to 10
     - x 3,878, y 1,618 to 2,510 every 223
     - the east row beside the reserved corner


Map file
========

The first line of ``doc/pad_map.csv`` marks it as generated. The file has one
row for each pad and each held site, in the order of the pad numbers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``number``
     - pad number, empty for a held site
   * - ``side``, ``order``
     - side and order along it, as in the floorplan's pad map
   * - ``bond_x_um``, ``bond_y_um``
     - bond pad centre
   * - ``cell``, ``pad``
     - pad cell and its instance, or ``held``
   * - ``port``, ``direction``
     - port of a signal pad, and input, output or supply
   * - ``function``, ``test_function``
     - use in operation and in test mode
   * - ``supply``, ``supply_v``
     - the net a supply pad feeds, or the supply a signal pad switches at, with its typical voltage
   * - ``drive``
     - output drive current, or the board driver that the constraints assume on an input
   * - ``board_load_pf``
     - board load that the outputs are timed into

``make pad-map`` writes the map file, the table below and the picture from the
final database. It fails, and writes nothing, when the database disagrees
with the floorplan's pad map or the chip top (a pad on the wrong side or out
of order, a wrong cell or port, a bond pad or port pin away from its pad, an
uneven pitch, a pad or anything but filler at a held site), and when it cannot
read the constraints or the kit's pad views. ``make pad-map-self-test`` swaps two pads in a copy
of the database and expects exactly that failure. The committed files were
written by ``make pad-map`` from run16's final database, which is not signed
off (its sign-off run so26 finds setup and hold misses), and ``make
pad-map-self-test`` passed on that database.


Pads
====

.. The table below is generated by scripts/pad_map.py, and make pad-map rewrites it.

.. list-table::
   :header-rows: 1
   :widths: 7 20 9 9 8 11 11 25

   * - No.
     - Port or supply
     - Dir
     - Side
     - Order
     - x (um)
     - y (um)
     - Test mode
   * - 1
     - ``in_valid``
     - in
     - west
     - 25
     - 105.0
     - 2830.0
     - tester input on clk
   * - 2
     - ``in_data[17]``
     - in
     - west
     - 24
     - 105.0
     - 2728.0
     - tester input on clk
   * - 3
     - ``in_data[16]``
     - in
     - west
     - 23
     - 105.0
     - 2626.0
     - tester input on clk
   * - 4
     - ``in_data[15]``
     - in
     - west
     - 22
     - 105.0
     - 2524.0
     - tester input on clk
   * - 5
     - IOVSS
     - supply
     - west
     - 21
     - 105.0
     - 2422.0
     -
   * - 6
     - ``in_data[14]``
     - in
     - west
     - 20
     - 105.0
     - 2320.0
     - tester input on clk
   * - 7
     - ``in_data[13]``
     - in
     - west
     - 19
     - 105.0
     - 2218.0
     - tester input on clk
   * - 8
     - ``in_data[12]``
     - in
     - west
     - 18
     - 105.0
     - 2116.0
     - tester input on clk
   * - 9
     - VDD
     - supply
     - west
     - 17
     - 105.0
     - 2014.0
     -
   * - 10
     - ``in_data[11]``
     - in
     - west
     - 16
     - 105.0
     - 1912.0
     - tester input on clk
   * - 11
     - ``in_data[10]``
     - in
     - west
     - 15
     - 105.0
     - 1810.0
     - tester input on clk
   * - 12
     - ``in_data[9]``
     - in
     - west
     - 14
     - 105.0
     - 1708.0
     - tester input on clk
   * - 13
     - ``in_clk``
     - in
     - west
     - 13
     - 105.0
     - 1606.0
     - unused, clk clocks its logic
   * - 14
     - VSS
     - supply
     - west
     - 12
     - 105.0
     - 1504.0
     -
   * - 15
     - ``in_data[8]``
     - in
     - west
     - 11
     - 105.0
     - 1402.0
     - tester input on clk
   * - 16
     - ``in_data[7]``
     - in
     - west
     - 10
     - 105.0
     - 1300.0
     - tester input on clk
   * - 17
     - ``in_data[6]``
     - in
     - west
     - 9
     - 105.0
     - 1198.0
     - tester input on clk
   * - 18
     - IOVDD
     - supply
     - west
     - 8
     - 105.0
     - 1096.0
     -
   * - 19
     - ``in_data[5]``
     - in
     - west
     - 7
     - 105.0
     - 994.0
     - tester input on clk
   * - 20
     - ``in_data[4]``
     - in
     - west
     - 6
     - 105.0
     - 892.0
     - tester input on clk
   * - 21
     - ``in_data[3]``
     - in
     - west
     - 5
     - 105.0
     - 790.0
     - scan in 3
   * - 22
     - VDD
     - supply
     - west
     - 4
     - 105.0
     - 688.0
     -
   * - 23
     - ``in_data[2]``
     - in
     - west
     - 3
     - 105.0
     - 586.0
     - scan in 2
   * - 24
     - ``in_data[1]``
     - in
     - west
     - 2
     - 105.0
     - 484.0
     - scan in 1
   * - 25
     - ``in_data[0]``
     - in
     - west
     - 1
     - 105.0
     - 382.0
     - scan in 0
   * - 26
     - ``out_data[0]``
     - out
     - south
     - 1
     - 409.0
     - 105.0
     - scan out 0
   * - 27
     - ``out_data[1]``
     - out
     - south
     - 2
     - 538.0
     - 105.0
     - scan out 1
   * - 28
     - ``out_data[2]``
     - out
     - south
     - 3
     - 667.0
     - 105.0
     - scan out 2
   * - 29
     - VSS
     - supply
     - south
     - 4
     - 796.0
     - 105.0
     -
   * - 30
     - ``out_data[3]``
     - out
     - south
     - 5
     - 925.0
     - 105.0
     - scan out 3
   * - 31
     - ``out_data[4]``
     - out
     - south
     - 6
     - 1054.0
     - 105.0
     - tester output on clk
   * - 32
     - ``out_data[5]``
     - out
     - south
     - 7
     - 1183.0
     - 105.0
     - tester output on clk
   * - 33
     - IOVDD
     - supply
     - south
     - 8
     - 1312.0
     - 105.0
     -
   * - 34
     - ``out_data[6]``
     - out
     - south
     - 9
     - 1441.0
     - 105.0
     - tester output on clk
   * - 35
     - ``out_data[7]``
     - out
     - south
     - 10
     - 1570.0
     - 105.0
     - tester output on clk
   * - 36
     - ``out_data[8]``
     - out
     - south
     - 11
     - 1699.0
     - 105.0
     - tester output on clk
   * - 37
     - ``out_data[9]``
     - out
     - south
     - 12
     - 1828.0
     - 105.0
     - tester output on clk
   * - 38
     - VDD
     - supply
     - south
     - 13
     - 1957.0
     - 105.0
     -
   * - 39
     - ``out_clk``
     - out
     - south
     - 14
     - 2086.0
     - 105.0
     - clk forwarded
   * - 40
     - ``out_valid``
     - out
     - south
     - 15
     - 2215.0
     - 105.0
     - tester output on clk
   * - 41
     - ``out_step``
     - out
     - south
     - 16
     - 2344.0
     - 105.0
     - tester output on clk
   * - 42
     - ``out_data[10]``
     - out
     - south
     - 17
     - 2473.0
     - 105.0
     - tester output on clk
   * - 43
     - ``out_data[11]``
     - out
     - south
     - 18
     - 2602.0
     - 105.0
     - tester output on clk
   * - 44
     - IOVSS
     - supply
     - south
     - 19
     - 2731.0
     - 105.0
     -
   * - 45
     - ``out_data[12]``
     - out
     - south
     - 20
     - 2860.0
     - 105.0
     - tester output on clk
   * - 46
     - ``out_data[13]``
     - out
     - south
     - 21
     - 2989.0
     - 105.0
     - tester output on clk
   * - 47
     - ``out_data[14]``
     - out
     - south
     - 22
     - 3118.0
     - 105.0
     - tester output on clk
   * - 48
     - VSS
     - supply
     - south
     - 23
     - 3247.0
     - 105.0
     -
   * - 49
     - ``out_data[15]``
     - out
     - south
     - 24
     - 3376.0
     - 105.0
     - tester output on clk
   * - 50
     - ``out_data[16]``
     - out
     - south
     - 25
     - 3505.0
     - 105.0
     - tester output on clk
   * - 51
     - ``out_data[17]``
     - out
     - south
     - 26
     - 3634.0
     - 105.0
     - tester output on clk
   * - 52
     - VSS
     - supply
     - east
     - 1
     - 3952.0
     - 508.0
     -
   * - 53
     - VDD
     - supply
     - east
     - 2
     - 3952.0
     - 736.0
     -
   * - 54
     - IOVDD
     - supply
     - east
     - 3
     - 3952.0
     - 964.0
     -
   * - 55
     - IOVSS
     - supply
     - east
     - 4
     - 3952.0
     - 1192.0
     -
   * - 56
     - VSS
     - supply
     - east
     - 5
     - 3952.0
     - 1420.0
     -
   * -
     - held
     -
     - east
     - 6
     - 3952.0
     - 1648.0
     -
   * -
     - held
     -
     - east
     - 7
     - 3952.0
     - 1876.0
     -
   * -
     - held
     -
     - east
     - 8
     - 3952.0
     - 2104.0
     -
   * -
     - held
     -
     - east
     - 9
     - 3952.0
     - 2332.0
     -
   * -
     - held
     -
     - east
     - 10
     - 3952.0
     - 2560.0
     -
   * -
     - held
     -
     - north
     - 26
     - 3582.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 25
     - 3455.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 24
     - 3328.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 23
     - 3201.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 22
     - 3074.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 21
     - 2947.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 20
     - 2820.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 19
     - 2693.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 18
     - 2566.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 17
     - 2439.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 16
     - 2312.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 15
     - 2185.0
     - 3114.0
     -
   * -
     - held
     -
     - north
     - 14
     - 2058.0
     - 3114.0
     -
   * - 57
     - VDD
     - supply
     - north
     - 13
     - 1931.0
     - 3114.0
     -
   * - 58
     - ``spi_miso``
     - out
     - north
     - 12
     - 1804.0
     - 3114.0
     - tester output on clk
   * - 59
     - ``spi_mosi``
     - in
     - north
     - 11
     - 1677.0
     - 3114.0
     - tester input on clk
   * - 60
     - ``spi_cs_n``
     - in
     - north
     - 10
     - 1550.0
     - 3114.0
     - no effect, held inactive
   * - 61
     - ``spi_sck``
     - in
     - north
     - 9
     - 1423.0
     - 3114.0
     - unused, clk clocks its logic
   * - 62
     - IOVSS
     - supply
     - north
     - 8
     - 1296.0
     - 3114.0
     -
   * - 63
     - ``clk``
     - in
     - north
     - 7
     - 1169.0
     - 3114.0
     - test clock, 25 MHz in shift
   * - 64
     - VSS
     - supply
     - north
     - 6
     - 1042.0
     - 3114.0
     -
   * - 65
     - ``rst_n``
     - in
     - north
     - 5
     - 915.0
     - 3114.0
     - no effect, held inactive
   * - 66
     - IOVDD
     - supply
     - north
     - 4
     - 788.0
     - 3114.0
     -
   * - 67
     - ``scan_en``
     - in
     - north
     - 3
     - 661.0
     - 3114.0
     - high to shift, low to capture
   * - 68
     - ``test_mode``
     - in
     - north
     - 2
     - 534.0
     - 3114.0
     - high
   * - 69
     - VDD
     - supply
     - north
     - 1
     - 407.0
     - 3114.0
     -

.. End of the generated table.
