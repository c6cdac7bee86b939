#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist in Icarus Verilog
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST CHAINS [WORKDIR]" >&2
    exit 2
fi

fail() {
    echo "scan_shift_sim: FAIL $*"
    exit 1
}

netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "${3:-build/scan_shift_sim}")
cd "$(dirname "$0")/.."

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain order file $chains"
mkdir -p "$out"
rm -f "$out"/{scan_chains.svh,scan_shift.vvp,iverilog.log,vvp.log}

# Chain tables
python3 scripts/scan_chain_cells.py "$netlist" "$chains" "$out/scan_chains.svh" \
    || fail "the chain order file cannot be read against the netlist"

# Flop and latch models with a Q delay
# The kit models switch in zero time, so a flop behind more clock buffers than its
# neighbour in the chain would take the neighbour's new bit on the same edge. A 100 ps
# delay on every Q and Q_N of a storage cell puts the data change after all clock deltas.
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"

sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c "buf #0.1" "$out/sg13g2_stdcell_qdelay.v" || true)
[ "$delayed" -eq 21 ] || fail "expected 21 storage outputs in the kit cell models, found $delayed"

models=(
    "$sram"/RM_IHPSG13_{1P_512x64,1P_256x48,2P_512x32,2P_256x16}_c2_bm_bist.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$out/sg13g2_stdcell_qdelay.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
)

# Build
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
        tests/cases/scan_shift_tb.sv "$netlist" "${models[@]}" > "$out/iverilog.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/iverilog.log" | head -40
    fail "the netlist does not compile"
fi

# Shift
# The run takes well under a minute, so the limit only stops a netlist that oscillates.
timeout 600 vvp -n "$out/scan_shift.vvp" > "$out/vvp.log" 2>&1 || true
grep -E "^chain |^scan_shift_sim " "$out/vvp.log" || true

summary=$(grep -E "^scan_shift_sim chains [0-9]+ failing [0-9]+ (ok|MISS)$" "$out/vvp.log" || true)
[ -n "$summary" ] || fail "the simulation did not finish, see $out/vvp.log"
[ "${summary##* }" = ok ]
