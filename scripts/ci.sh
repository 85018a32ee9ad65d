#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends on a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model python3 model/test_model.py
step function signoff run signoff/volume_assembler.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff_function
step drift-lags make --no-print-directory drift-lags
step eco-rtl make --no-print-directory eco-rtl
step eco-drift-lags make --no-print-directory eco-drift-lags
step eco-function signoff run signoff/volume_assembler_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_eco_function
step flow bash scripts/ci_flow.sh

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
