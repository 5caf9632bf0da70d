# Roskilde-NSC closing stage: the slew, load and antenna misses that the repair rounds' own routes leave

# The repair stage's last round routes its changes and repairs the antennas of its new routes in two passes, and
# no round follows to mend what those routes leave: the slew and load misses of its new wires and the antenna
# misses that two passes did not clear. This stage works on the round's routed database (8_eco.odb) with no
# timing repair. In each of at most CLOSE_PASSES passes (2 unless set) it
#   - extracts a snapshot and checks slew, load and fanout at both corners in a session of its own
#     (flow/close_check.tcl), with the wires 5% heavier than the extraction for a margin;
#   - stops when that check finds no driver to change and no antenna miss is left;
#   - gives the antenna misses their diodes, or splits the nets that keep a miss beside their diodes
#     (repair_antennas_ahead), sizes up or buffers the drivers of the check's slew and load misses, splits the
#     nets over the fanout limit (close_split_fanout, and split_clock_buffers for clock nets), legalizes the new and
#     resized cells alone, routes the changed nets and those of ports, pads and SRAMs, and repairs the new
#     routes' antennas in up to four passes (route_changes, flow/eco_route.tcl).
# A last check reports what is left at the limits and with the margin, and check_antennas what is left of the
# antennas; what is left is printed and stays for sign-off to judge. The result is 8_close.odb.
source flow/setup.tcl
# The stage's trial on the kit's small example opens its databases with that example's own constraints
# (CLOSE_OPEN, which reads CLOSE_DB)
if {[info exists ::env(CLOSE_OPEN)]} {
    set ::env(CLOSE_DB) $build_dir/8_eco.odb
    source $::env(CLOSE_OPEN)
} else {
    open_stage $build_dir/8_eco.odb
}
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports
source flow/eco_procs.tcl
source flow/eco_route.tcl
set passes [expr {[info exists ::env(CLOSE_PASSES)] ? $::env(CLOSE_PASSES) : 2}]

# Check a snapshot of the database in a session of its own and give the number of drivers to change
proc close_check {label} {
    global build_dir
    set spef $build_dir/${label}.spef
    extract_routes $spef
    set snapshot $build_dir/${label}_check.odb
    write_db $snapshot
    set ::env(CLOSE_DB) $snapshot
    set ::env(CLOSE_SPEF) $spef
    set ::env(CLOSE_REPORT) $build_dir/reports/${label}_electrical.rpt
    set ::env(CLOSE_MARGIN_REPORT) $build_dir/reports/${label}_electrical_margin.rpt
    set ::env(CLOSE_SIZE_UP) $build_dir/${label}_size_up.tcl
    file delete $::env(CLOSE_SIZE_UP)
    exec openroad -no_init -threads 8 -exit flow/close_check.tcl >@ stdout 2>@ stderr
    file delete $snapshot $spef
    if {![file exists $::env(CLOSE_SIZE_UP)]} {
        error "The closing check of $label wrote no size-up script"
    }
    set count 0
    set stream [open $::env(CLOSE_SIZE_UP)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(eco_size_up|eco_drive_buffer|close_split_fanout) } $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# Split a signal net over its fanout limit (eight, Liberty's, on the design)
# Its loads, in order of x, go in equal groups of at most limit, each to a 4x buffer at the group's centre, fed
# from the net; the driver then drives the buffers and any port. A clock net is left to split_clock_buffers.
proc close_split_fanout {name pin limit} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Fanout split: $name is gone, left"
        return
    }
    set output [$inst findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} return
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= $limit} return
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set index 0
        while {[$block findInst fanout_split_$index] ne "NULL" || [$block findNet fanout_split_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] fanout_split_$index]
        set driven [odb::dbNet_create $block fanout_split_net_$index]
        $driven setSigType SIGNAL
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $driven
        }
    }
    puts "Fanout split: $name/$pin drove [llength $loads] loads, now $groups buffers"
}

# Count the antenna misses of the database as it stands
proc antenna_misses {report} {
    check_antennas -report_file $report
    set nets 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Net: } $line]} {
            incr nets
        }
    }
    close $stream
    return $nets
}

for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    set label 8_close_$pass
    set drivers [close_check $label]
    set antennas [antenna_misses $build_dir/reports/${label}_antenna_check.rpt]
    puts "Closing pass $pass: $drivers drivers to size up or buffer, $antennas nets with an antenna miss"
    if {$drivers == 0 && $antennas == 0} {
        puts "Closing pass $pass: nothing left to change"
        break
    }
    if {$pass > $passes} {
        puts "Closing stage: left after $passes passes: $drivers drivers to size up or buffer, $antennas nets with an antenna miss (reports $build_dir/reports/${label}_electrical.rpt, ${label}_electrical_margin.rpt and ${label}_antenna_check.rpt)"
        break
    }

    # Diodes first, then the guides of the nets that keep their wires, then the drivers
    repair_antennas_ahead $label
    remove_fillers
    set guides [save_guides]
    set noted [note_routes]
    source $build_dir/${label}_size_up.tcl
    puts "Closing pass $pass: size-ups, buffers and fanout splits applied from $build_dir/${label}_size_up.tcl"
    split_clock_buffers
    connect_supplies
    route_changes $label "Closing pass $pass" $noted $guides 4
    file delete $build_dir/${label}_routed.odb
}

write_db $build_dir/8_close.odb
puts "Closed routes written to $build_dir/8_close.odb"
