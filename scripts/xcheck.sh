#!/usr/bin/env bash
# Four-state simulation after reset

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=${WORK:-$build/checks/xcheck}
design=${DESIGN:-design.json}
time_limit=${TIME_LIMIT:-300}
bench=tests/cases/xcheck_tb.sv
macros=(model/macros/fakeram7_128x64.sv model/macros/fakeregfile_32x46.sv)
runs=("$@")
[ "${#runs[@]}" -gt 0 ] || runs=(rtl netlist)

# Simulate one compiled run and judge the bench's verdict
simulate() {
  local label=$1 folder=$2
  echo "xcheck: simulating the $label, log in $folder/simulation.log"
  timeout "$time_limit" stdbuf -oL vvp -n "$folder/xcheck.vvp" 2>&1 | tee "$folder/simulation.log" | sed -u 's/^/  /'
  local status=${PIPESTATUS[0]}
  [ "$status" -ne 124 ] || fail "the simulation ran past $time_limit s"
  [ "$status" -eq 0 ] || fail "vvp stopped with status $status"
  local unknown
  unknown=$(grep '^xcheck: X at' "$folder/simulation.log" | grep -o '[a-z_]*=x' | cut -d= -f1 | sort -u | paste -sd ' ' -)
  [ -z "$unknown" ] || fail "unknown after reset: $unknown"
  grep -q '^XCHECK FAIL' "$folder/simulation.log" && fail "the traffic was incomplete or the state started known"
  grep -q '^XCHECK PASS$' "$folder/simulation.log" || fail "the bench gave no verdict"
  return 0
}

# Write the kit's cell models under the LVT, RVT and SLVT names
cell_models() {
  local kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  [ -d "$kit" ] || fail "no kit models in $kit"
  echo "xcheck: copying the cell models from $kit"
  python3 scripts/cell_models.py "$kit" "$1" > "$1.log" 2>&1 || { sed 's/^/  /' "$1.log"; fail "cannot copy the cell models"; }
}

# RTL run, in a subshell so that a failure ends this run alone
check_rtl() (
  label=RTL
  folder=$work/rtl
  start=$SECONDS
  fail() {
    echo "xcheck: FAIL on the $label: $* ($((SECONDS - start)) s)"
    exit 1
  }

  mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
  [ "${#sources[@]}" -gt 0 ] || fail "$design lists no RTL"
  for file in "${sources[@]}" "${macros[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  cell_models "$folder/cells.v"

  # Compile the RTL with Icarus
  echo "xcheck: compiling ${#sources[@]} RTL files, the macro models and $bench"
  if ! iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb "$folder/cells.v" "${sources[@]}" "${macros[@]}" "$bench" \
      > "$folder/compile.log" 2>&1; then
    echo "xcheck: Icarus cannot compile the RTL; its errors:"
    grep -v "sorry: constant selects" "$folder/compile.log" | head -40 | sed 's/^/  /'

    # Fall back to the RTL flattened by Yosys, with the clock gate cell kept
    echo "xcheck: simulating the RTL flattened by Yosys (read_slang, write_verilog) instead"
    label="RTL flattened by Yosys"
    liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    yosys -q -l "$folder/flatten.log" -p "read_liberty -lib $liberty; \
      read_slang --top tpe --ignore-assertions ${sources[*]} ${macros[*]}; hierarchy -top tpe; proc; flatten; \
      opt_clean; write_verilog -noattr $folder/tpe_flat.v" > /dev/null 2>&1 || fail "Yosys cannot flatten the RTL, see $folder/flatten.log"
    iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb "$folder/cells.v" rtl/tpe_pkg.sv "$folder/tpe_flat.v" "$bench" \
      > "$folder/compile.log" 2>&1 || { sed 's/^/  /' "$folder/compile.log" | head -40; fail "Icarus cannot compile the flattened RTL"; }
  fi
  notes=$(grep -c "sorry: constant selects" "$folder/compile.log")
  echo "xcheck: compiled the $label; $notes notes that always_* blocks wait on whole vectors, which changes no result"

  simulate "$label" "$folder"
  echo "xcheck: PASS on the $label ($((SECONDS - start)) s)"
)

# Netlist run of the final database, with scan_en and test_mode held low by the bench
check_netlist() (
  netlist=${NETLIST:-$build/final/tpe.v}
  label="netlist $netlist"
  folder=$work/netlist
  start=$SECONDS
  fail() {
    echo "xcheck: FAIL on the $label: $* ($((SECONDS - start)) s)"
    exit 1
  }

  [ -f "$netlist" ] || fail "no netlist; make final writes it"
  for file in rtl/tpe_pkg.sv "${macros[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  cell_models "$folder/cells.v"

  # Compile the netlist with Icarus
  cells=$(grep -Ec '^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' "$netlist")
  echo "xcheck: compiling $netlist ($cells cells), the macro models and $bench"
  iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb "$folder/cells.v" rtl/tpe_pkg.sv "$netlist" "${macros[@]}" "$bench" \
    > "$folder/compile.log" 2>&1 || { sed 's/^/  /' "$folder/compile.log" | head -40; fail "Icarus cannot compile the netlist and bench"; }

  simulate "$label" "$folder"
  echo "xcheck: PASS on the $label ($((SECONDS - start)) s)"
)

# Check the tools
for tool in iverilog vvp yosys python3 timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: FAIL: $tool is not installed"
    exit 1
  fi
done

# Run each and fail if any failed
passed=()
failed=()
for run in "${runs[@]}"; do
  case $run in
    rtl) check_rtl && passed+=(RTL) || failed+=(RTL) ;;
    netlist) check_netlist && passed+=(netlist) || failed+=(netlist) ;;
    *)
      echo "xcheck: FAIL: unknown run '$run', expected rtl or netlist"
      exit 1
      ;;
  esac
done
if [ "${#failed[@]}" -ne 0 ]; then
  list=$(printf '%s, ' "${failed[@]}")
  echo "xcheck: FAIL: ${#failed[@]} of ${#runs[@]} runs failed (${list%, })"
  exit 1
fi
list=$(printf '%s, ' "${passed[@]}")
echo "xcheck: PASS: ${#passed[@]} of ${#runs[@]} runs passed (${list%, })"
