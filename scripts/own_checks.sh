#!/usr/bin/env bash
# The project's own sign-off scripts on the final database, with a summary line each
set -u
cd "$(dirname "$0")/.."

build="${BUILD_DIR:-build/bobbinet}"
threads="${THREADS:-8}"
logs="$build/own_checks"
mkdir -p "$logs"
database="$build/10_final.odb"
spef="$build/10_final.spef"
missed=""

run_check() {
    local name="$1"
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "own check $name: pass"
    else
        echo "own check $name: MISS or could not run"
        missed="$missed $name"
    fi
    grep -E " (ok|MISS)$| ok$|MISS|FAIL|^scan_shift_sim|^x-check" "$logs/$name.log" | sed 's/^/    /'
}

run_check reset_xcheck bash scripts/reset_xcheck.sh
run_check scan_shift_sim bash scripts/scan_shift_sim.sh "$build/10_final.v" "$build/scan_chains.txt" "$build/scan_shift_sim_final"
run_check chains openroad -python -exit scripts/check_chains.py "$database" "$build/scan_chains.txt"
run_check clock_tree env DATABASE="$database" SPEF="$spef" openroad -no_init -exit -threads "$threads" scripts/clock_tree_check.tcl
run_check hold_buffers openroad -python -exit scripts/hold_buffer_area.py "$database"
run_check ir_scan_shift env MODE=scan_shift DATABASE="$database" SPEF="$spef" openroad -no_init -exit -threads "$threads" scripts/ir_modes.tcl
run_check ir_mbist env MODE=mbist DATABASE="$database" SPEF="$spef" openroad -no_init -exit -threads "$threads" scripts/ir_modes.tcl
# Kit rules outside the sign-off DRC: antennas with the macros' own metal and
# gates, and the recommended rules
run_check gds_antenna python3 scripts/gds_rules.py antenna "$build/10_final.gds" --out "$logs/gds_antenna" --threads "$threads"
run_check gds_recommended python3 scripts/gds_rules.py recommended "$build/10_final.gds" --out "$logs/gds_recommended"
# The starting utilization is the floorplan's target, so it is read where the
# placement repairs are still tagged, before the tree and routing add cells.
run_check floorplan openroad -python -exit scripts/check_floorplan.py "$build/6_detail_place.odb"

echo "own checks missed:${missed:- none}"
test -z "$missed"
