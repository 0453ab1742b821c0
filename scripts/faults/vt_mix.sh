#!/usr/bin/env bash
# Planted SLVT share above 35%

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/vt_mix}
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
[ -f "$database" ] || { echo "fault vt_mix: cannot run, no database"; exit 1; }

# Swap every flop to its SLVT twin, then other cells until 36% are SLVT
echo "fault vt_mix: breaking a copy of $database"
cat > "$work/break.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set cells {}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells \$inst
  }
}
set slvt 0
foreach inst \$cells {
  if {[string match *_SL [[\$inst getMaster] getName]]} {
    incr slvt
  }
}
set swapped 0
foreach pass {flops others} {
  foreach inst \$cells {
    set name [[\$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)\$} \$name -> stem]} {
      continue
    }
    if {(\$pass eq "flops") != [string match SDFH* \$name]} {
      continue
    }
    if {\$pass eq "others" && \$slvt > 0.36 * [llength \$cells]} {
      break
    }
    set twin [[ord::get_db] findMaster \${stem}SL]
    if {\$twin ne "NULL" && [\$inst swapMaster \$twin]} {
      incr slvt
      incr swapped
    }
  }
}
puts "fault vt_mix: swapped \$swapped cells to SLVT, \$slvt of [llength \$cells] now SLVT"
write_db $work/bad.odb
EOF
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -3 "$work/break.log"; echo "fault vt_mix: cannot plant"; exit 1; }
grep '^fault' "$work/break.log"

# Check the copy
DATABASE=$work/bad.odb REPORTS=$work openroad -exit -no_init scripts/vt_mix.tcl > "$work/check.log" 2>&1
status=$?
grep '^vt_mix' "$work/check.log" | sed 's/^/  /'
if [ "$status" -ne 0 ] && grep -q '^vt_mix: FAIL: SLVT above' "$work/check.log"; then
  echo "fault vt_mix: caught"
  exit 0
fi
echo "fault vt_mix: NOT caught"
exit 1
