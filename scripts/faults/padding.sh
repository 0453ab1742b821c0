#!/usr/bin/env bash
# Planted cell abutting a flop

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/padding}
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
[ -f "$database" ] || { echo "fault padding: cannot run, no database"; exit 1; }

# Move the next cell east of a scan flop onto the flop's east edge
echo "fault padding: breaking a copy of $database"
cat > "$work/break.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set rows [dict create]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
    continue
  }
  set box [\$inst getBBox]
  dict lappend rows [\$box yMin] [list [\$box xMin] [\$box xMax] \$inst]
}
dict for {level entries} \$rows {
  set entries [lsort -integer -index 0 \$entries]
  for {set i 0} {\$i + 1 < [llength \$entries]} {incr i} {
    lassign [lindex \$entries \$i] x0 x1 flop
    lassign [lindex \$entries [expr {\$i + 1}]] next_x0 next_x1 cell
    if {[string match SDFH* [[\$flop getMaster] getName]] && \$next_x0 > \$x1} {
      lassign [\$cell getLocation] x y
      \$cell setLocation [expr {\$x - (\$next_x0 - \$x1)}] \$y
      puts "fault padding: moved [\$cell getName] by [expr {\$next_x0 - \$x1}] dbu onto [\$flop getName]"
      set stream [open $work/planted.txt w]
      puts \$stream [\$flop getName]
      close \$stream
      write_db $work/bad.odb
      exit 0
    }
  }
}
error "no scan flop with a free site east of it"
EOF
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -3 "$work/break.log"; echo "fault padding: cannot plant"; exit 1; }
grep '^fault' "$work/break.log"

# Check the copy
DATABASE=$work/bad.odb REPORTS=$work openroad -exit -no_init -threads "${CHECK_THREADS:-4}" scripts/conformance.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(conformance|padding|clock layer|reserved)' "$work/check.log" | sed 's/^/  /'
flop=$(cat "$work/planted.txt")
if [ "$status" -ne 0 ] && grep -qF -- "  $flop (" "$work/conformance.txt" && grep -Eq '^padding violations [1-9]' "$work/check.log"; then
  grep -F -- "  $flop (" "$work/conformance.txt" | sed 's/^/  report:/'
  echo "fault padding: caught"
  exit 0
fi
echo "fault padding: NOT caught"
exit 1
