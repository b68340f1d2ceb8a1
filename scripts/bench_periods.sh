#!/bin/bash
# Usage: scripts/bench_periods.sh FIRST_PS LAST_PS STEP_PS OUT_DIR [RTL_DIR]
#
# Runs the twelve runs of the testbench (tb/vds_tb.sv, on the RTL of design.json) at every clk
# period from FIRST_PS to LAST_PS in steps of STEP_PS, and writes OUT_DIR/periods.txt: one line a
# period with the runs passed, and the first failure of each failing run, kept apart by kind. It
# measures at which periods the bench passes; it is not part of sign-off.
#
# A run that ends with neither BENCH PASS nor BENCH FAIL, a compile error or a missing input stops
# the script with exit 1.
set -euo pipefail

fail() {
    echo "BENCH-PERIODS FAIL: $*"
    exit 1
}

first=${1:?first period in ps}
last=${2:?last period in ps}
step=${3:?step in ps}
out=${4:?output folder}
rtl_dir=${5:-rtl}
jobs=${BENCH_PERIODS_JOBS:-6}
time_limit=${BENCH_PERIODS_TIME_LIMIT:-120}

# The runs that the sign-off's bench check makes (its logs name them).
runs=("+test=ahb_reset" "+test=burst" "+test=cases" "+test=core_reset" "+test=drain" "+test=full"
      "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" "+test=registers"
      "+test=stray" "+test=workload")

for tool in verilator python3 timeout make; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in tb/vds_tb.sv model/vds_ref_pkg.sv tests/cases/early_completion.hex \
            macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v design.json; do
    [[ -f $file ]] || fail "$file not found"
done
(( first > 0 && last >= first && step > 0 )) || fail "periods $first to $last in steps of $step"
mkdir -p "$out"
rm -rf "$out/obj" "$out/runs" "$out/periods.txt"
mkdir -p "$out/runs"

# The clock gate wrapper instantiates the kit's ICG cell, whose model is a UDP that Verilator does
# not read; this is its function: a latch open while CLK is low, and GCLK = CLK and the latch.
cat > "$out/icg.sv" <<'EOF'
// Written by scripts/bench_periods.sh: the function of the kit's ICGx2_ASAP7_75t_R.
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
EOF

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=()
for file in $files; do
    [[ -f $rtl_dir/$(basename "$file") ]] || fail "$rtl_dir/$(basename "$file") not found"
    sources+=("$rtl_dir/$(basename "$file")")
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --cc --main --exe --top-module vds_tb -o bench \
    --Mdir "$out/obj" -Imodel -Itb -I"$rtl_dir" \
    "$out/icg.sv" macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v "${sources[@]}" \
    model/vds_ref_pkg.sv tb/vds_tb.sv > "$out/compile.log" 2>&1 || {
    grep -m 5 -i error "$out/compile.log" || tail -n 5 "$out/compile.log"
    fail "verilator"
}
make -s -C "$out/obj" -f Vvds_tb.mk -j "$jobs" OPT_FAST=-O1 > "$out/build.log" 2>&1 || {
    tail -n 5 "$out/build.log"
    fail "build"
}
[[ -x $out/obj/bench ]] || fail "$out/obj/bench not built"

# One period: every run, one log each; a line "PERIOD PASSED FAILS" where FAILS lists each failing
# run's first error. A run without a verdict writes NOVERDICT, which stops the script below.
one_period() {
    local ps=$1 ns passed=0 run log name first_error verdicts=""
    ns=$(python3 -c "print(f'{$ps / 1000:.3f}')")
    for run in "${runs[@]}"; do
        name=$(echo "$run" | tr -d '+ ' | tr '=' '_')
        log=$out/runs/${ps}_${name}.log
        # shellcheck disable=SC2086
        timeout "$time_limit" "$out/obj/bench" +verilator+seed+1 $run +period_ns=$ns > "$log" 2>&1 || true
        if grep -q "BENCH PASS" "$log"; then
            passed=$((passed + 1))
        elif grep -q "BENCH FAIL" "$log"; then
            first_error=$(grep -m 1 "^ERROR at" "$log" | sed 's/^ERROR at [0-9.]* ns, clk cycle [0-9]*: //' || true)
            verdicts+=" | $name: ${first_error:-BENCH FAIL without an ERROR line}"
        else
            verdicts+=" | $name: NOVERDICT"
        fi
    done
    echo "$ns $passed$verdicts"
}
export -f one_period
export out time_limit
export RUNS_LIST
RUNS_LIST=$(printf '%s\n' "${runs[@]}")
# Bash cannot export arrays, so each worker rebuilds the list.
seq "$first" "$step" "$last" | xargs -P "$jobs" -I{} bash -c \
    'mapfile -t runs <<< "$RUNS_LIST"; one_period "$1"' _ {} | sort -n > "$out/periods.txt"

expected=$(seq "$first" "$step" "$last" | wc -l)
got=$(wc -l < "$out/periods.txt")
[[ $got -eq $expected ]] || fail "$got of $expected periods written"
if grep -q NOVERDICT "$out/periods.txt"; then
    grep NOVERDICT "$out/periods.txt" | head -n 3
    fail "a run ended without a verdict"
fi

# SUMMARY
all=$(awk -v n=${#runs[@]} '$2 == n {print $1}' "$out/periods.txt" | tr '\n' ' ')
echo "periods: $expected from $first to $last ps; runs each: ${#runs[@]}"
echo "all runs pass at (ns): ${all:-none}"
echo "first errors of the failing runs, by kind:"
cut -s -d'|' -f2- "$out/periods.txt" | tr '|' '\n' | sed 's/^ *[^:]*: //' \
    | sed -E 's/[0-9]+ cycles after/N cycles after/; s/of [0-9a-f]{3}:/of ADDR:/; s/ +$//' | sort | uniq -c | sort -rn
