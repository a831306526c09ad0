#!/usr/bin/env bash
# Sign-off of every level from a clean checkout, in two lanes of pinned threads
# usage: scripts/release.sh [SIGNOFF FLAGS]   (make signoff)
cd "$(dirname "$0")/.."
flags="$*"
times=build/release/times.txt
mkdir -p build/release
: > $times
start=$(date +%s)

# One line a step: lane, step, start and end in minutes from the start, status
step() {
  local lane=$1 name=$2
  shift 2
  local begin=$(( $(date +%s) - start ))
  echo "$lane: $name"
  "$@" > build/release/$name.log 2>&1
  local status=$?
  local end=$(( $(date +%s) - start ))
  printf "%-6s %-18s %6.1f %6.1f min  %s\n" $lane $name $(awk "BEGIN { print $begin / 60 }") $(awk "BEGIN { print $end / 60 }") \
    "$([[ $status -eq 0 ]] && echo pass || echo "FAIL ($status)")" >> $times
  tail -3 build/release/$name.log | sed "s/^/$lane: $name: /"
  return $status
}

# Lane a holds the base (with its antenna repair), revision 1, the compact
# layout and revision 3, each backend at the 8 threads that its digest was
# made with. Lane b holds the grade at its own 7, and signs off the compact
# layout and the base once lane a has built them.
lane_a() {
  local status=0
  step a eco1 make --no-print-directory eco1 || return 1
  step a antenna make --no-print-directory antenna || return 1
  touch build/release/base.done
  step a compact make --no-print-directory compact || return 1
  step a compact-digest make --no-print-directory compact-digest || status=1
  touch build/release/compact.done
  if step a rev3 make --no-print-directory rev3; then
    step a rev3-digest make --no-print-directory rev3-digest || status=1
    step a signoff-rev3 signoff run signoff/crx_rev3.toml -D build=build/crx_rev3 -j 8 $flags || status=1
    step a checks-rev3 make --no-print-directory checks-rev3 || status=1
  else
    status=1
  fi
  step a signoff-eco1 signoff run signoff/crx_eco1.toml -D base=build/crx -D build=build/crx_eco1 -j 8 $flags || status=1
  step a checks-eco1 make --no-print-directory checks-eco1 || status=1
  step a eco1-kept make --no-print-directory eco1-kept || status=1
  step a eco1-links make --no-print-directory eco1-links || status=1
  return $status
}

# waits for a step of lane a
wait_for() {
  while [[ ! -f build/release/$1.done ]]; do
    [[ -f build/release/lane_a.ended ]] && { echo "b: lane a ended before $1"; return 1; }
    sleep 30
  done
}

lane_b() {
  local status=0
  step b grade make --no-print-directory grade || status=1
  if [[ $status -eq 0 ]]; then
    step b signoff-150 signoff run signoff/crx_150.toml -D build=build/crx_150 -j 7 $flags || status=1
  fi
  wait_for base || return 1
  step b signoff-crx signoff run signoff/crx.toml -D build=build/crx -j 7 $flags || status=1
  step b checks make --no-print-directory checks || status=1
  step b antenna-kept make --no-print-directory antenna-kept || status=1
  step b antenna-strict-fault make --no-print-directory antenna-strict-fault || status=1
  wait_for compact || return 1
  step b signoff-compact signoff run signoff/crx_compact.toml -D build=build/crx_compact -j 7 $flags || status=1
  step b checks-compact make --no-print-directory checks-compact || status=1
  if [[ -f build/crx_150/finish/crx.odb ]]; then
    step b checks-150 make --no-print-directory checks-150 || status=1
  fi
  return $status
}

rm -f build/release/base.done build/release/compact.done build/release/lane_a.ended
{ lane_a; echo $? > build/release/lane_a.status; touch build/release/lane_a.ended; } &
lane_b
status_b=$?
wait
status_a=$(cat build/release/lane_a.status)

echo
echo "wall times (lane, step, start and end in minutes, result)"
cat $times
echo "total $(( ($(date +%s) - start) / 60 )) min"
grep -h '^SIGNOFF' build/release/signoff-*.log
[[ $status_a -eq 0 && $status_b -eq 0 ]]
