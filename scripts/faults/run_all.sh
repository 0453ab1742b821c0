#!/usr/bin/env bash
# Planted faults for the project's own checks

set -u -o pipefail
cd "$(dirname "$0")"

faults=(padding clock_trunk reserved_track vt_mix macro_clock ready_x scan_swap abstract_obstruction early_model reset_domain)
passed=0
failed=0
missed=()

# Run each fault; it passes when its check failed on the bad input
for fault in "${faults[@]}"; do
  echo "=== $fault"
  start=$SECONDS
  if bash "./$fault.sh"; then
    passed=$((passed + 1))
    echo "=== $fault: the check failed on the bad input, as it must ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$fault")
    echo "=== $fault: FAIL, the check did not fail on the bad input or could not run ($((SECONDS - start)) s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "faults not shown: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
