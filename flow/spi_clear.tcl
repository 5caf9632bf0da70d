# Roskilde-NSC SPI clear paths

# spi_cs_n may rise right after edge 48 (0 ns hold on spi_sck), and it clears registers asynchronously. A clear
# that reaches a capturing register's input before that edge's capture plus hold corrupts the capture. The timer
# leaves clear-to-output arcs out unless told, so these paths are timed here with the arcs on, as hold paths from
# spi_cs_n. The frame state (edge counter, read flag, shift register, MISO) is left unjudged: the next frame's
# first edge writes the counter and the read flag whatever they took, the shift register's old bits leave it
# before edge 48, and MISO is held low while spi_cs_n is high. Scan data inputs are left unjudged too, since
# scan_en is low in the modes that clear (test_mode holds the clear off in shift).
set spi_frame_state {u_core\.u_spi\.(edge_count_q|read_frame_q|shift_q|spi_miso)}

# Give the hold paths from spi_cs_n through clear arcs, one a line: slack, endpoint, judged (1) or not (0)
proc spi_clear_paths {} {
    global spi_frame_state
    sta::set_preset_clr_arcs_enabled 1
    set rows {}
    foreach path [find_timing_paths -from [get_ports spi_cs_n] -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "SPI clear paths: no slack at $endpoint"
        }

        # Skip removal checks at the clear pins, which sign-off times
        if {[regexp {/(RESET_B|SET_B)$} $endpoint]} continue
        set judged [expr {![regexp "^$spi_frame_state" $endpoint] && ![string match spi_miso $endpoint]
                          && ![string match */SCD $endpoint]}]
        lappend rows [list $slack $endpoint $judged]
    }
    sta::set_preset_clr_arcs_enabled 0
    return $rows
}

# Give the worst judged slack, or an error when no judged path is timed
proc spi_clear_worst {rows} {
    set worst ""
    foreach row $rows {
        lassign $row slack endpoint judged
        if {$judged && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "SPI clear paths: no path from spi_cs_n reaches a capturing register"
    }
    return $worst
}

# Delay the frame-open clear until its judged hold paths have the margin
# Delay cells go in one at a time ahead of the mark's clear pin alone, next to the mark, and are kept from later
# repairs. The mark's release then comes as much later, against a recovery window of 24 ns at 25 MHz.
proc delay_spi_clear {margin max_cells} {
    set block [ord::get_db_block]
    set mark ""
    foreach inst [$block getInsts] {
        if {[string match {u_core.u_spi.frame_open_q*} [$inst getName]]
            && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            set mark $inst
        }
    }
    if {$mark eq ""} {
        error "SPI clear delay: no frame-open register"
    }
    puts "SPI clear delay: ahead of [$mark getName]/RESET_B"
    set clear_pin "[$mark getName]/RESET_B"
    lassign [$mark getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    for {set count 0} {1} {incr count} {
        estimate_parasitics -placement
        set worst [spi_clear_worst [spi_clear_paths]]
        puts [format "SPI clear delay: %d cells, worst judged hold slack %.3f ns (margin %.3f ns)" $count $worst $margin]
        if {$worst >= $margin} {
            return $count
        }
        if {$count == $max_cells} {
            error "SPI clear delay: $max_cells cells leave $worst ns"
        }
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $clear_pin] \
                      -buffer_name spi_clear_delay -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
        [$block findInst [get_full_name $cell]] setDoNotTouch 1
        legalize_placement
    }
}
