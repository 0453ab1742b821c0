#!/usr/bin/env bash
# Planted late macro clock pin

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/macro_clock}
rm -rf "$work"
mkdir -p "$work/clean" "$work/bad"

database=${DATABASE:-}
if [ -z "$database" ]; then
  for stage in final route cts; do
    if [ -f "$build/$stage/tpe.odb" ]; then
      database=$build/$stage/tpe.odb
      break
    fi
  done
fi
[ -f "$database" ] || { echo "fault macro_clock: cannot run, no database with a clock tree"; exit 1; }

# Use the same parasitics for both measurements
spef="${database%.odb}.spef"
[ -f "$spef" ] && export SPEF=$spef

# Measure the clean database and take the macro clock pin inside its window
# at both corners with the least room above its low edge at FF
echo "fault macro_clock: measuring $database"
DATABASE=$database REPORTS=$work/clean WORK=$work/clean openroad -exit -no_init scripts/clock_report.tcl > "$work/clean.log" 2>&1
[ -f "$work/clean/clock.txt" ] || { echo "fault macro_clock: cannot run, the clean report is missing"; exit 1; }
grep '^verdict' "$work/clean/clock.txt" | sed 's/^/fault macro_clock: clean database /'
pin=$(awk '$1 ~ /\// && $9 == "ok" {ok[$1, $2] = 1; if ($2 == "fast") room[$1] = $6 - $7}
  END {for (p in room) if (ok[p, "slow"] && (best == "" || room[p] < room[best])) best = p; print best}' "$work/clean/clock.txt")
[ -n "$pin" ] || { echo "fault macro_clock: cannot run, no macro clock pin inside its window in the clean report"; exit 1; }
macro=$(dirname "$pin" | sed 's/\[/\\[/g; s/\]/\\]/g')
terminal=$(basename "$pin")

# Put four buffers in front of the pin
echo "fault macro_clock: breaking a copy of $database at $pin"
cat > "$work/break.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set macro [\$block findInst {$macro}]
set pin [\$macro findITerm $terminal]
set net [\$pin getNet]
set box [\$pin getBBox]
\$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {\$i < 4} {incr i} {
  set buffer [odb::dbInst_create \$block \$master fault_clock_buffer_\$i]
  \$buffer setLocation [\$box xMin] [\$box yMin]
  \$buffer setPlacementStatus PLACED
  [\$buffer findITerm A] connect \$net
  set net [odb::dbNet_create \$block fault_clock_net_\$i]
  [\$buffer findITerm Y] connect \$net
}
\$pin connect \$net
puts "fault macro_clock: four BUFx2 buffers in front of [\$macro getName]/$terminal"
write_db $work/bad.odb
EOF
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -3 "$work/break.log"; echo "fault macro_clock: cannot plant"; exit 1; }
grep '^fault' "$work/break.log"

# Check the copy
DATABASE=$work/bad.odb REPORTS=$work/bad WORK=$work/bad openroad -exit -no_init scripts/clock_report.tcl > "$work/check.log" 2>&1
status=$?
grep '^clock' "$work/check.log" | grep -F -e "$pin " -e 'FAIL' | sed 's/^/  /'
flagged=0
for corner in slow fast; do
  before=$(awk -v pin="$pin" -v corner=$corner '$1 == pin && $2 == corner {print $6 " (window " $7 " to " $8 ")"}' "$work/clean/clock.txt")
  after=$(awk -v pin="$pin" -v corner=$corner '$1 == pin && $2 == corner {print $6 " " $9}' "$work/bad/clock.txt")
  echo "fault macro_clock: $corner corner: $pin ahead $before on the clean database, ${after:-not measured} on the copy"
  case "$after" in
    *MISS) flagged=$((flagged + 1)) ;;
  esac
done
if [ "$status" -ne 0 ] && [ "$flagged" -ge 1 ]; then
  echo "fault macro_clock: caught"
  exit 0
fi
echo "fault macro_clock: NOT caught"
exit 1
