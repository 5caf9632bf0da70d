# Roskilde-NSC port margins of one mode at one corner
#
# Reads the final database, the sign-off run's extraction of one corner and the mode's constraints (with the board's
# drivers and loads, as sign-off times them), and writes the worst setup and hold slack of each port group at the
# pads, with the port that gives it. The interface and integration documents quote these margins. The session loads
# one corner alone (see flow/eco_hold.tcl). A group without a timed path is an error, never a blank.
#
# Environment: PORT_DATABASE, PORT_SPEF, PORT_CORNER (slow or fast), PORT_MODE (func, bist or shift), PORT_REPORT.
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set ::env(FLOW_CORNERS) $corner
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $::env(PORT_DATABASE)]
}
source flow/setup.tcl
open_stage $::env(PORT_DATABASE) constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# Port groups as the interface document names them
if {$mode eq "shift"} {
    set groups {
        inputs  in {in_valid in_data* spi_cs_n spi_mosi spi_sck in_clk rst_n}
        outputs out {out_valid out_step out_data* spi_miso}
    }
} else {
    set groups {
        input_port  in  {in_valid in_data*}
        spi_inputs  in  {spi_cs_n spi_mosi}
        output_port out {out_valid out_step out_data*}
        spi_output  out {spi_miso}
        reset       in  {rst_n}
    }
}

# Give the worst path's slack and its port, for paths from or to the ports
proc worst_port_path {direction ports delay} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set pin [get_full_name [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack $pin]
        }
    }
    return $best
}

set output [open $::env(PORT_REPORT) w]
puts $output "# mode corner group setup_slack_ns setup_port hold_slack_ns hold_port"
puts $output "# written by scripts/port_margins.tcl from $::env(PORT_DATABASE) and $::env(PORT_SPEF)"
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "No port matches $patterns"
    }
    set line [list $mode $corner $name]
    foreach delay {max min} {
        set worst [worst_port_path $direction $ports $delay]
        if {$worst eq ""} {
            # rst_n has a maximum delay and no hold check: say so rather than leave a figure out
            if {$name eq "reset" && $delay eq "min"} {
                lappend line none unchecked
                continue
            }
            error "No timed $delay path at the $name ports ($patterns) in $mode at the $corner corner"
        }
        lappend line [format %.3f [lindex $worst 0]] [lindex $worst 1]
    }
    puts $output [join $line " "]
    puts [join $line " "]
}
close $output
