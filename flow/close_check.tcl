# Roskilde-NSC closing stage's electrical check of a routed snapshot, in a session of its own

# The closing stage (flow/close.tcl) extracts a snapshot of its database and runs this session on it: both flow
# corners are timed on the extraction, with the wire capacitance 12% higher at the slow corner and 12% lower at
# the fast one, as sign-off extracts them, and the slew, load and fanout misses are reported twice:
#   CLOSE_REPORT         at the limits, on those wires (the figures that the stage leaves)
#   CLOSE_MARGIN_REPORT  with every wire's resistance and capacitance raised by CLOSE_MARGIN more (1.05 unless set),
#                        for the difference between this extraction and sign-off's; the drivers of these misses
#                        are written to CLOSE_SIZE_UP as eco_size_up and eco_drive_buffer lines (see
#                        size_up_extracted_violators in flow/eco_procs.tcl), and the drivers over the fanout
#                        limit as close_split_fanout lines, which the stage applies.
# The limits are the Liberty views' of each corner; an SRAM input's edge is held to 0.38 ns at the fast corner
# and 0.5952 ns at the slow one. test_mode is left free, so that the edges of the test multiplexers' selects and
# of the scan paths, which the shift mode times, are checked beside the functional ones. The last line gives
# both counts, which the stage reads.
source flow/setup.tcl
source flow/eco_procs.tcl
if {[info exists ::env(CLOSE_OPEN)]} {
    source $::env(CLOSE_OPEN)
} else {
    open_stage $::env(CLOSE_DB)
}
set_propagated_clock [all_clocks]
set test_port [expr {[info exists ::env(CLOSE_TEST_PORT)] ? $::env(CLOSE_TEST_PORT) : "test_mode"}]
unset_case_analysis [get_ports $test_port]
set margin [expr {[info exists ::env(CLOSE_MARGIN)] ? $::env(CLOSE_MARGIN) : 1.05}]

# Read the extraction at each corner with its capacitance scaled by the corner's factor times c_scale, and its
# resistance by r_scale
proc read_scaled_spefs {spef c_scale r_scale} {
    foreach corner $::flow_corners {
        set scale [expr {[dict get {slow 1.12 fast 0.88} $corner] * $c_scale}]
        set corner_spef [file rootname $spef]_close_$corner.spef
        set in [open $spef]
        set header 0
        set out [open $corner_spef w]
        # The units stand in the header, ahead of the first net
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                incr header
            } elseif {[regexp {^\*R_UNIT 1 (K?OHM)$} $line -> unit]} {
                set line "*R_UNIT $r_scale $unit"
                incr header
            }
            puts $out $line
            if {$header == 2 || [string match {\*D_NET *} $line]} break
        }
        if {$header != 2} {
            error "The extraction $spef has no *C_UNIT 1 PF and *R_UNIT 1 OHM or KOHM lines in its header"
        }
        fconfigure $in -translation binary
        fconfigure $out -translation binary
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $corner_spef
        file delete $corner_spef
    }
}

read_scaled_spefs $::env(CLOSE_SPEF) 1.0 1.0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(CLOSE_REPORT)
set misses [count_violators $::env(CLOSE_REPORT)]
puts "Closing check at the limits: $misses slew, load and fanout violations (report $::env(CLOSE_REPORT))"

read_scaled_spefs $::env(CLOSE_SPEF) $margin $margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(CLOSE_MARGIN_REPORT)
set near [count_violators $::env(CLOSE_MARGIN_REPORT)]
puts "Closing check with wires $margin times heavier: $near violations (report $::env(CLOSE_MARGIN_REPORT))"
set drivers [size_up_extracted_violators $::env(CLOSE_MARGIN_REPORT) $::env(CLOSE_SIZE_UP)]

# A buffer of the largest size that still misses drives a long wire: it takes a 16x repeater halfway to its loads
# in place of a 4x buffer beside it. In a trial of the stage on run18's detailed routes such a 4x buffer beside
# place45835 (sg13g2_buf_16) took lane 0's synapse SRAM input A_DIN[14] from 0.40 ns at the fast corner with the
# margin (at most 0.38) to 0.84 ns at the slow corner (at most 0.5952).
set block [ord::get_db_block]
set stream [open $::env(CLOSE_SIZE_UP)]
set lines [split [read $stream] "\n"]
close $stream
set repeaters 0
set out [open $::env(CLOSE_SIZE_UP) w]
foreach line $lines {
    if {[regexp {^eco_drive_buffer } $line] && [llength $line] == 3} {
        set inst [$block findInst [lindex $line 1]]
        if {$inst ne "NULL" && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            set line [list eco_drive_buffer [lindex $line 1] [lindex $line 2] sg13g2_buf_16 1]
            incr repeaters
        }
    }
    if {$line ne ""} {
        puts $out $line
    }
}
close $out
puts "Repeaters halfway to the loads of buffers of the largest size: $repeaters"

# The drivers over the fanout limit, whose nets the stage splits (close_split_fanout in flow/close.tcl)
set section ""
set splits {}
set stream [open $::env(CLOSE_MARGIN_REPORT)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {$section ne "fanout"} continue
    if {![regexp {^(\S+)\s+([0-9]+)\s+[0-9]+\s+(-?[0-9]+\s+)?\(VIOLATED\)} $line -> name limit]} continue
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        # In a hierarchical database (the kit's small example) the report names a cell without its module
        set sta_pin [get_pins -quiet $name]
        if {$sta_pin ne ""} {
            set inst [sta::sta_to_db_inst [$sta_pin instance]]
        }
    }
    if {$inst eq "NULL"} {
        error "The electrical report names pin $name, which the design lacks"
    }
    if {[string match PAD* [[$inst getMaster] getType]]} continue
    lappend splits [list close_split_fanout [$inst getName] [string range $name [expr {$slash + 1}] end] $limit]
}
close $stream
set out [open $::env(CLOSE_SIZE_UP) a]
foreach split $splits {
    puts $out $split
}
close $out
puts "Drivers over the fanout limit, their nets to split: [llength $splits]"
set drivers [expr {$drivers + [llength $splits]}]
puts "Closing check result: $misses at the limits, $near with the margin, $drivers drivers to size up or buffer"
