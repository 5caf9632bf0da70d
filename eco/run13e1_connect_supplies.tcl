# Roskilde-NSC supply connection of run13e1's first-round database
#
# run13's SPI clear delay cell was kept from repairs (dont-touch) before its supplies were connected, and
# global_connect passes over such cells, so its VDD and VSS pins were on no net. This reads the first round's
# database (BUILD_DIR/8_eco.odb), connects the supplies with flow/setup.tcl's connect_supplies, which lifts
# dont-touch for the connection, checks that no cell pin of a supply is left off its net, and writes it back.
# It runs before the final stage at commit 66a4fe4's flow with setup.tcl of the commit that adds this script.
source flow/setup.tcl
read_db $build_dir/8_eco.odb
connect_supplies

# Fail on any supply pin left unconnected
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins left unconnected"
}
puts "Supplies: every supply pin connected"
write_db $build_dir/8_eco.odb
