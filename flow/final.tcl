# Roskilde-NSC final views

source flow/setup.tcl
open_stage $build_dir/8_close.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Check the routed database
check_placement -verbose
if {![design_is_routed]} {
    error "The design has unrouted nets"
}

# Write the hand-off views
# They are written ahead of extraction, which drops the detailed router's patches from the database.
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/roskilde_nsc.v
write_verilog -include_pwr_gnd $build_dir/roskilde_nsc_power.v
write_sdc -no_timestamp $build_dir/roskilde_nsc.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/roskilde_nsc.lef

# Extract and report timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/roskilde_nsc.spef
read_spef $build_dir/roskilde_nsc.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "Final views written"
