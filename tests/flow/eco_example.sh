#!/bin/sh
# Run the repair stage's two rounds and the closing stage on the kit's small example, and fail unless each ends
# with a routed design, the first round's setup improves and the closing stage mends planted load misses.
# Usage: tests/flow/eco_example.sh [work folder]
# ECO_EXAMPLE_PERIOD sets the example's clock in ns (2.2 unless set); at 10 ns nothing is left to
# repair, and the check fails, as it must.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/eco_example}")
period=${ECO_EXAMPLE_PERIOD:-2.2}
# The example's register clock edges lie near 0.04 ns at the slow corner and its insertion delays far under the
# design's, so the clock sizing's limits (0.2 ns and 4.25 ns on the design) are set among them, and round 1 must
# size clock buffers for both
clock_slew=0.038
clock_insertion=0.1
mkdir -p "$work"
cd "$root"

# Route the example with the stock flow
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" \
    WORK_HOME="$work/orfs" NUM_CORES=4 route > "$work/orfs.log" 2>&1
routed="$work/orfs/results/ihp-sg13g2/gcd/base/5_route.odb"

# The stage's script without its opening of the design's own database, and with the example's reset port
python3 - "$work/eco_copy.tcl" <<'PYEOF'
import sys
s = open("flow/eco.tcl").read()
start = s.index("source flow/setup.tcl")
end = s.index("\n", s.index("open_stage [expr"))
s = s[:start] + "set round $::env(ECO_ROUND)\nset clean_mark $build_dir/8_eco_1.clean\n" + s[end:]
open(sys.argv[1], "w").write(s)
PYEOF

rm -rf "$work/build"
mkdir -p "$work/build"
for round in 1 2; do
    if [ "$round" = 1 ]; then database=$routed; else database=$work/build/8_eco_1.odb; fi
    ECO_ROUND=$round PERIOD=$period REPAIR_CLOCK_SLEW=$clock_slew REPAIR_CLOCK_INSERTION=$clock_insertion BUILD_DIR="$work/build" TEST_DB="$database" ECO_COPY="$work/eco_copy.tcl" \
        REPAIR_OPEN=tests/flow/eco_example_open.tcl REPAIR_TEST_PORT=reset REPAIR_HOLD_MODES=example \
        openroad -no_init -threads 4 -exit tests/flow/eco_example.tcl > "$work/round$round.log" 2>&1 \
        || { echo "FAIL: round $round stopped, see $work/round$round.log"; exit 1; }
    grep -q "Repaired routes written" "$work/round$round.log" \
        || { echo "FAIL: round $round wrote no database"; exit 1; }
    grep -q "^Round $round: repair changes applied from .*8_eco_${round}_example_fast_changes.tcl" "$work/round$round.log" \
        || { echo "FAIL: round $round applied no changes of the fast-corner hold session"; exit 1; }
done
grep -q "^eco_inst_create" "$work/build/8_eco_1_example_fast_changes.tcl" \
    || { echo "FAIL: round 1's fast-corner hold session added no cell"; exit 1; }

grep -q "^eco_size_up clk" "$work/build/8_eco_1_clock_sizes.tcl" \
    || { echo "FAIL: round 1 sized no clock buffer at a $clock_slew ns limit"; exit 1; }
grep -q "^Clock insertion: clk" "$work/round1.log" \
    || { echo "FAIL: round 1 sized no clock buffer for insertion at a $clock_insertion ns limit"; exit 1; }
grep -q "^Round 1: repair changes applied from .*8_eco_1_clock_sizes.tcl" "$work/round1.log" \
    || { echo "FAIL: round 1 applied no clock size-ups"; exit 1; }

# The first round must improve setup
before=$(grep -x -A1 "Round 1 before repair:" "$work/round1.log" | awk '/^worst slack max/ {print $4; exit}')
after=$(grep -x -A1 "After round 1:" "$work/round1.log" | awk '/^worst slack max/ {print $4; exit}')
if [ -z "$before" ] || [ -z "$after" ]; then
    echo "FAIL: no setup slack before or after round 1 in $work/round1.log"
    exit 1
fi
awk -v b="$before" -v a="$after" 'BEGIN {exit !(a > b)}' \
    || { echo "FAIL: setup did not improve in round 1 ($before to $after ns)"; exit 1; }
for round in 1 2; do
    grep "^Round $round: \|^After round $round" "$work/round$round.log"
done

# The closing stage on round 2's routes, with a planted 0.25 ns slew limit on every pin and a fanout limit of 4: its
# first check must find drivers to change and nets to split, apply and route them, its last check must find fewer
# misses at the limits than its first, and the stage must end with its database
CLOSE_OPEN=tests/flow/close_example_open.tcl CLOSE_TEST_PORT=reset PERIOD=$period BUILD_DIR="$work/build" \
    openroad -no_init -threads 4 -exit flow/close.tcl > "$work/close.log" 2>&1 \
    || { echo "FAIL: the closing stage stopped, see $work/close.log"; exit 1; }
drivers=$(awk '/^Closing pass 1: [0-9]+ drivers/ {print $4; exit}' "$work/close.log")
[ -n "$drivers" ] && [ "$drivers" -gt 0 ] \
    || { echo "FAIL: the closing stage's first check found no driver under the planted limit"; exit 1; }
grep -q "^Closing pass 1: size-ups, buffers and fanout splits applied" "$work/close.log" \
    || { echo "FAIL: the closing stage applied no size-up"; exit 1; }
grep -q "^Fanout split: .* now [0-9]* buffers" "$work/close.log" \
    || { echo "FAIL: the closing stage split no net over the planted fanout limit"; exit 1; }
grep -q "^Closed routes written" "$work/close.log" \
    || { echo "FAIL: the closing stage wrote no database"; exit 1; }
first=$(awk '/^Closing check at the limits: [0-9]+ / {print $6; exit}' "$work/close.log")
last=$(awk '/^Closing check at the limits: [0-9]+ / {n = $6} END {print n}' "$work/close.log")
[ -n "$first" ] && [ -n "$last" ] && [ "$last" -lt "$first" ] \
    || { echo "FAIL: the closing stage left $last misses at the planted limit of $first"; exit 1; }
grep "^Closing \|^Closed " "$work/close.log"
echo "PASS: both rounds and the closing stage routed; setup $before to $after ns in round 1"
