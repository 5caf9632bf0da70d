# Roskilde-NSC SPI clear-path timing of one mode at one corner
#
# Environment: SPI_CLEAR_DATABASE, SPI_CLEAR_CORNER (slow or fast), SPI_CLEAR_MODE (func or bist),
# SPI_CLEAR_REPORT, and SPI_CLEAR_SPEF (that corner's extraction; without it, placement estimates).
# SPI_CLEAR_PLANT_NS, for the self-test, lets spi_cs_n rise that much before the capture edge.
set corner $::env(SPI_CLEAR_CORNER)
set mode $::env(SPI_CLEAR_MODE)
set ::env(FLOW_CORNERS) $corner
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $::env(SPI_CLEAR_DATABASE)]
}
source flow/setup.tcl
source flow/spi_clear.tcl
open_stage $::env(SPI_CLEAR_DATABASE) constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the extraction, or estimate from placement
if {[info exists ::env(SPI_CLEAR_SPEF)] && $::env(SPI_CLEAR_SPEF) ne ""} {
    read_spef $::env(SPI_CLEAR_SPEF)
    set parasitics $::env(SPI_CLEAR_SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Derate by 5% as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Plant an early spi_cs_n
if {[info exists ::env(SPI_CLEAR_PLANT_NS)]} {
    set_input_delay -clock spi_sck -min [expr {-$::env(SPI_CLEAR_PLANT_NS)}] [get_ports spi_cs_n]
    puts "spi_clear: planted spi_cs_n rising $::env(SPI_CLEAR_PLANT_NS) ns before the capture edge"
}

# Time the paths and write them, worst first
set rows [spi_clear_paths]
set output [open $::env(SPI_CLEAR_REPORT) w]
puts $output "# mode corner hold_slack_ns judged endpoint"
puts $output "# written by scripts/spi_clear_timing.tcl from $::env(SPI_CLEAR_DATABASE) and $parasitics"
foreach row $rows {
    lassign $row slack endpoint judged
    set line [format "%s %s %.3f %s %s" $mode $corner $slack [expr {$judged ? "judged" : "unjudged"}] $endpoint]
    puts $output $line
    puts "spi_clear: $line"
}
close $output
set worst [spi_clear_worst $rows]
puts [format "spi_clear: %s %s worst judged hold slack %.3f ns" $mode $corner $worst]
if {$worst < 0} {
    puts "spi_clear: FAIL"
    exit 1
}
puts "spi_clear: PASS"
