# Opening of the kit's small example for the closing stage and its check (see tests/flow/eco_example.sh)
# The repair session's opening reads CLOSE_DB here. A slew limit of 0.25 ns on every pin, far under Liberty's,
# and a fanout limit of 4 plant misses for the stage to mend.
set ::env(REPAIR_DB) $::env(CLOSE_DB)
source tests/flow/eco_example_open.tcl
set_max_transition 0.25 [current_design]
set_max_fanout 4 [current_design]
