#!/usr/bin/env bash
# The strict antenna check's report reader on an excerpt of r34's report (tests/antenna)
# usage: scripts/antenna_report_test.sh
# The excerpt holds a gate of the trace SRAM at 244.3 and one at 210.8
# against 200. The reader must fail it and name the first, pass a copy
# without the first, and fail a copy without the deck's rule descriptions.
check_name=antenna_report_test
source "$(dirname "$0")/check_common.sh"

lefs=("$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
need python3 tests/antenna/r34_base.lyrdb tests/antenna/r34_base.def "${lefs[@]}"
work=$checks/antenna_report_test
rm -rf $work
mkdir -p $work
report() {
  python3 scripts/antenna_report.py "$1" tests/antenna/r34_base.def 1.1 "${lefs[@]}"
}

report tests/antenna/r34_base.lyrdb > $work/excerpt.txt 2>&1 && fail "the excerpt passes: $(tail -1 $work/excerpt.txt)"
grep -q '^FAILS  Ant.b_Metal3 *244.3 against 200 .* in u_trace.u_trace.u_macro ' $work/excerpt.txt \
  || fail "the gate at 244.3 is not listed as failing: $(cat $work/excerpt.txt)"
grep -q '^stands Ant.b_Metal3 *210.8 against 200 ' $work/excerpt.txt \
  || fail "the gate at 210.8 is not listed as standing: $(cat $work/excerpt.txt)"

python3 - tests/antenna/r34_base.lyrdb $work/standing.lyrdb $work/no_rules.lyrdb <<'PY' || fail "the copies could not be written"
import sys
import xml.etree.ElementTree as ET
source, standing, no_rules = sys.argv[1:]
tree = ET.parse(source)
items = tree.getroot().find("items")
for item in list(items):
    if any((value.text or "").startswith("[#sum_m1_m3] float: 244") for value in item.iter("value")):
        items.remove(item)
tree.write(standing)
tree = ET.parse(source)
root = tree.getroot()
root.remove(root.find("categories"))
tree.write(no_rules)
PY
report $work/standing.lyrdb > $work/standing.txt 2>&1 || fail "the copy at 210.8 alone fails: $(tail -1 $work/standing.txt)"
report $work/no_rules.lyrdb > $work/no_rules.txt 2>&1 && fail "the copy without rules passes"
grep -q 'no Ant.b rule' $work/no_rules.txt || fail "the copy without rules fails for another reason: $(tail -1 $work/no_rules.txt)"
pass "the excerpt fails on its gate at 244.3, the copy at 210.8 alone passes, the copy without rules fails"
