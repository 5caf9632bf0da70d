# Roskilde-NSC power grid

source flow/setup.tcl
open_stage $build_dir/3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the reserved corner
# The floorplan left it as routing obstructions from Metal1 to TopMetal1.
set corner_box {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set corner_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
if {![llength $corner_box]} {
    error "The floorplan has no reserved corner"
}
lassign $corner_box corner_x0 corner_y0 corner_x1 corner_y1

# Core grid
# Straps of 6 um at a 50 um pitch for each net hold the drop and current density at 1.25 times burst power,
# and take 24% of each top layer, well under the 70% density limit with fill.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2} -starts_with POWER
# The ring stays 5 um clear of the pad cells, which end 40 um from the core. At 20 um wide it ran 8 um into
# the signal pads, and a via stack from it to a row rail met a pad's own supply metal on Metal3.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {15.0 15.0} -spacings {4.0 4.0} \
    -core_offsets {1.0 1.0} -connect_to_pads
# The row rails end at the core edge and do not join the ring. Joined to it, each rail is a Metal1 path in
# parallel with the TopMetal2 straps that carry the ring's current into the core: in run8 its segment between the
# ring and the first strap of its net carried that share, and 94 VSS rail segments at the west edge reached up to
# 94.7% of the DC limit at 1.25 times the burst load. Ending at the core edge, a rail carries only the current of
# its own cells, which its via stacks take up to the straps.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 19.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 19.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins and join the TopMetal1 straps above.
# At 3 um on a 24 um pitch for each net they leave three quarters of the Metal5 tracks over a macro for pin escapes.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 9.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the reserved corner
# Remove nothing here: report any supply shape below TopMetal2 that the generator left inside the corner.
set intruders 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
                set layer_name [[[$shape getTechVia] getBottomLayer] getName]
            } elseif {[$shape isVia]} {
                set layer_name [[[$shape getBlockVia] getBottomLayer] getName]
            } else {
                set layer_name [[$shape getTechLayer] getName]
            }
            if {$layer_name eq "TopMetal2"} continue
            set x0 [expr {double([$shape xMin]) / $dbu}]
            set y0 [expr {double([$shape yMin]) / $dbu}]
            set x1 [expr {double([$shape xMax]) / $dbu}]
            set y1 [expr {double([$shape yMax]) / $dbu}]
            if {$x1 > $corner_x0 && $x0 < $corner_x1 && $y1 > $corner_y0 && $y0 < $corner_y1} {
                incr intruders
            }
        }
    }
}
puts "Supply shapes below TopMetal2 in the reserved corner: $intruders"
if {$intruders} {
    error "The grid enters the reserved corner below TopMetal2"
}

# Check that no row rail reaches the ring
set core_area [$block getCoreArea]
set outside 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} continue
            if {[$shape xMin] < [$core_area xMin] || [$shape xMax] > [$core_area xMax]} {
                incr outside
            }
        }
    }
}
puts "Metal1 rail shapes outside the core: $outside"
if {$outside} {
    error "Row rails run outside the core into the ring"
}

write_db $build_dir/4_pdn.odb
puts "Power grid written"
