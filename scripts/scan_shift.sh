#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=${WORK:-$build/checks/scan}
chains=${CHAINS:-$build/place/scan_chains.txt}
# The simulation of the ECO's netlist took 838 s on this machine with one sign-off run beside it
# (run 20), and ran past the earlier 600 s limit in runs 19 and 20: 1800 s leaves twice the room
time_limit=${TIME_LIMIT:-1800}

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

# Check the tools and the inputs
for tool in iverilog vvp openroad python3 timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit_models" ] || fail "no kit models in $kit_models"
bench=tests/cases/scan_shift_tb.sv
macros=(model/macros/fakeram7_128x64.sv model/macros/fakeregfile_32x46.sv)
for file in "$chains" "$bench" "${macros[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Take the given netlist or database, else the final netlist, else the placed database
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
elif [ -z "${DATABASE:-}" ] && [ -f "$build/final/tpe.v" ]; then
  netlist=$build/final/tpe.v
else
  database=${DATABASE:-$build/place/tpe.odb}
  [ -f "$database" ] || fail "no netlist and no database $database"
  netlist=$work/tpe.v
  echo "scan: writing the netlist of $database"
  echo "read_db $database
write_verilog $netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "cannot write the netlist, see $work/write_netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "scan: netlist $netlist, chain order $chains"

# Copy the kit's cell models under the LVT, RVT and SLVT names
echo "scan: copying the cell models from $kit_models"
python3 scripts/cell_models.py "$kit_models" "$work/cells.v" > "$work/cell_models.log" 2>&1 \
  || { cat "$work/cell_models.log"; fail "cannot copy the cell models"; }

# Read the chain order and write the bench's chain data
echo "scan: reading the chain order"
python3 - "$chains" "$netlist" "$work/scan_chains.svh" << 'EOF' || fail "cannot use the chain order"
import re
import sys

chains_path, netlist_path, target = sys.argv[1:4]
chains = {}
declared = {}
current = None
for number, line in enumerate(open(chains_path), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    header = re.fullmatch(r"chain (\d+) (clk|pclk) (\d+)", line)
    if header:
        current = int(header.group(1))
        if current in chains:
            sys.exit(f"{chains_path}:{number}: chain {current} appears twice")
        chains[current] = []
        declared[current] = int(header.group(3))
    elif current is not None and re.fullmatch(r"\S+", line):
        chains[current].append(line.replace("\\", ""))
    else:
        sys.exit(f"{chains_path}:{number}: cannot parse '{line}'")
if sorted(chains) != list(range(8)):
    sys.exit(f"expected chains 0 to 7, found {sorted(chains)}")
for index, flops in chains.items():
    if len(flops) != declared[index] or not flops:
        sys.exit(f"chain {index} lists {len(flops)} flops and declares {declared[index]}")

# Find each flop's cell in the netlist
cells = {}
for line in open(netlist_path):
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
    if match:
        cells[match.group(2).lstrip("\\")] = match.group(1)
seen = set()
for index, flops in chains.items():
    for name in flops:
        if name in seen:
            sys.exit(f"{name} is in two chains")
        seen.add(name)
        cell = cells.get(name)
        if cell is None:
            sys.exit(f"chain {index}: {name} is not in the netlist")
        if not cell.startswith("SDFH"):
            sys.exit(f"chain {index}: {name} is a {cell}, not an SDFH flop")

with open(target, "w") as stream:
    stream.write(f"localparam int LONGEST = {max(len(flops) for flops in chains.values())};\n\n")
    stream.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for index in range(8):
        stream.write(f"    {index}: return {len(chains[index])};\n")
    stream.write("    default: return 0;\n  endcase\nendfunction\n\n")
    stream.write("task automatic check_flops(input int edges);\n")
    for index in range(8):
        for position, name in enumerate(chains[index]):
            stream.write(f"  check_flop({index}, {position}, edges, dut.\\{name} .QN);\n")
    stream.write("endtask\n")
for index in range(8):
    print(f"scan: chain {index}: {len(chains[index])} flops, {chains[index][0]} to {chains[index][-1]}")
EOF

# Compile and simulate
echo "scan: compiling with Icarus"
iverilog -g2012 -I "$work" -o "$work/scan.vvp" -s scan_shift_tb "$work/cells.v" "$netlist" "${macros[@]}" "$bench" \
  > "$work/compile.log" 2>&1 || { sed 's/^/  /' "$work/compile.log" | head -40; fail "Icarus cannot compile the netlist and bench"; }
echo "scan: simulating, log in $work/simulation.log"
timeout "$time_limit" stdbuf -oL vvp -n "$work/scan.vvp" 2>&1 | tee "$work/simulation.log" | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "the simulation ran past $time_limit s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^SCAN FAIL' "$work/simulation.log" && fail "a chain did not shift its pattern through"
grep -q '^SCAN PASS$' "$work/simulation.log" || fail "the bench gave no verdict"
echo "scan: PASS, every chain of $netlist shifts at 5 ns"
