#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    cat <<'EOF'
usage: scripts/flat/flat_sta.sh [options]
  --top-netlist FILE       default build/thp_top/final/thp_top.v
  --tile-netlist FILE      default build/thp_tile/final/thp_tile.v
  --top-parasitics PREFIX  PREFIX.slow.spef and PREFIX.fast.spef, default build/thp_top/parasitics/5_final
  --tile-parasitics PREFIX default build/thp_tile/parasitics/5_final
  --constraints DIR        thp_top.func.sdc and thp_top.shift.sdc, default constraints
  --cell-liberty DIR       standard-cell Liberty folder, default the flow's,
                           $FLOW_HOME/platforms/ihp-sg13g2/lib
  --cap NS                 insertion delay cap, default 4.6 (the specification's)
  --jobs N                 sessions at a time, default 2
  --timeout SECONDS        per session, default 3600
  --out DIR                default build/flat
  --only CORNER:MODE,...   some sessions only, while working (slow:func, say)
  --development            allow a missing top SPEF and leave the top's annotation unjudged
EOF
    exit 2
}

top_netlist=build/thp_top/final/thp_top.v
tile_netlist=build/thp_tile/final/thp_tile.v
top_parasitics=build/thp_top/parasitics/5_final
tile_parasitics=build/thp_tile/parasitics/5_final
constraints=constraints
flow_liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib
cell_liberty=$flow_liberty
cap=4.6
jobs=2
timeout=3600
out=build/flat
development=0
only=
while [ $# -gt 0 ]; do
    case "$1" in
        --top-netlist) top_netlist=$2; shift 2 ;;
        --tile-netlist) tile_netlist=$2; shift 2 ;;
        --top-parasitics) top_parasitics=$2; shift 2 ;;
        --tile-parasitics) tile_parasitics=$2; shift 2 ;;
        --constraints) constraints=$2; shift 2 ;;
        --cell-liberty) cell_liberty=$2; shift 2 ;;
        --cap) cap=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --timeout) timeout=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --only) only=$2; shift 2 ;;
        --development) development=1; shift ;;
        *) usage ;;
    esac
done
command -v sta >/dev/null || { echo "flat: sta is not installed"; exit 1; }
mkdir -p "$out"
export TMPDIR=/tmp

# CLOCK-PATH SLEW
# No constraint sets a transition limit on clock paths, so there is nothing to
# measure. If one is added, this check fails until it is measured here.
slew_files=$(grep -l -E 'set_max_transition[^#]*-clock_path' "$constraints"/*.sdc 2>/dev/null)
if [ -n "$slew_files" ]; then
    slew_line="FLAT clock_slew: FAIL $(echo $slew_files) set a clock-path transition limit, which this script does not measure"
else
    slew_line="FLAT clock_slew: N/A no constraint in $constraints sets set_max_transition -clock_path"
fi

# SESSIONS
# One corner per session, because with several corners loaded the clock
# latencies of the corners mix.
sessions="slow:func:netlist,timing,clock,reset slow:shift:timing,clock fast:func:timing,reset fast:shift:timing"
if [ -n "$only" ]; then
    chosen=
    for session in $sessions; do
        case ",$only," in *",${session%:*},"*) chosen="$chosen $session" ;; esac
    done
    [ -n "$chosen" ] || usage
    sessions=$chosen
fi

run_session() {
    local corner=$1 mode=$2 checks=$3
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_CHECKS=${checks//,/ } \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
    FLAT_TOP_SPEF=$top_parasitics.$corner.spef FLAT_TILE_SPEF=$tile_parasitics.$corner.spef \
    FLAT_SDC=$constraints/thp_top.$mode.sdc FLAT_CELL_LIBERTY=$cell_liberty \
    FLAT_INSERTION_CAP=$cap FLAT_DEVELOPMENT=$development \
        timeout "$timeout" sta -no_init -no_splash -exit scripts/flat/session.tcl \
        >"$out/${mode}_$corner.log" 2>&1
    echo $? >"$out/${mode}_$corner.rc"
}

rm -f "$out"/*.rc
running=0
for session in $sessions; do
    IFS=: read -r corner mode checks <<<"$session"
    run_session "$corner" "$mode" "$checks" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# REPORT
# A session passes only with exit code 0 and its closing line. Exit code 1
# with the closing line is a failed check, anything else a crash or time-out.
failed=0
report=$out/flat_sta.rpt
{
    [ "$development" = 1 ] && echo "DEVELOPMENT RUN: A MISSING TOP SPEF IS ALLOWED AND THE TOP'S ANNOTATION IS NOT JUDGED"
    echo "top $top_netlist, $top_parasitics.CORNER.spef"
    echo "tile $tile_netlist, $tile_parasitics.CORNER.spef"
    echo "standard cells $cell_liberty"
    for session in $sessions; do
        IFS=: read -r corner mode checks <<<"$session"
        log=$out/${mode}_$corner.log
        rc=$(cat "$out/${mode}_$corner.rc" 2>/dev/null || echo none)
        echo
        echo "== $mode mode, $corner corner ($log)"
        sed -n '/^DEVELOPMENT RUN\|^port delays\|^WORST PATHS\|^DISPATCH HOP\|^CLOCK INSERTION\|^RESET RECOVERY\|^FLAT \|^top SPEF\|^top and tiles\|^not annotated\|^tile SPEF: \|^  \|^setup:\|^hold:\|^recovery\|^removal:\|^[0-9]* registers behind\|^released from\|^reset problem\|^unconstrained\|^net with\|^flat:/p' "$log"
        if ! grep -q "^FLAT session $mode $corner: PASS$" "$log" || [ "$rc" != 0 ]; then
            failed=1
            if ! grep -q "^FLAT session $mode $corner: FAIL$" "$log" || [ "$rc" != 1 ]; then
                echo "FLAT session $mode $corner: FAIL did not finish (exit code $rc)"
                grep -q "^flat:" "$log" || tail -n 5 "$log"
            fi
        fi

        # A session that was to time the resets must give each of their figures.
        case ",$checks," in *,reset,*)
            for check in recovery removal source; do
                if ! grep -qE "^FLAT reset_$check $mode $corner: (PASS (worst -?[0-9]+\.[0-9]+ ns over [1-9][0-9]* reset pins|[1-9][0-9]* reset pins released from .+, 0 problems)|FAIL .+)$" "$log"; then
                    echo "FLAT reset_$check $mode $corner: FAIL no readable line in $log"
                    failed=1
                fi
            done ;;
        esac
    done
    echo
    echo "$slew_line"
    case "$slew_line" in *": FAIL"*) failed=1 ;; esac
    if [ "$failed" = 0 ]; then
        note=
        [ -n "$only" ] && note=" (ONLY $only)"
        [ "$development" = 1 ] && note="$note (DEVELOPMENT RUN, NOT A SIGN-OFF RESULT)"
        [ "$cell_liberty" != "$flow_liberty" ] && note="$note (CELLS FROM $cell_liberty)"
        echo "FLAT TIMING PASS$note"
    else
        echo "FLAT TIMING FAIL"
    fi
} >"$report"
cat "$report"
grep -q "^FLAT TIMING PASS" "$report"
