# Roskilde-NSC repair stage on the kit's small example
#
# Opens the flow's routed example design (the kit's gcd, routed by the stock flow), tightens its clock so that
# the repair has work to do, and runs one round of flow/eco.tcl on it, with the example's reset port in place
# of test_mode. The stage's own opening lines are replaced here: the example has its own constraints.
source flow/setup.tcl
read_db $::env(TEST_DB)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# The example is placed without padding
set_placement_padding -global -left 0 -right 0
read_sdc $::env(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc
source $platform_dir/setRC.tcl
create_clock -name core_clock -period $::env(PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports reset]
file mkdir $build_dir/reports
source $::env(ECO_COPY)
