#!/bin/bash
# Usage: scripts/four_state.sh OUT_DIR [RTL_DIR]
set -euo pipefail

out=${1:?output folder}
rtl_dir=${2:-rtl}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done
[ -f "$cell_models" ] || { echo "FOUR-STATE FAIL: $cell_models not found"; exit 1; }

# RTL in design.json's order, taken from RTL_DIR so that a damaged copy can stand in
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=()
for file in $files; do
    sources+=("$rtl_dir/$(basename "$file")")
done

iverilog -g2012 -o "$out/four_state.vvp" -s vds_four_state_tb \
    "${sources[@]}" macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v "$cell_models" \
    tests/four_state/vds_four_state_tb.sv > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "FOUR-STATE FAIL: compile"
    exit 1
}

for seed in 1 2; do
    timeout 300 vvp -n "$out/four_state.vvp" +seed=$seed > "$out/seed$seed.log" 2>&1 || true
    tail -n 3 "$out/seed$seed.log"
    grep -q "^FOUR-STATE PASS" "$out/seed$seed.log" || { echo "FOUR-STATE FAIL: seed $seed"; exit 1; }
done
