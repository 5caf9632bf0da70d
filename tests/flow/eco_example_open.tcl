# Opening of the kit's small example for the repair session (see tests/flow/eco_example.sh)
read_db $::env(REPAIR_DB)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_placement_padding -global -left 0 -right 0
read_sdc $::env(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc
source $platform_dir/setRC.tcl
create_clock -name core_clock -period $::env(PERIOD) [get_ports clk]
set_case_analysis 0 [get_ports reset]
# The example meets hold at the fast corner with 0.2 ns to spare, so its hold session (flow/eco_hold.tcl) is
# given 0.35 ns of hold uncertainty, so that it has hold to repair and its changes are applied and routed
if {[info exists ::env(REPAIR_MODE)]} {
    set_clock_uncertainty -hold 0.35 [all_clocks]
}
