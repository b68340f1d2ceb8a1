#!/usr/bin/env bash
set -euo pipefail

netlist=${SCAN_NETLIST:-build/vds/place/vds_place.v}
chain_report=${SCAN_CHAIN_REPORT:-build/vds/place/scan_chains.rpt}
work=${SCAN_WORK:-build/checks/scan_shift}
time_limit=${SCAN_TIME_LIMIT:-150}
chains=${SCAN_CHAINS:-16}

fail() {
    echo "SCAN SHIFT FAILED: $*"
    exit 1
}

# TOOLS AND INPUTS
for tool in yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n ${PLATFORM_DIR:-} ]] || fail "PLATFORM_DIR is not set"
for file in "$netlist" "$chain_report" scripts/scan_shift_tb.v macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v; do
    [[ -s $file ]] || fail "$file is missing or empty"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# CHAIN TABLE
# The flow's report gives each chain's clock, length and parity, one row a chain
awk -v chains="$chains" -v table="$work/chains.hex" '
    NR == 1 { next }
    NF < 5 { next }
    {
        chain = $1; clock = $2; flops = $3; parity = $4
        if (chain != rows) { print "row " NR " is chain " chain ", expected chain " rows; bad = 1; exit }
        want = (chain < chains - 1) ? "clk" : "hclk"
        if (clock != want) { print "chain " chain " is on " clock ", planned on " want; bad = 1 }
        if (parity != "true" && parity != "inverted") { print "chain " chain " has parity " parity; bad = 1 }
        if ((parity == "inverted") != (flops % 2 == 1)) { print "chain " chain " of " flops " flops is reported " parity; bad = 1 }
        printf "%08x\n", flops * 2 + (parity == "inverted") > table
        rows++
    }
    END {
        if (!bad && rows != chains) { print "the report has " rows + 0 " chains, planned " chains; bad = 1 }
        exit bad
    }' "$chain_report" > "$work/table.log" || fail "$chain_report: $(head -n 1 "$work/table.log")"

# CELL MODELS
# Yosys turns the kit's Liberty into Verilog, with flops as nonblocking registers, so that a zero-delay
# clock tree can't race the scan data. The clock gates' state table is left out by Yosys, and the taps
# have no Liberty, so both are written here.
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        for lib in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            [[ -s $lib ]] || fail "no $group $vt Liberty for the SS corner in $PLATFORM_DIR/lib/NLDM"
            libs+=("$lib")
        done
    done
done
read_libs=$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}")
yosys -q -l "$work/cells.log" -p "$read_libs write_verilog -noattr $work/cells.v" > /dev/null \
    || fail "yosys could not turn the Liberty into models, see $work/cells.log"

grep -oE '\b(ICGx[0-9A-Za-z]+|TAPCELL[A-Za-z0-9_]*)_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u > "$work/own_cells.txt" || true
{
    while read -r cell; do
        case $cell in
            ICG*)
                printf 'module %s (GCLK, ENA, SE, CLK);\n' "$cell"
                printf '  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n'
                printf '  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n'
                printf '  assign GCLK = CLK & enable;\nendmodule\n'
                ;;
            TAPCELL*)
                printf 'module %s ();\nendmodule\n' "$cell"
                ;;
        esac
    done < "$work/own_cells.txt"
} > "$work/own_cells.v"
if grep -q '^module ICG' "$work/cells.v"; then
    fail "Yosys now models the clock gates itself, so $work/own_cells.v would define them twice"
fi

# COMPILE AND RUN
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.v "$netlist" "$work/cells.v" "$work/own_cells.v" \
    macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v > "$work/compile.log" 2>&1 \
    || fail "iverilog stopped: $(grep -m 1 -i error "$work/compile.log" || tail -n 1 "$work/compile.log")"
compiled=$SECONDS

remaining=$((time_limit - (compiled - start)))
((remaining > 10)) || fail "no time left to simulate after $((compiled - start)) s of compilation"
status=0
timeout "$remaining" vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/simulation.log" 2>&1 || status=$?
cat "$work/simulation.log"
if ((status == 124)); then
    fail "the simulation ran out of its $remaining s"
fi
((status == 0)) || fail "vvp ended with status $status"
grep -q '^SCAN SHIFT PASSED' "$work/simulation.log" || fail "the bench did not pass, see $work/simulation.log"
echo "scan shift took $((SECONDS - start)) s ($((compiled - start)) s to build, $((SECONDS - compiled)) s to simulate)"
