#!/usr/bin/env bash
# Hand-off view check

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
views=${VIEWS:-$build/views}
config=${CONFIG:-signoff/tpe.toml}
run=${SIGNOFF_RUN:-$build/signoff/tpe}
work=${WORK:-$build/views_check/files}
threads=${CHECK_THREADS:-2}
python=${PYTHON_EXE:-python3}
failures=0

pass() {
  echo "views: PASS $*"
}

fail() {
  echo "views: FAIL $*"
  failures=$((failures + 1))
}

sum() {
  sha256sum "$1" | cut -c1-64
}

for tool in sta sha256sum "$python"; do
  command -v "$tool" > /dev/null || { echo "views: FAIL $tool is not installed"; exit 1; }
done
for name in tpe.gds tpe.v tpe.lef tpe_slow.lib tpe_typical.lib tpe_fast.lib tpe_slow_early.lib tpe_typical_early.lib tpe_fast_early.lib tpe.spef tpe_func.sdc tpe_shift.sdc rules.tcl; do
  [ -f "$views/$name" ] || { echo "views: FAIL cannot run, $views/$name is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
echo "views: checking $views"

# Compare the GDS with the one that sign-off's LVS read
named=$(sed -n 's/^gds *= *"\(.*\)"/\1/p' "$config")
gds=${named/#build\//$build/}
if [ -z "$gds" ] || [ ! -f "$gds" ]; then
  fail "GDS: sign-off names no GDS or it is missing ($gds)"
elif [ "$(sum "$views/tpe.gds")" != "$(sum "$gds")" ]; then
  fail "GDS: $views/tpe.gds differs from $gds, which sign-off reads"
else
  pass "GDS: identical to $gds, which sign-off reads (sha256 $(sum "$gds" | cut -c1-16))"
fi
if [ -f "$run/report.json" ]; then
  judged=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' "$run/report.json" "$named")
  if [ "$judged" = "$(sum "$views/tpe.gds")" ]; then
    pass "GDS: the sign-off run in $run judged this file"
  else
    fail "GDS: the sign-off run in $run judged another GDS (${judged:-none recorded})"
  fi
else
  fail "GDS: no sign-off run in $run, so the file that LVS judged is unknown"
fi

# Read the GDS back for its top cell and macro cells
"$python" - "$views/tpe.gds" > "$work/gds.txt" 2>&1 << 'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print("top", " ".join(tops))
top = layout.cell("tpe")
counts = {}
if top is not None:
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fake"):
            counts[name] = counts.get(name, 0) + 1
for name, count in sorted(counts.items()):
    print("macro", name, count, "empty" if layout.cell(name).is_empty() else "drawn")
EOF
if grep -qx "top tpe" "$work/gds.txt"; then
  pass "GDS: one top cell, tpe"
else
  fail "GDS: top cells are not tpe alone ($(grep '^top' "$work/gds.txt"))"
fi
macros=$(awk '$1 == "macro" {count += $3} END {print count + 0}' "$work/gds.txt")
if [ "$macros" -eq 18 ] && ! grep -q "^macro.* drawn" "$work/gds.txt"; then
  pass "GDS: 18 macro instances, each an empty cell of the kit's abstract ($(awk '$1 == "macro" {printf "%s %s; ", $2, $3}' "$work/gds.txt"))"
else
  fail "GDS: macro instances $macros, expected 18 empty cells ($(grep '^macro' "$work/gds.txt" | tr '\n' ' '))"
fi

# Compare the netlist with the one that sign-off's gate-level simulation read
simulated=$run/layout/final.v
if [ ! -f "$simulated" ]; then
  fail "netlist: no $simulated from a sign-off run"
elif [ "$(sum "$views/tpe.v")" != "$(sum "$simulated")" ]; then
  fail "netlist: differs from $simulated, which the gate-level simulation read"
else
  pass "netlist: identical to $simulated, which the gate-level simulation read"
fi
physical=$(grep -cE '^\s*(FILLER|DECAP|TAPCELL)\w*\s' "$views/tpe.v")
scan_flops=$(grep -cE '^\s*SDFH\w*\s' "$views/tpe.v")
plain_flops=$(grep -cE '^\s*DFF\w*\s' "$views/tpe.v")
if [ "$physical" -eq 0 ] && [ "$scan_flops" -gt 0 ]; then
  pass "netlist: $scan_flops scan flops, $plain_flops flops outside the chains, no fill, decap or tap cells"
else
  fail "netlist: $physical fill, decap or tap cells and $scan_flops scan flops"
fi

# Check that each timing model came from a session with its own corner loaded
previous=""
for corner in slow typical fast; do
  lib=$views/tpe_$corner.lib
  voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' "$lib")
  delay=$(awk '/pin\("lookup_rsp_valid"\)/ {found = 1} found && /cell_rise/ {getline; getline; gsub(/[^0-9.,]/, ""); split($0, values, ","); print values[3]; exit}' "$lib")
  echo "views: tpe_$corner.lib at ${voltage:-?} V, lookup_rsp_valid rises ${delay:-?} ps after clk at 5.76 fF"
  if [ -z "$delay" ] || { [ -n "$previous" ] && awk -v a="$previous" -v b="$delay" 'BEGIN {exit !(b >= a)}'; }; then
    fail "Liberty: tpe_$corner.lib is not faster than the corner before it"
  fi
  previous=$delay
done
[ -n "$previous" ] && pass "Liberty: clock-to-output falls from slow to typical to fast"

# Check that each early model is its corner's model with earlier clock-to-output tables
early_failures=$failures
for corner in slow typical fast; do
  late=$views/tpe_$corner.lib
  early=$views/tpe_${corner}_early.lib
  verdict=$(awk '
    FNR == 1 { file++; arc = 0; table = "" }
    /^ *timing\(\) \{/ { arc = 0 }
    /timing_type : rising_edge/ { arc = 1 }
    /^ *[a-z_]+\(.*\) \{/ { table = $1; sub(/\(.*/, "", table) }
    { line[file, FNR] = $0; lines[file] = FNR }
    arc && (table == "cell_rise" || table == "cell_fall") && /^ *values\(/ { moved[file, FNR] = 1 }
    END {
      if (file != 2) { print "FAIL cannot read both models"; exit }
      if (lines[1] != lines[2]) { print "FAIL line counts " lines[1] " and " lines[2]; exit }
      if (line[2, 1] !~ /^library \(tpe_[a-z]+_early\) \{$/) { print "FAIL first line " line[2, 1]; exit }
      for (i = 2; i <= lines[1]; i++) {
        a = line[1, i]; b = line[2, i]
        if (!((1, i) in moved)) {
          if (a != b) { print "FAIL line " i " differs outside a clock-to-output table"; exit }
          continue
        }
        tables++
        gsub(/[^0-9.,-]/, "", a); gsub(/[^0-9.,-]/, "", b)
        n = split(a, x, ","); m = split(b, y, ",")
        if (n != m || n == 0) { print "FAIL line " i " has " n " and " m " values"; exit }
        for (k = 1; k <= n; k++) {
          if (y[k] + 0 > x[k] + 0) { print "FAIL line " i " is later in the early model"; exit }
        }
      }
      if (tables == 0) { print "FAIL no clock-to-output table"; exit }
      print "PASS " tables
    }' "$late" "$early" 2>&1)
  case $verdict in
    "PASS "*) echo "views: tpe_${corner}_early.lib: ${verdict#PASS } clock-to-output tables no later, every other line equal to tpe_$corner.lib" ;;
    *) fail "Liberty: tpe_${corner}_early.lib against tpe_$corner.lib: ${verdict:-no verdict}" ;;
  esac
done
[ "$failures" -eq "$early_failures" ] && pass "Liberty: the early models keep the models' arcs and move only clock-to-output earlier"

# Check that each mode's constraints stand alone
for mode in func shift; do
  sdc=$views/tpe_$mode.sdc
  outside=$(grep -nE '^\s*(source|read_|include|set_dont_use|exec|open)\b|(^|[ "{])(/|\./|\.\./|~)[A-Za-z]' "$sdc" | head -3)
  if [ -z "$outside" ]; then
    pass "SDC $mode: no file named and no command outside SDC"
  else
    fail "SDC $mode: reads outside the views folder: $outside"
  fi
done

# Read each mode's constraints against the netlist and the SPEF in OpenSTA
cat > "$work/sdc.tcl" << 'EOF'
set kit $env(KIT)
set views $env(VIEWS)
set mode $env(MODE)
foreach lib [lsort [glob $kit/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty $kit/fakeram7_128x64.lib
read_liberty $kit/fakeregfile_32x46.lib
read_verilog $views/tpe.v
link_design tpe
puts "views: reading constraints"
read_sdc $views/tpe_$mode.sdc
read_spef $views/tpe.spef

# Count the drivers without parasitics that drive a load; a driver of no net
# (an unread input or an unused macro output) has none to annotate
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set loaded {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)\s*$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    lappend loaded $name
  }
}
puts "views: [llength $loaded] drivers with loads and no parasitics [lrange $loaded 0 4]"
check_setup -verbose
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "views: $mode setup $setup ps, hold $hold ps at SS"
EOF
for mode in func shift; do
  log=$work/sdc_$mode.log
  echo "views: reading tpe_$mode.sdc in OpenSTA, log in $log"
  if ! KIT=$build/kit/lib VIEWS=$views MODE=$mode sta -no_init -exit -threads "$threads" "$work/sdc.tcl" > "$log" 2>&1 \
      || ! grep -q "^views: $mode setup" "$log"; then
    fail "SDC $mode: the OpenSTA session failed ($(tail -2 "$log" | tr '\n' ' '))"
    continue
  fi
  problems=$(sed -n '/^views: reading constraints/,/^views: [0-9]* drivers/p' "$log" \
    | grep -iE '^(warning|error)|not found|^views: [1-9][0-9]* drivers with loads')
  grep -E "^views: ($mode setup|[0-9]+ drivers)" "$log"
  if [ -z "$problems" ]; then
    pass "SDC $mode: read against tpe.v and tpe.spef with no warning and no unmatched object"
  else
    fail "SDC $mode: $(echo "$problems" | wc -l) warnings reading against tpe.v and tpe.spef, see $log"
    echo "$problems" | head -5 | sed 's/^/  /'
  fi

  # Report what check_setup finds in the constraints themselves, which sign-off judges
  sed -n '/^views: [0-9]* drivers/,/^views: '"$mode"' setup/p' "$log" | grep -iE '^warning' | sed "s/^/views: note $mode check_setup: /"
done

if [ "$failures" -ne 0 ]; then
  echo "views: verdict FAIL, $failures missed"
  exit 1
fi
echo "views: verdict PASS"
