include = "signoff/roskilde_nsc.limits.toml"
design = "design.json"
patience = 4

# Build folder of the flow; another run's folder can be given with -D build=PATH
[vars]
build = "build/roskilde_nsc"

[files]
synth = "$build/1_synth.v"
odb = "$build/9_final.odb"
gds = "$build/roskilde_nsc.gds"

# Scan is stitched after placement: SCD and SCE pins, and the core's scan outputs behind the out_data[3:0] mux
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and test_mode selects them onto out_data[3:0]"

# Registers that synthesis merged with an equal one; the flop kept carries the other register's name
[[retimed]]
registers = ["u_core.u_interpolator.quotient_minus_1_q", "u_core.g_lane[*].u_lane.u_integrator.clear_valid_q",
             "u_core.g_lane[*].u_lane.u_integrator.cache_population_q"]
reason = "synthesis merges registers with equal next states into one flop: quotient_minus_1_q[1] with remainder_carry_1_q[0], clear_valid_q with read_pending_q[0], and cache_population_q with load_population_q"

# Pad views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Output pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_step/pad", "u_pad_out_data_0/pad", "u_pad_out_data_1/pad", "u_pad_out_data_2/pad", "u_pad_out_data_3/pad", "u_pad_out_data_4/pad", "u_pad_out_data_5/pad", "u_pad_out_data_6/pad", "u_pad_out_data_7/pad", "u_pad_out_data_8/pad", "u_pad_out_data_9/pad", "u_pad_out_data_10/pad", "u_pad_out_data_11/pad", "u_pad_out_data_12/pad", "u_pad_out_data_13/pad", "u_pad_out_data_14/pad", "u_pad_out_data_15/pad", "u_pad_out_data_16/pad", "u_pad_out_data_17/pad", "u_pad_spi_miso/pad"]
reason = "the 22 output pads are the kit's strongest, sg13g2_IOPadOut30mA, and drive the board's locked 2.5 pF with a 1.54 ns edge at the slow corner against the cell's 1.2 ns limit, which no output pad of the kit meets at that load; the pad's delay tables reach 30 pF, so the edge is timed within their range"

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Modes: functional, memory BIST on the functional clocks, scan shift at 25 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Floorplan check on a database with one macro turned
[[fault]]
name = "macro_r180"
build = "openroad -no_init -exit tests/faults/macro_r180.tcl"
command = "python3 scripts/check_floorplan.py"
says = "is R180, R0 or MX expected"
needs = ["build/roskilde_nsc/5_place.odb"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_port.u_fifo.write_gray_q", "u_core.u_input_port.u_fifo.read_gray_q",
        "u_core.u_input_port.drop_gray_q", "u_core.u_input_port.drop_count_q[2]",
        "u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_input_port.discard_q"]
reason = "Gray-coded FIFO pointers and drop count, the SPI request toggles and the input discard level, each through two flops; synthesis merges the drop count's top bit with the equal Gray bit"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_registers.input_reset"]
to = ["u_core.u_reset_sync.*", "u_core.u_input_port.u_write_reset_sync.*", "u_core.u_input_port.u_read_reset_sync.*"]
reason = "the chip reset and the input-port reset enter each clock domain through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI shifter is reset directly: spi_sck runs only while spi_cs_n is low, and a frame starts after rst_n has risen, so the release never meets an spi_sck edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_data", "u_core.u_spi.write_address", "u_core.u_spi.read_address"]
to = ["u_core.u_registers.write_data_q", "u_core.u_registers.write_address_q", "u_core.u_registers.read_address_q"]
reason = "the SPI holding registers stay stable until clk loads them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_port.u_fifo.g_entry[*].entry_q"]
to = ["u_core.u_input_port.load_word", "u_core.u_input_port.virtual_valid"]
reason = "FIFO words are read only below the synchronized Gray write pointer, after their write"

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.spi_read_data"]
to = ["u_core.u_spi.shift_q", "u_core.u_spi.spi_miso"]
reason = "read data is loaded in clk within 5 cycles of the synchronized read toggle at edge 9 and held; the shifter takes it at edge 16, seven spi_sck periods (280 ns) later"

# The kit's extra DRC rules are left out, as a release run of a design of this size leaves them out: one of
# their six decks took 105 minutes on run6's GDS
[decks]
extra_rules = false

# Stuck read bits in the kit's SRAM models, which only a bench bound into those models can plant
[[extra_bench]]
top = "roskilde_nsc_bist_fault_tb"
files = ["tb/roskilde_nsc_bist_fault_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bist_faults"]

# The input run with a probe bound into the input FIFO on its Gray read pointer; a netlist has no FIFO module, and
# there the bench checks the flush at the ports alone
[[extra_bench]]
top = "roskilde_nsc_flush_tb"
files = ["tb/roskilde_nsc_tb.sv", "tb/roskilde_nsc_flush_tb.sv"]
inc = ["tb"]
plusargs = ["+test=input"]
