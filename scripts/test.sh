#!/usr/bin/env bash
# Project test: specification checks, flow to placement, early sign-off

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
export BUILD THREADS
passed=0
failed=0
failures=()

# Run one step and record its outcome
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Require a verdict line from a sign-off run
verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p "$BUILD/test"

step function verdict "$BUILD/test/function.log" signoff/tpe.toml -j 12 --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/function"
step eco-sources make eco-sources

# Check and synthesize the ECO's sources beside the flow, which leaves most threads free for
# most of its time
echo "=== eco-function and eco-synth: started in the background, logs in $BUILD/test"
verdict "$BUILD/test/eco_function.log" signoff/tpe_eco.toml -j 6 --only lock,design,bench \
  --out "$BUILD/signoff/eco_function" > "$BUILD/test/eco_function_run.log" 2>&1 &
eco_function=$!
make eco-synth > "$BUILD/test/eco_synth.log" 2>&1 &
eco_synth=$!
step flow make place THREADS="$THREADS"
step eco-function wait "$eco_function"
grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' "$BUILD/test/eco_function.log" | sed 's/^/  /'
step eco-synth wait "$eco_synth"
step rdc make rdc
step floorplan make check-floorplan THREADS="$THREADS"
step early verdict "$BUILD/test/early.log" signoff/tpe.toml --early "$BUILD/place/tpe.odb"
step fault-floorplan bash scripts/fault_floorplan.sh

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
