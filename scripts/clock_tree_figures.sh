#!/usr/bin/env bash
# Utilization, port-register skew and clock insertion delay of a crx database after clock tree synthesis
# usage: scripts/clock_tree_figures.sh [DATABASE [SPEF]]
check_name=clock_tree_figures
source "$(dirname "$0")/check_common.sh"

need_layout
database=${1:-$(newest_database)}
[[ -n $database ]] || fail "no database under $stages"
synth_report=${CHECK_SYNTH_REPORT:-$(dirname "$(dirname "$database")")/synth/cells.rpt}
need "$database" "$synth_report" openroad
spef=$(slow_spef "${2:-${SPEF:-}}")
[[ -z $spef ]] || need "$spef"
work=$checks/clock_tree_figures
mkdir -p $work

FLOORPLAN_LAYOUT=$floorplan_layout ODB=$database SPEF=$spef SYNTH_REPORT=$synth_report timeout 1800 \
  openroad -no_init -exit scripts/clock_tree_figures.tcl > $work/report.txt 2>&1
status=$?
grep -E '^(database|no clock tree|[a-z_]+_(um2|pct|ns)|port_registers|ports_without)' $work/report.txt
[[ $status -ne 2 ]] || fail "no clock tree in $database"
[[ $status -eq 0 ]] || { tail -5 $work/report.txt; fail "figures of $database did not run ($(first_error $work/report.txt)), see $work/report.txt"; }

figure() {
  awk -v key="$1" -v field="$2" '$1 == key { print $field }' $work/report.txt
}
start=$(figure start_utilization_pct 2)
start_target=$(figure start_target_pct 2)
now=$(figure utilization_pct 2)
skew_clk=$(figure port_skew_clk_ns 2)
skew_pclk=$(figure port_skew_pclk_ns 2)
insertion_clk=$(figure insertion_clk_ns 5)/$(figure insertion_clk_ns 7)/$(figure insertion_clk_ns 9)
insertion_pclk=$(figure insertion_pclk_ns 5)/$(figure insertion_pclk_ns 7)/$(figure insertion_pclk_ns 9)
registers_clk=$(figure registers_clk_ns 7)
for value in "$start" "$start_target" "$now" "$skew_clk" "$skew_pclk" ${insertion_clk//\// } ${insertion_pclk//\// } "$registers_clk"; do
  [[ $value =~ ^[0-9]+\.[0-9]+$ ]] || fail "a figure is missing or unreadable in $work/report.txt"
done

# The core was sized from the synthesized area, cells and SRAMs, for 53% in
# the base and for the chosen outline's figure in the compact layout.
awk -v value="$start" -v target="$start_target" 'BEGIN { exit !(value >= target - 2 && value <= target + 2) }' \
  || fail "start utilization $start% is not ${start_target}% within 2 points ($floorplan_layout layout), database $database"

# A sink at zero latency is one that the tree did not reach.
for minimum in "$(figure insertion_clk_ns 5)" "$(figure insertion_pclk_ns 5)"; do
  awk -v value="$minimum" 'BEGIN { exit !(value > 0) }' || fail "a clock sink has no insertion delay, database $database"
done

# The clk tree reaches its registers within 2.5 ns on average at the slow
# corner, so that the chip can match the deserializer's and the decoder's
# clocks to it.
insertion_limit=2.5
awk -v value="$registers_clk" -v limit=$insertion_limit 'BEGIN { exit !(value <= limit) }' \
  || fail "mean clk insertion at the registers ${registers_clk} ns is over ${insertion_limit} ns, database $database"

pass "utilization start ${start}% (target ${start_target}%, $floorplan_layout layout) now ${now}%, port-register skew clk ${skew_clk} ns pclk ${skew_pclk} ns," \
  "insertion min/mean/max clk ${insertion_clk} ns pclk ${insertion_pclk} ns," \
  "mean clk insertion at the registers ${registers_clk} ns, database $database, SPEF ${spef:-none}, synthesis $synth_report"
