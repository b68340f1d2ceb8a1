#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: scripts/eco_trial.sh NAME (eco/NAME/rtl.patch)" >&2
    exit 2
fi
name=$1
cd "$(dirname "$0")/.."

patch_file=eco/$name/rtl.patch
trial=build/eco_trial/$name
if [[ ! -f $patch_file ]]; then
    echo "$patch_file does not exist" >&2
    exit 1
fi

# PATCHED SOURCES
# A patch that needs fuzz was written against other sources, so it is refused.
rm -rf "$trial/src"
mkdir -p "$trial/src"
cp -r rtl macros "$trial/src/"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$trial/src" < "$patch_file"

# DESIGN FILE
python3 - "$trial" <<'EOF'
import json
import sys

trial = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{trial}/src/{path}" if path.startswith(("rtl/", "macros/")) else path
                   for path in design["files"]]
json.dump(design, open(f"{trial}/design.json", "w"), indent=2)
EOF

# SYNTHESIS TO PLACEMENT
make place DESIGN_JSON="$trial/design.json" BUILD="$trial/vds" THREADS=4
test -s "$trial/vds/place/vds_place.odb"
