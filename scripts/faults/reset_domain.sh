#!/usr/bin/env bash
# Planted reset-domain crossing on the counter clear

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/reset_domain}
netlist=${NETLIST:-$build/reset_crossing/synth/tpe.v}
allow=${ALLOW:-scripts/reset_domains.allow}
flop='\u_regs.counter_reset_n_reg'
rm -rf "$work"
mkdir -p "$work"
[ -f "$netlist" ] || { echo "fault reset_domain: cannot run, no netlist $netlist"; exit 1; }

# Require the unchanged netlist to pass, so that the failure below is the planted one
python3 scripts/reset_domains.py "$netlist" --allow "$allow" --report "$work/clean.txt" > "$work/clean.log" 2>&1
status=$?
grep -E '^reset domains: [0-9]+ crossings|^reset domains: (PASS|FAIL)' "$work/clean.log" | sed 's/^/  /'
if [ "$status" -ne 0 ]; then
  echo "fault reset_domain: cannot run, the check does not pass on $netlist (status $status)"
  exit 1
fi

# Feed the core reset straight into the register that clears the counters, bypassing its synchronizer
python3 - "$netlist" "$work/tpe.v" "$flop" << 'PLANT' || { echo "fault reset_domain: cannot plant in $netlist"; exit 1; }
import re
import sys

source, target, name = sys.argv[1:4]
text = open(source).read()
if not re.search(r"\.Y\(core_reset_n\)", text):
    sys.exit("no net core_reset_n")
match = re.search(r"\n *[A-Za-z0-9_]+ " + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"no instance {name}")
pin = re.search(r"\.D\(([^()]*)\)", match.group(0))
if not pin or pin.group(1).strip() == "core_reset_n":
    sys.exit(f"{name} has no D pin or already samples core_reset_n")
body = match.group(0)[:pin.start()] + ".D(core_reset_n)" + match.group(0)[pin.end():]
open(target, "w").write(text[:match.start()] + body + text[match.end():])
print(f"fault reset_domain: {name} D now core_reset_n instead of {pin.group(1).strip()} in a copy of {source}")
PLANT

# Check the copy; it must fail on crossings, naming the register
python3 scripts/reset_domains.py "$work/tpe.v" --allow "$allow" --report "$work/bad.txt" > "$work/bad.log" 2>&1
status=$?
grep -E 'FAIL|^reset domains: [0-9]+ crossings' "$work/bad.log" | sed 's/^/  /'
if [ "$status" -eq 1 ] && grep -E '(FAIL|enters at) .*u_regs\.counter_reset_n\b' "$work/bad.txt" > /dev/null; then
  echo "fault reset_domain: caught"
  exit 0
fi
echo "fault reset_domain: NOT caught (status $status)"
exit 1
