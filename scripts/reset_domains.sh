#!/usr/bin/env bash
# Every asynchronous reset or set of a flip-flop comes from its own clock domain
# usage: scripts/reset_domains.sh [DESIGN_JSON [ROOT]]
check_name=reset_domains
source "$(dirname "$0")/check_common.sh"

design_json=${1:-$design_json}
rtl_root=${2:-.}
need yosys python3 "$design_json"
files=$(design_files rtl) || fail "cannot read the file list of $design_json"
work=$checks/reset_domains
mkdir -p $work
sources=()
for file in $files; do
  need "$rtl_root/$file"
  sources+=("$rtl_root/$file")
done

libs=$(ls $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib)
yosys -q -p "$(for lib in $libs; do echo "read_liberty -lib $lib;"; done)
  read_slang -D SYNTHESIS --top crx ${sources[*]};
  hierarchy -check -top crx; proc; flatten; opt_clean;
  write_json $work/crx.json" > $work/yosys.log 2>&1 \
  || { tail -5 $work/yosys.log; fail "yosys did not read the RTL of $design_json, see $work/yosys.log"; }

python3 scripts/reset_domains.py $work/crx.json "RTL of $design_json" | tee $work/report.txt
verdict=$(tail -1 $work/report.txt)
[[ $verdict == PASS* ]] && exit 0
[[ $verdict == FAIL* ]] || fail "no verdict in $work/report.txt"
exit 1
