# Roskilde-NSC repair on the routed database

# A stage of its own, so that a repair can be run again on the routed database without routing it again. The
# router cannot read back its own wires into off-track pins of ports, pads and SRAMs (DRT-1010), which stopped
# run8's repair stage, so each round unroutes those nets before it routes in detail, and routes only them and
# the nets that the repair changes.
source flow/setup.tcl
open_stage $build_dir/8_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build_dir/reports

# Hold back the same share of each layer as the global routing stage, so that the changed nets' guides leave room
# for pin access as the first routes did.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Take the ring's rail connections out of the signal pads
# Vias up to TopMetal2 stay, since they join the ring to the pads' supply pins.
set pads {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_IOPad(In|Out|InOut)} [[$inst getMaster] getName]]} {
        lappend pads [$inst getBBox]
    }
}
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getTopLayer] getName] in {TopMetal2}} continue
            foreach pad $pads {
                if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "Supply vias taken out of signal pads: $removed"

# Extract the routes
# Repair works on the routes' own extraction, with the wire capacitance 12% higher at the slow corner and 12%
# lower at the fast one, as sign-off extracts them.
define_process_corner -ext_model_index 0 X
proc extract_routes {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set corner_spef [file rootname $spef]_$corner.spef
        exec sed -e "s/^\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $corner_spef
        read_spef -corner $corner $corner_spef
    }
}

# Give a net's pins as one sorted string
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [join [lsort $pins] " "]
}

# Tell whether a net carries routed signals
proc routed_signal {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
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

# Split clock buffers over the fanout limit
# A copy of the buffer beside it takes the half of the sinks on its right, so the level and the insertion delay
# stay as they were.
proc split_clock_buffers {} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![regexp {^sg13g2_buf_} [$master getName]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $iterm]
        }
        if {[llength $sinks] <= 8} continue
        set sinks [lsort -integer -index 0 $sinks]
        set copy [odb::dbInst_create $block $master "[$inst getName]_split"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split"]
        $copy_net setSigType CLOCK
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        foreach sink [lrange $sinks [expr {[llength $sinks] / 2}] end] {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr split
    }
    puts "Clock buffers split: $split"
}

# Route in detail, unrouting the nets of pins that lost their access
# On a routed database the router can stop with DRT-1231 at a pin of a net that the repair did not touch, whose
# access a new or moved neighbour took. That net's wires are destroyed and the router runs again.
proc route_in_detail {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        if {[regexp {non-orthogonal wire .* on net (\S+)} $message -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                error "The router names net $name, which has no wires to take out: $message"
            }
            puts "Attempt $attempt: net $name has a wire that the router cannot read, unrouted"
            odb::dbWire_destroy [$net getWire]
            continue
        }
        if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error $message
        }
        set split [string last "/" $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} [string range $pin 0 [expr {$split - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "The router names pin $pin, whose cell is not in the database: $message"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "The router names pin $pin, whose net has no wires to take out: $message"
        }
        puts "Attempt $attempt: pin $pin has no access point, net [$net getName] unrouted"
        odb::dbWire_destroy [$net getWire]
    }
    error "The router found pins without access after 6 attempts"
}

# Route the antennas that the new routes left
proc repair_route_antennas {label} {
    global build_dir
    for {set pass 1} {$pass <= 2} {incr pass} {
        if {![check_antennas -report_file $build_dir/reports/${label}_antenna_$pass.rpt]} {
            return
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_placement
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        connect_supplies
        route_in_detail $build_dir/reports/${label}_drc_antenna_$pass.rpt
    }
    check_antennas -report_file $build_dir/reports/${label}_antenna.rpt
}

# Repair one round on the extracted routes and route the changed nets
proc repair_round {round} {
    global build_dir
    set block [ord::get_db_block]

    # Route every net globally, then read the extracted routes over the estimates
    # Opened from a routed database, the global router holds no routes, and an incremental start left the repair's
    # buffering without routes to build its trees from (RSZ-0075, then RSZ-0074 on the kit's small example). Nets
    # that the repair changes are estimated from their new global routes; every other net keeps its extraction.
    remove_fillers
    global_route -congestion_iterations 50 -critical_nets_percentage 0
    estimate_parasitics -global_routing
    extract_routes $build_dir/8_eco_${round}.spef
    report_repair "Round $round before repair" $build_dir/reports/8_eco_${round}_electrical_before.rpt

    # Note each cell's place and size and each net's pins
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[routed_signal $net]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    # Repair slew, load and fanout with a margin for the new routes, then setup, then hold
    # The flow holds test_mode low by case analysis, and repair skips a constant net, which left 6.3 ns edges on
    # the test multiplexers' selects. The case is lifted for this repair only.
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -verbose
    repair_timing -hold -hold_margin 0.05 -max_utilization 75 -verbose
    split_clock_buffers
    connect_supplies

    # Legalize only new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Unroute every net whose pins changed or whose cells moved or changed size
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [routed_signal $net]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {![routed_signal $net]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    set unrouted 0
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "Round $round: [dict size $changed] nets changed, $unrouted of them unrouted"
    global_route -end_incremental -congestion_report_file $build_dir/reports/8_eco_${round}_congestion.rpt

    # Unroute the nets of ports, pads and SRAMs
    # The router cannot read back its own wires into these off-track pins (DRT-1010, non-orthogonal wire), so
    # their nets are routed again.
    set offtrack 0
    foreach net [$block getNets] {
        if {![routed_signal $net] || [$net getWire] eq "NULL"} continue
        set found [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isCore]} {
                set found 1
                break
            }
        }
        if {$found} {
            odb::dbWire_destroy [$net getWire]
            incr offtrack
        }
    }
    puts "Round $round: $offtrack nets of ports, pads and SRAMs unrouted"

    # Route the changed nets in detail
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    connect_supplies
    route_in_detail $build_dir/reports/8_eco_${round}_drc.rpt
    repair_route_antennas 8_eco_$round
    connect_supplies
    if {![design_is_routed]} {
        error "Round $round left unrouted nets"
    }
}

# Repair in up to two rounds
# The second round repairs what the first round's new routes changed, and runs only when they left a slew, load,
# fanout, setup or hold miss, since each round routes the whole die again in detail.
repair_round 1
write_db $build_dir/8_eco.odb
extract_routes $build_dir/8_eco_1_after.spef
if {[report_repair "After round 1" $build_dir/reports/8_eco_1_electrical_after.rpt]} {
    repair_round 2
    write_db $build_dir/8_eco.odb
    extract_routes $build_dir/8_eco_after.spef
    report_repair "After round 2" $build_dir/reports/8_eco_after_electrical.rpt
} else {
    puts "Round 1 left no miss: round 2 not run"
}
puts "Repaired routes written"
