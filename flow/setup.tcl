# Roskilde-NSC stage setup

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(BUILD_DIR)
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# Read the slow and fast views
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Open a stage's input
proc open_stage {database} {
    global platform_dir
    puts "Reading $database"
    read_db $database

    # Keep repair off pads, clock gates and cells that the kit bars
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

    # Leave a site beside every cell for pin access
    # Every cell pin is on Metal1 and is reached by a via to Metal2 (the router found no planar access point). In
    # run9, abutting cells' Metal2 stubs were the last violations of detailed routing: after 12 iterations, 432
    # of 482 were Metal2 spacing and shorts, and each late iteration took longer than the one before.
    set_placement_padding -global -left 1 -right 1

    read_sdc constraints/flow.sdc
    source $platform_dir/setRC.tcl
}

# Connect every supply pin
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}
