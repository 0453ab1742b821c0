#!/usr/bin/env bash
# Planted clock trunk wire on M4

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/clock_trunk}
rm -rf "$work"
mkdir -p "$work"

database=${DATABASE:-}
if [ -z "$database" ]; then
  for stage in final route; do
    if [ -f "$build/$stage/tpe.odb" ]; then
      database=$build/$stage/tpe.odb
      break
    fi
  done
fi
[ -f "$database" ] || { echo "fault clock_trunk: cannot run, no routed database"; exit 1; }

# Add 4 um of M4 to the wire of the first routed trunk net, over one of its pins
echo "fault clock_trunk: breaking a copy of $database"
cat > "$work/break.tcl" << EOF
foreach lib [glob $build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib $build/kit/lib/fake*.lib] {
  read_liberty \$lib
}
read_db $database
read_sdc constraints/tpe_func.sdc
source flow/rules.tcl
foreach net [rules_clock_trunk_nets] {
  set wire [\$net getWire]
  if {\$wire eq "NULL"} {
    continue
  }
  set box [[lindex [\$net getITerms] 0] getBBox]
  set encoder [odb::dbWireEncoder]
  \$encoder append \$wire
  \$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
  \$encoder addPoint [\$box xMin] [\$box yMin]
  \$encoder addPoint [expr {[\$box xMin] + 4000}] [\$box yMin]
  \$encoder end
  puts "fault clock_trunk: 4 um of M4 added to [\$net getName] at ([\$box xMin], [\$box yMin])"
  set stream [open $work/planted.txt w]
  puts \$stream [\$net getName]
  close \$stream
  write_db $work/bad.odb
  exit 0
}
error "no routed trunk net"
EOF
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -3 "$work/break.log"; echo "fault clock_trunk: cannot plant"; exit 1; }
grep '^fault' "$work/break.log"

# Check the copy
DATABASE=$work/bad.odb REPORTS=$work openroad -exit -no_init -threads "${CHECK_THREADS:-4}" scripts/conformance.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(conformance|padding|clock layer|reserved)' "$work/check.log" | sed 's/^/  /'
net=$(cat "$work/planted.txt")
if [ "$status" -ne 0 ] && grep -qF -- "  $net: M4" "$work/conformance.txt" && grep -Eq '^clock layer violations [1-9]' "$work/check.log"; then
  grep -F -- "  $net: M4" "$work/conformance.txt" | sed 's/^/  report:/'
  echo "fault clock_trunk: caught"
  exit 0
fi
echo "fault clock_trunk: NOT caught"
exit 1
