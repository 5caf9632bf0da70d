========================
Integrating Roskilde-NSC
========================

Roskilde-NSC is a 1,024-neuron spiking network simulator on IHP SG13G2. It
comes as one flat die of 4,057 x 3,219 um with a ring of 69 pads: 49 signal
pads, six core VDD, six core VSS, four IOVDD and four IOVSS, each on a 70 x
70 um bond pad. The core runs from 1.2 V and the pads from 3.3 V. A host
controls the chip over SPI, the recording system streams recorded spikes into
the west input port, and the model spikes leave through the south output port.
You will find the ports, frames and registers in the Roskilde-NSC interface
document, and the pad order in the Roskilde-NSC floorplan document (section
Pad ring).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - Clock
     - Pad
     - Frequency
     - Domain
   * - ``clk``
     - north
     - 100 MHz, 25 MHz in scan shift
     - the core, all 12 SRAM macros and the output registers
   * - ``in_clk``
     - west
     - 100 MHz, asynchronous to ``clk``
     - write side of the input FIFO
   * - ``spi_sck``
     - north
     - up to 25 MHz, asynchronous
     - SPI shifter and holding registers
   * - ``out_clk``
     - south, output
     - ``clk`` forwarded
     - clock of the output port for your receiver

Every clock is constrained with 0.3 ns of setup and 0.05 ns of hold
uncertainty and derates of 0.95 (early) and 1.05 (late). Data crosses between
``clk`` and ``in_clk`` and between ``clk`` and ``spi_sck`` only through
synchronizers, Gray-coded FIFO pointers or held words, so the phase and
frequency of ``in_clk`` and ``spi_sck`` against ``clk`` are free within their
limits. The constraints bound each crossing path to one core period (10 ns)
and check no hold on it.

``out_clk`` is ``clk`` forwarded through its output pad beside the output
registers, which are clocked from the same tree branch. Capture the output port
on the rising edge of ``out_clk`` at the die.


Reset sequence
==============

``rst_n`` asserts asynchronously in every domain and is released through a
reset synchronizer in each of ``clk`` and ``in_clk``. To start the chip:

#. Apply the core and I/O supplies with ``rst_n``, ``test_mode`` and
   ``scan_en`` low.
#. Run ``clk``, and ``in_clk`` if the recording system can. Hold ``rst_n`` low
   for at least 4 ``clk`` cycles and 4 ``in_clk`` cycles.
#. Release ``rst_n``. The ``clk`` side leaves reset within 3 ``clk`` cycles
   and the ``in_clk`` side within 3 ``in_clk`` cycles. If ``in_clk`` was not
   running, its side leaves reset 3 cycles after ``in_clk`` starts.
#. The chip clears all 12 macros in 1,024 ``clk`` cycles (10.24 us at
   100 MHz). Read ``STATUS`` (0x02) until ``clear_busy`` (bit 1) is low. ``ID``
   (0x00) reads 0x4E534301.
#. Load the network and the parameters with the engine stopped, then write
   ``CONTROL`` (0x01) with ``run`` set.

An SPI frame is served when its first ``spi_sck`` edge comes after ``rst_n``
has risen, and a frame in progress when ``rst_n`` falls is lost. The paths from
the ``rst_n`` pad are constrained to 10 ns, with clock latency ignored and no
hold check, so ``rst_n`` may change at any time against the clocks. Two register bits reset
the engine (``CONTROL`` bit 1) or the input port (``CONTROL`` bit 2) alone,
and their effects are given in the Roskilde-NSC interface document (section
Resets).


SPI
===

A frame is 48 rising edges of ``spi_sck`` while ``spi_cs_n`` is low, most
significant bit first. The chip samples ``spi_mosi`` and launches ``spi_miso``
on the rising edge, and you sample ``spi_miso`` on the following rising edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 47
     - 1 for a read, 0 for a write
   * - 46 to 39
     - register address
   * - 38 to 32
     - turnaround, ignored
   * - 31 to 0
     - write data on ``spi_mosi``, or read data on ``spi_miso``

A write takes effect within 5 ``clk`` cycles after edge 48. You may raise
``spi_cs_n`` right after edge 48, and it must then stay high for at least one
``spi_sck`` period. A frame that ends before edge 48 writes nothing. Frames you
will use at start-up are:

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Frame
     - Bits 47 to 0
     - Result
   * - read ``ID``
     - 0x800000000000
     - 0x4E534301 on ``spi_miso``
   * - read ``STATUS``
     - 0x810000000000
     - ``clear_busy`` in bit 1
   * - write ``CONTROL`` with ``run``
     - 0x008000000001
     - the first ``out_step`` comes within 10 ``clk`` cycles after edge 48,
       once no clear and no BIST is in progress
   * - write ``CONTROL`` with ``bist_start``
     - 0x008000000010
     - BIST starts if the engine is stopped

A write of ``CONTROL`` sets all five of its bits, so write the full value each
time.


Memory BIST
===========

BIST tests all 12 macros in parallel with March C- on the functional clock.
To run it:

#. Write ``CONTROL`` with ``run`` clear and wait until ``STATUS.running``
   (bit 0) is low. ``clear_busy`` and ``bist_busy`` (bit 2) must be low as well.
#. Write ``CONTROL`` with ``bist_start`` set and ``run`` clear.
#. Wait about 21,000 ``clk`` cycles (0.21 ms at 100 MHz), until
   ``bist_busy`` falls and ``bist_done`` (bit 3) rises.
#. Read ``BIST_RESULT`` (0x07). Bit 12 is set when BIST is done, and bits 11
   to 0 hold one fail bit a macro at index 3 x lane + bank (bank 0 state,
   1 ring, 2 synapse). A result of 0x1000 means that every macro passed.
#. Load the network again, because BIST leaves every macro cleared.

A start while the engine runs or stops, during a clear or BIST, or together
with ``run`` is refused and sets ``bist_start_error`` (``STATUS`` bit 9). SRAM
access from the host is refused while BIST runs.

Scan test uses ``test_mode`` and ``scan_en``. Hold both low in normal
operation and during BIST. With both high, ``clk`` shifts four chains from
``in_data[3:0]`` to ``out_data[3:0]`` at 25 MHz.


Reserved corner and held pad sites
==================================

The northeast sixth of the core box is reserved for the bias and temperature
block of the next revision, and the pad sites beside it are held for that
block's supply. The extents below are those of the current floorplan, which the
flow derives from the synthesized netlist, and count from the die's southwest
corner.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Area
     - Extent (um)
     - Content
   * - reserved corner
     - x 2,582.4 to 3,693.6, y 1,608.4 to 2,853.9
     - no cell, wire or supply shape below TopMetal2. TopMetal2 supply straps
       cross it, and floating density fill covers every layer
   * - north pad sites
     - x 2,027 to 3,734 on the north row
     - I/O filler only
   * - east pad sites
     - y 1,608.4 to 2,897 on the east row
     - I/O filler only

No pad stands on the held sites, so nothing is bonded there. If one package is
to carry both revisions, keep its bond fingers facing those sites free.


Hand-off views
==============

``make views`` writes the views into the ``views`` folder of the build from
the final database and the GDS, and ``make signoff`` runs it too. A check then
reads every view and fails the target when a view is missing, empty, cut short
or from the wrong corner or mode, and it is run again on planted faults.

.. list-table::
   :header-rows: 1
   :widths: 17 25 18 24 16

   * - View
     - File
     - Corner or mode
     - Use
     - Made by
   * - layout
     - ``roskilde_nsc.gds``
     - any
     - tape-out and the bond plan, with seal ring and density fill
     - run16
   * - abstract
     - ``roskilde_nsc.lef``
     - any
     - outline and pins for a package or a system floorplan
     - run16
   * - timing model
     - ``roskilde_nsc_slow_1p08V_125C.lib``
     - slow, 1.08 V, 125 C, pads at 3.0 V, ``func``
     - setup at the board or system
     - run16
   * - timing model
     - ``roskilde_nsc_typ_1p20V_25C.lib``
     - typical, 1.20 V, 25 C, pads at 3.3 V, ``func``
     - typical timing
     - run16
   * - timing model
     - ``roskilde_nsc_fast_1p32V_m40C.lib``
     - fast, 1.32 V, -40 C, pads at 3.6 V, ``func``
     - hold at the board or system
     - run16
   * - netlist
     - ``roskilde_nsc.v``
     - any
     - gate-level simulation and equivalence
     - run16
   * - physical netlist
     - ``roskilde_nsc_physical.v``
     - any
     - LVS and power analysis
     - run16
   * - parasitics
     - ``roskilde_nsc_slow_1p08V_125C.spef``
     - slow, wire capacitance x 1.12
     - static timing at the slow corner
     - run16
   * - parasitics
     - ``roskilde_nsc_typ_1p20V_25C.spef``
     - typical extraction
     - static timing at the typical corner
     - run16
   * - parasitics
     - ``roskilde_nsc_fast_1p32V_m40C.spef``
     - fast, wire capacitance x 0.88
     - static timing at the fast corner
     - run16
   * - constraints
     - ``roskilde_nsc_func.sdc``
     - ``func``
     - normal operation
     - run16
   * - constraints
     - ``roskilde_nsc_bist.sdc``
     - ``bist``
     - memory BIST, the same constraints as ``func``
     - run16
   * - constraints
     - ``roskilde_nsc_shift.sdc``
     - ``shift``
     - scan shift at 25 MHz
     - run16

The views in this table were written by ``flow/views.py``, the script that
``make views`` runs, from run16's final database and GDS. run16 is run14's
routes after the repair stage's second round with the scripts of commit
162f172, on the RTL of commit 642e587, taken through the final and GDS stages.
The views check passed on every view, and its self-test caught every planted
fault. run16 is not signed off, since its sign-off run so26 finds setup and
hold misses (see section Port timing at the pads), so these views serve
integration trials and not tape-out. They are made again from the database
that the release run signs off.

The abstract gives the die outline, each signal pin as its bond pad's Metal5
terminal and the supply pins on the top straps. It obstructs every layer from
Metal1 to TopMetal2 over the whole die, so it serves placement and pin access
only.

The logical netlist leaves out fill, decap, antenna diodes, taps, I/O filler,
pad corners and bond pads. The physical netlist holds every cell with its
supply pins.

Each timing model is written in an OpenROAD session that reads the Liberty of
its corner only, because with several corners loaded the fast model would get
the slow corner's clock-to-output delays. The session reads the extracted
parasitics of the same corner and propagates the clocks through the built tree.
The models are of the ``func`` mode, which the ``bist`` mode matches in every
constraint. ``shift`` has no model, since a tester times it from its SDC.

The models time ``out_clk`` as an output with arcs from ``clk``, so that they
keep the delay of the forwarded clock. To time the output port with a model,
create ``out_clk`` at your level as a clock generated from ``clk`` at the
model's ``out_clk`` pin, as the SDC files do at the chip's ports.

The timing models and the SDC files leave out the board driver on the inputs.
The sign-off constraints drive every input through an ``sg13g2_buf_8``, and a
timing model counts an input's driving cell into every arc from that input,
so your own driver would then be counted twice. Set your own driver on the
inputs. The SDC files keep the 2.5 pF load on every output and propagated
clocks.

The typical parasitics are extracted with the kit's rules. The slow and fast
files are the same extraction with the capacitance unit scaled by 1.12 and
0.88, as sign-off scales it, so the three differ only in their ``*C_UNIT``
line.


Port timing at the pads
=======================

Port delays count from the rising edge of the named clock at its pad, so they
are the board's budgets. An input delay is the latest (maximum) and earliest
(minimum) time after that edge at which the data from your driver reaches the
pad. The maximum output delay is the setup time of your receiver before the
next edge, board skew included, and the minimum is the negative of its hold
time, so a minimum of 0 ns allows a receiver without hold time. The
sign-off constraints model the board with an ``sg13g2_buf_8`` driving each
input and 2.5 pF on each output, which means a receiver or buffer next to the
die.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Clock
     - Constraint
     - Measured margin
   * - ``in_valid``, ``in_data[17:0]``
     - ``in_clk``
     - input delay 4.5 ns maximum, 0 ns minimum
     - setup +1.265 ns slow, +3.600 ns fast (``in_data[2]``); hold
       +1.511 ns slow (``in_data[8]``), +0.664 ns fast (``in_data[14]``)
   * - ``out_valid``, ``out_step``, ``out_data[17:0]``
     - ``out_clk``
     - output delay 5.0 ns maximum, 0 ns minimum
     - setup +2.181 ns slow, +3.652 ns fast (``out_data[12]``); hold
       +0.889 ns slow, +0.109 ns fast (``out_data[16]``)
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck``
     - input delay 16.0 ns maximum, 0 ns minimum
     - setup +19.253 ns slow, +22.029 ns fast (``spi_mosi``); hold
       +1.451 ns slow, +0.463 ns fast (``spi_cs_n``)
   * - ``spi_miso``
     - ``spi_sck``
     - output delay 18.0 ns maximum, 0 ns minimum
     - setup +14.665 ns slow, +18.664 ns fast; hold +6.128 ns slow,
       +2.379 ns fast
   * - ``rst_n``
     - none
     - 10 ns maximum delay from the pad, no hold check
     - +4.843 ns slow, +8.079 ns fast against the 10 ns bound
   * - in ``shift``, every input but ``clk``, ``test_mode`` and ``scan_en``,
       and every output but ``out_clk``
     - ``clk`` at 40 ns
     - input and output delay 10.0 ns maximum, 0 ns minimum
     - inputs, setup +26.652 ns slow (``spi_mosi``), +28.653 ns fast
       (``in_data[2]``), and hold +0.246 ns slow (``in_data[8]``), +0.052 ns
       fast (``in_data[14]``). Outputs, setup +20.936 ns slow, +25.928 ns
       fast (``out_data[12]``), and hold +7.118 ns slow, +2.824 ns fast
       (``out_data[16]``)
   * - ``test_mode``, ``scan_en``
     - none
     - held by case analysis, low in ``func`` and ``bist``, high in ``shift``
     - not timed

The margins are the worst slack of each group at the pads, measured on
run16's final database by ``make port-margins``
(``scripts/port_margins.sh``). It runs one OpenROAD session for each mode and
corner, with that corner's sign-off extraction (so26's) and the mode's
sign-off constraints, board drivers and loads included. ``bist`` gives the
same figures as ``func``. Every group passes at the slow and fast corners in
every mode, although the inputs' hold margin in ``shift`` at the fast corner
is only 0.052 ns. run16 is not signed off. Its sign-off run so26 finds setup
short by 0.684 ns and hold by 0.087 ns inside the core. These are therefore
the margins of that database, not of a release.
The typical corner was not run.
The budgets and estimated margins of the design are derived in the
Roskilde-NSC specification (section Timing budgets).
