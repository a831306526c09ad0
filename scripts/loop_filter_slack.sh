#!/usr/bin/env bash
# Loop-filter update slack at the slow corner, register to register into u_carrier.integ
# usage: scripts/loop_filter_slack.sh [DATABASE [SPEF]]
check_name=loop_filter_slack
source "$(dirname "$0")/check_common.sh"

database=${1:-$(newest_database)}
[[ -n $database ]] || fail "no database under $stages"
need "$database" openroad

spef=$(slow_spef "${2:-${SPEF:-}}")
[[ -z $spef ]] || need "$spef"

work=$checks/loop_filter_slack
mkdir -p $work

ODB=$database SPEF=$spef timeout 1800 openroad -no_init -exit scripts/loop_filter_slack.tcl > $work/report.txt 2>&1 \
  || { tail -5 $work/report.txt; fail "timing of $database did not run ($(first_error $work/report.txt)), see $work/report.txt"; }
grep -E '^(database|worst path|loop_filter_slack_ns)' $work/report.txt
slack=$(awk '/^loop_filter_slack_ns / { print $2 }' $work/report.txt)
[[ $slack =~ ^-?[0-9]+\.[0-9]+$ ]] || fail "no loop_filter_slack_ns in $work/report.txt"

if awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
  pass "loop_filter_slack_ns $slack, database $database, SPEF ${spef:-none}"
fi
fail "loop_filter_slack_ns $slack is negative, database $database, SPEF ${spef:-none}"
