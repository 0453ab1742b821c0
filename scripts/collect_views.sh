#!/usr/bin/env bash
# Hand-off folder

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
final=${FINAL:-$build/final/views}
views=${VIEWS:-$build/views}
release=${RELEASE:?set RELEASE to the release that the views belong to}
names=(tpe.gds tpe.v tpe.lef tpe_slow.lib tpe_typical.lib tpe_fast.lib tpe_slow_early.lib tpe_typical_early.lib tpe_fast_early.lib tpe.spef tpe_func.sdc tpe_shift.sdc)

for name in "${names[@]}"; do
  [ -f "$final/$name" ] || { echo "views: FAIL $final/$name is missing"; exit 1; }
done
rm -rf "$views"
mkdir -p "$views"

# Link the large views rather than copy them, where the file system allows
echo "views: collecting ${#names[@]} views from $final into $views"
for name in "${names[@]}"; do
  ln -f "$final/$name" "$views/$name" 2> /dev/null || cp -f "$final/$name" "$views/$name"
done
cp -f flow/rules.tcl doc/integration.rst "$views/"

# Record the commit, the state of the tree and every file's size and checksum
commit=$(git rev-parse HEAD 2> /dev/null || echo unknown)
changes=$(git status --porcelain 2> /dev/null | wc -l)
if [ "$commit" = unknown ]; then
  state="no git checkout"
elif [ "$changes" -eq 0 ]; then
  state="clean"
else
  state="dirty, $changes files changed or untracked"
fi
{
  echo "Bacolod-TPE hand-off views, release $release"
  echo "commit $commit ($state)"
  echo "built $(date -u -r "$final/tpe.gds" '+%Y-%m-%d %H:%M UTC')"
  echo ""
  printf '%-20s %12s  %s\n' file bytes sha256
  for path in "$views"/*; do
    name=$(basename "$path")
    [ "$name" = MANIFEST ] && continue
    printf '%-20s %12d  %s\n' "$name" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -c1-64)"
  done
} > "$views/MANIFEST"
cat "$views/MANIFEST"
if [ "$state" != clean ]; then
  echo "views: note that the tree was $state when the views were collected"
fi
