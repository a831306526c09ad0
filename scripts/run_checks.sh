#!/usr/bin/env bash
# Runs the project's own checks on the newest database and netlist, and sums them up
# usage: [CHECK_DATABASE=X.odb] [CHECK_NETLIST=X.v] [CHECK_FLOORPLAN=1] [CHECK_FOOTPRINT=1 CHECK_FOOTPRINT_REF=R.odb] scripts/run_checks.sh
check_name=checks
source "$(dirname "$0")/check_common.sh"

database=${CHECK_DATABASE:-$(newest_database)}
netlist=${CHECK_NETLIST:-$(newest_netlist)}
mkdir -p $checks
summary=$checks/summary.txt
: > $summary

list=(reset_domains: power_sources:"$database" scan_shift:"$database" reset_x:"$netlist" loop_filter_slack:"$database"
      clock_tree_figures:"$database" netlist_latency:"$netlist" antenna_strict:"${database%.odb}.gds")
[[ -z ${CHECK_FLOORPLAN:-} ]] || list+=(floorplan:"$database")
[[ -z ${CHECK_FOOTPRINT:-} ]] || list+=(footprint:"$database")
for check in "${list[@]}"; do
  name=${check%%:*}
  input=${check#*:}
  log=$checks/$name.log
  echo "== $name ${input:-(no input)}"
  start=$SECONDS
  scripts/$name.sh $input > $log 2>&1
  status=$?
  verdict=$(grep -E "^(PASS|FAIL) $name:" $log | tail -1)
  # A level's miss that scripts/open_checks lists as CHECK_LEVEL:name stays
  # open rather than failing, and a listed check that passes fails, as sign-off
  # treats its own pending list. Sign-off refuses rows for checks it does not
  # know, so the project's own checks keep a list of their own.
  listed=""
  if [[ -n ${CHECK_LEVEL:-} && -f scripts/open_checks ]]; then
    listed=$(grep -E "^$CHECK_LEVEL:$name[[:space:]]" scripts/open_checks)
  fi
  if [[ $status -eq 0 && $verdict == PASS* ]]; then
    if [[ -n $listed ]]; then
      verdict="FAIL $name: passes, but scripts/open_checks still lists $CHECK_LEVEL:$name"
    fi
    echo "$verdict" | tee -a $summary
  else
    # A crash or a run that printed no verdict counts as a failure.
    [[ $verdict == FAIL* ]] || verdict="FAIL $name: ended with status $status and no verdict, see $log"
    if [[ -n $listed ]]; then
      verdict="OPEN ${verdict#FAIL } (listed in scripts/open_checks)"
    fi
    echo "$verdict" | tee -a $summary
  fi
  echo "   ($((SECONDS - start)) s, log $log)"
done

passed=$(grep -c '^PASS' $summary)
failed=$(grep -c '^FAIL' $summary)
listed=$(grep -c '^OPEN' $summary)
echo
echo "checks: $passed passed, $failed failed, $listed open and listed"
[[ $failed -eq 0 ]]
