#!/usr/bin/env bash
# Skewed reset trees on RTL: every case must end as it does without skew
# usage: scripts/reset_skew.sh [SOURCES [BENCH]]
#        scripts/reset_skew.sh --fault SOURCES BENCH
#        scripts/reset_skew.sh --fault-rev2 SOURCES BENCH
# The bench is revision 3's (tb/crx_reset_skew_tb.sv of its sources), also
# when it runs on revision 1's or revision 2's RTL.
check_name=reset_skew
source "$(dirname "$0")/check_common.sh"

cases=(served_read served_pop presetn_write unseen_request running_trace running_snapshot)

# fault cases
# Revision 1's bridge forms both load enables from flops that one reset moves
# in opposite directions, so skew must change the outcome of every case there.
# Revision 2 repairs the bridge but still clears the trace's and snapshot's
# SRAM write address and data with the same reset as their write enable.
# There skew must change the two running captures and nothing else.
if [[ ${1:-} == --fault || ${1:-} == --fault-rev2 ]]; then
  if [[ $1 == --fault ]]; then
    check_name=reset_skew_fault
    expected=("${cases[@]}")
    verdict="fails on every case, as expected of revision 1"
  else
    check_name=reset_skew_fault_rev2
    expected=(running_trace running_snapshot)
    verdict="fails on running_trace and running_snapshot alone, as expected of revision 2"
  fi
  [[ $# -eq 3 ]] || fail "usage: scripts/reset_skew.sh $1 SOURCES BENCH"
  folder=$checks/${check_name#reset_skew_}
  mkdir -p $folder
  log=$folder/reset_skew.log
  if CHECK_OUT=$folder "$0" "$2" "$3" > $log 2>&1; then
    cat $log
    fail "$2 passes"
  fi
  cat $log
  for name in "${cases[@]}"; do
    if [[ " ${expected[*]} " == *" $name "* ]]; then
      grep -q "^$name .* differs$" $log || fail "$2 fails, but not on $name"
    else
      grep -q "^$name .* same$" $log || fail "$2 fails on $name too"
    fi
  done
  grep -q "^FAIL reset_skew: skew changes the outcome of ${expected[*]} (" $log || fail "$2 fails for another reason"
  pass "$2 $verdict"
fi

sources=${1:-build/crx_rev3/src}
bench=${2:-$sources/tb/crx_reset_skew_tb.sv}
design_json=$sources/design.json
need iverilog vvp python3 "$design_json" "$bench" "$cell_models" "$cell_primitives" "${sram_models[@]}"
work=$checks/reset_skew
rm -rf $work
mkdir -p $work
rtl_files=$(design_files rtl) || fail "$design_json lists no RTL files"
need $rtl_files

iverilog -g2012 -DFUNCTIONAL -o $work/bench.vvp -s crx_reset_skew_tb "$bench" $rtl_files \
  "$cell_models" "$cell_primitives" "${sram_models[@]}" > $work/compile.log 2>&1 \
  || { tail -5 $work/compile.log; fail "the bench does not compile on $design_json, see $work/compile.log"; }

# Each case without and with skew, three runs at a time
for name in "${cases[@]}"; do
  for skew in 0 1; do
    echo "$name $skew"
  done
done | xargs -P 3 -L 1 sh -c 'timeout 300 vvp -n "$0/bench.vvp" +case=$1 +skew=$2 > "$0/$1.$2.log" 2>&1' $work

outcome() {
  local log=$work/$1.$2.log
  grep -i -m1 'error' $log >&2 && return 1
  grep -q '^SKEW DONE' $log || { echo "$log: the run did not finish" >&2; return 1; }
  grep '^SKEW outcome' $log | sed 's/^SKEW outcome //'
}

differing=()
for name in "${cases[@]}"; do
  plain=$(outcome $name 0) || fail "$name did not run as planned without skew, see $work/$name.0.log"
  skewed=$(outcome $name 1) || fail "$name did not run as planned with skew, see $work/$name.1.log"
  if [[ $plain == "$skewed" ]]; then
    echo "$name without skew: $plain, with skew: $skewed, same"
  else
    echo "$name without skew: $plain, with skew: $skewed, differs"
    differing+=($name)
  fi
done

[[ ${#differing[@]} -eq 0 ]] || fail "skew changes the outcome of ${differing[*]} (RTL of $design_json)"
pass "${#cases[@]} cases end as without skew (RTL of $design_json)"
