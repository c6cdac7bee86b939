#!/usr/bin/env bash
# Four-state reset checks of the chip top in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_xcheck
declare -A replacement=()

while [ $# -gt 0 ]; do
    case "$1" in
        --out)
            out="$2"
            shift 2
            ;;
        --replace)
            replacement["${2%%=*}"]="${2#*=}"
            shift 2
            ;;
        *)
            echo "usage: $0 [--out DIR] [--replace rtl/FILE.sv=OTHER.sv]..." >&2
            exit 2
            ;;
    esac
done

# Sources
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"

rtl=()
for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
    if [ -n "${replacement[$file]+set}" ]; then
        echo "reset_xcheck: $file replaced by ${replacement[$file]}"
        rtl+=("${replacement[$file]}")
        unset "replacement[$file]"
    else
        rtl+=("$file")
    fi
done

if [ ${#replacement[@]} -gt 0 ]; then
    echo "reset_xcheck: not a design file: ${!replacement[*]}" >&2
    exit 2
fi

# The kit pad model is replaced by a stand-in, because Icarus does not accept its inout pad
# pins on the output logic ports of the chip top.
models=(
    "$sram"/RM_IHPSG13_{1P_512x64,1P_256x48,2P_512x32,2P_256x16}_c2_bm_bist.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    tests/cases/sg13g2_io_standin.v
)

# Build
mkdir -p "$out"
for bench in reset_xcheck reset_skew; do
    if ! iverilog -g2012 -DFUNCTIONAL -s "${bench}_tb" -o "$out/$bench.vvp" \
            "tests/cases/${bench}_tb.sv" "${rtl[@]}" "${models[@]}" > "$out/iverilog_$bench.log" 2>&1; then
        grep -v "sorry: ifnone" "$out/iverilog_$bench.log" >&2
        echo "reset_xcheck: build of $bench failed"
        exit 1
    fi
done

# Runs with TCK running and idle
total=0
for run in running idle; do
    plusargs=()
    [ "$run" = idle ] && plusargs=(+tck_idle)

    vvp -n "$out/reset_xcheck.vvp" "${plusargs[@]}" > "$out/tck_$run.log" 2>&1 || true
    cat "$out/tck_$run.log"

    count=$(sed -n 's/^reset_xcheck_tb: \([0-9]*\) unknown samples$/\1/p' "$out/tck_$run.log")
    if [ -z "$count" ]; then
        echo "reset_xcheck: the run with TCK $run did not finish"
        exit 1
    fi
    total=$((total + count))
done

echo "reset_xcheck: $total unknown samples"

# Kept coefficients when rst_n reaches the SPI holding flops before the core
vvp -n "$out/reset_skew.vvp" > "$out/reset_skew.log" 2>&1 || true
cat "$out/reset_skew.log"

failed=$(sed -n 's/^reset_skew_tb: \([0-9]*\) of [0-9]* cases failed$/\1/p' "$out/reset_skew.log")
if [ -z "$failed" ]; then
    echo "reset_xcheck: the skew run did not finish"
    exit 1
fi

echo "reset_xcheck: $failed skew cases failed"
test "$total" -eq 0 && test "$failed" -eq 0
