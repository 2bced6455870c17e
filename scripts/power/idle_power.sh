#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "IDLE POWER FAIL $*" >&2
    if [ -n "${report:-}" ] && [ -f "$report" ]; then
        echo "IDLE POWER FAIL $*" >>"$report"
    fi
    exit 1
}

# SETTINGS
design=designs/thp_top.json
tile_netlist=build/thp_tile/final/thp_tile.v
top_netlist=build/thp_top/final/thp_top.v
tile_parasitics=build/thp_tile/parasitics/5_final
top_parasitics=build/thp_top/parasitics/5_final
corners=typ,slow,fast
out=build/power
threads=2
limit_pct=15
workload_max_mw=158           # mW, release 1.2 goal for both levels under the workload
unannotated_max_pct=1

while [ $# -gt 0 ]; do
    case "$1" in
        --design) design=$2; shift 2 ;;
        --tile-netlist) tile_netlist=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --tile-parasitics) tile_parasitics=$2; shift 2 ;;
        --top-parasitics) top_parasitics=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --workload-max-mw) workload_max_mw=$2; shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done

# CORNERS
# The flow's unscaled extraction (PREFIX.spef) is the typical corner's. The
# ratio is judged there, as in sign-off's power check, and the other corners
# are reported beside it. The kit's fast SRAM view is for -55 C.
declare -A cell_view=([typ]=typ_1p20V_25C [slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A sram_view=([typ]=typ_1p20V_25C [slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
declare -A spef_suffix=([typ]= [slow]=.slow [fast]=.fast)
corners=${corners//,/ }
case " $corners " in *" typ "*) ;; *) fail "--corners must hold typ, where the ratio is judged" ;; esac
for corner in $corners; do
    [ -n "${cell_view[$corner]:-}" ] || fail "unknown corner $corner"
done

cell_lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
platform_lib=$cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_models="$sram_dir/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sdc=constraints/thp_top.func.sdc

for tool in verilator yosys sta python3 jq; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# DESIGN
# RTL and bench come from the design file. An ECO's design takes them from its
# patched copy, and its runs name their case files (+cases), which are passed
# on as the workload run gives them.
[ -s "$design" ] || fail "$design is missing or empty"
rtl_files=$(jq -r '.files[]' "$design") || fail "cannot read the RTL files of $design"
[ -n "$rtl_files" ] || fail "$design lists no RTL"
[ "$(jq '.bench.files | length' "$design")" = 1 ] || fail "$design must list exactly one bench file"
bench=$(jq -r '.bench.files[0]' "$design")
workload_args=$(jq -r 'first(.bench.plusargs[] | select(split(" ") | index("+test=workload"))) // empty' "$design")
[ -n "$workload_args" ] || fail "$design has no +test=workload run"
bench_args=()
for word in $workload_args; do
    case $word in
        +test=*|+seed=*) ;;
        *) bench_args+=("$word") ;;
    esac
done

inputs="$tile_netlist $top_netlist $platform_lib $sram_models $sdc $rtl_files $bench"
for corner in $corners; do
    inputs="$inputs $cell_lib_dir/sg13g2_stdcell_${cell_view[$corner]}.lib"
    inputs="$inputs $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_view[$corner]}.lib"
    inputs="$inputs $tile_parasitics${spef_suffix[$corner]}.spef $top_parasitics${spef_suffix[$corner]}.spef"
done
for file in $inputs; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

# SRAM read data nets switch at the supply of the corner's cell library.
declare -A voltage
for corner in $corners; do
    voltage[$corner]=$(sed -n 's/^[[:space:]]*nom_voltage[[:space:]]*:[[:space:]]*\([0-9.]*\).*/\1/p' \
        "$cell_lib_dir/sg13g2_stdcell_${cell_view[$corner]}.lib" | head -n 1)
    [[ "${voltage[$corner]}" =~ ^[0-9]+\.?[0-9]*$ ]] || fail "no nom_voltage in the $corner cell library"
done

srams=$(grep -c '^[[:space:]]*RM_IHPSG13_1P_1024x64_c2_bm_bist[[:space:]]' "$top_netlist" || true)
[ "$srams" -gt 0 ] || fail "$top_netlist holds no SRAM"

rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

verilator_flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP
                 -Wno-MULTIDRIVEN -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module thp_tb --build-jobs "$threads")

# WINDOWS FROM THE RTL
# Both runs are cycle for cycle those of the netlists, so the RTL gives the
# windows: the workload's, as in sign-off, and the idle test's.
verilator "${verilator_flags[@]}" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" --Mdir "$out/rtl" -o bench scripts/power/clock_gates.sv $sram_models $rtl_files "$bench" \
    >"$out/rtl.log" 2>&1 || fail "RTL bench did not build (see $out/rtl.log)"

run_rtl() {
    "$out/rtl/bench" +test=$1 +seed=1 "${bench_args[@]}" >"$out/rtl_$1.log" 2>&1
}
run_rtl workload & workload_job=$!
run_rtl idle & idle_job=$!
wait $workload_job || fail "RTL workload run stopped (see $out/rtl_workload.log)"
wait $idle_job || fail "RTL idle run stopped (see $out/rtl_idle.log)"

figure() {
    local value
    value=$(awk -v key="$2" '$1 == "FIGURE" && $2 == key { print $3 }' "$1")
    [ -n "$value" ] || fail "$1 gives no FIGURE $2"
    echo "$value"
}
for test in workload idle; do
    grep -q '^BENCH PASS' "$out/rtl_$test.log" || fail "RTL $test run did not pass (see $out/rtl_$test.log)"
done
workload_from=$(figure "$out/rtl_workload.log" workload_start_ns)
workload_to=$(figure "$out/rtl_workload.log" workload_end_ns)
idle_from=$(figure "$out/rtl_idle.log" idle_start_ns)
idle_to=$(figure "$out/rtl_idle.log" idle_end_ns)
idle_cycles=$(( (idle_to - idle_from) / 10 ))
[ "$idle_cycles" -ge 2000 ] || fail "idle window is $idle_cycles cycles, under 2000"

# GATE-LEVEL BENCH
# Cell models come from the kit's Liberty functions, and the clock gates,
# which read_liberty skips, from our own latch models. Most cells have names
# that begin with an underscore, which Verilator leaves out of a trace unless
# told otherwise.
yosys -q -p "read_liberty -ignore_miss_func $platform_lib; write_verilog -noattr $out/cells.v" \
    >"$out/cells.log" 2>&1 || fail "cell models were not written (see $out/cells.log)"

# TRACE SCOPE
# Only the netlists are traced, so every line of the testbench and the SRAM
# edge counters is turned off but those of the dut instance. Turned off there too, the instance takes the
# top's own cells and nets out of the trace, and only the tiles are left.
read -r dut_from dut_to bench_lines < <(awk '/^[ \t]*thp_top[ \t]+dut[ \t]*\(/ && !start { start = NR }
    start && !end && /^[ \t]*\);/ { end = NR } END { print start + 0, end + 0, NR }' "$bench")
[ "$dut_from" -gt 1 ] && [ "$dut_to" -gt "$dut_from" ] && [ "$dut_to" -lt "$bench_lines" ] \
    || fail "cannot find the lines of the dut instance in $bench"

# Verilator 5.046 places the trace activity flag of a process that begins with
# a timing control (a fork branch of the release 1.1 bench starts with #(100.0))
# outside any function, and then stops in V3Localize. The bench signals on the
# dut ports are made public, so they are traced at every dump and no bench
# process needs that flag.
port_signals=$(sed -n "${dut_from},${dut_to}p" "$bench" | grep -o '([[:space:]]*[A-Za-z_][A-Za-z0-9_]*[[:space:]]*)' \
    | tr -d '() \t') || fail "no bench signal is connected to the dut in $bench"
{
    echo '`verilator_config'
    echo "tracing_off -file \"*$bench\" -lines 1-$(( dut_from - 1 ))"
    echo "tracing_off -file \"*$bench\" -lines $(( dut_to + 1 ))-$bench_lines"
    echo 'tracing_off -file "*scripts/power/sram_edges.sv"'
    for signal in $port_signals; do
        echo "public_flat_rd -module \"thp_tb\" -var \"$signal\""
    done
} >"$out/trace.vlt"

verilator "${verilator_flags[@]}" --trace-saif --trace-underscore -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    --Mdir "$out/gate" -o bench "$out/trace.vlt" "$out/cells.v" scripts/power/clock_gates.sv $sram_models \
    "$tile_netlist" "$top_netlist" \
    "$bench" scripts/power/window.sv scripts/power/sram_edges.sv >"$out/gate.log" 2>&1 \
    || fail "gate-level bench did not build (see $out/gate.log)"

# The SAIF counts from $dumpvars but gives the whole run as its duration, so
# the duration is set to the window here. A net that is high when the window
# opens gets one transition too many, under 0.1% of a clock net's count.
run_gate() {
    local test=$1 from=$2 to=$3
    "$out/gate/bench" +test=$test +seed=1 "${bench_args[@]}" +power_from_ns=$from +power_to_ns=$to +power_saif="$out/$test.saif" \
        >"$out/gate_$test.log" 2>&1
}
run_gate workload "$workload_from" "$workload_to" & workload_job=$!
run_gate idle "$idle_from" "$idle_to" & idle_job=$!
wait $workload_job || fail "gate-level workload run stopped (see $out/gate_workload.log)"
wait $idle_job || fail "gate-level idle run stopped (see $out/gate_idle.log)"

for test in workload idle; do
    log=$out/gate_$test.log
    ! grep -q 'BENCH FAIL\|POWER ERROR' "$log" || fail "gate-level $test run reports an error (see $log)"
    grep -q '^POWER window_end_ns' "$log" || fail "gate-level $test run did not reach the window's end (see $log)"
    grep -q '^POWER bench_errors 0$' "$log" || fail "gate-level $test run counts bench errors (see $log)"
    [ "$(grep -c '^POWER sram_edges ' "$log")" = "$srams" ] || fail "gate-level $test run does not count the edges of $srams SRAMs"
    [ -s "$out/$test.saif" ] || fail "$out/$test.saif is missing or empty"
done

# LATENCY
# The bench checks every output at its fixed latency after acceptance, and
# the gate-level run reports the longest it saw by the end of the window.
rtl_latency=$(figure "$out/rtl_workload.log" latency_cycles)
gate_latency=$(awk '$1 == "POWER" && $2 == "latency_cycles" { print $3 }' "$out/gate_workload.log")
[[ "$rtl_latency" =~ ^[0-9]+$ && "$gate_latency" =~ ^[0-9]+$ ]] \
    || fail "no latency figure from the RTL ($rtl_latency) or gate-level ($gate_latency) workload"
[ "$gate_latency" = "$rtl_latency" ] || fail "gate-level latency $gate_latency cycles differs from the RTL's $rtl_latency"
[ "$(figure "$out/gate_workload.log" workload_start_ns)" = "$workload_from" ] \
    || fail "the gate-level workload did not start at $workload_from ns as the RTL did"
[ "$(figure "$out/gate_idle.log" idle_start_ns)" = "$idle_from" ] \
    || fail "the gate-level idle test did not start at $idle_from ns as the RTL did"

for test in workload idle; do
    python3 - "$out/$test.saif" "$out/gate_$test.log" <<'EOF' || fail "cannot set the window of $out/$test.saif"
import re, sys
saif, log = sys.argv[1], sys.argv[2]
marks = dict(re.findall(r"^POWER (window_\w+_ns) ([0-9.]+)$", open(log).read(), re.M))
window_ns = float(marks["window_end_ns"]) - float(marks["window_start_ns"])
text = open(saif).read()
unit = re.search(r"\(TIMESCALE 1(ps|ns)\)", text).group(1)
duration = round(window_ns * (1000 if unit == "ps" else 1))
text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
assert count == 1 and window_ns > 0
open(saif, "w").write(text)
EOF
done

# POWER
# Each corner and run in a session of its own, so that no library or
# extraction of another corner is loaded beside it.
run_sta() {
    local corner=$1 test=$2
    if POWER_LIBS="$cell_lib_dir/sg13g2_stdcell_${cell_view[$corner]}.lib $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_view[$corner]}.lib" \
        POWER_VOLTAGE=${voltage[$corner]} POWER_TILE_NETLIST=$tile_netlist POWER_TOP_NETLIST=$top_netlist \
        POWER_TILE_SPEF=$tile_parasitics${spef_suffix[$corner]}.spef POWER_TOP_SPEF=$top_parasitics${spef_suffix[$corner]}.spef \
        POWER_SDC=$sdc POWER_SAIF="$out/$test.saif" POWER_SCOPE=thp_tb/dut \
        timeout 3600 sta -no_init -exit scripts/power/power.tcl >"$out/power_${corner}_$test.log" 2>&1; then
        echo 0 >"$out/power_${corner}_$test.rc"
    else
        echo $? >"$out/power_${corner}_$test.rc"
    fi
}
running=0
for corner in $corners; do
    for test in workload idle; do
        run_sta $corner $test &
        running=$((running + 1))
        if [ "$running" -ge "$threads" ]; then
            wait -n || true
            running=$((running - 1))
        fi
    done
done
wait

power_figure() {
    local value
    value=$(awk -v key="$3" '$1 == "POWER" && $2 == key { print $3 }' "$out/power_$1_$2.log")
    [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$out/power_$1_$2.log gives no $3"
    echo "$value"
}
declare -A figures
for corner in $corners; do
    for test in workload idle; do
        log=$out/power_${corner}_$test.log
        [ "$(cat "$out/power_${corner}_$test.rc")" = 0 ] && grep -q '^POWER done' "$log" \
            || fail "power of $test at the $corner corner did not finish (see $log)"
        for level in top tile; do
            pins=$(power_figure $corner $test ${level}_pins)
            unannotated=$(power_figure $corner $test ${level}_unannotated_pins)
            awk -v n="$unannotated" -v all="$pins" -v max="$unannotated_max_pct" 'BEGIN { exit !(all > 0 && 100 * n / all <= max) }' \
                || fail "$test leaves $unannotated of $pins $level cell pins without simulated activity at $corner (at most $unannotated_max_pct%)"
        done
        for key in top_mw tile_mw cells_mw macro_mw top_leakage_mw tile_leakage_mw macro_leakage_mw sram_read_pins \
                   sram_without_clock_mw srams top_unannotated_pins tile_unannotated_pins top_pins tile_pins; do
            figures[$corner,$test,$key]=$(power_figure $corner $test $key)
        done
        [ "${figures[$corner,$test,srams]}" = "$srams" ] || fail "power of $test at $corner counts ${figures[$corner,$test,srams]} SRAMs, not $srams"

        # SRAM clock energy from the edges counted in each state of the enables
        from=${test}_from
        to=${test}_to
        clock_mw=$(python3 scripts/power/sram_clock.py "$sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_view[$corner]}.lib" \
            "$out/gate_$test.log" $(( ${!to} - ${!from} ))) || fail "$clock_mw"
        figures[$corner,$test,sram_clock_mw]=$clock_mw
        figures[$corner,$test,sram_mw]=$(awk -v a="$clock_mw" -v b="${figures[$corner,$test,sram_without_clock_mw]}" \
            'BEGIN { printf "%.6f", a + b }')
        awk -v cells="${figures[$corner,$test,cells_mw]}" -v sram="${figures[$corner,$test,sram_mw]}" \
            'BEGIN { exit !(cells > 0 && sram > 0) }' || fail "a power figure of $test at $corner is zero"
    done
done

# REPORT
report=$out/power.rpt
ratio=$(awk -v w="${figures[typ,workload,cells_mw]}" -v i="${figures[typ,idle,cells_mw]}" 'BEGIN { printf "%.2f", 100 * i / w }')
{
    echo "design $design, bench $bench${bench_args[*]:+ ${bench_args[*]}}"
    echo "top  $top_netlist, $top_parasitics.CORNER.spef"
    echo "tile $tile_netlist, $tile_parasitics.CORNER.spef"
    echo "workload window $workload_from to $workload_to ns, idle window $idle_from to $idle_to ns"
    echo "latency, tone accepted to output: RTL $rtl_latency cycles, gate level $gate_latency cycles (test workload, seed 1)"
    echo
    echo "Power in mW. Cells are the standard cells of the top and of the six tiles, SRAM the $srams macros"
    echo "with their read data nets, and sram_clock its share from the clock edges counted in each state of"
    echo "the enables. The timer's own SRAM figure, which takes the enables as independent, is sram_timer."
    printf '%-6s %-9s %9s %9s %9s %9s %11s %10s %12s %12s %10s\n' corner run top tiles cells sram sram_clock \
        sram_timer cell_leakage sram_leakage read_pins
    for corner in $corners; do
        for test in workload idle; do
            printf '%-6s %-9s %9.3f %9.3f %9.3f %9.3f %11.3f %10.3f %12.4f %12.4f %10s\n' $corner $test \
                "${figures[$corner,$test,top_mw]}" "${figures[$corner,$test,tile_mw]}" "${figures[$corner,$test,cells_mw]}" \
                "${figures[$corner,$test,sram_mw]}" "${figures[$corner,$test,sram_clock_mw]}" "${figures[$corner,$test,macro_mw]}" \
                "$(awk -v a="${figures[$corner,$test,top_leakage_mw]}" -v b="${figures[$corner,$test,tile_leakage_mw]}" 'BEGIN { print a + b }')" \
                "${figures[$corner,$test,macro_leakage_mw]}" "${figures[$corner,$test,sram_read_pins]}"
        done
    done
    echo
    for corner in $corners; do
        echo "$corner: idle standard cells $(awk -v w="${figures[$corner,workload,cells_mw]}" -v i="${figures[$corner,idle,cells_mw]}" \
            'BEGIN { printf "%.2f", 100 * i / w }')% of the workload's, cell pins without simulated activity" \
            "$(( figures[$corner,workload,top_unannotated_pins] + figures[$corner,workload,tile_unannotated_pins] )) and" \
            "$(( figures[$corner,idle,top_unannotated_pins] + figures[$corner,idle,tile_unannotated_pins] ))" \
            "of $(( figures[$corner,workload,top_pins] + figures[$corner,workload,tile_pins] ))"
    done
    echo "idle ${figures[typ,idle,cells_mw]} mW, workload ${figures[typ,workload,cells_mw]} mW, ratio ${ratio}% (limit ${limit_pct}%, typical corner)"
    echo "workload ${figures[typ,workload,cells_mw]} mW of standard cells against the goal of at most $workload_max_mw mW (typical corner)"
} >"$report"
cat "$report"
awk -v r="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(r <= limit) }' || fail "idle power is ${ratio}% of the workload's"
awk -v w="${figures[typ,workload,cells_mw]}" -v max="$workload_max_mw" 'BEGIN { exit !(w <= max) }' \
    || fail "standard cells draw ${figures[typ,workload,cells_mw]} mW under the workload, over the goal of $workload_max_mw mW"
echo "IDLE POWER PASS" | tee -a "$report"
