#!/usr/bin/env bash
# Usage: scripts/eco_source.sh NAME OUT_DIR
set -euo pipefail

name=${1:?ECO name, as in eco/NAME}
out=${2:?output folder}
cd "$(dirname "$0")/.."

patches=(eco/"$name"/*.patch)
[[ -f ${patches[0]} ]] || { echo "ECO SOURCE FAILED: no patch in eco/$name"; exit 1; }

# PATCHED COPY
# A patch that needs fuzz was written against other sources, so it is refused.
rm -rf "$out/src.new"
mkdir -p "$out/src.new"
cp -r rtl macros tb model tests "$out/src.new/"
for patch_file in "${patches[@]}"; do
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out/src.new" < "$patch_file" > /dev/null || {
        echo "ECO SOURCE FAILED: $patch_file does not apply"
        exit 1
    }
done

# DESIGN FILE
# Only paths into the copied folders move, so the revision keeps the base's constraints and flow.
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
copied = ("rtl/", "macros/", "tb/", "model/", "tests/")

def moved(path):
    return f"{out}/src/{path}" if path.startswith(copied) else path

design = json.load(open("design.json"))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(f"{out}/design.json.new", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON

# Replace only what changed, so that make sees no new inputs on a rerun
mkdir -p "$out/src"
if ! diff -rq "$out/src.new" "$out/src" > /dev/null 2>&1; then
    rm -rf "$out/src"
    mv "$out/src.new" "$out/src"
else
    rm -rf "$out/src.new"
fi
if ! cmp -s "$out/design.json.new" "$out/design.json"; then
    mv "$out/design.json.new" "$out/design.json"
else
    rm "$out/design.json.new"
fi
echo "ECO SOURCE: $name, ${#patches[@]} patches applied in $out/src"
