# Roskilde-NSC global routing

source flow/setup.tcl
source flow/spi_clear.tcl
open_stage $build_dir/6_cts.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Route signals on Metal2 to Metal5 with part of each layer held back (see flow/setup.tcl)
set_layer_adjustments

# Repair setup on the placed wires with the tree built
# The placement stage repaired against ideal clocks. Buffering is allowed here, ahead of any route, so that the
# smallest placement buffers on long wires can be replaced before global routing, which reads about 0.6 ns worse.
estimate_parasitics -placement
report_worst_slack -max
report_tns
# Edges held to 0.8 ns for this stage's repairs, against the library's 2.5 ns
# On trial16's tree, with the wire values fitted to the extraction, the placement stage's 1x fanout buffers drove
# up to 239 fF with 1.5 ns edges (fanout60668 in lane 3's engine, 1.1 ns of delay), setup read -1.95 ns, and the
# first setup repair below took it only to -1.78 ns (TNS -42 ns) before global routing read -3.21 ns. Under the
# tighter limit repair_design sizes up or buffers every such driver first, on propagated clocks.
set_max_transition 0.8 [current_design]
repair_reaching repair_design
legalize_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
# Without its rebuffering move: on trial16's tree that move stacked chains of up to 40 sg13g2_buf_1 at one point
# (rebuffer64827 to rebuffer64868 at (2,798, 1,182) um in lane 3), which legalization spread over 40 um, and put
# one over a macro, moved 209 um; the repair's -0.13 ns (TNS -1.1 ns) read -3.31 ns (TNS -134 ns) once legal.
# Sizing, pin swaps, cloning and load splitting alone reach -0.35 ns (TNS -4.4 ns), and -0.36 ns (TNS -4.7 ns)
# once legal, with no cell moved over 20 um (trial17). At the stage's end trial17 read -1.14 ns, TNS -317 ns,
# against trial16's -0.87 ns, TNS -476 ns: global routing still reads about 4 ns worse than the placement.
repair_reaching repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10 \
    -sequence unbuffer,sizeup,swap,clone,split
legalize_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

# Route globally
# Timing-driven ordering is off: its slack updates ran for over ten minutes here without finishing the first pass.
set congestion_report $build_dir/reports/7_congestion.rpt
file mkdir $build_dir/reports
global_route -congestion_report_file $congestion_report -congestion_iterations 50 -critical_nets_percentage 0

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
repair_reaching repair_design
global_route -start_incremental
legalize_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repair.rpt

# Repair setup inside an incremental route, without new buffers
# Outside an incremental route, the new buffers' nets had no routes until the hold step rerouted them, and
# setup fell from -1.29 ns after repair to -3.08 ns at the end of the stage in run6. Buffering strung 401
# sg13g2_buf_1 cells in chains of up to 30 on side paths, and remove_buffers on them crashes inside the
# incremental route, so this repair sizes and swaps only.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -max_passes 5 -skip_buffering
legalize_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_setup.rpt

# Repair hold on placement parasitics, inside an incremental route
# On global-route parasitics every hold buffer reroutes its nets, and the pass ran for over 35 minutes here.
# Hold paths are short, so the placement estimate is close enough for them. Outside an incremental route the
# router does not know the new buffers' nets, and detailed placement then crashed in it.
global_route -start_incremental
estimate_parasitics -placement
repair_reaching repair_timing -hold -hold_margin 0.05 -max_utilization 70
legalize_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_timing.rpt

# Delay the SPI frame-open clear past the capture edge
# Timed through the clear arc at both corners on placement parasitics; 0.4 ns covers the routed extraction and
# sign-off's 5% derating of the two paths.
global_route -start_incremental
delay_spi_clear 0.4 16
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_spi.rpt

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas

# Fill the rows
# Filler without decap routes clean when it is placed ahead of the detailed router.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/7_grt.odb
puts "Global routes written"
