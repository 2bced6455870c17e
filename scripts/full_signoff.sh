#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_all
mkdir -p "$out"
source scripts/steps.sh

release=()
if [ "${RELEASE:-0}" = 1 ]; then
    release=(--release)
fi

# TILE
# The tile is finished and its views written before the top reads them. Each
# level keeps the thread count that its stamps and results were made with.
step tile_build make final gds views BLOCK=thp_tile THREADS=4

# The tile's sign-off runs beside the builds of the top and the ECO, which take
# eight threads.
signoff run signoff/thp_tile.toml "${release[@]}" -j 5 --out build/signoff/thp_tile \
    >"$out/signoff_tile.log" 2>&1 &
signoff_tile=$!

# RELEASE 1.0 TOP
# Its routed database is where the ECO starts.
step top_build make final gds BLOCK=thp_top THREADS=8

# LINE DISABLE ECO
# Separate calls, because make reads the patched copy's file list when it starts.
step eco_source make eco-source
step eco_synth make eco-synth
step eco_build make eco

# OWN CHECKS
# They read only built files, so they run beside both sign-off runs.
eco=build/thp_top_eco
own_checks() {
    passed=0
    failed=0
    failures=()

    # Floorplan and grid targets. The tile is judged at placement, before the
    # clock tree and repair. The ECO has only its final database, whose
    # utilization counts those buffers too (release 1.0 reads 52.0% placed and
    # 52.8% final), and it is held to the same band.
    step tile_floorplan_targets openroad -exit -no_init -db build/thp_tile/2_place.odb scripts/check_floorplan.tcl
    step eco_floorplan_targets openroad -exit -no_init -db $eco/final/thp_top.odb scripts/check_floorplan.tcl
    step eco_tm2_spacing "$PYTHON_EXE" scripts/check_tm2_spacing.py $eco/final/thp_top.gds \
        --report "$out/eco_tm2_spacing.rpt"

    # Flat timing and insertion, measured again because the ECO reroutes the trunk
    step eco_flat_timing scripts/flat/flat_sta.sh --jobs 4 --top-netlist $eco/final/thp_top.v \
        --top-parasitics $eco/parasitics/5_final --out build/flat_eco

    # Scan shift
    step tile_scan_shift scripts/scan/scan_shift.sh thp_tile --threads 4
    step eco_scan_shift scripts/scan/scan_shift.sh thp_top --top $eco/final/thp_top.v \
        --out build/scan/thp_top_eco --threads 4

    # Idle power, with the patched RTL and bench
    step eco_idle_power scripts/power/idle_power.sh --design eco/thp_top.json --top-netlist $eco/final/thp_top.v \
        --top-parasitics $eco/parasitics/5_final --out build/power_eco --threads 4
    summary
}
own_checks >"$out/own_checks.log" 2>&1 &
own=$!

# ECO SIGN-OFF
# The ECO's run takes the tile's report once, partway through, for the levels
# check, the tiles' power and the DRC and LVS inside the tile. The tile's run
# deletes that report when it starts and writes it when it ends, so the ECO's
# run starts only once the tile's has ended.
collect signoff_tile "$signoff_tile"
step signoff_eco signoff run signoff/thp_top_eco.toml "${release[@]}" -j "$threads" --out build/signoff/thp_top-eco1
collect own_checks "$own"
grep -E '^(PASS|FAIL) ' "$out/own_checks.log"

# IR DROP
step ir_drop_sum python3 scripts/power/ir_sum.py build/signoff/thp_tile build/signoff/thp_top-eco1

summary
