#!/usr/bin/env bash
# Four-state reset simulation of wcc_top in Icarus
#
# Usage: scripts/reset_sim.sh rtl
#        scripts/reset_sim.sh netlist TOP_NETLIST [SLICE_NETLIST]
# A netlist is a Verilog file or a database (.odb). Netlist cells come from the kit's Verilog models.
# On netlists it also checks that every register known in the RTL at the end of reset is known there: registers
# that the reset sets in two-valued runs from a power-up at all 0 and at all 1 alike, but that stay unknown in the
# four-state run, are looked up in the RTL simulation by name.

set -euo pipefail
CHECK=reset_sim
source "$(dirname "$0")/check_lib.sh"
need_tools iverilog vvp

mode=${1:-}
defines=()
work=${WORK:-$ROOT/build/checks/reset_sim_$mode}
mkdir -p "$work"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

case "$mode" in
  rtl)
    sources=("$ROOT/rtl/common/wcc_pkg.sv")
    sources+=($(ls "$ROOT"/rtl/common/*.sv | grep -v wcc_pkg.sv) "$ROOT"/rtl/slice/*.sv "$ROOT"/rtl/top/*.sv)
    sources+=("$ROOT/tb/fakeram_256x128.sv")
    ;;
  netlist)
    [ $# -ge 2 ] || fail "usage: reset_sim.sh netlist TOP_NETLIST [SLICE_NETLIST]"
    sources=()
    netlists=()
    for file in "${@:2}"; do
      netlist_of "$file" "$work"
      netlist=$NETLIST
      netlists+=("$netlist")

      # Read every threshold as the kit's RVT model, which is the only one with Verilog
      sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/$(basename "$netlist" .v)_rvt.v"
      sources+=("$work/$(basename "$netlist" .v)_rvt.v")
    done
    for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      [ -f "$models/asap7sc7p5t_$model.v" ] || fail "no cell model $models/asap7sc7p5t_$model.v"
      sources+=("$models/asap7sc7p5t_$model.v")
    done

    # Give every flop and latch output 10 ps, the models' only delay. A netlist with a clock tree has buffers between
    # clk and its flops, and in zero time each buffer is one more delta cycle, so a flop late in the tree would
    # otherwise take the value that a flop early in the tree launched at the same edge.
    seq=$work/asap7sc7p5t_SEQ_RVT_TT_220101.v
    sed -E 's/^(\s*)buf \((Q|QN), /\1buf #0.01 (\2, /' "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$seq"
    [ "$(grep -cE '^\s*buf #0\.01 \((Q|QN), ' "$seq")" -gt 0 ] || fail "no flop output in $seq to delay"
    sources=("${sources[@]/$models\/asap7sc7p5t_SEQ_RVT_TT_220101.v/$seq}")
    sources+=("$models/empty.v" "$ROOT/tb/fakeram_256x128.sv")

    # Find the registers that the reset sets: run the reset twice in two values, with every flop and latch powered
    # up at 0 and then at 1, and keep each register that ends it at the same known value in both. Each must then be
    # known at the end of reset in the four-state run as well.
    mkdir -p "$work/list_dump" "$work/list_check" "$work/list_rtl"
    python3 "$ROOT/scripts/reset_registers.py" dump "$work/list_dump/register_list.vh" "$work/reset_registers.txt" \
      "${netlists[@]}" || fail "no register list from the netlists"
    for value in 0 1; do
      powered=$work/seq_init$value.v
      perl -0pe "s/(primitive altos_(?:dff|latch) \([^)]*\);\s*output q;\s*reg q;\s*input [^;]*;)/\$1\n\tinitial q = 1'b$value;/g" \
        "$seq" > "$powered"
      [ "$(grep -c "initial q = 1'b$value;" "$powered")" -ge 2 ] || fail "no flop or latch primitive in $seq to power up"
      echo "$CHECK: reset with every flop and latch powered up at $value"
      # The powered-up model goes first: the other cell model files define the same primitives, and the first
      # definition that the compiler reads stands
      others=()
      for source in "${sources[@]}"; do [ "$source" = "$seq" ] || others+=("$source"); done
      iverilog -g2012 -DREGISTER_LIST -I "$work/list_dump" -o "$work/sim_init$value.vvp" -s reset_sim_tb \
        "$powered" "${others[@]}" "$ROOT/scripts/reset_sim_tb.sv" > "$work/compile_init$value.log" 2>&1 \
        || fail "Icarus stopped on the run powered up at $value (see $work/compile_init$value.log)"
      vvp -n "$work/sim_init$value.vvp" +registers="$work/reset_registers_$value.txt" > "$work/sim_init$value.log" 2>&1 \
        || fail "the run powered up at $value stopped (see $work/sim_init$value.log)"
    done
    python3 "$ROOT/scripts/reset_registers.py" check "$work/list_check/register_list.vh" "$work/reset_registers.txt" \
      "$work/reset_registers_0.txt" "$work/reset_registers_1.txt" || fail "no list of the registers that the reset sets"
    defines=(-DREGISTER_LIST -I "$work/list_check")
    ;;
  *) fail "the first argument is rtl or netlist" ;;
esac

# Compile
# Icarus's "sorry" about constant selects in always_* only widens a sensitivity list, so it is not a reason to stop.
echo "$CHECK: compiling the $mode with Icarus"
if ! iverilog -g2012 "${defines[@]}" -o "$work/sim.vvp" -s reset_sim_tb "${sources[@]}" "$ROOT/scripts/reset_sim_tb.sv" \
    > "$work/compile.log" 2>&1; then
  echo "$CHECK: Icarus cannot read the $mode as written:"
  grep -E ': (error|sorry):' "$work/compile.log" | grep -v 'constant selects in always_' \
    | sed "s|$ROOT/||" | sort -u | head -n 20
  fail "Icarus stopped at elaboration (see $work/compile.log)"
fi

# Simulate
echo "$CHECK: simulating"
plusargs=()
[ "$mode" = netlist ] && plusargs=(+registers="$work/reset_registers_unknown.txt")
vvp -n "$work/sim.vvp" "${plusargs[@]}" | tee "$work/sim.log" | grep --line-buffered -E '^(reset_sim|RESET_SIM)'
verdict=$(grep -E '^RESET_SIM (PASS|FAIL)' "$work/sim.log" | tail -n 1 || true)
case "$verdict" in
  "RESET_SIM PASS"*) outputs="" ; result=${verdict#RESET_SIM PASS } ;;
  "RESET_SIM FAIL"*) outputs=${verdict#RESET_SIM FAIL } ; result="" ;;
  *) fail "the simulation gave no verdict" ;;
esac

# On netlists, look up in the RTL each register that the reset sets but the gate models leave unknown: one that the
# RTL simulation has known at the end of reset must be known in the netlists too
registers=""
if [ "$mode" = netlist ]; then
  unknown=$work/reset_registers_unknown.txt
  [ -f "$unknown" ] || fail "the netlist simulation wrote no $unknown"
  count=$(grep -c . "$unknown" || true)
  if [ "$count" -gt 0 ]; then
    echo "$CHECK: looking up $count registers in the RTL"
    python3 "$ROOT/scripts/reset_registers.py" rtl "$work/list_rtl/register_list.vh" "$unknown" \
      || fail "no RTL names for the registers in $unknown"
    rtl_sources=("$ROOT/rtl/common/wcc_pkg.sv")
    rtl_sources+=($(ls "$ROOT"/rtl/common/*.sv | grep -v wcc_pkg.sv) "$ROOT"/rtl/slice/*.sv "$ROOT"/rtl/top/*.sv)
    rtl_sources+=("$ROOT/tb/fakeram_256x128.sv")
    if ! iverilog -g2012 -DREGISTER_LIST -I "$work/list_rtl" -o "$work/sim_rtl.vvp" -s reset_sim_tb "${rtl_sources[@]}" \
        "$ROOT/scripts/reset_sim_tb.sv" > "$work/compile_rtl.log" 2>&1; then
      grep -E 'Unable to bind' "$work/compile_rtl.log" | head -n 5
      fail "Icarus could not find every such register in the RTL (see $work/compile_rtl.log)"
    fi
    vvp -n "$work/sim_rtl.vvp" +registers="$work/reset_registers_known.txt" > "$work/sim_rtl.log" 2>&1 \
      || fail "the RTL look-up stopped (see $work/sim_rtl.log)"
    grep -q "are known in the RTL at the end of reset" "$work/sim_rtl.log" || fail "the RTL look-up gave no count"
    known=$(grep -c . "$work/reset_registers_known.txt" || true)
  else
    known=0
  fi
  echo "$CHECK: $count registers that the reset sets are unknown in the netlists at the end of reset, $known of them known in the RTL"
  if [ "$known" -gt 0 ]; then
    head -n 20 "$work/reset_registers_known.txt" | sed "s/^/$CHECK: known in the RTL, unknown in the netlists: /"
    registers="registers known in the RTL but unknown in the netlists at the end of reset: $known, such as $(head -n 1 "$work/reset_registers_known.txt")"
  else
    result="$result, and every register known in the RTL at the end of reset is known in the netlists"
  fi
fi

if [ -n "$outputs" ] && [ -n "$registers" ]; then
  fail "$mode: $outputs; $registers"
elif [ -n "$outputs" ]; then
  fail "$mode: $outputs"
elif [ -n "$registers" ]; then
  fail "$mode: $registers"
fi
echo "$CHECK: PASS, $mode: $result"
