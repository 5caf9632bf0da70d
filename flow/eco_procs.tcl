# Roskilde-NSC procedures shared by the repair stage and its repair session

# Read a typical extraction's slow and fast copies
# The wire capacitance is 12% higher at the slow corner and 12% lower at the fast one, as sign-off extracts it.
proc read_corner_spefs {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {$corner ni $::flow_corners} continue
        set corner_spef [file rootname $spef]_$corner.spef
        if {![file exists $corner_spef]} {
            exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $corner_spef
        }
        read_spef -corner $corner $corner_spef
    }
}

# Size a driver up, unless the round's changes removed it or already made it as large
# The round applies the size-up scripts of its sessions with this, and the repair session the clock size-ups.
proc eco_size_up {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "Size up: $name is gone after the repair, left"
        return
    }
    set size_now [lindex [split [[$inst getMaster] getName] _] end]
    set size_new [lindex [split $master _] end]
    if {[string is integer -strict $size_now] && $size_now >= $size_new} return
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "Cell $name cannot take master $master"
    }
}

# Count the violators of a report_check_types report
proc count_violators {report} {
    set count 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# Report timing and the electrical checks
proc report_repair {label report} {
    puts "$label:"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set violations [count_violators $report]
    puts "$label: $violations slew, load and fanout violations (report $report)"
    return [expr {$violations > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
}


# End the repair's incremental global route, or route the design globally again where it stops
# When the repair has removed buffers, the incremental route can count an edge's use below zero and stop
# (GRT-0228, usage 65535, in the kit's small example's second round after 7 buffers were removed). Its routes
# serve only the estimates, so the design is then routed globally again from its pins.
proc end_incremental_route {} {
    if {[catch {global_route -end_incremental -allow_congestion} message]} {
        puts "Incremental global route stopped ($message): routed globally again"
        global_route -congestion_iterations 50 -critical_nets_percentage 0 -allow_congestion
    }
}

# Give the nets whose extraction no longer holds: every net whose pins changed or that touches a cell that was
# added or moved since note_netlist
# A cell resized in place keeps its nets' wires, so their extraction stays.
proc stale_nets {noted} {
    lassign $noted before pins nets_before
    set block [ord::get_db_block]
    set stale [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {![dict exists $before $name] ||
            [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set key [list $name [[$iterm getMTerm] getName]]
            if {$moved || ![dict exists $pins $key] || [dict get $pins $key] ne [$net getName]} {
                dict set stale [$net getName] 1
            }
        }
    }
    # A net that lost a pin of a removed cell
    dict for {key net} $pins {
        if {$net ne "" && [$block findInst [lindex $key 0]] eq "NULL"} {
            dict set stale $net 1
        }
    }
    return [dict keys $stale]
}

# Time every net on the routes' extraction where it holds and on global-route estimates elsewhere
# read_spef drops the session's estimates, so that a net which the file leaves out has no wire at all (trial12fe3's
# round 4 try: host_write_data[48], 1,200 um long, read 17 fF for about 310 fF). The session therefore writes its
# estimates for each corner and reads one merge a corner (flow/spef_merge.py) of the extraction of every net not
# listed in stale_path and the estimate of every other net, the extraction's capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one as sign-off scales it.
proc read_merged_parasitics {spef stale_path} {
    set root [file rootname $stale_path]
    estimate_parasitics -global_routing -spef_file ${root}_estimate.spef
    foreach corner $::flow_corners {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        set estimate ${root}_estimate_$corner.spef
        if {![file exists $estimate]} {
            if {[llength $::flow_corners] != 1 || ![file exists ${root}_estimate.spef]} {
                error "No estimate written for the $corner corner"
            }
            set estimate ${root}_estimate.spef
        }
        exec python3 flow/spef_merge.py $spef $scale $estimate $stale_path ${root}_merged_$corner.spef >@ stdout 2>@ stderr
        read_spef -corner $corner ${root}_merged_$corner.spef
        file delete $estimate ${root}_merged_$corner.spef
    }
}

# Estimate every net on global routes and read the extraction over the nets that no session of the round changed
# Reading the whole extraction back over the repair's nets gave them their old routes: on trial12f's third round
# (trial12fe3) that read -0.25 ns where the routes then read -0.97 ns, and timed lane 3's engine path through a
# 35-buffer chain on its old, shorter branch. stale_path receives the list of the changed nets, with those of
# the file inherited, which an earlier session of the round wrote.
proc estimate_with_kept_extraction {noted spef stale_path {inherited ""}} {
    set stale [stale_nets $noted]
    if {$inherited ne ""} {
        set stream [open $inherited]
        lappend stale {*}[split [string trim [read $stream]] "\n"]
        close $stream
    }
    set stale [lsort -unique $stale]
    set stream [open $stale_path w]
    puts $stream [join $stale "\n"]
    close $stream
    read_merged_parasitics $spef $stale_path
    puts "[llength $stale] nets timed on global routes, the rest on their extraction"
}

# Legalize only new, moved and resized cells
# before gives each cell that was there before the repair a list whose element master_index is its master and
# whose next two elements (master_index 0) or first two (otherwise) its place. Every other placed cell is locked
# for the legalization and placed again after it. A cell counts as new when its place changed too: the repair
# reuses the name of a buffer that it removed (rebuffer188 on the kit's example, round 2, whose new copy stood
# locked over a neighbour and failed check_placement).
proc legalize_new_cells {before master_index} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        set state [dict get $before $name]
        if {[lindex $state $master_index] ne [[$inst getMaster] getName]} continue
        set place [expr {$master_index == 0 ? [lrange $state 1 2] : [lrange $state 0 1]}]
        if {$place ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalize_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Note each cell's master, place and orientation, each pin's net and each net's type, for write_changes
proc note_netlist {} {
    set cells [dict create]
    set pins [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [$net getSigType]
    }
    return [list $cells $pins $nets]
}

# Write the changes since note_netlist as a script of database edits, in an order that keeps every step valid
# The routed database applies them with the eco_* procedures of flow/eco.tcl.
proc write_changes {noted path label} {
    lassign $noted before pins nets_before
    set block [ord::get_db_block]
    set stream [open $path w]
    puts $stream "# Generated by $label: changes to the routed database"
    set after [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name]} {
            puts $stream [list eco_net_create $name [$net getSigType]]
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        dict set after $name 1
        if {![dict exists $before $name]} {
            puts $stream [list eco_inst_create $name {*}$state]
        } elseif {[dict get $before $name] ne $state} {
            puts $stream [list eco_inst_change $name {*}$state]
        }
    }
    set connections 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set key [list $name [[$iterm getMTerm] getName]]
            set net [$iterm getNet]
            set now [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {![dict exists $pins $key] || [dict get $pins $key] ne $now} {
                puts $stream [list eco_connect {*}$key $now]
                incr connections
            }
        }
    }
    set removed 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            puts $stream [list eco_inst_remove $name]
            incr removed
        }
    }
    dict for {name type} $nets_before {
        if {[$block findNet $name] eq "NULL"} {
            puts $stream [list eco_net_remove $name]
        }
    }
    close $stream
    puts "Changes written to $path: $connections pin connections, $removed cells removed"
}

# Delay each output that misses its hold margin against out_clk
# The forwarded clock rises through its pad into the board load in 1.44 ns at the fast corner, where a falling
# output takes 1.06 ns, so out_step and out_valid, on the forwarded clock's own leaf, missed hold by 0.22 ns on
# trial12f's routes. repair_timing -hold inserts nothing at a pad input, so a delay cell goes ahead of the pad,
# at most max_cells a port: one sg13g2_dlygate4sd3_1 adds 0.24 ns at the fast corner and 0.81 ns at the slow
# one, where the outputs keep over 1.3 ns of setup slack.
proc delay_output_holds {margin cell max_cells} {
    set added 0
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        for {set count 0} {$count < $max_cells} {incr count} {
            set path [find_timing_paths -path_delay min -to $port]
            if {$path eq "" || [get_property $path slack] >= $margin} break
            set slack [get_property $path slack]
            set pad_pins {}
            set port_net [[[ord::get_db_block] findBTerm $name] getNet]
            foreach iterm [$port_net getITerms] {
                if {![string match PAD* [[[$iterm getInst] getMaster] getType]]} continue
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $port_net} {
                        lappend pad_pins "[[$iterm getInst] getName]/[[$input getMTerm] getName]"
                    }
                }
            }
            if {[llength $pad_pins] == 0} {
                puts "Output $name: hold slack [format %.3f $slack] ns, no pad to delay"
                break
            }
            if {[llength $pad_pins] != 1} {
                error "Output $name has pad inputs {$pad_pins}, one expected"
            }
            set tag [regsub -all {[^A-Za-z0-9]} $name _]
            insert_buffer -buffer_cell $cell -load_pins $pad_pins \
                -buffer_name output_hold_${tag}_$count -net_name output_hold_${tag}_net_$count
            puts "Output $name: hold slack [format %.3f $slack] ns, $cell $count added ahead of its pad"
            incr added
        }
    }
    return $added
}
# List the drivers that the extracted routes show over their load or slew limit, for sizing up
# repair_design judges a net by its own estimate of the net's wire, and leaves a net alone whose estimate is under
# the limit though its route is not: on trial12fe5 the placement buffer place49911, an sg13g2_buf_1, drove
# 325 fF on its route (at most 300) through five rounds, and lane 2's synapse address pins had 0.74 ns edges
# (at most 0.595) from drivers that no round touched. Each such driver, read from the repair's report of the
# extracted routes, takes the smallest larger size of its own cell whose load limit, which the library scales
# with the drive, covers its load with a quarter to spare, and at least twice its drive where a pin's edge is too
# slow; a register, a macro or a cell with no larger size takes a 4x buffer beside its pin that drives its net
# (lane 3's state macro drove 71 fF from A_DOUT[7], at most 64). Pads and the clock tree's cells keep theirs.
# The session writes the edits to script as eco_size_up and eco_drive_buffer lines (flow/eco.tcl), which the
# round applies after the repair's own changes: edited here, after read_spef, the netlist stopped repair_design
# (EST-0104, inconsistent parasitics state, in trial12f6's second and third starts).
proc size_up_extracted_violators {report script} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set stream [open $report]
    set section ""
    set wanted [dict create]
    set driver_pin [dict create]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section ni {slew capacitance}} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit value]} continue
        # The report prints names plain; the database escapes the brackets of instance names
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$slash >= 0 && $inst eq "NULL"} {
            # In a hierarchical database (the kit's small example) the report names a cell without its module
            set sta_pin [get_pins -quiet $name]
            if {$sta_pin ne ""} {
                set inst [sta::sta_to_db_inst [$sta_pin instance]]
            }
        }
        if {$slash < 0 || $inst eq "NULL"} {
            # A port or a pad's own pin
            if {[$block findBTerm $name] ne "NULL"} continue
            error "The electrical report names pin $name, which the design lacks"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "The electrical report names pin $name, which the design lacks"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        # The factor by which the drive has to grow
        if {$section eq "capacitance"} {
            set factor [expr {1.25 * $value / $limit}]
        } else {
            set factor 2.0
        }
        set key "[$inst getName]/[[$driver getMTerm] getName]"
        if {![dict exists $wanted $key] || [dict get $wanted $key] < $factor} {
            dict set wanted $key $factor
            dict set driver_pin $key $driver
        }
    }
    close $stream
    # Macro pins near their limits. Sign-off reads its own extraction and checks a macro output's whole net
    # load: on trial12fe6 it found lane 1's state macro driving 64.2 fF from A_DOUT[38] (at most 64) where the
    # repair's check found no miss, and the A_MEN edges of lanes 0 and 3 at 0.596 and 0.601 ns against 0.595.
    # A macro input whose edge, or a macro output whose net load, comes within 3% of the macro's limit has
    # its driver sized up, or buffered, like a miss. The limits used here are 0.6 ns on the inputs, about the
    # slow view's max_transition (0.5952 ns), and the views' max_capacitance of 0.064 pF on the outputs; the
    # typical and fast views hold the inputs to 0.476 and 0.38 ns, which only the report above judges, at the
    # fast corner that the session loads (see flow/close_check.tcl for the closing stage's margin).
    set near 0.97
    set macro_edge_limit 0.6
    set macro_load_limit 0.064e-12
    set near_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set factor 0
            if {[$iterm isInputSignal]} {
                set edge [get_property $pin slew_max]
                if {$edge ne "" && $edge > $near * $macro_edge_limit} {
                    set factor 2.0
                    set driver [$net getFirstOutput]
                }
            } elseif {[$iterm isOutputSignal]} {
                set load [sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
                if {$load > $near * $macro_load_limit} {
                    set factor [expr {1.25 * $load / $macro_load_limit}]
                    set driver $iterm
                }
            }
            if {$factor == 0 || $driver eq "NULL"} continue
            incr near_pins
            set key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            puts "Near its limit: [$inst getName]/[[$iterm getMTerm] getName], driven by $key"
            if {![dict exists $wanted $key] || [dict get $wanted $key] < $factor} {
                dict set wanted $key $factor
                dict set driver_pin $key $driver
            }
        }
    }
    puts "Macro pins within [expr {round((1 - $near) * 100)}]% of their limits: $near_pins"
    set resized 0
    set buffered 0
    set done [dict create]
    set out [open $script w]
    puts $out "# Drivers sized up or buffered on the extracted routes (flow/eco_procs.tcl, size_up_extracted_violators)"
    foreach key [dict keys $wanted] {
        set output [dict get $driver_pin $key]
        set inst [$output getInst]
        if {[dict exists $done [$inst getName]]} continue
        dict set done [$inst getName] 1
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match PAD* [$master getType]] || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} continue
        if {[regexp {^sg13g2_(IOPad|lgcp|slgcp|sighold|antenna|fill|decap|tie)} $name]} continue
        set choice ""
        if {[$master isCore] && [$master findMTerm CLK] eq "NULL" && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size]} {
            set goal [expr {$size * [dict get $wanted $key]}]
            foreach candidate {2 3 4 6 8 12 16} {
                if {$candidate <= $size || [$db findMaster ${family}_$candidate] eq "NULL"} continue
                set choice $candidate
                if {$candidate >= $goal} break
            }
        }
        if {$choice eq ""} {
            # A register, a macro or a cell with no larger size takes a buffer beside the pin that drives the net
            dict unset done [$inst getName]
            puts $out [list eco_drive_buffer [$inst getName] [[$output getMTerm] getName]]
            puts "Size up: $key ($name) has no larger size; a buffer beside it will drive its net"
            incr buffered
            continue
        }
        puts $out [list eco_size_up [$inst getName] ${family}_$choice]
        puts [format "Size up: %s from %s to %s_%d (drive wanted %.2f times)" [$inst getName] $name $family $choice [dict get $wanted $key]]
        incr resized
    }
    close $out
    puts "Sized up on the extracted routes: $resized drivers, $buffered to buffer, written to $script"
    return [expr {$resized + $buffered}]
}

# Size up the cells of the worst setup paths, timed on the extracted routes
# The repair's own setup passes time every net that they touch on its global-route estimate, about 1.7 times the
# extraction on short nets (flow/layer_rc.tcl), so a size-up there looks worth less than it is: trial12fe7's round
# took lane 3's interp_request_denominator[23] only from -0.09 to -0.05 ns, through a carry chain of 1x NAND
# gates that sign-off read at -0.108 ns on trial12fe6. Here the parasitics are the ones read from the extraction,
# and a size-up keeps its nets' wires, so each trial is timed on the routes. For the worst endpoint under the
# margin that is not yet left, every logic cell on its path takes, in turn, its next larger size of the same
# function, through the timer (an odb master swap here stopped the session); the trial that gains the endpoint
# the most slack stays, if it gains at least 1 ps and neither lowers the design's worst slack below where it
# was nor its total negative slack. An endpoint that no trial improves is left. At most max_moves cells change
# and max_trials trials run, so that the pass repeats exactly. Registers, macros, pads, clock cells, delay
# cells and fixed cells keep their size. On trial12fe6 with so19's slow extraction (func mode) two size-ups took
# -0.108 ns to +0.011 ns, and six to +0.041 ns.
proc size_setup_paths {margin max_moves max_trials} {
    set db [ord::get_db]
    set moves 0
    set trials 0
    set left [dict create]
    while {$moves < $max_moves && $trials < $max_trials} {
        set worst_end ""
        foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin -sort_by_slack] {
            if {![dict exists $left [get_full_name [$path_end pin]]]} {
                set worst_end $path_end
                break
            }
        }
        if {$worst_end eq ""} break
        # The path's objects are not used once a trial has changed the timing
        set end_object [$worst_end pin]
        set end_pin [get_full_name $end_object]
        set end_slack [expr {[$worst_end slack] * 1e9}]
        set cells {}
        foreach pin [[$worst_end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq "" || [dict exists $cells [$inst getName]]} continue
            set master [$inst getMaster]
            set name [$master getName]
            if {![$master isCore] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
            if {[string match clk* [$inst getName]] || [regexp {^sg13g2_(dlygate|lgcp|slgcp|sighold|antenna|tie)} $name]} continue
            if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size]} continue
            set larger ""
            foreach candidate {2 3 4 6 8 12 16} {
                if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
                    set larger ${family}_$candidate
                    break
                }
            }
            if {$larger ne ""} {
                dict set cells [$inst getName] [list [$pin instance] $name $larger]
            }
        }
        set start_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
        set start_total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
        set best ""
        set best_gain 0.001
        dict for {name entry} $cells {
            lassign $entry instance old larger
            sta::replace_cell_cmd $instance [lindex [get_lib_cells */$larger] 0]
            set gain [expr {[get_property $end_object slack_max] * 1.0 - $end_slack}]
            set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
            set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
            sta::replace_cell_cmd $instance [lindex [get_lib_cells */$old] 0]
            incr trials
            if {$gain > $best_gain && $worst >= min($start_worst, $end_slack + $gain) - 0.0005 && $total >= $start_total - 0.0005} {
                set best $name
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            dict set left $end_pin 1
            puts [format "Setup sizing: no size-up gains at %s (%.3f ns)" $end_pin $end_slack]
            continue
        }
        lassign [dict get $cells $best] instance old larger
        sta::replace_cell_cmd $instance [lindex [get_lib_cells */$larger] 0]
        puts [format "Setup sizing: %s from %s to %s, %s from %.3f to %.3f ns" $best $old $larger $end_pin $end_slack \
            [expr {$end_slack + $best_gain}]]
        incr moves
    }
    puts [format "Setup sizing on the extraction: %d cells sized up in %d trials, worst slack %.3f ns, total %.3f ns, %d endpoints left" \
        $moves $trials [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [dict size $left]]
    return $moves
}

# Size up the clock buffers whose register clock pins have slow edges, timed on the extracted routes
# Sign-off holds the clock slew at every register clock pin to 150 ps at the typical corner, which no repair of
# the flow watches: repair_design works to the Liberty limits, and the rounds leave the clock cells alone. On
# run14e1's extraction (so25) a slew at the slow corner was 1.50 to 1.71 times the typical one at every clock
# pin over 100 ps there, and the 12 pins over 150 ps typical (206 to 252 ps) read 351 to 420 ps slow; the
# limit here is 0.2 ns at the slow corner, about 120 ps typical, given in ns, the timer's unit here. Each pass sizes the buffer that drives a pin
# over the limit to its next size; one already at sg13g2_buf_16 passes the step to the buffer that drives it.
# A clock gate or any other driver is left and reported. Returns the names of the cells sized, with their masters.
proc size_clock_drivers {limit passes} {
    set block [ord::get_db_block]
    set sized [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set wanted [dict create]
        set over 0
        foreach pin [get_pins -hierarchical */CLK] {
            if {![get_property $pin is_register_clock]} continue
            set edge [get_property $pin slew_max]
            if {$edge eq "" || ![string is double -strict $edge] || $edge <= $limit} continue
            incr over
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            # Walk up past buffers that are already as large as they come
            while {$driver ne "NULL"} {
                set inst [$driver getInst]
                set name [[$inst getMaster] getName]
                if {![regexp {^sg13g2_buf_([0-9]+)$} $name -> size]} {
                    puts "Clock slew: [get_full_name $pin] at [format %.3f $edge] ns is driven by [$inst getName] ($name), left"
                    set driver NULL
                    break
                }
                if {$size < 16} break
                set input [[$inst findITerm A] getNet]
                set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
            }
            if {$driver eq "NULL"} continue
            dict set wanted [[$driver getInst] getName] $edge
        }
        puts "Clock slew pass $pass: $over register clock pins over [format %.3f $limit] ns, [dict size $wanted] buffers to size"
        if {[dict size $wanted] == 0} break
        dict for {name edge} $wanted {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            regexp {^sg13g2_buf_([0-9]+)$} $master -> size
            set larger [dict get {1 2 2 4 4 8 8 16} $size]
            set cell [get_cells -of_objects [get_pins "$name/X"]]
            sta::replace_cell_cmd $cell [lindex [get_lib_cells */sg13g2_buf_$larger] 0]
            puts [format "Clock slew: %s from %s to sg13g2_buf_%d (worst sink %.3f ns)" $name $master $larger $edge]
            dict set sized $name sg13g2_buf_$larger
        }
    }
    return $sized
}

# Size up the clock buffers ahead of the latest registers, timed on the extracted routes
# The project's clock-skew check holds the clk insertion delay at every register to 4.35 ns at the slow corner. On
# run14e1's extraction (so25) only the clones of lane 2's state FIFO entry gates stood over it (4.42 to 4.57 ns),
# behind a sg13g2_buf_8 of the tree's seventh level with a 0.23 ns edge and a sg13g2_buf_4 leaf 0.54 ns later;
# those two, at their next sizes, took the latest register to 4.40 ns. For the latest register clock pin over
# the limit (in ns, the timer's unit), each tree buffer on its clock path takes, in turn, its next size through
# the timer; the trial that makes that pin the earliest stays, if it gains at least 5 ps and makes no register
# later than the latest was. Clock gates are passed through, not sized, and so is a buffer with more than
# max_registers registers below it, whose size-up would move a large part of the tree against the rest: on run14e1
# the trials took clkbuf_0_clk_root, ahead of half the die. At most max_moves buffers change, so that the pass
# repeats exactly. Returns the names of the cells sized, with their masters.
proc registers_below {inst limit} {
    set count 0
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue] && $count <= $limit} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne "sg13g2_slgcp_1"} {
                incr count
            } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
                lappend queue [[$sink findITerm X] getNet]
            } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
                lappend queue [[$sink findITerm GCLK] getNet]
            }
        }
    }
    return $count
}
proc size_late_clock_paths {limit max_moves {max_registers 400}} {
    set block [ord::get_db_block]
    set sized [dict create]
    set clock_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
    }
    set moves 0
    set left [dict create]
    while {$moves < $max_moves} {
        # The latest register clock pin that no trial has failed at
        set latest ""
        set latest_arrival -1e30
        set overall -1e30
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
            set overall [expr {max($overall, $arrival)}]
            if {$arrival > $latest_arrival && ![dict exists $left [get_full_name $pin]]} {
                set latest $pin
                set latest_arrival $arrival
            }
        }
        if {$latest eq "" || $latest_arrival <= $limit} break
        # The tree buffers from the register up to the clock's root, through clock gates
        set candidates {}
        set net [[sta::sta_to_db_pin $latest] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
                if {$size < 16 && [registers_below $inst $max_registers] <= $max_registers} {
                    lappend candidates [list [$inst getName] $master sg13g2_buf_[dict get {1 2 2 4 4 8 8 16} $size]]
                }
                set net [[$inst findITerm A] getNet]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                set net [[$inst findITerm CLK] getNet]
            } else {
                break
            }
        }
        set best ""
        set best_gain 0.005
        foreach candidate $candidates {
            lassign $candidate name old larger
            set cell [get_cells -of_objects [get_pins "$name/X"]]
            sta::replace_cell_cmd $cell [lindex [get_lib_cells */$larger] 0]
            set gain [expr {$latest_arrival - [get_property $latest arrival_max_rise]}]
            set later 0
            if {$gain > $best_gain} {
                foreach pin $clock_pins {
                    set arrival [get_property $pin arrival_max_rise]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $overall + 0.0005} {
                        set later 1
                        break
                    }
                }
            }
            sta::replace_cell_cmd $cell [lindex [get_lib_cells */$old] 0]
            if {$gain > $best_gain && !$later} {
                set best $candidate
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            dict set left [get_full_name $latest] 1
            puts [format "Clock insertion: no size-up gains at %s (%.3f ns)" [get_full_name $latest] $latest_arrival]
            continue
        }
        lassign $best name old larger
        sta::replace_cell_cmd [get_cells -of_objects [get_pins "$name/X"]] [lindex [get_lib_cells */$larger] 0]
        dict set sized $name $larger
        puts [format "Clock insertion: %s from %s to %s, %s from %.3f to %.3f ns" $name $old $larger \
            [get_full_name $latest] $latest_arrival [expr {$latest_arrival - $best_gain}]]
        incr moves
    }
    puts "Clock insertion: $moves buffers sized up, [dict size $left] registers left over [format %.3f $limit] ns"
    return $sized
}
