# Roskilde-NSC repair on the routed database

source flow/setup.tcl
open_stage $build_dir/8_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build_dir/reports

# Take the ring's rail connections out of the signal pads
# The core ring runs 8 um inside the signal pads on the west side, and one of its via stacks to a row rail met a
# pad's own supply metal on Metal3 (a VDD to VSS short at 312.16, 408.24 um). The rails keep their connections
# to the straps across the core. Vias up to TopMetal2 stay, since they join the ring to the pads' supply pins:
# taking them out too cut 20 of those joins off in run6e.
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

# Time the extracted routes
# The global-route estimate missed long nets by up to half: the first sign-off run found 231 drivers over
# 300 fF that the flow had passed. Repair therefore works on the routes' own extraction, with the wire
# capacitance 12% higher at the slow corner and 12% lower at the fast one, as sign-off extracts them.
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
extract_routes $build_dir/8_eco_before.spef
puts "Before repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_before_electrical.rpt

# Note each cell's place and size
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Take out the filler for the new cells
remove_fillers

# Repair slew, load and fanout, then setup, then hold
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 -verbose
repair_timing -hold -hold_margin 0.03 -max_utilization 75 -verbose

# Split clock buffers over the fanout limit
# The tree builder left some subtree roots with 16 registers, against the Liberty limit of 8. A copy of the
# buffer beside it takes the half of the sinks on its right, so the level and the insertion delay stay as they were.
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
connect_supplies

# Legalize only new and resized cells
set moved_status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    dict set moved_status $name 1
}
detailed_placement
foreach name [dict keys $moved_status] {
    [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# Route every signal net again
# Routing only the changed nets kept the other wires, but the router could not read its own wires back into
# off-track SRAM and pad pins in a new session (DRT-1010), and with those nets unrouted too its first pass
# grew past a million violations. A fresh route on the repaired placement avoids both.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "Nets unrouted: $unrouted"
write_db $build_dir/8_eco_placed.odb

# Route globally as the routing stage does
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_report_file $build_dir/reports/8_eco_congestion.rpt -congestion_iterations 50
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

# Route in detail
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
connect_supplies
write_db $build_dir/8_eco.odb

# Repair the antennas that the new routes left
if {[check_antennas -report_file $build_dir/reports/8_eco_antenna_1.rpt]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    connect_supplies
    detailed_route -output_drc $build_dir/reports/8_eco_drc_1.rpt -droute_end_iter 64 -verbose 1
    write_db $build_dir/8_eco.odb
}
check_antennas -report_file $build_dir/reports/8_eco_antenna.rpt
if {![design_is_routed]} {
    error "The design has unrouted nets"
}

# Report the repaired routes
extract_routes $build_dir/8_eco_after.spef
puts "After repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_after_electrical.rpt
puts "Repaired routes written"
