# Roskilde-NSC procedures shared by the repair stage and its repair session

# Hold back the same share of each layer as the global routing stage, so that the changed nets' guides leave room
# for pin access as the first routes did
# Set, with the routing layers, only once the repair is done: the global router then watches the netlist, and a
# repair's pin swap crashed in its dirty-net update when it held no routes (segmentation fault on the kit's small
# example).
proc set_layer_adjustments {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
}

# Read a typical extraction's slow and fast copies
# The wire capacitance is 12% higher at the slow corner and 12% lower at the fast one, as sign-off extracts it.
proc read_corner_spefs {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set corner_spef [file rootname $spef]_$corner.spef
        if {![file exists $corner_spef]} {
            exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $corner_spef
        }
        read_spef -corner $corner $corner_spef
    }
}

# Report timing and the electrical checks
proc report_repair {label report} {
    puts "$label:"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set violations 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr violations
        }
    }
    close $stream
    puts "$label: $violations slew, load and fanout violations (report $report)"
    return [expr {$violations > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
}


# Legalize only new and resized cells
# before gives each cell that was there before the repair a list whose element master_index is its master.
# Every other placed cell is locked for the legalization and placed again after it.
proc legalize_new_cells {before master_index} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] $master_index] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
