# Roskilde-NSC hold repair at one corner in one sign-off mode, in a session of its own

# The repair session (flow/eco_repair.tcl) loads both corners with the implementation constraints, which leave two
# kinds of hold check to sign-off: the outputs against the forwarded clock out_clk, whose latency mixes the
# corners when both are loaded (the slow pad delay against fast data), and shift mode, where the test clock
# muxes pass clk to the registers of in_clk and spi_sck. Sign-off times each mode at each corner in a session of
# its own, and run10's routes missed hold there (so11: out_data[10] -0.43 ns against out_clk, shift -2.78 ns
# at 202 scan paths). This session loads one corner alone with one mode's sign-off constraints, repairs
# hold on the repaired snapshot, and writes its changes as a script of database edits and its own snapshot for
# the next mode. Setup in shift mode has a 40 ns period; the outputs have 5 ns of budget against out_clk.
# Shift mode is repaired at the slow corner too: its inputs are timed against a clock whose tree grows slower
# than their pads, so on trial12f's routes spi_mosi missed hold by 0.69 ns at the slow corner and by 0.47 ns at
# the fast one.
set corner [expr {[info exists ::env(REPAIR_CORNER)] ? $::env(REPAIR_CORNER) : "fast"}]
set ::env(FLOW_CORNERS) $corner
source flow/setup.tcl
source flow/eco_procs.tcl
set mode $::env(REPAIR_MODE)
set round $::env(ECO_ROUND)
# The repair stage's trial on the kit's small example opens its database with that example's own constraints
if {[info exists ::env(REPAIR_OPEN)]} {
    source $::env(REPAIR_OPEN)
} else {
    open_stage $::env(REPAIR_DB) constraints/$mode.sdc
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# In func mode, leave the registers and macros to the repair session
# With the fast corner alone this session cannot see slow-corner setup, which the repair session watched while it
# repaired the hold of every register and macro input. Here only the outputs against out_clk are repaired,
# whose setup has the 5 ns output budget. In shift mode every timed path is a scan path or a port with the 40 ns
# period, and all are repaired.
if {$mode eq "func"} {
    set_false_path -hold -to [all_registers]
    set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "direction == input"]
}

# The snapshot has no signal wires: route it globally and read the extraction of the nets that the repair
# session left alone over the estimates, as that session did at its end
remove_fillers
set_layer_adjustments
global_route -congestion_iterations 50 -critical_nets_percentage 0
read_merged_parasitics $::env(REPAIR_SPEF) $::env(REPAIR_STALE)
report_repair "Round $round, $mode mode at the $corner corner, before hold repair" \
    $::env(REPAIR_REPORTS)/8_eco_${round}_${mode}_${corner}_before.rpt

set noted [note_netlist]
global_route -start_incremental
repair_reaching repair_timing -hold -hold_margin 0.05 -max_utilization 75 -verbose
if {$mode eq "func"} {
    puts "Round $round: [delay_output_holds 0.1 sg13g2_dlygate4sd3_1 2] delay cells ahead of output pads"
}
legalize_new_cells [lindex $noted 0] 0
# Accept congestion in the session's own routes
# They serve only the estimate below; the round routes every changed net again. On trial12f's routes the ten
# shift-mode hold buffers left the incremental global route congested and stopped the round (GRT-0116).
end_incremental_route
check_placement -verbose
set stale [file rootname $::env(REPAIR_OUT)]_stale.txt
estimate_with_kept_extraction $noted $::env(REPAIR_SPEF) $stale $::env(REPAIR_STALE)
report_repair "Round $round, $mode mode at the $corner corner, after hold repair, estimated" \
    $::env(REPAIR_REPORTS)/8_eco_${round}_${mode}_${corner}_estimated.rpt

# The next session of the round inherits this one's changes too
file rename -force $stale $::env(REPAIR_STALE)
write_changes $noted $::env(REPAIR_CHANGES) "flow/eco_hold.tcl, round $round, $mode mode, $corner corner"
write_db $::env(REPAIR_OUT)
