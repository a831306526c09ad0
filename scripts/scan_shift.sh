#!/usr/bin/env bash
# Scan shift through every chain of a crx database, in Icarus with the kit's cell models
# usage: scripts/scan_shift.sh [DATABASE [BASE_DATABASE]]
check_name=scan_shift
source "$(dirname "$0")/check_common.sh"

database=${1:-$(newest_database)}
base=${2:-${CHECK_BASE_DATABASE:-}}
[[ -n $database ]] || fail "no database under $stages"
need "$database" openroad iverilog vvp "$cell_primitives" "${sram_models[@]}"
[[ -z $base ]] || need "$base" python3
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
if [[ -z $base ]]; then
  pass "8 chains ($lengths flops) shift out after exactly their length with both reset pins high, and none shifts with them low, database $database"
fi

# against the base layout
# A metal revision may only add spare flops to the chains, so each chain
# must read as the base's once its spare flops are taken out.
mkdir -p $work/base
ODB=$base OUT_DIR=$work/base timeout 600 openroad -no_init -exit scripts/scan_trace.tcl > $work/base/trace.log 2>&1 \
  || { tail -5 $work/base/trace.log; fail "chains could not be traced in $base, see $work/base/trace.log"; }
comparison=$(python3 - $work/base/chains.txt $work/chains.txt <<'PYTHON'
import re
import sys


def chains(path):
    found = {}
    for line in open(path):
        if line.startswith("chain "):
            flops = found.setdefault(int(line.split()[1]), [])
        elif line.strip():
            flops.append(line.strip())
    return found


base, revision = chains(sys.argv[1]), chains(sys.argv[2])
problems, added = [], []
for chain in sorted(set(base) | set(revision)):
    old, new = base.get(chain, []), revision.get(chain, [])
    spares = [flop for flop in new if re.fullmatch(r"spare_\d+_\d+_flop", flop)]
    if [flop for flop in new if flop not in spares] != old:
        problems.append(f"chain {chain} differs from the base's in more than spare flops ({len(old)} flops on the base, {len(new)} now)")
    elif spares:
        added.append(f"chain {chain} +{len(spares)} {' '.join(spares)}")
if not problems and not added:
    problems.append("no chain gained a spare flop, so this is the base's layout")
print(("FAIL " if problems else "PASS ") + "; ".join(problems or added))
PYTHON
) || fail "chains of $database could not be compared with $base"
base_lengths=$(awk '/^chain / {printf "%s%s", sep, $4; sep="/"}' $work/base/chains.txt)
[[ $comparison == PASS* ]] \
  || fail "${comparison#FAIL }; chains $lengths flops, base $base_lengths flops, database $database, base $base"
pass "8 chains ($lengths flops) shift out after exactly their length with both reset pins high, and none shifts with them low;" \
  "${comparison#PASS }; base $base_lengths flops, database $database, base $base"
