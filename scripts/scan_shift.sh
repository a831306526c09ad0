#!/usr/bin/env bash
# Scan shift through every chain of a crx database, in Icarus with the kit's cell models
# usage: scripts/scan_shift.sh [DATABASE]
check_name=scan_shift
source "$(dirname "$0")/check_common.sh"

database=${1:-$(newest_database)}
[[ -n $database ]] || fail "no database under $stages"
need "$database" openroad iverilog vvp "$cell_primitives" "${sram_models[@]}"
delayed_cell_models
work=$checks/scan_shift
rm -rf $work
mkdir -p $work

# stitched netlist and chains from the database
ODB=$database OUT_DIR=$work timeout 600 openroad -no_init -exit scripts/scan_trace.tcl > $work/trace.log 2>&1 \
  || { tail -5 $work/trace.log; fail "chains could not be traced in $database, see $work/trace.log"; }
grep -E '^chain ' $work/chains.txt > $work/summary.txt
[[ $(wc -l < $work/summary.txt) -eq 8 ]] || fail "expected 8 chains in $database, traced $(wc -l < $work/summary.txt)"
plusargs=()
while read -r _ chain _ length _ parity _; do
  [[ $length -gt 0 ]] || fail "chain $chain of $database is empty"
  plusargs+=("+length$chain=$length" "+parity$chain=$parity")
done < $work/summary.txt

# simulation
timeout 600 iverilog -g2012 -DFUNCTIONAL -o $work/scan.vvp -s scan_shift_tb \
  scripts/scan_shift_tb.sv $work/crx.v "$delayed_models" "$cell_primitives" "${sram_models[@]}" \
  > $work/compile.log 2>&1 || { tail -5 $work/compile.log; fail "compile failed, see $work/compile.log"; }
timeout 900 vvp -n $work/scan.vvp "${plusargs[@]}" > $work/sim.log 2>&1
status=$?
grep '^SCAN' $work/sim.log
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $work/sim.log"
grep -q '^SCAN DONE' $work/sim.log || fail "simulation did not finish, see $work/sim.log"
[[ $(grep -c '^SCAN chain .* mismatches 0 ' $work/sim.log) -eq 8 ]] \
  || fail "a chain does not shift its pattern out after its length, database $database"
[[ $(grep -c '^SCAN reset held chain [0-7] mismatches [1-9]' $work/sim.log) -eq 8 ]] \
  || fail "a chain shifts with its reset pin low in scan_mode, so the pins do not control the flops, database $database"

lengths=$(awk '{printf "%s%s", sep, $4; sep="/"}' $work/summary.txt)
pass "8 chains ($lengths flops) shift out after exactly their length with both reset pins high, and none shifts with them low, database $database"
