#!/usr/bin/env bash
# Planted full-layer M6 obstruction in the LEF abstract

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/abstract_obstruction}
rm -rf "$work"
mkdir -p "$work"

database=${DATABASE:-$build/final/tpe.odb}
abstract=${ABSTRACT:-$build/final/views/tpe.lef}
[ -f "$database" ] || { echo "fault abstract_obstruction: cannot run, no database $database"; exit 1; }
[ -f "$abstract" ] || { echo "fault abstract_obstruction: cannot run, no abstract $abstract"; exit 1; }

# Cover the whole macro on M6 at the start of its obstructions
echo "fault abstract_obstruction: breaking a copy of $abstract"
size=$(awk '$1 == "SIZE" {print $2, $4; exit}' "$abstract")
[ -n "$size" ] || { echo "fault abstract_obstruction: cannot plant, no SIZE in $abstract"; exit 1; }
read -r width height <<< "$size"
awk -v width="$width" -v height="$height" '
  { print }
  $1 == "OBS" && !done { print "    LAYER M6 ;"; print "     RECT  0 0 " width " " height " ;"; done = 1 }
  END { if (!done) exit 1 }
' "$abstract" > "$work/bad.lef" || { echo "fault abstract_obstruction: cannot plant, no OBS in $abstract"; exit 1; }
echo "fault abstract_obstruction: M6 rectangle 0 0 $width $height"

# Check the copy
DATABASE=$database ABSTRACT=$work/bad.lef openroad -exit -no_init -threads 2 scripts/check_abstract.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^abstract: (PASS|FAIL|verdict)' "$work/check.log" | sed 's/^/  /'
if [ "$status" -ne 0 ] && grep -Eq '^abstract: FAIL M6: 0 of [1-9][0-9]* reserved tracks open' "$work/check.log"; then
  echo "fault abstract_obstruction: caught"
  exit 0
fi
echo "fault abstract_obstruction: NOT caught"
exit 1
