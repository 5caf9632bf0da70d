# Roskilde-NSC stage setup

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(BUILD_DIR)
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# Read the slow and fast views
# A session that times one corner alone sets FLOW_CORNERS to it (see flow/eco_hold.tcl).
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$flow_corners
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach corner $flow_corners {
    lassign [dict get $corner_views $corner] cells pads macros
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $platform_dir/lib/$pads.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${master}_$macros.lib
    }
}

# Open a stage's input, with the implementation constraints unless a session names a mode's own
proc open_stage {database {constraints constraints/flow.sdc}} {
    global platform_dir
    puts "Reading $database"
    read_db $database

    # Keep repair off pads, clock gates and cells that the kit bars
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

    # Leave a site beside every cell for pin access
    # Every cell pin is on Metal1 and is reached by a via to Metal2 (the router found no planar access point). In
    # run9, abutting cells' Metal2 stubs were the last violations of detailed routing: after 12 iterations, 432
    # of 482 were Metal2 spacing and shorts, and each late iteration took longer than the one before.
    set_placement_padding -global -left 1 -right 1

    read_sdc $constraints
    source $platform_dir/setRC.tcl
    # The design's own wire values, fitted to its extraction, over the platform's (see flow/layer_rc.tcl)
    source flow/layer_rc.tcl
}

# Connect every supply pin
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

    # Lift dont-touch for the connection, since global_connect passes over such cells (run13's SPI clear delay
    # cell kept unconnected supply pins, and sign-off's drop analysis stopped on it)
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# Route signals and clocks on Metal2 to Metal5, holding back part of each layer for pin access
# Metal1 carries the cell pins and rails only. With 0.65 and 0.5 held back on Metal2 and Metal3, the global router
# was still removing overflow after 25 minutes; with 0.4 and 0.3 it ended in a minute with none and 40% of Metal3
# used. Placement judges its congestion with the same shares (flow/place.tcl), and the repair rounds route their
# changed nets with them, so that the new guides leave room for pin access as the first routes did.
# In a repair session, set them only once the global router holds routes: it then watches the netlist, and a
# repair's pin swap crashed in its dirty-net update when it held none (segmentation fault on the kit's small
# example).
proc set_layer_adjustments {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
}

# Legalize the placement, reaching out of the reserved corner
# The repair can put a buffer on a long wire at a point inside the reserved northeast cell, which has no rows; the
# detailed placer's default reach (500 sites across, 100 rows up or down) could not take one out of it (DPL-0036 on
# wire60029 after the global-route repair of run12's first try). The reach here, in um, is over half the corner's
# width (555 um) and height (624 um); a cell that legalizes nearer lands where it did before.
proc legalize_placement {} {
    detailed_placement -max_displacement {600 700}
}

# Move each placed core cell that stands on no row to the nearest point of a row
# Returns the number of cells moved, and prints each with its place before and after.
proc move_stranded_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set intervals [dict create]
    set row_list {}
    set pitch 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend intervals [$box yMin] [list [$box xMin] [$box xMax]]
        lappend row_list [list [$box yMin] [$box xMin] [$box xMax]]
        set pitch [expr {[$box yMax] - [$box yMin]}]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set width [$box getDX]
        # A cell stands on a row if the row under its lower edge holds its width
        set found 0
        foreach row_y [list [expr {$y - ($y % $pitch)}] [expr {$y - ($y % $pitch) + $pitch}]] {
            if {![dict exists $intervals $row_y]} continue
            foreach span [dict get $intervals $row_y] {
                lassign $span x0 x1
                if {$x >= $x0 - $width && $x <= $x1} {
                    set found 1
                }
            }
        }
        if {$found} continue
        set best {}
        set best_distance Inf
        foreach row $row_list {
            lassign $row row_y x0 x1
            set new_x [expr {min(max($x, $x0), $x1 - $width)}]
            set distance [expr {abs($new_x - $x) + abs($row_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $new_x $row_y]
            }
        }
        lassign $best new_x new_y
        $inst setLocation $new_x $new_y
        puts [format "Cell %s moved from %.1f %.1f, on no row, to %.1f %.1f" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
        incr moved
    }
    return $moved
}

# Run a repair, legalizing the cells that its own legalization could not place
# A repair legalizes each new buffer itself with the detailed placer's default reach, and stopped (DPL-0036)
# at a buffer that it had put where no row reached (run12's placement, after global routing: the wider reach
# alone did not place it). Such a cell is moved to the nearest point of a row, the wider legalization places it,
# and the repair runs again from where the design now stands.
proc repair_reaching {args} {
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        if {![catch {uplevel 1 $args} message]} {
            return
        }
        if {![string match "*DPL-0036*" $message]} {
            error $message
        }
        puts "[lindex $args 0] stopped at a cell that it could not legalize ($message); moving cells on no row"
        if {[move_stranded_cells] == 0} {
            error "[lindex $args 0] stopped with $message, and every cell stands on a row"
        }
        legalize_placement
    }
    error "[lindex $args 0] still stopped at cells that it could not legalize after 5 attempts"
}

# Take out series chains of the setup repair's buffers
# repair_timing strings rebuffer cells in series at one point, where it times their short nets as nearly free;
# legalized, they stand tens of um apart, and on trial12fe3 a chain of 35 sg13g2_buf_1 added 5 ns to lane 3's
# engine path (issue_owner[1] into operand_b_q[3], -0.97 ns at sign-off). On run14's placement 173 of the
# repair's 259 rebuffer cells stood in such chains, and taking them out took its legalized slack from -1.07 to
# -0.39 ns. A rebuffer cell goes when it is in
# series (its input net has no other load and its output net has one load and no port), and its driver and load
# stand within max_span um, so that it repeats no long wire. The chain's first cell stays. This runs after the
# placement's repair (flow/place.tcl), and on the routed database at a repair round's start, ahead of its
# extraction, and again once the round's changes are applied, ahead of its global route (flow/eco.tcl), never in
# a session that has routed globally, where remove_buffers crashed in the global router's removeNet
# (trial12fe3); each net that a removal joins loses its wires, and the round routes it with its changes.
proc remove_rebuffer_chains {max_span} {
    set block [ord::get_db_block]
    set span [expr {$max_span * [$block getDbUnitsPerMicron]}]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        if {[$input getITermCount] != 2 || [llength [$input getBTerms]] > 0} continue
        if {[$output getITermCount] != 2 || [llength [$output getBTerms]] > 0} continue
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} continue
        set load {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                set load $iterm
            }
        }
        lassign [$driver getAvgXY] ok dx dy
        lassign [$load getAvgXY] ok lx ly
        if {abs($dx - $lx) + abs($dy - $ly) > $span} continue
        lappend names [$inst getName]
    }
    # remove_buffers with no name strips every buffer, the clock tree's too
    if {[llength $names] == 0} {
        puts "Rebuffer chains: none"
        return 0
    }
    # The load that each chain ends on, whose net keeps the chain's first cell as its driver
    set removing [dict create]
    foreach name $names {
        dict set removing $name 1
    }
    set loads {}
    foreach name $names {
        foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && ![dict exists $removing [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
    }
    remove_buffers {*}$names
    set unrouted 0
    foreach iterm $loads {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "Rebuffer chains: [llength $names] series cells removed, $unrouted joined nets unrouted"
    return [llength $names]
}
