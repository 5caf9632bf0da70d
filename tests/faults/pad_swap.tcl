# Deliberate test bug: two west input pads swapped, with their bond pads and port pins

set database $::env(PAD_SWAP_DATABASE)
set output $::env(PAD_SWAP_OUTPUT)
read_db $database
set block [ord::get_db_block]
set first [$block findInst u_pad_in_data_4]
set second [$block findInst u_pad_in_data_5]
if {$first eq "NULL" || $second eq "NULL"} {
    error "No pads u_pad_in_data_4 and u_pad_in_data_5 in $database"
}

# Exchange the places of two instances
proc swap_places {first second} {
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    set status [$first getPlacementStatus]
    foreach inst [list $first $second] {
        $inst setPlacementStatus PLACED
    }
    $first setLocation $second_x $second_y
    $second setLocation $first_x $first_y
    foreach inst [list $first $second] {
        $inst setPlacementStatus $status
    }
    return [list [expr {$second_x - $first_x}] [expr {$second_y - $first_y}]]
}

# Swap the pads and their bond pads
lassign [swap_places $first $second] shift_x shift_y
swap_places [$block findInst IO_BOND_u_pad_in_data_4] [$block findInst IO_BOND_u_pad_in_data_5]

# Move each port's pin with its pad
foreach {port shift} [list {in_data[4]} 1 {in_data[5]} -1] {
    set bterm [$block findBTerm $port]
    foreach pin [$bterm getBPins] {
        set moved [odb::dbBPin_create $bterm]
        $moved setPlacementStatus [$pin getPlacementStatus]
        foreach box [$pin getBoxes] {
            odb::dbBox_create $moved [$box getTechLayer] \
                [expr {[$box xMin] + $shift * $shift_x}] [expr {[$box yMin] + $shift * $shift_y}] \
                [expr {[$box xMax] + $shift * $shift_x}] [expr {[$box yMax] + $shift * $shift_y}]
        }
        odb::dbBPin_destroy $pin
    }
}
puts "Swapped u_pad_in_data_4 and u_pad_in_data_5 by [expr {$shift_y / 1000.0}] um"

write_db $output
