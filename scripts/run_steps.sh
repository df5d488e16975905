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
# shared steps, then lanes side by side
# ----------------------------------------------------------------------------
# The shared steps build what more than one lane reads, so that no two make
# calls build the same file at once. Each lane then runs its steps in turn,
# in the background, with its output in a log of its own, which is printed
# whole once every lane has ended. A lane whose log has no count line counts
# as one failed step.
run_lanes() {
  local shared="$1"
  shift
  local passed=0
  local failed=0
  local lane
  local count=0
  local counts

  mkdir -p "$lanes_dir"
  # shellcheck disable=SC2086
  counts=$(run_steps $shared | tee /dev/stderr | tail -1)
  passed=$(echo "$counts" | sed -nE 's/^steps: ([0-9]+) passed, ([0-9]+) failed$/\1/p')
  failed=$(echo "$counts" | sed -nE 's/^steps: ([0-9]+) passed, ([0-9]+) failed$/\2/p')
  if [ -z "$passed" ]; then
    passed=0
    failed=1
  fi

  for lane in "$@"; do
    count=$((count + 1))
    # shellcheck disable=SC2086
    run_steps $lane > "$lanes_dir/lane-$count.log" 2>&1 &
  done
  wait

  for ((lane = 1; lane <= count; lane++)); do
    echo "=== lane $lane"
    cat "$lanes_dir/lane-$lane.log"
    counts=$(tail -1 "$lanes_dir/lane-$lane.log")
    if [[ "$counts" =~ ^steps:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
      passed=$((passed + BASH_REMATCH[1]))
      failed=$((failed + BASH_REMATCH[2]))
    else
      failed=$((failed + 1))
    fi
  done

  # steps that compare the lanes' results
  if [ -n "$after_steps" ]; then
    echo "=== after the lanes"
    # shellcheck disable=SC2086
    counts=$(run_steps $after_steps | tee /dev/stderr | tail -1)
    if [[ "$counts" =~ ^steps:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
      passed=$((passed + BASH_REMATCH[1]))
      failed=$((failed + BASH_REMATCH[2]))
    else
      failed=$((failed + 1))
    fi
  fi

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
  lanes_dir=""
  after_steps=""
  info_steps=""
  while [ $# -gt 0 ]; do
    case "$1" in
      --lines) lines_dir="$2"; shift 2 ;;
      --lanes) lanes_dir="$2"; shift 2 ;;
      --after) after_steps="$2"; shift 2 ;;
      --info)  info_steps="$2"; shift 2 ;;
      *)       break ;;
    esac
  done

  if [ -n "$lanes_dir" ]; then
    run_lanes "$@"
  elif [ -n "$lines_dir" ]; then
    run_lines "$@"
  else
    run_steps "$@"
  fi
}

main "$@"; exit
