==========================================================
run13: the RTL mends after the freeze, laid out and signed
==========================================================

Four defects of the frozen RTL (commit 20cad38) broke rules of the interface
document. Commit 986440f mends them, and run13 lays the design out anew from
that RTL: no routed database of the frozen RTL was left to change by an ECO.
frozen13 is the frozen RTL (commit 026bae7) taken through placement and the
clock trees, for the SPI clear-path check. Figures are at the slow corner
unless a row says otherwise.

The defects and their tests
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Mend (commit 986440f)
     - Test, and its result on the frozen RTL
   * - a write of 0x0E to 0x11 cleared all five performance counters
     - only a write of ``EVENT_COUNT`` (0x0D) clears them
     - ``spi`` run: 0 written to each of 0x0E to 0x11 after a step must
       leave the counters. Frozen RTL: 12 errors (0x0E, 0x0F and 0x10 read
       0 after each write)
   * - a refused commit still loaded ``SRAM_DATA_HIGH``
     - the register's clock gate takes the accepted commit (``window_write``)
     - ``spi`` run: a refused commit while running, stopping, in an engine
       reset, a ring clear, with ``load_enable`` set and during BIST. Frozen
       RTL: 6 errors (``SRAM_DATA_HIGH`` reads 0xa001 to 0xa006, the refused
       values)
   * - ``spi_cs_n`` high cleared the counter, read flag and shift register
       that edge 48's capture reads, within that edge's hold window
     - ``spi_cs_n`` clears a frame-open mark alone; the next frame's first
       edge restarts the counter and read flag, and the toggles read the
       mark. The global-routing stage delays the mark's clear
       (``flow/spi_clear.tcl``)
     - the SPI clear-path check (``scripts/spi_clear_timing.sh``), hold from
       ``spi_cs_n`` through the clear arcs. Frozen RTL's placed database:
       -0.799 ns at the fast corner (``write_address[0]``), 65 judged
       endpoints failing
   * - the input FIFO flush moved the Gray read pointer by up to four bits
       in one cycle
     - a flush marks the words seen and the read pointer steps over them one
       entry a cycle; marked words count neither in the fill nor as present
     - ``roskilde_nsc_flush_tb`` (the ``input`` run with a probe on the Gray
       read pointer) and 40 flushed words at a stop boundary and an engine
       reset. Frozen RTL: 4-bit jumps (entries 64 to 104 and 48 to 88)

The unit bench of the SPI port had a case that wrote 0x11 and expected the
counters cleared; it now expects them kept and clears them through 0x0D
(228 checks pass). With the mends the bench passes 16 of 16 items, coverage
3 of 3 (lines 99.65%, branches 99.53%), mutants 29 of 30 and 18 of 20 in the
control logic.

The SPI clear path
------------------

The timer leaves clear-to-output arcs out unless
``sta::set_preset_clr_arcs_enabled`` is set, and no sign-off or project check
set it, so a clear from ``spi_cs_n`` racing edge 48's capture was never timed.
The project's check turns the arcs on and times hold from ``spi_cs_n``
(0 ns minimum input delay on ``spi_sck``) in ``func`` and ``bist`` at the slow
and fast corners with 5% derating. It judges every endpoint except the frame
state that the next frame rewrites before reading (counter, read flag, shift
register, MISO) and scan data inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Database
     - Worst judged hold, fast
     - Worst judged hold, slow
   * - frozen13, placed (frozen RTL)
     - -0.799 ns, ``write_address[0]`` (fail)
     - not run
   * - frozen13, clock trees (frozen RTL)
     - +0.009 ns, ``write_address[0]`` (the tree stage's hold buffers on
       ``spi_mosi`` lengthen the same paths)
     - +0.308 ns
   * - run13, placed, no delay cell
     - -0.101 ns, ``write_toggle``
     - not run
   * - run13, clock trees, no delay cell
     - +0.424 ns, ``write_toggle``
     - +1.586 ns

The global-routing stage times the same paths on placement parasitics with
both corners loaded and adds ``sg13g2_dlygate4sd3_1`` cells ahead of the
mark's clear pin until the margin is 0.4 ns: run13 took one cell (+0.271 to
+0.509 ns). The self-test lets ``spi_cs_n`` rise 10 ns before the edge and
must fail (-9.383 ns on run13's placed database with three cells).

The layout
----------

run13 ran the flow of commit bad3558 (the global-routing stage with the SPI
clear delay) from synthesis on the RTL of commit 986440f: placement 13.2 min,
clock trees 22.0 min, global routing 24.3 min on 4 threads, detailed routing
76.9 min on 14 threads with no violation. The stages through routing read as
trial17's did, on the same flow: -0.99 ns (TNS -268 ns) at the global-routing
stage's end (trial17: -1.14 ns, TNS -317 ns).

The first repair round took 92.2 min on 14 threads. On its starting extraction
setup read -0.41 ns (TNS -18.6 ns) with 130 slew, load and fanout pins over;
the setup sizing on the extraction sized up 129 cells (to -0.190 ns), the
repair sessions reached -0.18 ns on their estimates, the hold sessions put 12
delay cells ahead of output pads, and the round's routes ended with no
violation and 6 antenna nets after its antenna passes. On the round's own
extraction of its new routes:

.. code-block:: text

   After round 1:
   worst slack max -0.23
   tns max -7.03
   worst slack min -0.01
   tns min -0.01
   After round 1: 34 slew, load and fanout violations

The flow's second round was started and stopped at once: the final and GDS
stages and sign-off of the second round's result would have ended after the
time set for this work. run13e1 is run13's first-round database
(``8_eco_1.odb``) taken through the final stage (``flow/final.tcl``) and the
GDS stage (``flow/gds.py``) by hand, the same commands as the stage runner's,
so a clean ``make signoff``, which runs both rounds, does not make run13e1.
``run13e1_final.png`` shows its final database.

Sign-off
--------

so23 (from the checkout of commit 5dfdec2) was stopped
after 25 min: its drop analysis stopped on the SPI clear delay cell, whose
supply pins were on no net (``ERROR ir ... the current of
spi_clear_delay65599 cannot be counted, since their supply pins are on no
supply net``). The global-routing stage had marked the cell dont-touch as it
inserted it, and global_connect passes over such cells (ODB-0383), so no later
stage connected it. Commit b7aa120 lets ``connect_supplies`` lift dont-touch
for the connection, and ``eco/run13e1_connect_supplies.tcl`` connects the
cell on run13e1's database before the final and GDS stages ran again (the
netlist without supplies came out unchanged). so23's timing groups had
finished by then, and so24 repeats them.

so24 ran from the checkout of commit b7aa120, with the slack, electrical and
clocks rows of ``signoff/pending`` carrying so23's figures.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  crossings    10 of 10 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  grid         11 of 11 items passed, 662 s
   PASS  parasitics   3 of 3 items passed, 818 s
   OPEN  electrical   10 of 28 items passed, 819 s
   OPEN  slack        52 of 57 items passed, 831 s
   PASS  corners      15 of 15 items passed, 835 s
   PASS  gatesim      22 of 22 items passed, 851 s
   PASS  exceptions   3 of 3 items passed, 1280 s
   OPEN  clocks       24 of 27 items passed, 1284 s
   PASS  constrained  26 of 26 items passed, 1284 s
   PASS  sdc          34 of 34 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  power        5 of 5 items passed, 1312 s
   PASS  macros       15 of 15 items passed, 1391 s
   PASS  routing      6 of 6 items passed, 1717 s
   PASS  ir           2 of 2 items passed, 1799 s
   PASS  rtl          7 of 7 items passed, 2151 s
   PASS  drc          3 of 3 items passed, 3016 s
   PASS  lvs          26 of 26 items passed, 5527 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 15 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN roskilde_nsc (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen

The project's checks on run13e1: scan shift (chains of 3,698 and 3,699
flops), BIST 12 of 12 and its fault sweep, four-state reset on the final
netlist (1,400 control flops, none unknown), the views and their planted
faults, the fill density self-test (213 limits missed without fill) and the
SPI clear paths (+0.602 ns fast, +1.776 ns slow) pass. The port margins pass
in every mode (worst ``shift`` input hold +0.004 ns at ``in_data[5]``, fast).
The floorplan check fails on utilization only: 55.8% of the free area against
50.0 to 54.0%, where run13's placed database read 46.7%. The clock-skew check
fails: insertion 4.417 ns in lane 0 (at most 4.35), SRAM clock pins up to
+309 ps, register pairs up to -802 ps in lane 2 and +810 ps in the shared
cell (at most 300). The clock-skew and SPI clear-path checks and the port
margins read so23's extraction of the same routes.
so24's burst power is 111.76 mW and its static drop 0.51% (6.08 mV). The
electromigration check and the gate-level sweep from 20 power-up states were
not run on run13e1 by the commit of this record.
