#!/usr/bin/env bash
# Usage: scripts/eco_mark.sh NAME OUT_DIR
set -euo pipefail

name=${1:?ECO name, as in eco/NAME}
out=${2:?output folder, as for scripts/eco_source.sh}
cd "$(dirname "$0")/.."
points=eco/$name/points
[[ -f $points ]] || { echo "ECO MARK FAILED: $points does not exist"; exit 1; }

# MARKED COPIES
# The signals that the change redefines keep their nets through synthesis, in the base's RTL and in the
# patched RTL, so that their old and new functions can be found in the two netlists.
for side in base patched; do
    source_dir=rtl
    [[ $side == patched ]] && source_dir=$out/src/rtl
    marked=$out/marked/$side
    mkdir -p "$marked/rtl.new"
    cp "$source_dir"/*.sv "$marked/rtl.new/"
    while read -r file signal; do
        [[ -z $file || $file == \#* ]] && continue
        local_name=${signal##*.}
        target=$marked/rtl.new/$(basename "$file")
        grep -Eq "^\s*logic\b[^;]*\b$local_name\s*;" "$target" || {
            echo "ECO MARK FAILED: no declaration of $local_name in $file"
            exit 1
        }
        sed -Ei "s/^(\s*)(logic\b[^;]*\b$local_name\s*;)/\1(* keep *) \2/" "$target"
    done < "$points"
    mkdir -p "$marked/rtl"
    if ! diff -rq "$marked/rtl.new" "$marked/rtl" > /dev/null 2>&1; then
        rm -rf "$marked/rtl"
        mv "$marked/rtl.new" "$marked/rtl"
    else
        rm -rf "$marked/rtl.new"
    fi
    python3 - "$marked" <<'PYTHON'
import json
import os
import sys

marked = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{marked}/rtl/{os.path.basename(path)}" if path.startswith("rtl/") else path
                   for path in design["files"]]
text = json.dumps(design, indent=2) + "\n"
path = f"{marked}/design.json"
if not os.path.exists(path) or open(path).read() != text:
    open(path, "w").write(text)
PYTHON
done
echo "ECO MARK: $name, marked copies in $out/marked"
