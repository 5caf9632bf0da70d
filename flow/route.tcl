# Roskilde-NSC detailed routing

source flow/setup.tcl
open_stage $build_dir/7_grt.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build_dir/reports

# Route in detail and save at once
# Routing takes over an hour on this design, so the routes are written before anything that can fail.
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -drc_report_iter_step 3 -droute_end_iter 64 -verbose 1
connect_supplies
write_db $build_dir/8_route.odb

# Antennas are repaired in the repair rounds that follow, whose new routes can break the ratio again; a round of
# its own here would cost another pass of the router over the whole die.
check_antennas -report_file $build_dir/reports/8_antenna.rpt
if {![design_is_routed]} {
    error "The design has unrouted nets"
}
puts "Routes written"
