#!/usr/bin/env bash
# Planted late table in an early timing model

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/early_model}
views=${VIEWS:-$build/views}
rm -rf "$work"
mkdir -p "$work/views"

[ -f "$views/tpe_slow_early.lib" ] || { echo "fault early_model: cannot run, no $views/tpe_slow_early.lib"; exit 1; }

# A copy of the views whose SS early model has one clock-to-output value
# 100 ps later than the model's
for file in "$views"/*; do
  ln -f "$file" "$work/views/" 2> /dev/null || cp -f "$file" "$work/views/"
done
rm -f "$work/views/tpe_slow_early.lib"
awk '
  /timing_type : rising_edge/ { arc = 1 }
  arc && /cell_rise\(/ { table = 1 }
  table && /^ *values\("/ && !done {
    match($0, /[0-9.]+/)
    value = substr($0, RSTART, RLENGTH)
    $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", value + 100) substr($0, RSTART + RLENGTH)
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$views/tpe_slow_early.lib" > "$work/views/tpe_slow_early.lib" || {
  echo "fault early_model: cannot plant, no clock-to-output table in $views/tpe_slow_early.lib"; exit 1; }
echo "fault early_model: first clock-to-output value of tpe_slow_early.lib moved 100 ps later"

# Check the copy
VIEWS=$work/views WORK=$work/check bash scripts/check_views.sh > "$work/check.log" 2>&1
status=$?
grep -E '^views: (FAIL|verdict)' "$work/check.log" | sed 's/^/  /'
if [ "$status" -ne 0 ] && grep -Eq '^views: FAIL Liberty: tpe_slow_early.lib against tpe_slow.lib: FAIL line [0-9]+ is later in the early model' "$work/check.log"; then
  echo "fault early_model: caught"
  exit 0
fi
echo "fault early_model: NOT caught"
exit 1
