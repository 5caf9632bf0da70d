#!/usr/bin/env bash
# Memory BIST simulation on the gate netlist

script_name=bist_netlist_sim
source "$(dirname "$0")/../tests/netlist/common.sh"

netlist=$repo/build/roskilde_nsc/roskilde_nsc.v
self_test=0
fault_sweep=0
for argument in "$@"; do
  case "$argument" in
    --self-test) self_test=1 ;;
    --fault-sweep) fault_sweep=1 ;;
    -*) fail "unknown option $argument, usage: bist_netlist_sim.sh [NETLIST] [--self-test | --fault-sweep]" ;;
    *) netlist=$(absolute_path "$argument") ;;
  esac
done
[ $((self_test + fault_sweep)) -le 1 ] || fail "--self-test and --fault-sweep cannot be combined"
build=$(absolute_path "${BUILD_DIR:-$repo/build/netlist/bist}")

# Macro instances in the order of BIST_RESULT, three banks a lane
banks=(state ring synapse)

sweep_instance() {
  echo "\\u_core.g_lane[$(($1 / 3))].u_lane.u_${banks[$1 % 3]}.u_macro"
}

# Swap every macro of the netlist for a renamed copy of its kit model
# The copied behavioural cores OR stuck_mask_a and stuck_mask_b into their read data. Both masks
# start at zero, and the bench sets one bit in the macro that +stuck_macro names.
write_sweep_models() {
  local index instance master source core copy outputs
  local -A masters=()
  local -A cores=()

  # Find the master of each macro instance
  say "fault sweep: finding the macro instances in $netlist"
  awk '$1 ~ /^RM_IHPSG13_/ && NF > 1 { print $2, $1 }' "$netlist" > "$build/sweep_macros.txt"
  [ "$(wc -l < "$build/sweep_macros.txt")" -eq 12 ] \
    || fail "fault sweep: $(wc -l < "$build/sweep_macros.txt") SRAM macro instances in $netlist, 12 expected"
  for index in $(seq 0 11); do
    instance=$(sweep_instance "$index")
    master=$(instance=$instance awk '$1 == ENVIRON["instance"] { print $2 }' "$build/sweep_macros.txt")
    [ -n "$master" ] || fail "fault sweep: macro $index, $instance, not found in $netlist"
    [ "$(wc -w <<< "$master")" -eq 1 ] || fail "fault sweep: $instance is instantiated more than once"
    say "fault sweep: macro $index $instance is a $master"
    masters[$master]=1
  done

  # Copy each master's wrapper onto a renamed core
  for master in "${!masters[@]}"; do
    source=$kit/sg13g2_sram/verilog/$master.v
    need_files "$source"
    core=$(grep -oE "^ *SRAM_[0-9A-Za-z_]+ *#" "$source" | tr -d ' #' | sort -u)
    [ "$(wc -w <<< "$core")" -eq 1 ] || fail "fault sweep: no single behavioural core in $source"
    copy=$build/sweep_$master.v
    sed -e "s/^module $master\b/module ${master}_stuck/" -e "s/\b$core\b/${core}_stuck/g" "$source" > "$copy"
    grep -q "^module ${master}_stuck\b" "$copy" && grep -q "\b${core}_stuck #" "$copy" \
      || fail "fault sweep: could not write the renamed copy of $master"
    cores[$core]=1
    srams+=("$copy")
  done

  # Copy each core with a stuck mask on every read port
  for core in "${!cores[@]}"; do
    source=$(grep -l "^module $core\b" $(sram_models))
    [ "$(wc -w <<< "$source")" -eq 1 ] || fail "fault sweep: no single kit file defines $core"
    copy=$build/sweep_$core.v
    sed -e "s/^module $core\b/module ${core}_stuck/" \
      -e "s/^assign A_DOUT= *\(dr_[a-z_]*\);/reg [P_DATA_WIDTH-1:0] stuck_mask_a = 0;\nassign A_DOUT = \1 | stuck_mask_a;/" \
      -e "s/^assign B_DOUT= *\(dr_[a-z_]*\);/reg [P_DATA_WIDTH-1:0] stuck_mask_b = 0;\nassign B_DOUT = \1 | stuck_mask_b;/" \
      "$source" > "$copy"
    outputs=$(grep -c "^assign [AB]_DOUT=" "$source")
    [ "$outputs" -ge 1 ] && [ "$(grep -c "| stuck_mask_[ab];$" "$copy")" -eq "$outputs" ] \
      && grep -q "^module ${core}_stuck\b" "$copy" || fail "fault sweep: could not write the stuck-mask copy of $core"
    say "fault sweep: $core copied with a stuck mask on $outputs read port(s)"
    srams+=("$copy")
  done

  # Point every instance at its renamed master
  awk '$1 ~ /^RM_IHPSG13_/ && NF > 1 {
         match($0, /^ */)
         $0 = substr($0, 1, RLENGTH) $1 "_stuck" substr($0, RLENGTH + length($1) + 1)
       }
       { print }' "$netlist" > "$build/sweep.v"
  awk '$1 ~ /^RM_IHPSG13_.*_stuck$/ && NF > 1 { print $2, $1 }' "$build/sweep.v" > "$build/sweep_swapped.txt"
  sed 's/$/_stuck/' "$build/sweep_macros.txt" | diff -q - "$build/sweep_swapped.txt" > /dev/null \
    || fail "fault sweep: the macros of $build/sweep.v differ from those of $netlist"
  say "fault sweep: $build/sweep.v has all 12 macros on their renamed copies"
}

# Judge one sweep run, printing the first problem found
judge_sweep_run() {
  local log=$1 status=$2 expected=$3 planted=$4
  local result wanted failing passed

  if [ "$status" -eq 124 ]; then echo "simulation timed out"; return; fi
  if [ "$status" -ne 0 ]; then echo "vvp exited with $status"; return; fi
  if grep -q "^bist_netlist_tb: FAIL (watchdog)" "$log"; then echo "bench watchdog expired"; return; fi
  if ! grep -q "^bist_netlist_tb: \(PASS\|FAIL\)$" "$log"; then echo "no verdict in $log"; return; fi
  if ! grep -q "^bist_netlist_tb: stuck bit in macro $planted " "$log"; then
    echo "the bench reports no stuck bit in macro $planted"
    return
  fi
  if grep -q "^bist_netlist_tb: ERROR\|unknown MISO" "$log"; then
    echo "bench error: $(grep -m 1 "^bist_netlist_tb: ERROR\|unknown MISO" "$log")"
    return
  fi

  result=$(sed -n 's/^bist_netlist_tb: BIST_RESULT 0x\([0-9a-f]\{8\}\)$/\1/p' "$log")
  if [ -z "$result" ]; then echo "no readable BIST_RESULT in $log"; return; fi
  wanted=$((0x1000 | 1 << expected))
  if [ $((16#$result & 0x1fff)) -ne "$wanted" ]; then
    printf "BIST_RESULT 0x%s, 0x%04x expected for macro %d alone\n" "$result" "$wanted" "$expected"
    return
  fi

  if [ "$(grep -c "^bist_netlist_tb: macro *[0-9]* " "$log")" -ne 12 ]; then echo "not every macro reported"; return; fi
  failing=$(sed -n 's/^bist_netlist_tb: macro *\([0-9]*\) .*: FAIL, .*/\1/p' "$log" | paste -sd ' ')
  passed=$(grep -c "^bist_netlist_tb: macro .*: pass," "$log")
  if [ "$failing" != "$expected" ] || [ "$passed" -ne 11 ]; then
    echo "macros failing: ${failing:-none}, $passed pass; macro $expected alone should fail"
    return
  fi
  if ! grep -q "^bist_netlist_tb: FAIL$" "$log"; then echo "the bench verdict is not FAIL"; return; fi
}

# Run BIST once a macro, with its read bit stuck
# FAULT_SWEEP_MISPLANT=N moves run N's stuck bit to the next macro while the run still expects
# macro N to fail, so that the sweep can be seen failing.
run_fault_sweep() {
  local index planted log status problem start
  local misplant=${FAULT_SWEEP_MISPLANT:-}
  local problems=()

  if [ -n "$misplant" ]; then
    [[ "$misplant" =~ ^([0-9]|1[01])$ ]] || fail "FAULT_SWEEP_MISPLANT must be a macro index from 0 to 11"
    say "fault sweep: run $misplant plants its bit in macro $(((misplant + 1) % 12)), so the sweep must fail"
  fi

  # Start the runs, SWEEP_JOBS at a time
  local jobs=${SWEEP_JOBS:-4}
  [[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "SWEEP_JOBS must be a positive number"
  rm -f "$build"/sweep_*.log "$build"/sweep_*.status
  start=$SECONDS
  for index in $(seq 0 11); do
    planted=$index
    [ "$index" = "$misplant" ] && planted=$(((index + 1) % 12))
    say "fault sweep: run $index of 12, stuck read bit in $(sweep_instance "$planted")"
    (
      status=0
      timeout "${BIST_TIMEOUT:-1800}" vvp -n "$build/bist.vvp" "+stuck_macro=$planted" > "$build/sweep_$index.log" 2>&1 \
        || status=$?
      echo "$status" > "$build/sweep_$index.status"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
  done
  wait
  say "fault sweep: 12 runs took $((SECONDS - start)) s"

  # Judge each run
  for index in $(seq 0 11); do
    planted=$index
    [ "$index" = "$misplant" ] && planted=$(((index + 1) % 12))
    log=$build/sweep_$index.log
    status=$(cat "$build/sweep_$index.status" 2>/dev/null || echo "none")
    [[ "$status" =~ ^[0-9]+$ ]] || status=255
    grep "^bist_netlist_tb: \(stuck bit\|BIST_RESULT\|macro .*: FAIL,\|ERROR\)" "$log"
    problem=$(judge_sweep_run "$log" "$status" "$index" "$planted")
    if [ -z "$problem" ]; then
      say "fault sweep: run $index: macro $index fails and the other 11 pass"
    else
      say "fault sweep: run $index: WRONG, $problem"
      problems+=("run $index: $problem")
    fi
  done

  if [ "${#problems[@]}" -ne 0 ]; then
    for problem in "${problems[@]}"; do
      say "fault sweep: $problem"
    done
    fail "fault sweep: ${#problems[@]} of 12 runs did not report their own macro alone as failing"
  fi
  say "fault sweep: each of the 12 macros fails alone when its read bit is stuck"
  echo "$script_name: PASS"
}

need_tools yosys iverilog vvp timeout awk
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
need_files "$netlist" $(sram_models)

mkdir -p "$build"
make_cell_models "$build/cells.v"
srams=($(sram_models))
defines=(-DFUNCTIONAL)

# Give the synapse macro of lane 2 a copy of the kit model with read bit 37 stuck at 1
if [ "$self_test" -eq 1 ]; then
  stuck_master=RM_IHPSG13_1P_1024x64_c2_bm_bist_stuck
  sed "s/^\( *\)RM_IHPSG13_1P_1024x64_c2_bm_bist \(\\\\u_core\.g_lane\[2\]\.u_lane\.u_synapse\.u_macro \)/\1$stuck_master \2/" \
    "$netlist" > "$build/stuck.v"
  [ "$(diff "$netlist" "$build/stuck.v" | grep -c '^>')" -eq 1 ] \
    || fail "self-test could not find the lane 2 synapse macro in $netlist"
  sed -e "s/module RM_IHPSG13_1P_1024x64_c2_bm_bist\b/module $stuck_master/" \
    -e "s/SRAM_1P_behavioral_bm_bist\b/SRAM_1P_behavioral_bm_bist_stuck/" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" > "$build/stuck_wrapper.v"
  sed -e "s/module SRAM_1P_behavioral_bm_bist\b/module SRAM_1P_behavioral_bm_bist_stuck/" \
    -e "s/^assign A_DOUT= *dr_r;/assign A_DOUT = dr_r | (64'd1 << 37);/" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/stuck_core.v"
  grep -q "module $stuck_master" "$build/stuck_wrapper.v" && grep -q "<< 37" "$build/stuck_core.v" \
    || fail "self-test could not write the stuck-bit SRAM model"
  say "self-test: lane 2 synapse macro uses $stuck_master, read bit 37 stuck at 1"
  netlist=$build/stuck.v
  srams+=("$build/stuck_wrapper.v" "$build/stuck_core.v")
fi

# Give every macro a stuck-bit copy of its model, one compile for all 12 runs
if [ "$fault_sweep" -eq 1 ]; then
  write_sweep_models
  netlist=$build/sweep.v
  defines+=(-DFAULT_SWEEP)
fi

say "compiling $netlist with Icarus"
start=$SECONDS
rm -f "$build/bist.vvp"
timeout 900 iverilog -g2012 "${defines[@]}" -o "$build/bist.vvp" -s bist_netlist_tb -I "$repo/tests/netlist" \
  "$build/cells.v" "$repo/tests/netlist/sim_cells.v" "${srams[@]}" "$netlist" \
  "$repo/tests/netlist/bist_netlist_tb.sv" > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "iverilog failed"; }
say "compiled in $((SECONDS - start)) s"

if [ "$fault_sweep" -eq 1 ]; then
  run_fault_sweep
  exit 0
fi

say "simulating reset, memory clear and BIST"
start=$SECONDS
status=0
timeout "${BIST_TIMEOUT:-1800}" vvp -n "$build/bist.vvp" > "$build/sim.log" 2>&1 || status=$?
grep "^bist_netlist_tb:" "$build/sim.log"
say "simulation took $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "^bist_netlist_tb: \(PASS\|FAIL\)" "$build/sim.log" || fail "no verdict in $build/sim.log"
[ "$(grep -c "^bist_netlist_tb: macro *[0-9]* " "$build/sim.log")" -eq 12 ] || fail "not every macro reported"
passed=$(grep -c "^bist_netlist_tb: macro .*: pass," "$build/sim.log")
say "$passed of 12 macros pass"

if [ "$self_test" -eq 0 ]; then
  grep -q "^bist_netlist_tb: PASS$" "$build/sim.log" || fail "BIST did not complete with every macro passing"
  echo "$script_name: PASS"
  exit 0
fi

# Only the macro with the stuck bit may fail
grep -q "^bist_netlist_tb: FAIL$" "$build/sim.log" || fail "self-test: the stuck bit went unnoticed"
grep -q "^bist_netlist_tb: macro  8 lane 2 synapse .*: FAIL," "$build/sim.log" \
  || fail "self-test: lane 2 synapse not reported as failing"
[ "$passed" -eq 11 ] || fail "self-test: $passed macros pass, 11 expected"
say "self-test: lane 2 synapse fails and the other 11 macros pass"
echo "$script_name: PASS"
