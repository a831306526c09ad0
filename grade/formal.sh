#!/usr/bin/env bash
# Equivalence of every module that grade/crx_150.patch changes against revision 1's
# usage: grade/formal.sh GOLD_SRC GRADE_SRC OUT [fault]
set -u
cd "$(dirname "$0")/.."
gold=${1:?usage: grade/formal.sh GOLD_SRC GRADE_SRC OUT [fault]}
grade=${2:?}
out=${3:?}
mode=${4:-proof}
order=${INTERP_ORDER:-2}
limit=${FORMAL_TIMEOUT:-600}
patch=grade/crx_150.patch

files=$(grep '^+++ b/rtl/' $patch | sed 's#^+++ b/##; s#[[:space:]].*##')
[[ -n $files ]] || { echo "FAIL grade-formal: $patch changes no module"; exit 1; }

status=0
for file in $files; do
  module=$(basename "$file" .sv)
  dir=$out/$module
  rm -rf "$dir"
  mkdir -p "$dir"
  gate=$grade/$file

  # fault case: the first XOR of the patch's added lines turned into an OR
  if [[ $mode == fault ]]; then
    line=$(awk -v f="+++ b/$file" '$0 == f || index($0, f "\t") == 1 {on = 1; next} /^\+\+\+ / {on = 0} on && /^\+.*assign.* \^ / {print substr($0, 2); exit}' $patch)
    [[ -n $line ]] || { echo "FAIL grade-formal-fault: no XOR among the added lines of $file"; status=1; continue; }
    gate=$dir/$module.sv
    awk -v l="$line" '$0 == l && !done {sub(/ \^ /, " | "); done = 1} {print}' "$grade/$file" > "$gate"
    [[ $(diff "$grade/$file" "$gate" | grep -c '^>') == 1 ]] || { echo "FAIL grade-formal-fault: $module copy not changed in one line"; status=1; continue; }
    echo "grade-formal-fault: $module with '$(diff "$grade/$file" "$gate" | grep '^>' | sed 's/^> *//')'"
  fi

  start=$(date +%s.%N)
  OUT_DIR=$dir MODULE=$module PARAMS="-G INTERP_ORDER=$order" \
    GOLD_FILES="$gold/$file $gold/rtl/crx_clock_gate.sv" GATE_FILES="$gate $grade/rtl/crx_clock_gate.sv" \
    timeout $limit yosys -q -l $dir/miter.log -c grade/formal.tcl > /dev/null 2>&1
  built=$?
  verdict=undecided
  if [[ $built == 0 && -s $dir/miter.aig ]]; then
    timeout $limit yosys-abc -c "read_aiger $dir/miter.aig; print_stats; &get; &cec -m" > $dir/cec.log 2>&1
    grep -q '^Networks are equivalent' $dir/cec.log && verdict=equivalent
    grep -q '^Networks are NOT EQUIVALENT' $dir/cec.log && verdict=different
  else
    echo "miter of $module not built (exit $built), see $dir/miter.log" > $dir/cec.log
  fi
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  size=$(grep -o 'i/o = *[0-9]*/ *[0-9]* .*and = *[0-9]*' $dir/cec.log | sed 's/\x1b\[[0-9;]*m//g; s/  */ /g')
  scope="registers cut to free state, next-state and output functions and clock-gate enables compared"

  if [[ $mode == fault ]]; then
    if [[ $verdict == different ]]; then
      echo "PASS grade-formal-fault: faulty $module fails as required ($seconds s)"
    else
      echo "FAIL grade-formal-fault: faulty $module gave '$verdict', see $dir/cec.log"
      status=1
    fi
  elif [[ $verdict == equivalent ]]; then
    echo "PASS grade-formal: $module equivalent to revision 1, $scope ($size, $seconds s)"
  else
    echo "FAIL grade-formal: $module $verdict ($seconds s, limit $limit s), see $dir/cec.log"
    status=1
  fi
done
exit $status
