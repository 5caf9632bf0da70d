# Roskilde-NSC placement

source flow/setup.tcl
open_stage $build_dir/4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place globally
# Judging congestion by global routes (-routability_use_grt, with global routing's layer shares) was tried on
# run11 and dropped: its second timing-driven update crashed the tool once the global router had run (signal 8 in
# the detailed placer), taken ahead of the routability phase it never ran, the placement reached -1.38 ns against
# -0.08 ns here with 454 repair buffers in chains of up to 38, and global routing then stopped on congestion
# (GRT-0232).
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Find a net at a pad's core-side pin
proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        error "Pad $pad is missing"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "Pad $pad has no net on $pin"
    }
    return $net
}

# Find the core's scan output nets
# The core ties scan_out[3:0] low behind the output mux, and the chains take those nets over.
set scan_out_nets {}
for {set chain 0} {$chain < 4} {incr chain} {
    set found {}
    foreach net [$block getNets] {
        if {[regexp "(^|\[./\])scan_out\\\\?\\\[$chain\\\\?\\\]$" [$net getName]]} {
            lappend found $net
        }
    }
    if {[llength $found] != 1} {
        error "Expected one scan_out\[$chain\] net in the core, found [llength $found]"
    }
    lappend scan_out_nets [lindex $found 0]
}

# Collect the scan flops with their locations
set scan_enable [pad_net u_pad_scan_en p2c]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flop_count [llength $flops]
if {$flop_count < 4} {
    error "Only $flop_count scan flops to stitch"
}

# Order the flops along a serpentine of 40 um strips
set strip_height 40.0
set ordered {}
foreach flop $flops {
    lassign $flop inst x y
    set strip [expr {int($y / $strip_height)}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend ordered [list $strip $key $inst]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set ordered [lmap entry $ordered {lindex $entry 2}]

# Tell whether combinational logic drives a pin, looking through buffers
# A chain must not end on a synchronizer's first stage, whose D comes straight from a flop, a tie or a pad.
proc driven_by_logic {input} {
    set net [$input getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master findMTerm CLK] ne "NULL" || [string match sg13g2_tie* $name] || [$master isPad]} {
            return 0
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
            return [driven_by_logic [[$iterm getInst] findITerm A]]
        }
        return 1
    }
    return 0
}

# Connect a pin to a net, leaving any earlier net
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Remove a tie or buffer that drives nothing, and the tie behind it
proc remove_if_unused {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf)} $name]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![$iterm isOutputSignal]} {
            lappend inputs $net
        } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            return
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                remove_if_unused $driver
            }
        }
    }
}

# Put each chain's first and last flop beside its pads
# Cut from the serpentine alone, only chain 0 began near its scan input: chains 1 to 3 began where the chain
# before them ended, deep in the core, and ended as far from their scan outputs. In run10 the scan inputs'
# wires and hold buffers then took a chain head's scan path in func mode to -0.87 ns after the tree, and the
# shift port registers lay spread over the die. Each chain's first flop is now the ungated flop nearest its
# in_data pad (west side) and its last the logic-fed flop nearest its out_data pad (south side), so that the
# registers of the shift ports stand beside their pads and take leaves there; the serpentine runs between them.
# A buffer beside the flop ahead of each jump drives the scan link to the far flop, so that the wire of the jump
# does not load the functional net of that flop's Q.
proc pad_centre {pad} {
    set box [[[ord::get_db_block] findInst $pad] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc gated_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}
proc nearest_flop {flops taken pad test} {
    lassign [pad_centre $pad] px py
    set best ""
    set best_distance 1e18
    foreach flop $flops {
        lassign $flop inst x y
        if {[dict exists $taken [$inst getName]]} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance >= $best_distance || ![$test $inst]} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "No flop for a chain end beside $pad"
    }
    puts [format "Scan flop beside %s: %s, %.0f um away" $pad [$best getName] $best_distance]
    return $best
}
proc ungated_flop {inst} {
    return [expr {![gated_clock $inst]}]
}
proc logic_fed_flop {inst} {
    return [driven_by_logic [$inst findITerm D]]
}
set taken [dict create]
set heads {}
set ends {}
for {set chain 0} {$chain < 4} {incr chain} {
    set head [nearest_flop $flops $taken u_pad_in_data_$chain ungated_flop]
    dict set taken [$head getName] 1
    lappend heads $head
}
for {set chain 0} {$chain < 4} {incr chain} {
    set end [nearest_flop $flops $taken u_pad_out_data_$chain logic_fed_flop]
    dict set taken [$end getName] 1
    lappend ends $end
}
set rest {}
foreach inst $ordered {
    if {![dict exists $taken [$inst getName]]} {
        lappend rest $inst
    }
}
set ordered $rest

# Drive a scan link to a far flop through a buffer beside the flop ahead of it
proc link_buffer {from net index} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master "scan_link_buffer_$index"]
    lassign [$from getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set link [odb::dbNet_create $block "scan_link_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $link
    return $link
}

# Stitch four balanced chains
set buffer_master [$db findMaster sg13g2_buf_2]
set start 0
for {set chain 0} {$chain < 4} {incr chain} {
    set length [expr {$flop_count / 4 + ($chain < $flop_count % 4)}]
    set middle [lrange $ordered $start [expr {$start + $length - 3}]]
    incr start [expr {$length - 2}]
    set ending [lindex $ends $chain]
    set members [list [lindex $heads $chain] {*}$middle $ending]

    # Link scan data from the chain's pad through every flop
    set previous [pad_net u_pad_in_data_$chain p2c]
    set index 0
    foreach inst $members {
        if {$index == 1 || $index == [llength $members] - 1} {
            set previous [link_buffer [lindex $members [expr {$index - 1}]] $previous [expr {2 * $chain + ($index > 1)}]]
        }
        attach [$inst findITerm SCE] $scan_enable
        attach [$inst findITerm SCD] $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
        incr index
    }

    # Drive the core's scan output from the last flop
    set scan_out [lindex $scan_out_nets $chain]
    $scan_out setDoNotTouch 0
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unused $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [$ending getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    puts "Chain $chain: $length flops, ending on [$ending getName]"
}
connect_supplies

# Give every tied pin its own tie cell beside it
# Synthesis ties the reset pins of flops without a reset to one tiehi cell, which then drives thousands of pins.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_reaching repair_design

# Repair setup on the placed wires
# The placer's own repair leaves weak drivers on long nets, such as the integrator's state FIFO read select.
repair_reaching repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10

# Place in detail, and take out the repair's series chains (see remove_rebuffer_chains in flow/setup.tcl)
legalize_placement
optimize_mirroring
remove_rebuffer_chains 100
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/5_place.odb
puts "Placement written"
