#!/usr/bin/env bash
# Worst endpoints of a sign-off run

set -u -o pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: worst_paths.sh SIGNOFF_RUN_FOLDER [COUNT]}
count=${2:-5}

# List the worst setup and hold endpoints of each mode and corner from the timing tables
for table in "$run"/timing/*/*/sta.tsv; do
  [ -f "$table" ] || { echo "worst_paths: no timing tables in $run/timing"; exit 1; }
  corner=$(basename "$(dirname "$table")")
  mode=$(basename "$(dirname "$(dirname "$table")")")
  for check in max min; do
    label=$([ "$check" = max ] && echo setup || echo hold)
    echo "$mode $corner $label, worst $count endpoints (slack ns, endpoint, startpoint)"
    awk -F'\t' -v check="$check" '$1 == "slack" && $2 == check { print $5 "\t" $6 "\t" $7 }' "$table" \
      | sort -g | head -n "$count" | sed 's/^/  /'
  done
done
