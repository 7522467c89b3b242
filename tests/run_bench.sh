#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh: builds the top-level testbench and runs every run
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

RUNS=(
    "+test=ratios +mem_phase_ps=1300"
    "+test=trigger +mem_phase_ps=2900"
    "+test=envelope +mem_phase_ps=4100"
    "+test=stream +mem_phase_ps=700 +seed=3"
    "+test=readback +mem_phase_ps=5300 +seed=4"
    "+test=overflow +mem_phase_ps=6100 +seed=5"
    "+test=resets +mem_phase_ps=3700 +seed=6"
    "+test=sweep +mem_phase_ps=7300"
    "+test=registers +mem_phase_ps=500"
    "+test=control +mem_phase_ps=2300"
    "+test=workload +mem_phase_ps=4700 +seed=7"
    "+test=large_ratio +mem_phase_ps=6700"
)
PERIOD="+period_ns=7.2727"
BUILD=build/bench
PDK_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PDK_CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Sources from design.json
mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Build
mkdir -p "$BUILD"
rm -f "$BUILD/obj/gadwall_tb"
verilator --binary --timing -Wno-fatal -j 3 --top-module gadwall_tb --timescale 1ns/1ps -DFUNCTIONAL \
    -Mdir "$BUILD/obj" -o gadwall_tb \
    "${RTL[@]}" tb/gadwall_tb.sv \
    "$PDK_SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$PDK_SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$PDK_CELLS/sg13g2_stdcell.v" "$PDK_CELLS/sg13g2_udp.v" \
    > "$BUILD/build.log" 2>&1
if [ ! -x "$BUILD/obj/gadwall_tb" ]; then
    tail -30 "$BUILD/build.log"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
fi

# Runs, all of them or those named on the command line
passed=0
failed=0
for run in "${RUNS[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    test=$(echo "$run" | sed 's/.*+test=\([^ ]*\).*/\1/')
    if [ $# -gt 0 ] && [[ ! " $* " == *" $test "* ]]; then
        continue
    fi
    log="$BUILD/$test.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$BUILD/obj/gadwall_tb" $run $PERIOD > "$log" 2>&1
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    seconds="$((milliseconds / 1000)).$(printf '%03d' $((milliseconds % 1000)))"
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf '%-52s pass %8s s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-52s FAIL %8s s\n' "$name" "$seconds"
        grep -m 5 'ERROR' "$log"
    fi
    grep '^FIGURE' "$log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
