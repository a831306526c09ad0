#!/usr/bin/env bash
# Floorplan and scan targets of a crx database, with the used spare flops of a metal revision
# usage: [FLOORPLAN_LAYOUT=base|compact] scripts/floorplan.sh [DATABASE]
check_name=floorplan
source "$(dirname "$0")/check_common.sh"

need_layout
database=${1:-$(newest_database)}
[[ -n $database ]] || fail "no database under $stages"
synth_report=${CHECK_SYNTH_REPORT:-$(dirname "$(dirname "$database")")/synth/cells.rpt}
need "$database" "$synth_report" openroad
work=$checks/floorplan
mkdir -p $work

FLOORPLAN_LAYOUT=$floorplan_layout ODB=$database SYNTH_REPORT=$synth_report timeout 600 \
  openroad -no_init -exit scripts/check_floorplan.tcl > $work/report.txt 2>&1
status=$?
grep -E '^(PASS|FAIL) ' $work/report.txt
failed=$(awk '$1 == "FAIL" { printf "%s%s", sep, $2; sep=", " }' $work/report.txt)
[[ -z $failed ]] || fail "$failed, $floorplan_layout layout, database $database, synthesis $synth_report"
[[ $status -eq 0 ]] && grep -q '^CHECK FLOORPLAN PASS' $work/report.txt \
  || { tail -5 $work/report.txt; fail "the check did not finish, see $work/report.txt"; }

detail() {
  awk -v key="$1" '$1 == "PASS" && $2 == key { $1 = ""; $2 = ""; sub(/^ +/, ""); print }' $work/report.txt
}
pass "$(grep -c '^PASS ' $work/report.txt) items of the $floorplan_layout layout, chains $(detail scan_chains)," \
  "spare flops $(detail spare_flops), database $database, synthesis $synth_report"
