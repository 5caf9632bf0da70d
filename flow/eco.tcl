# Roskilde-NSC repair on the routed database

# Two stages of their own, one a round (ECO_ROUND 1 or 2), so that a repair can be run again on the routed
# database without routing it again. The router cannot read back its own wires into off-track pins of ports,
# pads and SRAMs (DRT-1010), which stopped run8's repair stage, so each round unroutes those nets before it
# routes in detail, and routes only them and the nets that the repair changes. Each round has a session of its
# own: in a second round in the same session, the global router's routes of a net changed in the first round
# missed one of its pins and the repair stopped (RSZ-0074 on the kit's small example).
source flow/setup.tcl
set round $::env(ECO_ROUND)
set clean_mark $build_dir/8_eco_1.clean
if {$round == 1} {
    file delete $clean_mark
}
if {$round == 2 && [file exists $clean_mark]} {
    # Round 1 left no miss: its database is the stage's result
    file copy -force $build_dir/8_eco_1.odb $build_dir/8_eco.odb
    puts "Round 1 left no miss: round 2 not run"
    exit
}
open_stage [expr {$round == 1 ? "$build_dir/8_route.odb" : "$build_dir/8_eco_1.odb"}]
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports
source flow/eco_procs.tcl
source flow/eco_route.tcl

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


# Repair one round on the extracted routes and route the changed nets
proc repair_round {round} {
    global build_dir
    set block [ord::get_db_block]

    # The antenna misses take diodes and the far sinks are split off ahead of the global route and the
    # estimates: a netlist change after the extracted routes were read stopped the next repair (EST-0104,
    # inconsistent parasitics state, on run10). The touched nets lose their wires and are routed again.
    # Every round moves far sinks: on trial12fe the in_clk leaves stood 800 um from the input port's capture
    # registers after round 1, since that round's procedure still took only the register trees' leaves. A
    # round that finds no far sink changes nothing.
    repair_antennas_ahead 8_eco_$round
    remove_fillers
    return_pad_buffers 1800
    split_far_clock_sinks 300 150
    remove_rebuffer_chains 100
    set guides [save_guides]
    remove_fillers

    # Extract the routes and repair a snapshot in a session without wires (see flow/eco_repair.tcl)
    set spef $build_dir/8_eco_${round}.spef
    extract_routes $spef
    set snapshot $build_dir/8_eco_${round}_repair.odb
    set changes $build_dir/8_eco_${round}_changes.tcl
    write_db $snapshot
    set ::env(REPAIR_DB) $snapshot
    set ::env(REPAIR_SPEF) $spef
    set ::env(REPAIR_REPORTS) $build_dir/reports
    set ::env(REPAIR_CHANGES) $changes
    set ::env(REPAIR_OUT) $build_dir/8_eco_${round}_repaired.odb
    # The nets that the repair session changes, whose extraction the hold sessions leave aside too
    set ::env(REPAIR_STALE) $build_dir/8_eco_${round}_stale.txt
    # The drivers that the routes leave over their limits, sized up after the sessions' changes
    set ::env(REPAIR_SIZE_UP) $build_dir/8_eco_${round}_size_up_changes.tcl
    # The setup size-ups timed on the extraction, applied last (see flow/eco_size.tcl)
    set ::env(REPAIR_SETUP_SIZES) $build_dir/8_eco_${round}_setup_sizes.tcl
    # The clock buffer size-ups for slow register clock edges, applied first (see flow/eco_size.tcl)
    set ::env(REPAIR_CLOCK_SIZES) $build_dir/8_eco_${round}_clock_sizes.tcl
    file delete $changes $::env(REPAIR_SIZE_UP) $::env(REPAIR_SETUP_SIZES) $::env(REPAIR_CLOCK_SIZES)
    exec openroad -no_init -threads 8 -exit flow/eco_size.tcl >@ stdout 2>@ stderr
    exec openroad -no_init -threads 8 -exit flow/eco_repair.tcl >@ stdout 2>@ stderr
    file delete $snapshot

    # Repair hold in each sign-off mode at its corners, a session a mode and corner (see flow/eco_hold.tcl)
    # An entry is a mode, repaired at the fast corner, or mode:corner.
    if {![file exists $::env(REPAIR_CLOCK_SIZES)]} {
        error "The sizing session wrote no clock size-ups ($::env(REPAIR_CLOCK_SIZES))"
    }
    set change_scripts [list $::env(REPAIR_CLOCK_SIZES) $changes]
    set sessions [expr {[info exists ::env(REPAIR_HOLD_MODES)] ? $::env(REPAIR_HOLD_MODES) : "func shift shift:slow"}]
    foreach session $sessions {
        lassign [split $session :] mode corner
        if {$corner eq ""} {
            set corner fast
        }
        set ::env(REPAIR_DB) $::env(REPAIR_OUT)
        set ::env(REPAIR_OUT) $build_dir/8_eco_${round}_${mode}_${corner}.odb
        set ::env(REPAIR_MODE) $mode
        set ::env(REPAIR_CORNER) $corner
        set ::env(REPAIR_CHANGES) $build_dir/8_eco_${round}_${mode}_${corner}_changes.tcl
        file delete $::env(REPAIR_CHANGES)
        exec openroad -no_init -threads 8 -exit flow/eco_hold.tcl >@ stdout 2>@ stderr
        file delete $::env(REPAIR_DB)
        lappend change_scripts $::env(REPAIR_CHANGES)
    }
    file delete $::env(REPAIR_OUT)
    file delete $::env(REPAIR_STALE)
    if {[file exists $::env(REPAIR_SIZE_UP)]} {
        lappend change_scripts $::env(REPAIR_SIZE_UP)
    }
    lappend change_scripts $::env(REPAIR_SETUP_SIZES)

    # Note each cell's place and size and each net's pins
    set noted [note_routes]

    # Apply the repair's changes, then split clock buffers over the fanout limit
    foreach script $change_scripts {
        source $script
        puts "Round $round: repair changes applied from $script"
    }
    split_clock_buffers
    # Take out the series chains that this round's repair strung, so that no round leaves any: on run14's first
    # round the worst path of its routes (so25, -1.110 ns) ran through 12 such cells (1.55 ns), which only a next
    # round's start would have taken out
    puts "Round $round: rebuffer chains of the round's repair"
    remove_rebuffer_chains 100
    connect_supplies

    route_changes 8_eco_$round "Round $round" $noted $guides
}

# Repair one round, write the database and tell the next round whether anything is left
# The second round repairs what the first round's new routes changed, and runs only when they left a slew, load,
# fanout, setup or hold miss, since each round routes the changed nets and the die's first passes again.
repair_round $round
set result [expr {$round == 1 ? "$build_dir/8_eco_1.odb" : "$build_dir/8_eco.odb"}]
write_db $result
file delete $build_dir/8_eco_${round}_routed.odb
extract_routes $build_dir/8_eco_${round}_after.spef
read_corner_spefs $build_dir/8_eco_${round}_after.spef
file delete $clean_mark
if {![report_repair "After round $round" $build_dir/reports/8_eco_${round}_electrical_after.rpt] && $round == 1} {
    close [open $clean_mark w]
}
puts "Repaired routes written to $result"
