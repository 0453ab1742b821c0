#!/usr/bin/env bash
# Planted swap of two chained flops

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=${WORK:-$build/checks/faults/scan_swap}
database=${DATABASE:-$build/place/tpe.odb}
chains=${CHAINS:-$build/place/scan_chains.txt}
chain=2
position=100
rm -rf "$work"
mkdir -p "$work"
[ -f "$database" ] && [ -f "$chains" ] || { echo "fault scan_swap: cannot run, no $database or $chains"; exit 1; }
cp "$chains" "$work/scan_chains.txt"

# Find flops A, B and C at positions 100 to 102 of chain 2
mapfile -t flops < <(awk -v chain=$chain -v first=$position '
  /^chain / {current = $2; index_in_chain = 0; next}
  /^#/ || NF == 0 {next}
  current == chain {if (index_in_chain >= first && index_in_chain < first + 3) print; index_in_chain++}' "$work/scan_chains.txt")
[ "${#flops[@]}" -eq 3 ] || { echo "fault scan_swap: cannot plant, chain $chain is too short"; exit 1; }

# Restitch the copy as B, A, C while the chain order still lists A, B, C
echo "fault scan_swap: breaking a copy of $database"
cat > "$work/break.tcl" << EOF
read_db $database
set block [ord::get_db_block]
foreach key {a b c} name [list {${flops[0]}} {${flops[1]}} {${flops[2]}}] {
  set inst [\$block findInst \$name]
  if {\$inst eq "NULL"} {
    error "no flop \$name"
  }
  set pin(\$key) [\$inst findITerm SI]
  set net(\$key) [\$pin(\$key) getNet]
}
foreach key {a b c} {
  \$pin(\$key) disconnect
}
\$pin(b) connect \$net(a)
\$pin(a) connect \$net(c)
\$pin(c) connect \$net(b)
puts "fault scan_swap: chain $chain positions $position and [expr {$position + 1}] swapped: ${flops[1]} now precedes ${flops[0]}"
write_db $work/bad.odb
EOF
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -3 "$work/break.log"; echo "fault scan_swap: cannot plant"; exit 1; }
grep '^fault' "$work/break.log"

# Check the copy against the unchanged chain order
DATABASE=$work/bad.odb CHAINS=$work/scan_chains.txt WORK=$work/scan bash scripts/scan_shift.sh > "$work/check.log" 2>&1
status=$?
grep -E "scan: chain $chain flop|flop checks|mismatches|SCAN|scan: FAIL" "$work/check.log" | sed 's/^/  /'
if [ "$status" -ne 0 ] && grep -q "scan: chain $chain flop $position holds" "$work/check.log" \
    && grep -q "scan: chain $chain flop $((position + 1)) holds" "$work/check.log"; then
  echo "fault scan_swap: caught"
  exit 0
fi
echo "fault scan_swap: NOT caught"
exit 1
