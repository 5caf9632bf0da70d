# Roskilde-NSC placed timing by mode

source flow/setup.tcl
set mode $::env(MODE)
puts "Reading $build_dir/5_place.odb in mode $mode"
read_db $build_dir/5_place.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast corner
puts "Mode $mode"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -violators -max_slew -max_capacitance -max_fanout
