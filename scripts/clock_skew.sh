#!/bin/bash
# Roskilde-NSC clock skew at every corner

set -u -o pipefail

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
database=${1:-build/roskilde_nsc/9_final.odb}
logs=${CLOCK_SKEW_LOGS:-build/clock_skew}
# Parasitics: a SPEF, or sign-off's parasitics folder with one SPEF for each corner
if [ $# -ge 2 ]; then
    export CLOCK_SKEW_SPEF=$2
fi

if ! command -v openroad > /dev/null; then
    echo "clock_skew: FAIL (openroad is not on the PATH)"
    exit 1
fi
if [ ! -f "$database" ]; then
    echo "clock_skew: FAIL ($database is missing)"
    exit 1
fi
mkdir -p "$logs"

# Run one corner in a session of its own
run_corner() {
    local corner=$1 target=$2 log=$3
    echo "clock_skew: corner $corner, log $log"
    CLOCK_SKEW_CORNER=$corner CLOCK_SKEW_DATABASE=$target \
        openroad -no_init -threads 2 -exit scripts/clock_skew.tcl 2>&1 | tee "$log"
}

# Plant the early SRAM clock and then the late leaf in copies, and expect the slow corner to fail on each alone
if [ $self_test -eq 1 ]; then
    probe='u_core.g_lane\[3\].u_lane.u_state.u_macro +A_CLK'
    unset CLOCK_SKEW_SPEF
    run_corner slow "$database" "$logs/self_test_clean.log" > /dev/null
    if ! grep -E "^  $probe .* ok$" "$logs/self_test_clean.log"; then
        echo "clock_skew: self-test FAIL (lane 3's state bank is not within target on the clean database, so the fault would prove nothing)"
        exit 1
    fi
    copy="$logs/self_test.odb"
    echo "clock_skew: self-test, planting tests/scripts/sram_clock_early.tcl in $copy"
    cp "$database" "$copy"
    if ! CLOCK_SKEW_DATABASE=$copy openroad -no_init -exit tests/scripts/sram_clock_early.tcl > "$logs/self_test_plant.log" 2>&1; then
        tail -5 "$logs/self_test_plant.log"
        echo "clock_skew: self-test FAIL (the fault could not be planted)"
        exit 1
    fi
    grep '^Clocked ' "$logs/self_test_plant.log"
    run_corner slow "$copy" "$logs/self_test_fault.log" > /dev/null
    rm -f "$copy"
    if ! grep -q '^clock_skew: FAIL' "$logs/self_test_fault.log" || ! grep -E "^  $probe .* over target$" "$logs/self_test_fault.log"; then
        tail -5 "$logs/self_test_fault.log"
        echo "clock_skew: self-test FAIL (the check did not fail on lane 3's state bank)"
        exit 1
    fi
    echo "clock_skew: self-test, the check fails on lane 3's state bank once it is clocked from the pad"

    # Delay a leaf of the lane whose register pairs lie closest together
    lane_worst() {
        sed -n -E "s/^clock_skew: figure lane$1_pair_skew_ps [-+]?([0-9]+)$/\\1/p" "$2"
    }
    lane=""
    for candidate in 0 1 2 3; do
        skew=$(lane_worst $candidate "$logs/self_test_clean.log")
        if [ -n "$skew" ] && { [ -z "$lane" ] || [ "$skew" -lt "$clean_worst" ]; }; then
            lane=$candidate
            clean_worst=$skew
        fi
    done
    if [ -z "$lane" ]; then
        echo "clock_skew: self-test FAIL (no lane has register pairs on the clean database)"
        exit 1
    fi
    echo "clock_skew: self-test, lane $lane has its register pairs within $clean_worst ps on the clean database"
    echo "clock_skew: self-test, planting tests/scripts/lane_leaf_late.tcl in lane $lane of $copy"
    cp "$database" "$copy"
    if ! CLOCK_SKEW_LANE=$lane CLOCK_SKEW_DATABASE=$copy openroad -no_init -exit tests/scripts/lane_leaf_late.tcl > "$logs/self_test_leaf_plant.log" 2>&1; then
        tail -5 "$logs/self_test_leaf_plant.log"
        echo "clock_skew: self-test FAIL (the late leaf could not be planted)"
        exit 1
    fi
    grep '^Delayed ' "$logs/self_test_leaf_plant.log"
    run_corner slow "$copy" "$logs/self_test_leaf_fault.log" > /dev/null
    rm -f "$copy"

    # Expect the lane's pairs over target and wider than before, with a late register at one end of the worst pair
    sed -n 's/^Late register //p' "$logs/self_test_leaf_plant.log" > "$logs/self_test_leaf_registers.txt"
    worst=$(grep "^  worst pair in lane$lane, " "$logs/self_test_leaf_fault.log")
    fault_worst=$(lane_worst $lane "$logs/self_test_leaf_fault.log")
    if grep -q '^clock_skew: FAIL' "$logs/self_test_leaf_fault.log" \
        && grep -E "^  lane$lane +[0-9]+ +[-+][0-9.]+ +[-+][0-9.]+  over target$" "$logs/self_test_leaf_fault.log" \
        && [ -n "$fault_worst" ] && [ "$fault_worst" -gt "$clean_worst" ] \
        && [ -n "$worst" ] && printf '%s\n' "$worst" | grep -q -F -f "$logs/self_test_leaf_registers.txt"; then
        echo "$worst"
        echo "clock_skew: self-test PASS (the check fails on lane 3's state bank once it is clocked from the pad, and on lane $lane's register pairs at $fault_worst ps, $clean_worst ps before, once one of its leaves is late)"
        exit 0
    fi
    tail -5 "$logs/self_test_leaf_fault.log"
    echo "clock_skew: self-test FAIL (the check did not fail on lane $lane's register pairs at the late leaf)"
    exit 1
fi

# Run every corner
failed=""
for corner in slow typical fast; do
    run_corner $corner "$database" "$logs/$corner.log"
    if ! grep -q '^clock_skew: PASS$' "$logs/$corner.log"; then
        failed="$failed $corner"
    fi
done

# Tabulate the figures by corner
echo ""
echo "Figures by corner"
awk '/^clock_skew: corner / { corner = $3; sub(",", "", corner) }
     /^clock_skew: figure / { if (!($3 in seen)) { seen[$3] = 1; order[++count] = $3 } value[$3, corner] = $4 }
     END {
         printf "  %-24s %10s %10s %10s\n", "figure", "slow", "typical", "fast"
         for (i = 1; i <= count; i++)
             printf "  %-24s %10s %10s %10s\n", order[i], value[order[i], "slow"], value[order[i], "typical"], value[order[i], "fast"]
     }' "$logs/slow.log" "$logs/typical.log" "$logs/fast.log"

# Give one verdict for the corners
if [ -n "$failed" ]; then
    echo "clock_skew: FAIL (corners:$failed)"
    exit 1
fi
echo "clock_skew: PASS at every corner"
