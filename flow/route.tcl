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

# Repair the antennas that the routes left
# The rows are full of filler, so the filler comes out for the diodes and goes back after them.
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $build_dir/reports/8_antenna_$round.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    connect_supplies
    detailed_route -output_drc $build_dir/reports/8_route_drc_$round.rpt -droute_end_iter 64 -verbose 1
    write_db $build_dir/8_route.odb
}
check_antennas -report_file $build_dir/reports/8_antenna.rpt
if {![design_is_routed]} {
    error "The design has unrouted nets"
}
puts "Routes written"

# Repair on the extracted routes in this session
source flow/eco.tcl
