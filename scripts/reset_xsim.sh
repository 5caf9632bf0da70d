#!/usr/bin/env bash
# Four-state reset simulation of the RTL or the gate netlist

script_name=reset_xsim
source "$(dirname "$0")/../tests/netlist/common.sh"

netlist=
self_test=0
for argument in "$@"; do
  case "$argument" in
    --self-test) self_test=1 ;;
    -*) fail "unknown option $argument, usage: reset_xsim.sh [NETLIST] [--self-test]" ;;
    *) netlist=$(absolute_path "$argument") ;;
  esac
done
if [ -z "$netlist" ]; then
  build=$(absolute_path "${BUILD_DIR:-$repo/build/netlist/reset_xsim}")
else
  build=$(absolute_path "${BUILD_DIR:-$repo/build/netlist/reset_xsim_netlist}")
fi

need_tools yosys iverilog vvp python3 timeout
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
need_files "$repo/design.json" $(sram_models)

# List the RTL in the order of the design file
mapfile -t rtl < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]]' "$repo")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
need_files "${rtl[@]}"

mkdir -p "$build"
make_cell_models "$build/cells.v"

if [ -z "$netlist" ]; then
  # Remove the reset of the output FIFO's read pointer in a copy
  # The empty flag then stays unknown, and with it out_valid and out_step.
  if [ "$self_test" -eq 1 ]; then
    mkdir -p "$build/planted"
    planted=$build/planted/nsc_output_port.sv
    sed "s/^\( *\)read_pointer_q <= '0;/\1read_pointer_q <= read_pointer_q;/" "$repo/rtl/nsc_output_port.sv" > "$planted"
    [ "$(diff "$repo/rtl/nsc_output_port.sv" "$planted" | grep -c '^>')" -eq 1 ] \
      || fail "self-test could not remove the read pointer reset in nsc_output_port.sv"
    say "self-test: read_pointer_q of nsc_output_port has no reset in $planted"
    for index in "${!rtl[@]}"; do
      [ "$(basename "${rtl[$index]}")" = nsc_output_port.sv ] && rtl[$index]=$planted
    done
  fi

  say "compiling ${#rtl[@]} RTL files with Icarus"
  rm -f "$build/reset_xsim.vvp" "$build/reset_xsim.vcd"
  timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$build/reset_xsim.vvp" -s reset_xsim_tb -I "$repo/tests/netlist" \
    "$build/cells.v" "$repo/tests/netlist/sim_cells.v" $(sram_models) "${rtl[@]}" \
    "$repo/tests/netlist/reset_xsim_tb.sv" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "iverilog failed"; }
  snapshot=$build/reset_xsim.vcd
  checker=vcd_unknowns
  simulation_timeout=900
else
  need_files "$netlist"

  # Tie the reset pins of the output FIFO's read pointer flops inactive in a copy
  if [ "$self_test" -eq 1 ]; then
    pointer_flops=$(grep -c '^ *sg13g2_[a-z0-9_]* \\u_core\.u_output_port\.read_pointer_q\[' "$netlist")
    [ "$pointer_flops" -gt 0 ] || fail "self-test found no read_pointer_q flops of u_output_port in $netlist"
    sed "/^ *sg13g2_[a-z0-9_]* \\\\u_core\.u_output_port\.read_pointer_q\[/,/;\$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" \
      "$netlist" > "$build/planted.v"
    [ "$(diff "$netlist" "$build/planted.v" | grep -c "^>.*\.RESET_B(1'b1)")" -eq "$pointer_flops" ] \
      || fail "self-test could not tie RESET_B high on all $pointer_flops read_pointer_q flops"
    say "self-test: RESET_B of the $pointer_flops read_pointer_q flops of u_output_port tied high in $build/planted.v"
    netlist=$build/planted.v
  fi

  say "listing the flops of $netlist"
  timeout 300 python3 "$repo/tests/netlist/netlist_registers.py" list "$netlist" \
    --include "$build/reset_xsim_registers.svh" || fail "could not list the flops of $netlist"

  say "compiling $netlist with Icarus"
  start=$SECONDS
  rm -f "$build/reset_xsim.vvp" "$build/registers.txt"
  timeout 900 iverilog -g2012 -DFUNCTIONAL -DNETLIST -o "$build/reset_xsim.vvp" -s reset_xsim_tb \
    -I "$repo/tests/netlist" -I "$build" \
    "$build/cells.v" "$repo/tests/netlist/sim_cells.v" $(sram_models) "$netlist" \
    "$repo/tests/netlist/reset_xsim_tb.sv" > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "iverilog failed"; }
  say "compiled in $((SECONDS - start)) s"
  snapshot=$build/registers.txt
  checker=netlist_registers
  simulation_timeout=${RESET_XSIM_TIMEOUT:-3600}
fi

say "simulating"
status=0
start=$SECONDS
timeout "$simulation_timeout" vvp -n "$build/reset_xsim.vvp" +dump="$snapshot" > "$build/sim.log" 2>&1 || status=$?
grep "^reset_xsim_tb:" "$build/sim.log"
say "simulation took $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "outputs \(PASS\|FAIL\)$" "$build/sim.log" || fail "no output verdict in $build/sim.log"
[ -s "$snapshot" ] || fail "no register snapshot"

outputs=0
grep -q "outputs PASS$" "$build/sim.log" || outputs=1
registers=0
if [ "$checker" = vcd_unknowns ]; then
  timeout 300 python3 "$repo/tests/netlist/vcd_unknowns.py" "$snapshot" | tee "$build/registers.log" \
    || registers=$?
else
  timeout 300 python3 "$repo/tests/netlist/netlist_registers.py" check "$netlist" "$snapshot" --rtl "${rtl[@]}" \
    | tee "$build/registers.log" || registers=$?
fi
grep -q "^$checker: [0-9]* unknown$" "$build/registers.log" || fail "control register check gave no count"

if [ "$self_test" -eq 0 ]; then
  [ "$outputs" -eq 0 ] || fail "unknown or wrong control outputs after reset"
  [ "$registers" -eq 0 ] || fail "unknown control registers after reset"
  echo "$script_name: PASS"
  exit 0
fi

# The planted fault must show at the ports and in the register check
[ "$outputs" -ne 0 ] || fail "self-test: the outputs stayed known without the read pointer reset"
grep -q "^reset_xsim_tb: out_valid: .* [1-9][0-9]* unknown" "$build/sim.log" \
  || fail "self-test: out_valid never unknown"
grep -q "^$checker: unknown .*u_output_port.read_pointer_q" "$build/registers.log" \
  || fail "self-test: read_pointer_q not reported"

# Check that the netlist's unknown flops stay inside the output port
if [ "$checker" = netlist_registers ]; then
  grep -q "^$checker: and [0-9]* more$" "$build/registers.log" && fail "self-test: more unknown flops than listed"
  stray=$(grep "^$checker: unknown " "$build/registers.log" | grep -vc "^$checker: unknown u_core\.u_output_port\.")
  [ "$stray" -eq 0 ] || fail "self-test: $stray unknown flops outside u_output_port"
fi

say "self-test: the missing reset shows at out_valid and in the register check"
echo "$script_name: PASS"
