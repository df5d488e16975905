#!/usr/bin/env bash
# ============================================================================
# run_steps.sh : run make targets in turn and count the results
# ============================================================================
set -uo pipefail

passed=0
failed=0

for step in "$@"; do
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step: pass"
  else
    failed=$((failed + 1))
    echo "=== $step: FAIL"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
