#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "BREAKDOWN FAIL $*" >&2
    exit 1
}

# SETTINGS
tile_netlist=build/thp_tile/final/thp_tile.v
top_netlist=build/thp_top/final/thp_top.v
tile_parasitics=build/thp_tile/parasitics/5_final
top_parasitics=build/thp_top/parasitics/5_final
activity=build/power
scope=thp_tb/dut
corners=typ,fast
out=build/power_breakdown
threads=2
against=
unannotated_max_pct=1
agree_pct=0.1

while [ $# -gt 0 ]; do
    case "$1" in
        --tile-netlist) tile_netlist=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --tile-parasitics) tile_parasitics=$2; shift 2 ;;
        --top-parasitics) top_parasitics=$2; shift 2 ;;
        --activity) activity=$2; shift 2 ;;
        --scope) scope=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --against) against=$2; shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done

# CORNERS
# The same views and extractions as the power script's.
declare -A cell_view=([typ]=typ_1p20V_25C [slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A sram_view=([typ]=typ_1p20V_25C [slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
declare -A spef_suffix=([typ]= [slow]=.slow [fast]=.fast)
corners=${corners//,/ }
for corner in $corners; do
    [ -n "${cell_view[$corner]:-}" ] || fail "unknown corner $corner"
done
[ "$threads" -ge 1 ] 2>/dev/null || fail "--threads must be a positive count"

cell_lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sdc=constraints/thp_top.func.sdc

for tool in sta python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# INPUTS
# The workload SAIF and the gate-level log with the SRAM edge counts both
# come from one run of the power script.
saif=$activity/workload.saif
gate_log=$activity/gate_workload.log
inputs="$tile_netlist $top_netlist $sdc $saif $gate_log scripts/power/breakdown.tcl scripts/power/annotate.tcl"
for corner in $corners; do
    inputs="$inputs $cell_lib_dir/sg13g2_stdcell_${cell_view[$corner]}.lib"
    inputs="$inputs $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_view[$corner]}.lib"
    inputs="$inputs $tile_parasitics${spef_suffix[$corner]}.spef $top_parasitics${spef_suffix[$corner]}.spef"
done
for file in $inputs $against; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

window_from=$(awk '$1 == "FIGURE" && $2 == "workload_start_ns" { print $3 }' "$gate_log")
window_to=$(awk '$1 == "FIGURE" && $2 == "workload_end_ns" { print $3 }' "$gate_log")
[[ "$window_from" =~ ^[0-9]+$ && "$window_to" =~ ^[0-9]+$ ]] && [ "$window_to" -gt "$window_from" ] \
    || fail "$gate_log gives no workload window"

rm -rf "$out"
mkdir -p "$out"

# POWER
# One session per corner, so that no view of another corner is loaded beside it.
run_corner() {
    local corner=$1 cell_lib sram_lib voltage clock_mw
    cell_lib=$cell_lib_dir/sg13g2_stdcell_${cell_view[$corner]}.lib
    sram_lib=$sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_view[$corner]}.lib
    voltage=$(sed -n 's/^[[:space:]]*nom_voltage[[:space:]]*:[[:space:]]*\([0-9.]*\).*/\1/p' "$cell_lib" | head -n 1)
    if ! clock_mw=$(python3 scripts/power/sram_clock.py "$sram_lib" "$gate_log" $(( window_to - window_from ))); then
        echo "$clock_mw" >"$out/breakdown_$corner.log"
        echo 1 >"$out/breakdown_$corner.rc"
        return
    fi
    if POWER_LIBS="$cell_lib $sram_lib" POWER_VOLTAGE=$voltage \
        POWER_TILE_NETLIST=$tile_netlist POWER_TOP_NETLIST=$top_netlist \
        POWER_TILE_SPEF=$tile_parasitics${spef_suffix[$corner]}.spef POWER_TOP_SPEF=$top_parasitics${spef_suffix[$corner]}.spef \
        POWER_SDC=$sdc POWER_SAIF=$saif POWER_SCOPE=$scope \
        BREAKDOWN_SRAM_CLOCK_MW=$clock_mw BREAKDOWN_UNANNOTATED_MAX_PCT=$unannotated_max_pct BREAKDOWN_AGREE_PCT=$agree_pct \
        BREAKDOWN_CELLS="$out/cells_$corner.txt" \
        timeout 3600 sta -no_init -exit scripts/power/breakdown.tcl >"$out/breakdown_$corner.log" 2>&1; then
        echo 0 >"$out/breakdown_$corner.rc"
    else
        echo $? >"$out/breakdown_$corner.rc"
    fi
}
running=0
for corner in $corners; do
    run_corner $corner &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait

for corner in $corners; do
    log=$out/breakdown_$corner.log
    if [ "$(cat "$out/breakdown_$corner.rc")" != 0 ] || ! grep -q '^BREAKDOWN done$' "$log"; then
        fail "breakdown at the $corner corner did not finish: $(grep -m 1 'ERROR\|FAIL' "$log" || tail -n 1 "$log")"
    fi
done

# AGREEMENT WITH THE POWER SCRIPT
# Each level's total must match the power script's workload row of the same
# corner, when its report is given, as closely as the unit rows must match
# their level's total.
if [ -n "$against" ]; then
    for corner in $corners; do
        expected=$(awk -v corner=$corner '$1 == corner && $2 == "workload" { print $3, $4, $6, $8 }' "$against")
        [ -n "$expected" ] || fail "$against has no workload row at $corner"
        read -r top tiles sram sram_timer <<<"$expected"
        for pair in top_mw:$top tiles_mw:$tiles sram_mw:$sram sram_timer_mw:$sram_timer; do
            key=${pair%%:*}
            reference=${pair#*:}
            value=$(awk -v key=$key '$1 == "BREAKDOWN" && $2 == key { print $3 }' "$out/breakdown_$corner.log")
            awk -v a="$value" -v b="$reference" -v pct=$agree_pct 'BEGIN { exit !(a != "" && b > 0 && 100 * (a - b) <= pct * b && 100 * (b - a) <= pct * b) }' \
                || fail "$key at $corner is ${value:-missing}, $against gives $reference (within $agree_pct%)"
        done
    done
fi

# REPORT
# Each corner's own tables, then every row's total by corner.
for corner in $corners; do
    awk '$1 == "BREAKDOWN" && $2 == "row"' "$out/breakdown_$corner.log" >"$out/rows_$corner"
done
report=$out/breakdown.rpt
{
    echo "top  $top_netlist, $top_parasitics.CORNER.spef"
    echo "tile $tile_netlist, $tile_parasitics.CORNER.spef"
    echo "activity $saif (scope $scope), SRAM clock edges from $gate_log, window $window_from to $window_to ns"
    [ -z "$against" ] || echo "level totals agree with $against within $agree_pct%"
    for corner in $corners; do
        echo
        echo "CORNER $corner"
        sed -n 's/^TABLE \{0,1\}//p' "$out/breakdown_$corner.log"
    done
    echo
    echo "Totals by corner (mW)"
    printf '%-7s %-48s' table row
    for corner in $corners; do printf ' %8s' $corner; done
    echo
    awk -v corners="$corners" -v out="$out" '
        BEGIN {
            count = split(corners, names, " ")
            for (c = 1; c <= count; c++) {
                file = out "/rows_" names[c]
                row = 0
                while ((getline line < file) > 0) {
                    split(line, field, " ")
                    row++
                    value[row, c] = field[4]
                    if (c == 1) {
                        table[row] = field[3]
                        label = line
                        sub(/^BREAKDOWN row [a-z]+ [-0-9.]+ /, "", label)
                        name[row] = label
                    }
                }
                if (c > 1 && row != rows) { print "rows differ between corners"; exit 1 }
                rows = row
            }
            for (row = 1; row <= rows; row++) {
                printf "%-7s %-48s", table[row], name[row]
                for (c = 1; c <= count; c++) printf " %8.3f", value[row, c]
                printf "\n"
            }
        }'
} >"$report" || fail "the corners give different rows, or $report could not be written (see $report)"
cat "$report"
echo "BREAKDOWN PASS" | tee -a "$report"
