# Roskilde-NSC clock skew and insertion delay

set failures {}
set figures {}
set period 10.0

# Hold SRAM clock pins to the sign-off bar for port registers, the larger of 2% of the period and 300 ps
set sram_target [expr {max(0.02 * $period, 0.300)}]

# Hold launch and capture registers within a lane or the shared cell to the same bar
set pair_target $sram_target

# Bound the clk insertion delay at every register, from the tree's levels across the L
set insertion_limit 4.35

# Search this many setup and this many hold paths to each endpoint for launch and capture pairs
set paths_per_endpoint 4

# Print one row of a table
proc row {format args} {
    puts [format "  $format" {*}$args]
}

# Give the late rising clock arrival at a pin, or an empty string if the timer has none
proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Give min, mean and max of a list of numbers
proc spread {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Find a register's own clock pin
proc register_clock_pin {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

# Escape a hierarchical name for get_pins
proc pin_pattern {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Give the cell of the L that a register belongs to: lane0 to lane3, shared for the rest of the core, or top
proc register_grid_cell {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_core\.g_lane\[([0-3])\]\.u_lane\.} $name -> lane]} {
        return lane$lane
    }
    if {[string match u_core.* $name]} {
        return shared
    }
    return top
}

if {[catch {

    # Pick the corner and the database
    set corner slow
    if {[info exists ::env(CLOCK_SKEW_CORNER)]} {
        set corner $::env(CLOCK_SKEW_CORNER)
    }
    set database build/roskilde_nsc/9_final.odb
    if {[info exists ::env(CLOCK_SKEW_DATABASE)]} {
        set database $::env(CLOCK_SKEW_DATABASE)
    }
    set parasitics [file join [file dirname $database] roskilde_nsc.spef]
    set parasitics_given [expr {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""}]
    if {$parasitics_given} {
        set parasitics $::env(CLOCK_SKEW_SPEF)
    }
    puts "clock_skew: corner $corner, database $database"
    if {![file exists $database]} {
        error "database $database is missing"
    }

    # Read the corner's Liberty only
    # A session with two corners gives the forwarded clock the latency of the wrong corner, so every corner runs alone.
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    switch -- $corner {
        slow {
            set cell_view slow_1p08V_125C
            set pad_view slow_1p08V_3p0V_125C
            set sram_view slow_1p08V_125C
        }
        typical {
            set cell_view typ_1p20V_25C
            set pad_view typ_1p2V_3p3V_25C
            set sram_view typ_1p20V_25C
        }
        fast {
            set cell_view fast_1p32V_m40C
            set pad_view fast_1p32V_3p6V_m40C
            set sram_view fast_1p32V_m55C
        }
        default {
            error "corner $corner is not slow, typical or fast"
        }
    }
    set sram_masters {
        RM_IHPSG13_1P_256x64_c2_bm_bist
        RM_IHPSG13_2P_1024x32_c2_bm_bist
        RM_IHPSG13_1P_1024x64_c2_bm_bist
    }
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_$pad_view.lib
    foreach master $sram_masters {
        read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_view.lib
    }

    # Read the design and the functional constraints
    read_db $database
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Take sign-off's own extraction of this corner when given its folder
    if {[file isdirectory $parasitics]} {
        set parasitics [file join $parasitics $cell_view.spef]
    }
    if {[file exists $parasitics]} {
        puts "clock_skew: parasitics: extracted, from $parasitics"
        read_spef $parasitics
    } elseif {$parasitics_given} {
        error "parasitics file $parasitics is missing"
    } else {
        puts "clock_skew: parasitics: estimated from placement with the platform's RC at every corner, because $parasitics does not exist"
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    puts "clock_skew: arrivals are late and rising, from the clk port, with the constraints' 5% derates"

    # Count the clock tree buffers
    set block [ord::get_db_block]
    set tree_cells 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr tree_cells
        }
    }
    puts "clock_skew: $tree_cells clock tree buffers and loads (clkbuf_*, clkload*)"
    if {!$tree_cells} {
        puts "clock_skew: note: the database has no clock tree yet, so the figures are those of unbuffered clock nets"
    }

    # Measure each clock's insertion delay at its registers
    puts ""
    puts "Insertion delay at register clock pins, SRAMs aside (ns)"
    row "%-8s %9s %8s %8s %8s %8s" clock registers min mean max skew
    set grid_cell_arrivals {}
    foreach clock {clk in_clk spi_sck} {
        set arrivals {}
        set unread 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} {
                incr unread
                continue
            }
            lappend arrivals $arrival
            if {$clock eq "clk"} {
                set pin_name [get_full_name $pin]
                set clk_register($pin_name) $arrival
                dict lappend grid_cell_arrivals [register_grid_cell $pin_name] $arrival
            }
        }
        if {$unread} {
            lappend failures "$unread register clock pins of $clock have no arrival"
        }
        if {![llength $arrivals]} {
            lappend failures "$clock reaches no register"
            continue
        }
        lassign [spread $arrivals] low mean high
        set clock_mean($clock) $mean
        row "%-8s %9d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]
        lappend figures ${clock}_insertion_ns [format %.3f $mean] ${clock}_skew_ns [format %.3f [expr {$high - $low}]]
    }
    if {![info exists clock_mean(clk)]} {
        error "clk reaches no register"
    }

    # Break the clk insertion delay down by cell
    # Global skew is shown but not judged, because registers that share no timed path need no common edge.
    puts ""
    puts [format "clk insertion delay and global skew by cell, SRAMs aside (ns), insertion at most %.2f ns" \
        $insertion_limit]
    row "%-8s %9s %8s %8s %8s %8s  %s" cell registers min mean max skew verdict
    set grid_cells {lane0 lane1 lane2 lane3 shared}
    set all_arrivals {}
    foreach grid_cell [concat $grid_cells top] {
        if {[dict exists $grid_cell_arrivals $grid_cell]} {
            lappend all_arrivals {*}[dict get $grid_cell_arrivals $grid_cell]
        }
    }
    dict set grid_cell_arrivals all $all_arrivals
    foreach grid_cell [concat $grid_cells top all] {
        if {![dict exists $grid_cell_arrivals $grid_cell] || ![llength [dict get $grid_cell_arrivals $grid_cell]]} {
            if {$grid_cell ne "top"} {
                row "%-8s %9d" $grid_cell 0
                lappend failures "clk reaches no register in $grid_cell"
            }
            continue
        }
        set arrivals [dict get $grid_cell_arrivals $grid_cell]
        lassign [spread $arrivals] low mean high
        set verdict ok
        if {$high > $insertion_limit} {
            set verdict "over target"
            lappend failures [format "clk insertion delay in %s reaches %.3f ns (at most %.2f ns)" $grid_cell $high $insertion_limit]
        }
        row "%-8s %9d %8.3f %8.3f %8.3f %8.3f  %s" $grid_cell [llength $arrivals] $low $mean $high \
            [expr {$high - $low}] $verdict
        lappend figures ${grid_cell}_insertion_max_ns [format %.3f $high] ${grid_cell}_global_skew_ns [format %.3f [expr {$high - $low}]]
    }

    # Compare each SRAM's clock pins with the clk registers that feed it or capture from it
    puts ""
    puts [format "SRAM clock pins against the clk registers on their own pins (ns), target %.0f ps from their mean" \
        [expr {$sram_target * 1000}]]
    row "%-44s %-11s %8s %6s %8s %8s %8s %8s  %s" macro pin arrival regs min mean max offset verdict
    set macros 0
    set worst 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        incr macros
        set name [string map {\\ {}} [$inst getName]]
        set cell [get_cells [pin_pattern $name]]

        # Collect the clk registers on the macro's data pins
        set neighbours {}
        set inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![string match *CLK [get_property $pin lib_pin_name]]} {
                lappend inputs $pin
            }
        }
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
            set pin_name [get_full_name $pin]
            if {[info exists clk_register($pin_name)]} {
                dict set neighbours $pin_name 1
            }
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set clock_pin [register_clock_pin $pin]
            if {$clock_pin eq ""} continue
            set pin_name [get_full_name $clock_pin]
            if {[info exists clk_register($pin_name)]} {
                dict set neighbours $pin_name 1
            }
        }
        set arrivals {}
        foreach pin_name [dict keys $neighbours] {
            lappend arrivals $clk_register($pin_name)
        }
        if {![llength $arrivals]} {
            lappend failures "no clk register drives or captures $name"
            continue
        }
        lassign [spread $arrivals] low mean high

        # Judge each clock pin of the macro
        foreach iterm [$inst getITerms] {
            set terminal [[$iterm getMTerm] getName]
            if {![string match *CLK $terminal]} continue
            set pin [get_pins -quiet [pin_pattern $name/$terminal]]
            set arrival [expr {[llength $pin] ? [clock_arrival $pin] : ""}]
            if {$arrival eq ""} {
                row "%-44s %-11s %8s" $name $terminal "none"
                lappend failures "$name/$terminal has no clk arrival"
                continue
            }
            set offset [expr {$arrival - $mean}]
            set verdict ok
            if {abs($offset) > $sram_target} {
                set verdict "over target"
                lappend failures [format "%s/%s is %+.0f ps from its registers' mean" $name $terminal [expr {$offset * 1000}]]
            }
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            row "%-44s %-11s %8.3f %6d %8.3f %8.3f %8.3f %+8.3f  %s" $name $terminal $arrival [llength $arrivals] \
                $low $mean $high $offset $verdict
        }
    }
    if {$macros != 12} {
        lappend failures "found $macros SRAM macros, not 12"
    }
    puts [format "  worst SRAM clock pin offset: %+.0f ps" [expr {$worst * 1000}]]
    lappend figures sram_offset_ps [format %+.0f [expr {$worst * 1000}]]

    # Collect the clk register pairs on timed paths
    # The setup paths to an endpoint bring the launches that arrive late against it and the hold paths those that
    # arrive early, so both are searched. Recovery paths into asynchronous resets count as timed paths.
    set launch_pins {}
    set pair_count {}
    set other_ends 0
    set unread 0
    set path_total 0
    set start_time [clock seconds]
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks clk] -to [get_clocks clk] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
        puts "clock_skew: [llength $paths] $delay paths from clk to clk"
        incr path_total [llength $paths]
        foreach path $paths {
            set capture_pin [get_property $path endpoint_clock_pin]
            set start [get_property $path startpoint]
            if {$capture_pin eq "" || [get_property $start is_port]} {
                incr other_ends
                continue
            }
            set capture [get_full_name $capture_pin]
            set start_name [get_full_name [get_cells -of_objects $start]]
            if {![dict exists $launch_pins $start_name]} {
                dict set launch_pins $start_name [register_clock_pin $start]
            }
            set launch_pin [dict get $launch_pins $start_name]
            if {$launch_pin eq ""} {
                incr other_ends
                continue
            }
            set launch [get_full_name $launch_pin]

            # Keep register pairs alone, because the SRAMs and clock gates are judged apart
            if {![info exists clk_register($launch)] || ![info exists clk_register($capture)]} {
                incr other_ends
                continue
            }
            if {![info exists pair_pins($launch,$capture)]} {
                set pair_pins($launch,$capture) [list $launch_pin $capture_pin]
            }
        }
    }

    # Take the capture clock less the launch clock of each pair
    # Arrivals are read only after the path search, because reading one can free the timer's path objects.
    foreach key [array names pair_pins] {
        lassign $pair_pins($key) launch_pin capture_pin
        set launch_arrival [clock_arrival $launch_pin]
        set capture_arrival [clock_arrival $capture_pin]
        if {$launch_arrival eq "" || $capture_arrival eq ""} {
            incr unread
            continue
        }
        set launch [get_full_name $launch_pin]
        set capture [get_full_name $capture_pin]
        set skew [expr {$capture_arrival - $launch_arrival}]
        set grid_cell [register_grid_cell $launch]
        if {$grid_cell ne [register_grid_cell $capture] || $grid_cell eq "top"} {
            set grid_cell across
        }
        dict incr pair_count $grid_cell
        if {![info exists earliest($grid_cell)] || $skew < [lindex $earliest($grid_cell) 0]} {
            set earliest($grid_cell) [list $skew $launch $capture]
        }
        if {![info exists latest($grid_cell)] || $skew > [lindex $latest($grid_cell) 0]} {
            set latest($grid_cell) [list $skew $launch $capture]
        }
    }
    puts "clock_skew: [array size pair_pins] register pairs from $path_total paths in [expr {[clock seconds] - $start_time}] s;\
        $other_ends paths at an SRAM, a clock gate or a port set aside"
    if {!$path_total} {
        lappend failures "no timed path from clk to clk"
    }
    if {$unread} {
        lappend failures "$unread register pairs have no clock arrival at one end"
    }

    # Judge the pairs within each cell
    # Pairs between cells are the crossbar and control hops, which are shown and left to sign-off's slack check.
    puts ""
    puts [format "Launch and capture clk registers on timed paths, capture less launch (ns), at most %.0f ps within a cell" \
        [expr {$pair_target * 1000}]]
    row "%-8s %8s %8s %8s  %s" cell pairs earliest latest verdict
    foreach grid_cell [concat $grid_cells across] {
        if {![dict exists $pair_count $grid_cell]} {
            row "%-8s %8d" $grid_cell 0
            if {$grid_cell ne "across"} {
                lappend failures "no timed register pair within $grid_cell"
            }
            continue
        }
        set low [lindex $earliest($grid_cell) 0]
        set high [lindex $latest($grid_cell) 0]
        set worst [expr {abs($low) > abs($high) ? $earliest($grid_cell) : $latest($grid_cell)}]
        set worst_pair($grid_cell) $worst
        set verdict ok
        if {$grid_cell eq "across"} {
            set verdict "not judged"
        } elseif {abs([lindex $worst 0]) > $pair_target} {
            set verdict "over target"
            lappend failures [format "%s: capture clock %+.0f ps from launch, %s to %s" $grid_cell \
                [expr {[lindex $worst 0] * 1000}] [lindex $worst 1] [lindex $worst 2]]
        }
        row "%-8s %8d %+8.3f %+8.3f  %s" $grid_cell [dict get $pair_count $grid_cell] $low $high $verdict
        lappend figures ${grid_cell}_pair_skew_ps [format %+.0f [expr {[lindex $worst 0] * 1000}]]
    }
    foreach grid_cell [concat $grid_cells across] {
        if {![info exists worst_pair($grid_cell)]} continue
        lassign $worst_pair($grid_cell) skew launch capture
        puts [format "  worst pair in %s, %+.3f ns: launch %s, capture %s" $grid_cell $skew $launch $capture]
    }

    # Collect the registers that capture from input ports
    # rst_n is left out because it is bounded without clock latency and enters through reset synchronizers.
    set ends [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set skipped 0
    foreach end $ends {
        set port [get_full_name [get_property $end startpoint]]
        if {$port eq "rst_n"} {
            incr skipped
            continue
        }
        set clock [get_name [get_property $end endpoint_clock]]
        set key "$clock capture"
        dict lappend port_pins $key [get_property $end endpoint_clock_pin]
        dict set port_names $key [regsub {\[\d+\]$} $port {}] 1
    }

    # Collect the registers that launch to output ports
    set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 20 -unique_paths_to_endpoint]
    foreach end $ends {
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} continue
        set clock_pin [register_clock_pin $start]
        if {$clock_pin eq ""} {
            lappend failures "no clock pin beside [get_full_name $start]"
            continue
        }
        set port [get_full_name [get_property $end endpoint]]
        set clock [get_name [get_property $end startpoint_clock]]
        set key "$clock launch"
        if {[info exists launched($port)] && [lsearch -exact $launched($port) $clock_pin] >= 0} continue
        lappend launched($port) $clock_pin
        dict lappend port_pins $key $clock_pin
        dict set port_names $key [regsub {\[\d+\]$} $port {}] 1
    }

    # Report the port registers against their clock's mean
    # Sign-off's clocks check judges these, so they are shown here beside the SRAMs and not judged again.
    puts ""
    puts [format "Port registers against the mean of their clock's registers (ns), sign-off bar %.0f ps, not judged here" \
        [expr {$sram_target * 1000}]]
    row "%-16s %6s %8s %8s %8s %8s  %s" registers count min mean max offset ports
    if {![info exists port_pins]} {
        lappend failures "no register on a port path"
        set port_pins {}
    }
    set port_worst 0.0
    dict for {key pins} $port_pins {
        set clock [lindex $key 0]
        set arrivals {}
        foreach pin [lsort -unique $pins] {
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} {
                lappend failures "port register [get_full_name $pin] has no clock arrival"
                continue
            }
            lappend arrivals $arrival
        }
        if {![llength $arrivals] || ![info exists clock_mean($clock)]} continue
        lassign [spread $arrivals] low mean high
        set offset [expr {$high - $clock_mean($clock)}]
        if {abs($low - $clock_mean($clock)) > abs($offset)} {
            set offset [expr {$low - $clock_mean($clock)}]
        }
        if {abs($offset) > abs($port_worst)} {
            set port_worst $offset
        }
        row "%-16s %6d %8.3f %8.3f %8.3f %+8.3f  %s" $key [llength $arrivals] $low $mean $high $offset \
            [lsort [dict keys [dict get $port_names $key]]]
    }
    puts "  $skipped register pins on rst_n paths are not listed"
    lappend figures port_offset_ps [format %+.0f [expr {$port_worst * 1000}]]

    # Find the pad pin that drives each output port
    set port_pad {}
    foreach port [get_ports -quiet {out_clk out_valid out_step out_data[*]}] {
        set name [get_full_name $port]
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] ni {OUTPUT INOUT}} continue
            if {![string match PAD* [[[$iterm getInst] getMaster] getType]]} continue
            dict set port_pad $name [get_pins [pin_pattern [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
    if {![dict exists $port_pad out_clk]} {
        error "no pad drives out_clk"
    }

    # Compare the forwarded clock with its data
    puts ""
    puts "Forwarded clock out_clk (ns)"
    set forwarded [clock_arrival [dict get $port_pad out_clk]]
    if {$forwarded eq ""} {
        error "out_clk has no arrival at its pad"
    }
    row "%-44s %8.3f" "clk at the out_clk pad" $forwarded
    set launch_arrivals {}
    set data_arrivals {}
    dict for {port pad_pin} $port_pad {
        if {$port eq "out_clk"} continue
        if {![info exists launched($port)]} {
            lappend failures "no register launches $port"
            continue
        }
        foreach pin $launched($port) {
            set arrival [clock_arrival $pin]
            if {$arrival ne ""} {
                lappend launch_arrivals $arrival
            }
        }
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set value [get_property $pad_pin $property]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                lappend data_arrivals $value
            }
        }
    }
    if {![llength $launch_arrivals] || ![llength $data_arrivals]} {
        error "the output port registers or pads have no arrivals"
    }
    lassign [spread $launch_arrivals] low mean high
    row "%-44s %8.3f %8.3f %8.3f" "clk at launching registers, min mean max" $low $mean $high
    row "%-44s %+8.3f" "out_clk pad less mean launching register" [expr {$forwarded - $mean}]
    lappend figures out_clk_less_launch_ns [format %+.3f [expr {$forwarded - $mean}]]
    lassign [spread $data_arrivals] low mean high
    row "%-44s %8.3f %8.3f" "data at out_* pads, earliest and latest" $low $high
    row "%-44s %+8.3f %+8.3f" "data at out_* pads less out_clk pad" [expr {$low - $forwarded}] [expr {$high - $forwarded}]

} message]} {
    lappend failures $message
}

# Give the verdict
puts ""
foreach {name value} $figures {
    puts "clock_skew: figure $name $value"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "  failed: $failure"
    }
    puts "clock_skew: FAIL ([lindex $failures 0])"
    exit 1
}
puts "clock_skew: PASS"
