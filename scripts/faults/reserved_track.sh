#!/usr/bin/env bash
# Planted signal wire on a reserved M6 track

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/reserved_track}
rm -rf "$work"
mkdir -p "$work"

database=${DATABASE:-}
if [ -z "$database" ]; then
  for stage in final route cts place; do
    if [ -f "$build/$stage/tpe.odb" ]; then
      database=$build/$stage/tpe.odb
      break
    fi
  done
fi
[ -f "$database" ] || { echo "fault reserved_track: cannot run, no database"; exit 1; }

# Add 2 um of M6 on the reserved track nearest the middle of the die to a
# signal net, appended to its wire where it has one
echo "fault reserved_track: breaking a copy of $database"
cat > "$work/break.tcl" << EOF
read_db $database
source flow/rules.tcl
set block [ord::get_db_block]
set net [\$block findNet {u_lookup.request_valid}]
if {\$net eq "NULL"} {
  foreach candidate [\$block getNets] {
    if {[\$candidate getSigType] eq "SIGNAL" && [llength [\$candidate getITerms]] > 1} {
      set net \$candidate
      break
    }
  }
}
lassign [rules_reserved_tracks M6] offset pitch
set dbu [\$block getDbUnitsPerMicron]
set die [\$block getDieArea]
set step [expr {round(\$pitch * \$dbu)}]
set first [expr {round(\$offset * \$dbu)}]
set y [expr {\$first + ([\$die yMax] / 2 - \$first) / \$step * \$step}]
set x [expr {[\$die xMax] / 2}]
set wire [\$net getWire]
set encoder [odb::dbWireEncoder]
if {\$wire eq "NULL"} {
  \$encoder begin [odb::dbWire_create \$net]
} else {
  \$encoder append \$wire
}
\$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
\$encoder addPoint \$x \$y
\$encoder addPoint [expr {\$x + 2000}] \$y
\$encoder end
puts "fault reserved_track: 2 um of M6 on [\$net getName] at y = [expr {double(\$y) / \$dbu}] um"
set stream [open $work/planted.txt w]
puts \$stream [\$net getName]
close \$stream
write_db $work/bad.odb
EOF
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -3 "$work/break.log"; echo "fault reserved_track: cannot plant"; exit 1; }
grep '^fault' "$work/break.log"

# Check the copy
DATABASE=$work/bad.odb REPORTS=$work openroad -exit -no_init -threads "${CHECK_THREADS:-4}" scripts/conformance.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(conformance|padding|clock layer|reserved)' "$work/check.log" | sed 's/^/  /'
net=$(cat "$work/planted.txt")
if [ "$status" -ne 0 ] && grep -qF -- "  $net wire: M6" "$work/conformance.txt" && grep -Eq '^reserved track violations [1-9]' "$work/check.log"; then
  grep -F -- "  $net wire: M6" "$work/conformance.txt" | sed 's/^/  report:/'
  echo "fault reserved_track: caught"
  exit 0
fi
echo "fault reserved_track: NOT caught"
exit 1
