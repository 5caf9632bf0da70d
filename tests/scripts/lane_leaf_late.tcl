# Deliberate test bug: one lane's leaf clock buffer delayed

set database build/roskilde_nsc/9_final.odb
if {[info exists ::env(CLOCK_SKEW_DATABASE)]} {
    set database $::env(CLOCK_SKEW_DATABASE)
}
set lane 2
if {[info exists ::env(CLOCK_SKEW_LANE)]} {
    set lane $::env(CLOCK_SKEW_LANE)
}
read_db $database
set block [ord::get_db_block]

# Find the tree buffer that clocks the most registers of the lane and nothing else
set lane_prefix "u_core.g_lane\[$lane\].u_lane."
set leaf NULL
set leaf_registers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        set name [string map {\\ {}} [$sink getName]]
        if {[string first $lane_prefix $name] == 0 && [regexp {^sg13g2_s?dfr} [[$sink getMaster] getName]]} {
            lappend registers $name/[[$iterm getMTerm] getName]
        } else {
            incr others
        }
    }
    if {!$others && [llength $registers] > [llength $leaf_registers]} {
        set leaf $inst
        set leaf_registers $registers
    }
}
if {$leaf eq "NULL"} {
    error "No leaf buffer clocks lane $lane's registers alone"
}

# Put three delay cells ahead of the leaf buffer
# Each sg13g2_dlygate4sd3_1 adds about 0.6 ns at the slow corner, so the leaf's registers arrive about 1.8 ns late,
# more than a lane's own spread on the trees built so far.
set input [$leaf findITerm A]
set feed [$input getNet]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$leaf getLocation] x y
for {set index 0} {$index < 3} {incr index} {
    set delay [odb::dbInst_create $block $delay_master clk_fault_delay_$index]
    set net [odb::dbNet_create $block clk_fault_late_$index]
    $net setSigType CLOCK
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $net
    $input connect $net
    set feed $net
}
puts "Delayed [$leaf getName] of lane $lane by three delay cells, ahead of [llength $leaf_registers] registers"
foreach register $leaf_registers {
    puts "Late register $register"
}

write_db $database
