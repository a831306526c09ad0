#!/usr/bin/env bash
# Four-state simulation in Icarus: control outputs must be 0 or 1 after both resets, on RTL and a netlist
# usage: scripts/reset_x.sh [NETLIST]
check_name=reset_x
source "$(dirname "$0")/check_common.sh"

netlist=${1:-$(newest_netlist)}
[[ -n $netlist ]] || fail "no netlist in $stages"
need iverilog vvp python3 "$design_json" "$netlist" "$cell_models" "$cell_primitives" "${sram_models[@]}"
delayed_cell_models
work=$checks/reset_x
rm -rf $work
mkdir -p $work
rtl_files=$(design_files rtl) || fail "$design_json lists no RTL files"

# One run per view. The RTL takes the kit's models as they are, since its own
# flops update after every clock edge has spread.
run() {
  local view=$1
  shift
  timeout 600 iverilog -g2012 -DFUNCTIONAL -o $work/$view.vvp -s reset_x_tb scripts/reset_x_tb.sv "$@" \
    "$cell_primitives" "${sram_models[@]}" > $work/$view.compile.log 2>&1 \
    || { tail -5 $work/$view.compile.log; fail "$view does not compile, see $work/$view.compile.log"; }
  timeout 900 vvp -n $work/$view.vvp > $work/$view.log 2>&1 \
    || fail "$view simulation ended with status $?, see $work/$view.log"
  grep '^RESETX' $work/$view.log | sed "s/^/$view: /"
  grep -q '^RESETX DONE' $work/$view.log || fail "$view simulation did not finish, see $work/$view.log"
  summary=$(grep '^RESETX samples' $work/$view.log) || fail "$view simulation printed no summary"
  read -r _ _ samples _ unknowns _ transfers _ start <<< "$summary"
  [[ $transfers -ge 9 && $samples -gt 500 ]] || fail "$view ran only $samples samples and $transfers transfers"
  [[ $start -gt 0 ]] || fail "$view outputs were known before reset, so the registers did not start unknown"
  [[ $unknowns -eq 0 ]] || fail "$unknowns unknown control output values after reset on $view" \
    "($([[ $view == rtl ]] && echo "RTL of $design_json" || echo "$netlist"))"
  results+=("$samples samples")
}

results=()
run rtl $rtl_files "$cell_models"
run netlist "$netlist" "$delayed_models"
pass "no control output unknown after reset: ${results[0]} (RTL of $design_json), ${results[1]} ($netlist)"
