#!/usr/bin/env bash
# CI steps, each counted; the last line gives the totals
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# model
step model-selfcheck python3 model/test_model.py
step model-cases python3 model/gen_cases.py --check

# no placeholder left in the documents
step placeholders python3 scripts/integration_figures.py placeholders README.md doc/*.rst runs/*.rst

# asynchronous resets stay in their own domain
step reset-domains scripts/reset_domains.sh

# the strict antenna check's report reader, on an excerpt of r34's report
step antenna-report scripts/antenna_report_test.sh

# sign-off function checks
step signoff-function signoff run signoff/crx.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/function

# Metal revision 1 on its patched copy. Its mutants and coverage take about 11
# minutes more, which would carry CI past its 20, so they run outside CI.
step eco-src make eco-src
step eco-model python3 build/crx_eco1/src/model/test_model.py
step eco-cases python3 build/crx_eco1/src/model/gen_cases.py --check
step eco-cases-rev0 python3 build/crx_eco1/src/model/gen_cases.py --revision 0 --check --out tests/cases
step signoff-eco1 signoff run signoff/crx_eco1.toml --only lock,design,bench -j "$threads" --out build/ci/eco1

# Revision 3 on revision 2's patched copy: its model, which must still give
# the cases of revisions 1 and 2 at their revisions, its bench, and the own
# checks of its repairs, each with its fault case on an older revision
step rev3-src make rev3-src
step rev3-model python3 build/crx_rev3/src/model/test_model.py
step rev3-cases python3 build/crx_rev3/src/model/gen_cases.py --check
step rev3-cases-rev2 python3 build/crx_rev3/src/model/gen_cases.py --revision 2 --check --out build/crx_rev2/src/tests/cases
step rev3-cases-rev1 python3 build/crx_rev3/src/model/gen_cases.py --revision 1 --check --out build/crx_eco1/src/tests/cases
step signoff-rev3 signoff run signoff/crx_rev3.toml --only lock,design,bench -j "$threads" --out build/ci/rev3
step reset-skew make reset-skew
step reset-skew-fault make reset-skew-fault
step reset-skew-fault-rev2 make reset-skew-fault-rev2
step interp3-check make interp3-check
step interp3-check-fault make interp3-check-fault

# flow through global placement, with its own checks and the floorplan check
step flow-ci make flow-ci THREADS="$threads"

# constraints and taps on the placed database
step signoff-early signoff run signoff/crx.toml --early build/crx/place/crx.odb -j "$threads" --out build/ci/early

# compact layout through global placement, with its own floorplan check and
# its constraints and taps
step compact-place make compact-place THREADS="$threads"
step compact-flow-ci make compact-flow-ci THREADS="$threads"
step compact-early signoff run signoff/crx_compact.toml --early build/crx_compact/place/crx.odb -j "$threads" \
  --out build/ci/compact_early

# 150 MHz grade through global placement, with its floorplan check and its
# constraints and taps
step grade-place make grade-place THREADS="$threads"
step grade-flow-ci make grade-flow-ci THREADS="$threads"
step grade-early signoff run signoff/crx_150.toml --early build/crx_150/place/crx.odb -j "$threads" \
  --out build/ci/grade_early

# revision 3 through global placement, with the floorplan check at the base's
# targets and its constraints and taps
step rev3-place make rev3-place THREADS="$threads"
step rev3-flow-ci make rev3-flow-ci THREADS="$threads"
step rev3-early signoff run signoff/crx_rev3.toml --early build/crx_rev3/place/crx.odb -j "$threads" \
  --out build/ci/rev3_early

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
