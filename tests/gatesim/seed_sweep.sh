#!/usr/bin/env bash
# Gate-level bench seed sweep

set -u

fail() {
  echo "seed_sweep: $*" >&2
  exit 2
}

# Sort one run's log into pass, fail before reset, fail after reset or no verdict
# An error printed before the bench's "reset done" line was judged on power-up state.
classify() {
  local log=$1 status=$2
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "pass"
    return
  fi
  if ! grep -q '^BENCH FAIL' "$log"; then
    echo "no verdict (exit $status): $(tail -n 1 "$log")"
    return
  fi
  local first_error reset_line error_line
  first_error=$(grep -m 1 '^ERROR' "$log")
  error_line=$(grep -n -m 1 '^ERROR' "$log" | cut -d: -f1)
  reset_line=$(grep -n -m 1 'reset done' "$log" | cut -d: -f1)
  if [ -n "$error_line" ] && { [ -z "$reset_line" ] || [ "$error_line" -lt "$reset_line" ]; }; then
    echo "FAIL before reset: $first_error"
  else
    echo "FAIL after reset: ${first_error:-no ERROR line}"
  fi
}

# Run the bench once per seed and count the failures
sweep() {
  local bench=$1 test=$2 first=$3 last=$4 logs=$5
  local failures=0 runs=0
  for seed in $(seq "$first" "$last"); do
    local log=$logs/$test.seed$seed.log
    prlimit --fsize=50000000 --core=0 --stack=1000000000 "$bench" +verilator+seed+1 +test="$test" +period_ns=10 \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(classify "$log" "$status")
    echo "seed $seed: $verdict"
    runs=$((runs + 1))
    [ "$verdict" = "pass" ] || failures=$((failures + 1))
  done
  echo "seed_sweep: $test, $runs runs, $failures failed, logs in $logs"
  [ "$failures" -eq 0 ]
}

# Check the sorting on stand-in benches with known outcomes
self_test() {
  local work
  work=$(mktemp -d) || fail "cannot make a work folder"
  mkdir -p "$work/logs"

  cat > "$work/power_up" <<'EOF'
#!/bin/sh
echo "ERROR: 10 ns: output word 0x2fccc before the first out_step"
echo "BENCH 13735 ns: reset done"
echo "BENCH FAIL"
exit 1
EOF
  cat > "$work/late" <<'EOF'
#!/bin/sh
echo "BENCH 13735 ns: reset done"
echo "ERROR: 79840 ns: STEP_COUNT is 0x1, expected 0x2"
echo "BENCH FAIL"
exit 1
EOF
  cat > "$work/crash" <<'EOF'
#!/bin/sh
echo "Segmentation fault"
exit 139
EOF
  cat > "$work/good" <<'EOF'
#!/bin/sh
echo "BENCH 13735 ns: reset done"
echo "BENCH PASS"
exit 0
EOF
  chmod +x "$work"/power_up "$work"/late "$work"/crash "$work"/good

  local result=0
  expect() {
    local bench=$1 wanted_status=$2 wanted_text=$3 output status
    echo "self-test: $bench bench, expecting exit $wanted_status and \"$wanted_text\""
    output=$(sweep "$work/$bench" latency 1 1 "$work/logs")
    status=$?
    echo "$output" | sed 's/^/  /'
    if [ "$status" -ne "$wanted_status" ] || ! echo "$output" | grep -q "$wanted_text"; then
      echo "self-test: $bench bench was not sorted as expected"
      result=1
    fi
  }
  expect power_up 1 "FAIL before reset"
  expect late 1 "FAIL after reset"
  expect crash 1 "no verdict"
  expect good 0 "seed 1: pass"

  rm -rf "$work"
  if [ "$result" -eq 0 ]; then
    echo "self-test: passed"
  else
    echo "self-test: FAILED"
  fi
  exit "$result"
}

if [ "${1:-}" = "--self-test" ]; then
  self_test
fi

[ $# -eq 4 ] || fail "usage: seed_sweep.sh BENCH TEST FIRST LAST, or seed_sweep.sh --self-test"
bench=$1
test=$2
first=$3
last=$4
[ -x "$bench" ] || fail "no executable bench at $bench"
[ -d "tests/cases/$test" ] || fail "no case folder tests/cases/$test, run from the repository root"
[[ "$first" =~ ^[0-9]+$ && "$last" =~ ^[0-9]+$ && "$first" -le "$last" ]] || fail "FIRST and LAST must be seeds, FIRST <= LAST"
command -v prlimit > /dev/null || fail "prlimit is not installed"

logs=${LOG_DIR:-$(mktemp -d)}
mkdir -p "$logs" || fail "cannot make $logs"
echo "seed_sweep: $bench, run $test, seeds $first to $last"
sweep "$bench" "$test" "$first" "$last" "$logs"
