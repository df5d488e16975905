#!/bin/sh
# ============================================================================
# electrical.sh : slew, load and fanout violators of a metal trial
# ============================================================================
# The timing reports list violators only, after the paths. A report without
# its path section stops the summary.
set -eu
dir=$1
status=pass

for corner in slow fast; do
  report=$dir/final.timing.$corner.rpt
  if ! grep -q '^Startpoint:' "$report"; then
    echo "electrical: $corner: no path section in $report" >&2
    exit 1
  fi
  awk -v corner="$corner" '
    /^max slew/        { section = "slew" }
    /^max capacitance/ { section = "load" }
    /^max fanout/      { section = "fanout" }
    /^Clock /          { section = "" }
    section != "" && /VIOLATED/ {
      count[section]++
      if ($3 > worst[section]) { worst[section] = $3; where[section] = $1 }
    }
    END {
      printf "electrical: %s: slew %d pins over (worst %.3f at %s), load %d (worst %.3f at %s), fanout %d\n",
        corner, count["slew"], worst["slew"], where["slew"] == "" ? "-" : where["slew"],
        count["load"], worst["load"], where["load"] == "" ? "-" : where["load"], count["fanout"]
    }' "$report"
  if awk '/^max (slew|capacitance|fanout)/,/^Clock /' "$report" | grep -q VIOLATED; then
    status=fail
  fi
done

echo "electrical: $status"
