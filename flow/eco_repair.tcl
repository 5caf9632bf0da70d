# Roskilde-NSC repair of a routed snapshot, in a session without wires

# The repair stage runs the repair itself here, on a snapshot of its database, and writes the changes as a script
# that the stage applies to its routed database. The global router takes a routed net's detailed wires as its
# route, and on run10 such a route reached one of a net's eight pins (RSZ-0074), which stopped the repair, since
# buffering builds its trees from global routes. Here every signal wire is taken out first, so that every net is
# routed globally from its pins; the extracted parasitics of the routed snapshot are read over the estimates,
# so nets that the repair leaves alone are timed on their routes.
source flow/setup.tcl
# The repair stage's trial on the kit's small example opens its database with that example's own constraints
if {[info exists ::env(REPAIR_OPEN)]} {
    source $::env(REPAIR_OPEN)
} else {
    open_stage $::env(REPAIR_DB)
}
set test_port [expr {[info exists ::env(REPAIR_TEST_PORT)] ? $::env(REPAIR_TEST_PORT) : "test_mode"}]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source flow/eco_procs.tcl
set round $::env(ECO_ROUND)

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
    }
}
remove_fillers
# The clock size-ups of the round's sizing session (flow/eco_size.tcl) come first: the repair then times the clock
# that the round builds, and its hold repair covers the registers whose clock they make earlier. The larger cells
# are legalized alone, as the round legalizes them.
if {[info exists ::env(REPAIR_CLOCK_SIZES)] && [file exists $::env(REPAIR_CLOCK_SIZES)]} {
    set unsized [lindex [note_netlist] 0]
    source $::env(REPAIR_CLOCK_SIZES)
    legalize_new_cells $unsized 0
}

set_layer_adjustments
global_route -congestion_iterations 50 -critical_nets_percentage 0
# Nets that the extraction lacks (those that the round's start unrouted) take their estimates
set stream [open $::env(REPAIR_STALE) w]
close $stream
read_merged_parasitics $::env(REPAIR_SPEF) $::env(REPAIR_STALE)
report_repair "Round $round before repair" $::env(REPAIR_REPORTS)/8_eco_${round}_electrical_before.rpt

# Note the netlist before the repair
set noted [note_netlist]
set before [lindex $noted 0]

# List the drivers that the routes leave over their limits, which repair_design's estimates pass; the round
# sizes them up after this session's changes (flow/eco.tcl)
if {[info exists ::env(REPAIR_SIZE_UP)]} {
    size_up_extracted_violators $::env(REPAIR_REPORTS)/8_eco_${round}_electrical_before.rpt $::env(REPAIR_SIZE_UP)
}

# Repair slew, load and fanout with a margin for the new routes, then setup, then hold
# The flow holds test_mode low by case analysis, and repair skips a constant net, which left 6.3 ns edges on the
# test multiplexers' selects. The case is lifted for this repair only.
global_route -start_incremental
unset_case_analysis [get_ports $test_port]
repair_reaching repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports $test_port]
# The setup margin (REPAIR_SETUP_MARGIN, 0.05 ns unless set) covers the routes of the nets that the repair
# changes, which it times on global-route estimates: on trial12f's routes the first round's repair ended at
# -0.41 ns and its routes read -1.44 ns, the second's -0.18 ns and -1.15 ns, on the same lane 2 reads of the
# parameter bank.
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0.05}]
# The setup passes remove no buffers: on run14's second round a pass that had removed 20 stopped the session with
# the incremental global route's edge usage below zero (GRT-0229, usage 65535), 19 minutes into the round. The
# series chains, the buffers worth removing, are taken out at the round's start and after its changes (see
# flow/eco.tcl).
repair_reaching repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal -verbose

# A second setup pass on legal places, timed as the routes will be
# The first pass times its new cells where it put them, before legalization; the second sees them legalized
# and globally routed, with the extraction kept only for the nets that neither pass touched. The chains that
# the passes string are taken out at the next round's start (see flow/eco.tcl).
legalize_new_cells $before 0
end_incremental_route
estimate_with_kept_extraction $noted $::env(REPAIR_SPEF) $::env(REPAIR_STALE)
report_repair "Round $round after the first setup pass, estimated" $::env(REPAIR_REPORTS)/8_eco_${round}_electrical_setup1.rpt
global_route -start_incremental
repair_reaching repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal -verbose
repair_reaching repair_timing -hold -hold_margin 0.05 -max_utilization 75 -verbose

# Legalize only new and resized cells
legalize_new_cells $before 0
# Accept congestion in the session's own routes, which serve only the estimate below (see flow/eco_hold.tcl)
end_incremental_route
check_placement -verbose
estimate_with_kept_extraction $noted $::env(REPAIR_SPEF) $::env(REPAIR_STALE)
report_repair "Round $round after repair, estimated" $::env(REPAIR_REPORTS)/8_eco_${round}_electrical_estimated.rpt

# Write the changes as a script of database edits, and the repaired snapshot for the hold sessions
write_changes $noted $::env(REPAIR_CHANGES) "flow/eco_repair.tcl, round $round"
if {[info exists ::env(REPAIR_OUT)]} {
    write_db $::env(REPAIR_OUT)
}
