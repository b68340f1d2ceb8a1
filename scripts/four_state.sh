#!/bin/bash
# Usage: scripts/four_state.sh OUT_DIR [RTL_DIR]
#        scripts/four_state.sh --netlist NETLIST OUT_DIR
set -euo pipefail

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

netlist=
if [[ ${1:-} == --netlist ]]; then
    netlist=${2:?netlist}
    shift 2
fi
out=${1:?output folder}
rtl_dir=${2:-rtl}
time_limit=${FOUR_STATE_TIME_LIMIT:-300}

# TOOLS AND INPUTS
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out"/seed*.log "$out/four_state.vvp"
start=$SECONDS

if [[ -z $netlist ]]; then
    # RTL in design.json's order, taken from RTL_DIR so that a damaged copy can stand in. The clock
    # gate wrapper needs the kit's ICG model.
    [[ -f $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v ]] || fail "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v not found"
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    sources=()
    for file in $files; do
        sources+=("$rtl_dir/$(basename "$file")")
    done
    sources+=("$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    options=()
else
    [[ -s $netlist ]] || fail "netlist $netlist not found"
    python3 scripts/four_state_cells.py "$netlist" "$kit" "$out/cells.v" > "$out/cells.log" 2>&1 \
        || fail "cell models: $(tail -n 1 "$out/cells.log")"
    cat "$out/cells.log"
    sources=("$out/cells.v" "$netlist")
    options=(+gates)
fi

# COMPILE
iverilog -g2012 -o "$out/four_state.vvp" -s vds_four_state_tb \
    "${sources[@]}" macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v \
    tests/four_state/vds_four_state_tb.sv > "$out/compile.log" 2>&1 || {
    grep -m 5 -i error "$out/compile.log" || tail -n 5 "$out/compile.log"
    fail "compile"
}
compiled=$SECONDS
echo "compiled in $((compiled - start)) s"

# SEEDS
for seed in 1 2; do
    seed_start=$SECONDS
    status=0
    timeout "$time_limit" vvp -n "$out/four_state.vvp" +seed=$seed "${options[@]}" > "$out/seed$seed.log" 2>&1 \
        || status=$?
    tail -n 3 "$out/seed$seed.log"
    ((status != 124)) || fail "seed $seed ran out of its $time_limit s"
    grep -q "^FOUR-STATE PASS" "$out/seed$seed.log" || fail "seed $seed"
    echo "seed $seed ran in $((SECONDS - seed_start)) s"
done
