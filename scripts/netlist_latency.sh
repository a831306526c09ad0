#!/usr/bin/env bash
# Sample-to-actuator latency of the testbench's latency run on a gate-level netlist, against the RTL
# usage: scripts/netlist_latency.sh [NETLIST]
check_name=netlist_latency
source "$(dirname "$0")/check_common.sh"

netlist=${1:-$(newest_netlist)}
[[ -n $netlist ]] || fail "no netlist under $stages"
limit=10
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
need "$netlist" "$liberty" verilator yosys python3 "$design_json" "${sram_models[@]}"
[[ $clk_period =~ ^[0-9]+\.[0-9]+$ ]] || fail "no clk period in $func_sdc"
work=$checks/netlist_latency
rm -rf $work/rtl $work/netlist
mkdir -p $work $checks/models
rtl_files=$(design_files rtl) || fail "$design_json lists no RTL files"
bench_files=$(design_files bench) || fail "$design_json lists no bench files"
need $rtl_files $bench_files

# Cell models from the Liberty functions. The clock gate has none there, so
# its own model stands in.
cells=$checks/models/sg13g2_cells_liberty.v
if [[ ! -s $cells || $liberty -nt $cells ]]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp" > $work/models.log 2>&1 \
    && mv $cells.tmp $cells || fail "cell models could not be written, see $work/models.log"
fi
grep -q '^module sg13g2_sdfrbpq_1' $cells || fail "no scan flop model in $cells"

# One build and one run per view, with the bench's own period. The bench
# runs from the project root and reads its cases from there, as in sign-off.
run() {
  local view=$1
  shift
  timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module crx_tb --Mdir $work/$view -o crx_tb \
    $bench_files "$@" scripts/sg13g2_slgcp_1.v "${sram_models[@]}" > $work/$view.build.log 2>&1 \
    || { tail -5 $work/$view.build.log; fail "$view does not build, see $work/$view.build.log"; }
  timeout 300 $work/$view/crx_tb +test=latency +period_ns=$clk_period > $work/$view.log 2>&1
  local status=$?
  grep -E '^(FIGURE|BENCH|latency)' $work/$view.log | sed "s/^/$view: /"
  [[ $status -eq 0 ]] || fail "$view latency run ended with status $status, see $work/$view.log"
}

run rtl $rtl_files
run netlist "$netlist" "$cells"
# The bench stops at its first mismatch, so a run without a figure gives
# the line before its BENCH FAIL as the reason.
declare -A latency
for view in rtl netlist; do
  latency[$view]=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' $work/$view.log)
  reason=$(grep -B1 '^BENCH FAIL' $work/$view.log | head -1 | cut -c1-160)
  [[ ${latency[$view]} =~ ^[0-9]+$ ]] \
    || fail "the $view run of $([[ $view == rtl ]] && echo "$design_json" || echo "$netlist") printed no latency figure:" \
      "${reason:-see $work/$view.log}"
done
[[ ${latency[netlist]} -eq ${latency[rtl]} ]] \
  || fail "latency_cycles ${latency[netlist]} on $netlist differs from ${latency[rtl]} on RTL"
[[ ${latency[netlist]} -le $limit ]] || fail "latency_cycles ${latency[netlist]} on $netlist is over $limit"
for view in rtl netlist; do
  grep -q '^BENCH PASS' $work/$view.log || fail "the $view latency run did not pass, see $work/$view.log"
done
pass "latency_cycles ${latency[netlist]} on $netlist, equal to the RTL and bench of $design_json, limit $limit"
