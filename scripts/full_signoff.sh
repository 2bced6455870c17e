#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
tile_jobs=${TILE_JOBS:-7}
out=build/signoff_all
mkdir -p "$out"
source scripts/steps.sh

# RELEASE=1 applies the release bars. A release compares its figures with
# runs/signoff.csv, so after a change that moves them each level's figure
# checks are first run with --record, on their own, and the file committed.
flags=()
if [ "${RELEASE:-0}" = 1 ]; then
    flags+=(--release)
fi

# TILE
# The tile is finished and its views written before the top reads them. Each
# level keeps the thread count that its stamps and results were made with.
step tile_build make final gds views BLOCK=thp_tile THREADS=4

# The tile's sign-off runs beside the top's build, which takes eight threads.
signoff run signoff/thp_tile.toml "${flags[@]}" -j "$tile_jobs" --out build/signoff/thp_tile \
    >"$out/signoff_tile.log" 2>&1 &
signoff_tile=$!

# TOP
step top_build make final gds BLOCK=thp_top THREADS=8
step top_handoff make handoff BLOCK=thp_top THREADS=8

# OWN CHECKS
# They read only the built files, so they run beside the sign-off runs.
own_checks() {
    passed=0
    failed=0
    failures=()

    # Floorplan and grid targets, at global placement and at placement, before
    # the clock tree and repair
    for block in thp_tile thp_top; do
        for stage in 2_1_gpl 2_place; do
            step ${block}_floorplan_targets_$stage openroad -exit -no_init -db build/$block/$stage.odb \
                scripts/check_floorplan.tcl
        done
    done
    step top_tm2_spacing "$PYTHON_EXE" scripts/check_tm2_spacing.py build/thp_top/final/thp_top.gds \
        --report "$out/tm2_spacing.rpt"

    # Antenna ratios with the gates and wires inside the tiles and SRAMs,
    # which the antenna check of signoff does not see
    for block in thp_tile thp_top; do
        step ${block}_antenna_strict python3 scripts/check_antenna_strict.py build/$block/final/$block.gds \
            --top $block --out "$out/antenna_$block" --threads 2
    done

    # Flat timing and insertion
    step flat_timing make flat-timing THREADS=4

    # Scan shift
    step tile_scan_shift scripts/scan/scan_shift.sh thp_tile --threads 4
    step top_scan_shift scripts/scan/scan_shift.sh thp_top --threads 4

    # Idle power
    step idle_power scripts/power/idle_power.sh --threads 4
    summary
}
own_checks >"$out/own_checks.log" 2>&1 &
own=$!

# The top's run reads the tile's report for the levels check and the tiles'
# power, and the tile's run empties that report when it starts, so the top's
# run waits for it.
collect signoff_tile "$signoff_tile"

step signoff_top signoff run signoff/thp_top.toml "${flags[@]}" -j "$threads" --out build/signoff/thp_top
collect own_checks "$own"
grep -E '^(PASS|FAIL) ' "$out/own_checks.log"

# IR DROP
step ir_drop_sum python3 scripts/power/ir_sum.py build/signoff/thp_tile build/signoff/thp_top

summary
