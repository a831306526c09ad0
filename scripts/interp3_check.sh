#!/usr/bin/env bash
# Order-3 interpolator of one source tree against 4y rounded half up, in Verilator
# usage: scripts/interp3_check.sh [TREE [BENCH]]
set -u
cd "$(dirname "$0")/.."

pass() {
  echo "PASS interp3_check: $*"
  exit 0
}
fail() {
  echo "FAIL interp3_check: $*"
  exit 1
}

tree=${1:-build/crx_rev2/src}
bench=${2:-$tree/tb/crx_interp_tb.sv}
sources=("$bench" "$tree/rtl/crx_interp.sv" "$tree/rtl/crx_clock_gate.sv" scripts/sg13g2_slgcp_1.v)
command -v verilator > /dev/null || fail "missing tool verilator"
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done

# one build folder per tree
work=build/interp3_check/$(echo "$tree" | tr -c 'A-Za-z0-9_.\n-' '_')
rm -rf $work
mkdir -p $work

timeout 600 verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module crx_interp_tb --Mdir $work/obj -o crx_interp_tb "${sources[@]}" \
  > $work/build.log 2>&1 || { tail -5 $work/build.log; fail "the bench does not build, see $work/build.log"; }

timeout 120 $work/obj/crx_interp_tb > $work/run.log 2>&1
status=$?
grep -E '^(mismatch:|PASS |FAIL )' $work/run.log
result=$(grep '^PASS crx_interp order 3' $work/run.log)
[[ $status -eq 0 && -n $result ]] || fail "$tree: the bench ended with status $status and no pass line, see $work/run.log"
pass "$tree/rtl/crx_interp.sv with $bench"
