#!/usr/bin/env bash
# Patched copy of the released design

set -eu -o pipefail
cd "$(dirname "$0")/../.."

target=${1:?usage: apply.sh TARGET_FOLDER}
patches=eco/reset_crossing

# Copy the released sources
rm -rf "$target"
mkdir -p "$target"
cp -r design.json rtl tb model "$target/"

# Apply each patch in name order
for patch in "$patches"/*.patch; do
  echo "apply: $patch"
  patch -p1 --no-backup-if-mismatch -d "$target" < "$patch"
done

# Write the design description twice: for synthesis, which reads files relative to the copy,
# and for the sign-off command, which reads them relative to the project root
python3 - "$target" << 'EOF'
import json
import os
import sys

target = sys.argv[1]
with open(os.path.join(target, "design.json")) as stream:
    design = json.load(stream)
for section in (design, design["bench"]):
    section["files"] = [os.path.join(target, path) for path in section["files"]]
design["model"] = os.path.join(target, design["model"])
with open(os.path.join(os.path.dirname(target.rstrip("/")), "design.json"), "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
EOF
echo "apply: patched copy in $target, sign-off design description in $(dirname "$target")/design.json"
