#!/usr/bin/env bash
# ============================================================================
# run_steps.sh : run make targets in turn and count the results
# ============================================================================
# Everything runs from functions called on the last line. Bash reads a
# script while it runs it, and make signoff runs for half an hour, so an
# edit of this file meanwhile would otherwise break the running copy.
set -uo pipefail

run_make() {
  make --no-print-directory -f "${STEPS_MAKEFILE:-Makefile}" "$1"
}

# ----------------------------------------------------------------------------
# steps with their whole output
# ----------------------------------------------------------------------------
run_steps() {
  local passed=0
  local failed=0
  local step

  for step in "$@"; do
    echo "=== $step"
    if run_make "$step"; then
      passed=$((passed + 1))
      echo "=== $step: pass"
    else
      failed=$((failed + 1))
      echo "=== $step: FAIL"
    fi
  done

  echo "steps: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# ----------------------------------------------------------------------------
# one line a step, NAME:LEVEL:TARGET
# ----------------------------------------------------------------------------
# Each step's output goes to a log of its own. A step passes only when make
# ends with code 0, its last verdict line reads PASS and no verdict line
# reads FAIL. A step that ends without a verdict line fails, so a crash or a
# missing input can never pass. Steps given with --info print their line but
# stay out of the count.
run_line() {
  local name="${1%%:*}"
  local rest="${1#*:}"
  local level="${rest%%:*}"
  local target="${rest#*:}"
  local counted="$2"
  local log="$lines_dir/$target.log"

  if [ -z "$name" ] || [ -z "$level" ] || [ "$target" = "$rest" ]; then
    echo "run_steps: step '$1' is not NAME:LEVEL:TARGET"
    failed=$((failed + 1))
    return
  fi

  run_make "$target" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^[a-z_]+: (PASS|FAIL|INFO)(:|$)' "$log" | tail -1)
  local word
  word=$(echo "$verdict" | sed -E 's/^[a-z_]+: (PASS|FAIL|INFO).*/\1/')
  local detail
  detail=$(echo "$verdict" | sed -E 's/^[a-z_]+: (PASS|FAIL|INFO):? ?//')

  # verdict of the step
  local result
  if [ "$counted" = "info" ]; then
    result="INFO"
    if [ "$status" -ne 0 ] || [ "$word" != "INFO" ]; then
      detail="not measured, ${detail:-no verdict line} (code $status, log $log)"
    fi
  elif [ "$status" -eq 0 ] && [ "$word" = "PASS" ] && ! grep -qE '^[a-z_]+: FAIL' "$log"; then
    result="PASS"
    passed=$((passed + 1))
  else
    result="FAIL"
    failed=$((failed + 1))
    if grep -qE '^[a-z_]+: FAIL' "$log"; then
      detail=$(grep -E '^[a-z_]+: FAIL' "$log" | tail -1 | sed -E 's/^[a-z_]+: FAIL:? ?//')
    elif [ "$word" = "PASS" ]; then
      detail="ended in an error after its PASS line"
    else
      detail="no verdict line"
    fi
    detail="$detail (code $status, log $log)"
  fi

  printf '%-15s %-9s %-4s %s\n' "${name//_/ }" "$level" "$result" "$detail"
}

run_lines() {
  local step
  passed=0
  failed=0
  mkdir -p "$lines_dir"

  for step in "$@"; do
    run_line "$step" counted
  done

  for step in $info_steps; do
    run_line "$step" info
  done

  echo "checks: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# ----------------------------------------------------------------------------
# options
# ----------------------------------------------------------------------------
main() {
  lines_dir=""
  info_steps=""
  while [ $# -gt 0 ]; do
    case "$1" in
      --lines) lines_dir="$2"; shift 2 ;;
      --info)  info_steps="$2"; shift 2 ;;
      *)       break ;;
    esac
  done

  if [ -n "$lines_dir" ]; then
    run_lines "$@"
  else
    run_steps "$@"
  fi
}

main "$@"; exit
