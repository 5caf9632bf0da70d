# Roskilde-NSC hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set database $::env(VIEWS_DATABASE)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set step $::env(VIEWS_STEP)
if {$step ni {physical mode timing}} {
    error "Unknown views step $step"
}
set extracted [expr {$::env(VIEWS_PARASITICS) eq "extracted"}]
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# Liberty of each corner: standard cells, pads, SRAMs
set corner_libraries {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Wire capacitance of each corner against the typical extraction, as the repair stage and sign-off scale it
set capacitance_scales {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}

# Read one corner's Liberty
# Each session holds a single corner: with two loaded, a timing model of the fast corner gets the slow
# corner's clock-to-output delays.
proc read_corner {corner} {
    global platform_dir kit_ref sram_masters corner_libraries
    lassign [dict get $corner_libraries $corner] cells pads srams
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty $platform_dir/lib/sg13g2_io_$pads.lib
    foreach master $sram_masters {
        read_liberty $kit_ref/sg13g2_sram/lib/${master}_$srams.lib
    }
}

# Read a mode's constraints without the board's input drivers
# write_timing_model counts an input's driving cell into every arc from that input, so the board's
# sg13g2_buf_8 would stand twice in an integrator's timing. The mode files are copied without their
# set_driving_cell lines and read from the copy, since they source each other by relative path.
proc read_mode {mode} {
    global work_dir
    file mkdir $work_dir/constraints
    set dropped 0
    foreach source [glob constraints/*.sdc] {
        set input [open $source]
        set lines [split [read $input] \n]
        close $input
        set kept {}
        foreach line $lines {
            if {[regexp {^\s*set_driving_cell\M} $line]} {
                if {[string index [string trimright $line] end] eq "\\"} {
                    error "$source continues a set_driving_cell line, which the views cannot drop"
                }
                incr dropped
                continue
            }
            lappend kept $line
        }
        set output [open $work_dir/constraints/[file tail $source] w]
        puts -nonewline $output [join $kept \n]
        close $output
    }
    if {!$dropped} {
        error "No set_driving_cell found in the constraints"
    }
    puts "Reading the $mode constraints without $dropped set_driving_cell line(s)"
    set here [pwd]
    cd $work_dir
    read_sdc constraints/$mode.sdc
    cd $here
}

# Open the database at one corner and mode
proc open_views {corner mode} {
    global database extracted
    read_corner $corner
    puts "Reading $database"
    read_db $database
    if {$mode ne ""} {
        read_mode $mode
        # Keep the clocks ideal on a database without a clock tree
        if {$extracted} {
            set_propagated_clock [all_clocks]
        }
    }
}

# Abstract, netlists and parasitics
if {$step eq "physical"} {
    open_views typ_1p20V_25C ""
    set block [ord::get_db_block]

    # Write the abstract
    # The abstract and netlists come ahead of extraction, which drops the detailed router's patches.
    write_abstract_lef -bloat_occupied_layers $views_dir/roskilde_nsc.lef

    # Find the physical-only masters
    # Fill, decap, antenna diodes, taps, end caps, I/O filler, pad corners and bond pads carry no logic.
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(CORE_(SPACER|ANTENNACELL|WELLTAP)|ENDCAP.*|PAD_SPACER|COVER.*)$} [$master getType]]} {
                lappend physical_masters [$master getName]
            }
        }
    }
    set physical_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical_masters} {
            incr physical_count
        }
    }
    puts "Physical-only instances: $physical_count of [llength [$block getInsts]]"

    # Write the netlists
    write_verilog -remove_cells $physical_masters $views_dir/roskilde_nsc.v
    write_verilog -include_pwr_gnd $views_dir/roskilde_nsc_physical.v

    # Extract the typical corner
    set typical_spef $views_dir/roskilde_nsc_typ_1p20V_25C.spef
    if {$extracted} {
        if {![design_is_routed]} {
            error "The database has unrouted nets"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $typical_spef
    } else {
        # Estimate the wires of a placed database
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement -spef_file $typical_spef
    }

    # Scale the wire capacitance for the slow and fast corners
    dict for {corner scale} $capacitance_scales {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $typical_spef > $views_dir/roskilde_nsc_$corner.spef
    }
    puts "Physical views written"
}

# Constraints of one mode
if {$step eq "mode"} {
    set mode $::env(VIEWS_MODE)
    open_views typ_1p20V_25C $mode
    write_sdc -no_timestamp $views_dir/roskilde_nsc_$mode.sdc
    puts "Constraints of $mode written"
}

# Timing model of one corner
if {$step eq "timing"} {
    set corner $::env(VIEWS_CORNER)
    open_views $corner func
    read_spef $views_dir/roskilde_nsc_$corner.spef
    report_worst_slack -max
    report_worst_slack -min

    # Model out_clk as an output of clk
    # With its generated clock in place, the model times out_clk from itself, an arc that readers drop
    # (STA-1212), so the forwarded clock's delay from clk would be lost.
    delete_generated_clock [get_clocks out_clk]
    write_timing_model -library_name roskilde_nsc_$corner -cell_name roskilde_nsc $views_dir/roskilde_nsc_$corner.lib
    puts "Timing model of $corner written"
}
