# Roskilde-NSC constraints

# Each mode file sets constraint_mode (func, bist, shift or flow) before it reads this file.
set shift_mode [expr {$constraint_mode eq "shift"}]

# Core clock
if {$shift_mode} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 10.0 [get_ports clk]
}

# Input port clock
if {!$shift_mode} {
    create_clock -name in_clk -period 10.0 [get_ports in_clk]
}

# SPI clock
if {!$shift_mode} {
    create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
}

# Forwarded output clock
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

# Uncertainty and derates
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode and scan enable
if {$constraint_mode in {func bist}} {
    # Hold test mode and scan enable low in functional and BIST operation, where the tester is absent
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift_mode} {
    # Hold test mode and scan enable high while the tester shifts the chains on clk
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Keep functional clocking during implementation and leave scan_en free, so that repair sees the scan data
    # paths beside the functional ones. With test_mode free the tools would time paths that mix functional and
    # test clocks through the clock muxes, which no mode has.
    set_case_analysis 0 [get_ports test_mode]
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.5 [all_outputs]

# Port delays count from the clock edge at its pad, because the budgets are the board's.

# Scan shift ports
if {$shift_mode} {
    set shift_inputs [get_ports {in_clk in_valid in_data[*] rst_n spi_sck spi_cs_n spi_mosi}]
    set shift_outputs [get_ports {out_valid out_step out_data[*] spi_miso}]
    set_input_delay -clock clk -max 10.0 $shift_inputs
    set_input_delay -clock clk -min 0.0 $shift_inputs
    set_output_delay -clock clk -max 10.0 $shift_outputs
    set_output_delay -clock clk -min 0.0 $shift_outputs
    return
}

# Input port on in_clk
set event_inputs [get_ports {in_valid in_data[*]}]
set_input_delay -clock in_clk -max 4.5 $event_inputs
set_input_delay -clock in_clk -min 0.0 $event_inputs

# Output port on out_clk
set event_outputs [get_ports {out_valid out_step out_data[*]}]
set_output_delay -clock out_clk -max 5.0 $event_outputs
set_output_delay -clock out_clk -min 0.0 $event_outputs

# SPI port on spi_sck
set_input_delay -clock spi_sck -max 16.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Reset pad
# The reset pad is asynchronous to every clock: bound it to one core period and leave its hold to the reset synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Input FIFO crossings
# Gray pointers, the FIFO word and the input-port reset cross between in_clk and clk through two-flop synchronizers: bound them to one core period, no hold check
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# SPI crossings
# The SPI holding register and its toggle reach clk through a synchronizer, and read data waits in clk registers for the shifter: bound them to one core period, no hold check
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Implementation only
if {$constraint_mode eq "flow"} {
    # Leave the forwarded-clock outputs to sign-off and to the repair stage's sessions of one corner. A session
    # with both corners loaded gives out_clk the slow corner's pad delay against the fast corner's data, a 3.8 ns
    # hold miss that does not exist, and hold repair would pad every output path with it; for setup it gives the
    # strobe the fast corner's latency against slow data, and on run10's tree reported out_data[0] at -0.505 ns
    # where sign-off, one corner at a time, read +2.93 ns (so11), so setup repair spent its passes on a path it
    # cannot mend. Sign-off times each corner in a session of its own; the repair stage repairs the outputs'
    # hold at the fast corner alone (flow/eco_hold.tcl).
    set_false_path -hold -to $event_outputs
    set_false_path -setup -to $event_outputs

    # Time the scan inputs into the first flop of each chain, so that hold repair sees them.
    # The chain ends reach out_data[3:0] only through the test mux, which test_mode blocks here.
    # scan_en is left without a budget: it is static in every mode, and only the gate and flop enables load it.
    set scan_inputs [get_ports {in_data[0] in_data[1] in_data[2] in_data[3]}]
    set_input_delay -clock clk -max 2.5 -add_delay $scan_inputs
    set_input_delay -clock clk -min 0.0 -add_delay $scan_inputs
}
