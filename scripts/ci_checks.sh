#!/usr/bin/env bash
# Every check that runs on a landing, each in turn; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A sign-off run exits 0 on PASS, OPEN and PARTIAL, and 1 or 2 otherwise.
signoff_run() {
  local out=$1
  shift
  signoff run signoff/emporia_eq.toml --out "$out" "$@"
}

# The committed cases are what the generator writes now.
cases_current() {
  rm -rf build/cases
  python3 model/gen_cases.py build/cases >/dev/null || return 1
  local file
  for file in build/cases/*; do
    cmp -s "$file" "tests/cases/$(basename "$file")" || { echo "$file differs from tests/cases"; return 1; }
  done
}

step model python3 -m pytest -q model
step cases cases_current
step unit-weight python3 tests/unit/eq_weight_unit_test.py --threads 2
step unit-lanes python3 tests/unit/lane_units.py
step unit-control python3 tests/unit/control_units.py
step one-lane make one-lane
step reset-four-state make reset-four-state
step reset-four-state-fails make reset-four-state-fails
step mutant-proofs-fails make mutant-proofs-fails
step pll-views python3 scripts/check_views.py --pll views --work build/pll_check
step function signoff_run build/signoff-ci --only lock,design,bench,mutants,coverage
step flow make ci-flow
step floorplan-check-fails make check-floorplan-fails CHECK_ODB="$PWD/build/flow/3_3_place_gp_stitched.odb"
step early signoff_run build/signoff-early --early build/flow/3_3_place_gp_stitched.odb

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
