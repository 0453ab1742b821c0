#!/usr/bin/env bash
# Planted unknown value on inval_req_ready

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/ready_x}
netlist=${NETLIST:-$build/final/tpe.v}
flop='\u_invalidate.req_ready_reg'
rm -rf "$work"
mkdir -p "$work/project/scripts" "$work/project/model" "$work/project/tests/cases"
work=$(cd "$work" && pwd)

# Copy the sources that the RTL run reads and OR an X into the ready
cp -r design.json rtl "$work/project/"
cp -r model/macros "$work/project/model/"
cp tests/cases/xcheck_tb.sv "$work/project/tests/cases/"
cp scripts/xcheck.sh scripts/cell_models.py "$work/project/scripts/"
original='assign inval_req_ready = inval_req_ready_unit & core_reset_n;'
sed -i "s/$original/assign inval_req_ready = (inval_req_ready_unit | 1'bx) \& core_reset_n;/" "$work/project/rtl/tpe.sv"
if grep -qF "$original" "$work/project/rtl/tpe.sv" || ! grep -qF "1'bx" "$work/project/rtl/tpe.sv"; then
  echo "fault ready_x: cannot plant, the ready assignment in rtl/tpe.sv has changed"
  exit 1
fi
echo "fault ready_x: inval_req_ready is (ready | X) & reset in a copy of rtl/tpe.sv"

# Check the RTL copy
WORK=$work/xcheck bash "$work/project/scripts/xcheck.sh" rtl > "$work/rtl.log" 2>&1
rtl_status=$?
grep 'xcheck: X at' "$work/rtl.log" | head -3 | sed 's/^/  /'
grep -E 'cycles with an unknown|XCHECK|xcheck: (PASS|FAIL)' "$work/rtl.log" | sed 's/^/  /'

# Tie the D pin of the ready flop in a copy of the netlist to its own QN, so
# that it has no reset and keeps the unknown value it starts with
[ -f "$netlist" ] || { echo "fault ready_x: cannot run, no netlist $netlist"; exit 1; }
python3 - "$netlist" "$work/tpe.v" "$flop" << 'EOF' || { echo "fault ready_x: cannot plant in $netlist"; exit 1; }
import re
import sys

source, target, name = sys.argv[1:4]
text = open(source).read()
match = re.search(r"\n [A-Za-z0-9_]+ " + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"no instance {name}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(1)))
if "D" not in pins or "QN" not in pins:
    sys.exit(f"{name} has no D and QN pins")
body = match.group(0).replace(f".D({pins['D']})", f".D({pins['QN']})", 1)
open(target, "w").write(text[:match.start()] + body + text[match.end():])
print(f"fault ready_x: {name} D now {pins['QN'].strip()} (its QN) instead of {pins['D'].strip()} in a copy of {source}")
EOF

# Check the netlist copy
NETLIST=$work/tpe.v WORK=$work/xcheck bash scripts/xcheck.sh netlist > "$work/netlist.log" 2>&1
netlist_status=$?
grep 'xcheck: X at' "$work/netlist.log" | head -3 | sed 's/^/  /'
grep -E 'cycles with an unknown|XCHECK|xcheck: (PASS|FAIL)' "$work/netlist.log" | sed 's/^/  /'

# Require both runs to fail on inval_req_ready
caught=0
if [ "$rtl_status" -ne 0 ] && grep -q 'inval_req_ready=x' "$work/rtl.log"; then
  echo "fault ready_x: caught on the RTL"
  caught=$((caught + 1))
else
  echo "fault ready_x: NOT caught on the RTL"
fi
if [ "$netlist_status" -ne 0 ] && grep -q 'inval_req_ready=x' "$work/netlist.log"; then
  echo "fault ready_x: caught on the netlist"
  caught=$((caught + 1))
else
  echo "fault ready_x: NOT caught on the netlist"
fi
[ "$caught" -eq 2 ]
