#!/usr/bin/env bash
# Checks run on every landing; the last line counts the steps that passed and failed.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step "reference model self-test" python3 model/mtu_model.py --check
step "sign-off: lock, design, bench, coverage, mutants" \
  signoff run signoff/mtu.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci
step "four-state reset and its bad inputs" make --no-print-directory four-state check-four-state-cases
step "flow through placement and floorplan check" make flow-ci THREADS="$jobs"
step "flow and floorplan checks on bad inputs" make check-cases THREADS="$jobs"
step "sign-off early on the placed database" \
  signoff run signoff/mtu.toml --early build/flow/3_place.odb -j "$jobs" --out build/signoff/ci_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
