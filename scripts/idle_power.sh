#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# idle_power.sh: idle-power ratio of the final netlists over the workload
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat >&2 <<'EOF'
usage: scripts/idle_power.sh --top-netlist FILE --top-spef FILE
                             --partition-netlist FILE --partition-spef FILE [--build FOLDER]
       scripts/idle_power.sh --top-odb FILE
                             --partition-netlist FILE --partition-spef FILE [--build FOLDER]
SPEF files are those of the typical corner. --top-odb writes the top netlist
from a placed database and estimates its parasitics from placement.
EOF
    exit 1
}

fail() {
    echo "idle_power: $*" >&2
    echo "idle power FAIL" >&2
    exit 1
}

# =============================================================================
# Arguments
# =============================================================================
TOP_NETLIST=""
TOP_SPEF=""
TOP_ODB=""
PARTITION_NETLIST=""
PARTITION_SPEF=""
BUILD=build/idle_power
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --top-netlist)       TOP_NETLIST=$2 ;;
        --top-spef)          TOP_SPEF=$2 ;;
        --top-odb)           TOP_ODB=$2 ;;
        --partition-netlist) PARTITION_NETLIST=$2 ;;
        --partition-spef)    PARTITION_SPEF=$2 ;;
        --build)             BUILD=$2 ;;
        *)                   usage ;;
    esac
    shift 2
done
if [ -n "$TOP_ODB" ]; then
    [ -z "$TOP_NETLIST$TOP_SPEF" ] || usage
else
    [ -n "$TOP_NETLIST" ] && [ -n "$TOP_SPEF" ] || usage
fi
[ -n "$PARTITION_NETLIST" ] && [ -n "$PARTITION_SPEF" ] || usage

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
STDCELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS=$KIT/sg13g2_sram/verilog
SDC=constraints/gadwall_func.sdc
THREADS=4

mkdir -p "$BUILD" || fail "cannot create $BUILD"
BUILD=$(cd "$BUILD" && pwd)
rm -f "$BUILD"/idle_power.json "$BUILD"/windows.txt "$BUILD"/*.vcd "$BUILD"/*.result "$BUILD"/run.log \
      "$BUILD"/run.status "$BUILD"/simulation

for tool in verilator sta python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$STDCELL_LIB" "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
            "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SDC" \
            ${TOP_ODB:+"$TOP_ODB"} ${TOP_NETLIST:+"$TOP_NETLIST" "$TOP_SPEF"} \
            "$PARTITION_NETLIST" "$PARTITION_SPEF"; do
    [ -s "$file" ] || fail "missing or empty input $file"
done
start=$(date +%s)

# =============================================================================
# Top from a placed database
# =============================================================================
TOP_PARASITICS=extracted
if [ -n "$TOP_ODB" ]; then
    command -v openroad > /dev/null || fail "openroad not found"
    TOP_NETLIST=$BUILD/top.v
    TOP_SPEF=$BUILD/top.spef
    TOP_PARASITICS="estimated from placement"
    rm -f "$TOP_NETLIST" "$TOP_SPEF"
    IDLE_POWER_ODB=$TOP_ODB IDLE_POWER_NETLIST=$TOP_NETLIST IDLE_POWER_SPEF=$TOP_SPEF \
        openroad -no_init -exit -threads $THREADS scripts/idle_power_estimate.tcl \
        > "$BUILD/estimate.log" 2>&1 || fail "top estimate failed, see $BUILD/estimate.log"
    [ -s "$TOP_NETLIST" ] && [ -s "$TOP_SPEF" ] || fail "top estimate wrote no netlist or SPEF"
fi

# =============================================================================
# Bench settings
# =============================================================================
# the workload run and the clk_smp period as the bench runs them
mapfile -t SETTINGS < <(python3 - <<'EOF'
import json
design = json.load(open('design.json'))
runs = [run for run in design['bench']['plusargs'] if '+test=workload' in run.split()]
periods = [clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'clk_smp']
print(runs[0] if len(runs) == 1 else '')
print(periods[0] if len(periods) == 1 else '')
EOF
)
WORKLOAD=${SETTINGS[0]:-}
PERIOD=${SETTINGS[1]:-}
[ -n "$WORKLOAD" ] && [ -n "$PERIOD" ] || fail "no single workload run or clk_smp period in design.json"

python3 - "$BUILD/inputs.json" "$TOP_NETLIST" "$TOP_SPEF" "$TOP_PARASITICS" "$TOP_ODB" \
    "$PARTITION_NETLIST" "$PARTITION_SPEF" "$WORKLOAD" "$PERIOD" <<'EOF' || fail "cannot write $BUILD/inputs.json"
import json
import sys
names = ['top_netlist', 'top_spef', 'top_parasitics', 'top_database', 'partition_netlist', 'partition_spef',
         'bench_run', 'clk_smp_period_ns']
with open(sys.argv[1], 'w') as handle:
    json.dump(dict(zip(names, sys.argv[2:])), handle, indent=2)
EOF

# =============================================================================
# Gate-level simulation
# =============================================================================
python3 scripts/idle_power_models.py "$STDCELL_LIB" "$BUILD/models.sv" "$TOP_NETLIST" "$PARTITION_NETLIST" \
    > "$BUILD/models.log" 2>&1 || fail "cell models failed, see $BUILD/models.log"

# The functions are split, because unsplit trace declarations form one
# function that kept the compiler busy for over half an hour.
rm -rf "$BUILD/obj"
verilator --cc --exe --build -j $THREADS --timing --trace-vcd --trace-underscore \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module idle_power_top \
    --output-split 20000 --output-split-cfuncs 1000 --output-split-ctrace 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Mdir "$BUILD/obj" -o simulation \
    "$BUILD/models.sv" \
    "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$PARTITION_NETLIST" "$TOP_NETLIST" \
    tb/gadwall_tb.sv scripts/idle_power_top.sv scripts/idle_power_main.cpp \
    > "$BUILD/build.log" 2>&1
[ -x "$BUILD/obj/simulation" ] || { tail -20 "$BUILD/build.log"; fail "simulation build failed, see $BUILD/build.log"; }

# the generated sources take half a gigabyte and are rebuilt on every run
mv "$BUILD/obj/simulation" "$BUILD/simulation" && rm -rf "$BUILD/obj" || fail "cannot move the simulation"

# shellcheck disable=SC2086
"$BUILD/simulation" $WORKLOAD +period_ns=$PERIOD +idle_power_dir="$BUILD" > "$BUILD/run.log" 2>&1
echo $? > "$BUILD/run.status"

# =============================================================================
# Power of each window
# =============================================================================
# The kit's SRAM models dump real variables (time_a, time_b). sta's VCD
# reader stops on a real value with a fraction ("Error: stoll", R45), and
# they carry no pin activity, so their declarations and value changes are
# dropped, and the count is written beside the window's log.
drop_reals() {
    awk -v count="$2" '
        !body && /^[ \t]*\$var real / { dropped++; next }
        /^\$enddefinitions/ { body = 1 }
        body && /^r/ { next }
        { print }
        END { print dropped + 0 > count }' "$1" > "$1.tmp" && mv "$1.tmp" "$1"
}

pids=()
for window in full idle; do
    [ -f "$BUILD/$window.vcd" ] || continue
    drop_reals "$BUILD/$window.vcd" "$BUILD/$window.reals" || fail "cannot filter $BUILD/$window.vcd"
    echo "$window window: $(cat "$BUILD/$window.reals") real variables of simulation models dropped from the VCD"
    IDLE_POWER_TOP_NETLIST=$TOP_NETLIST IDLE_POWER_TOP_SPEF=$TOP_SPEF \
    IDLE_POWER_PARTITION_NETLIST=$PARTITION_NETLIST IDLE_POWER_PARTITION_SPEF=$PARTITION_SPEF \
    IDLE_POWER_SDC=$SDC IDLE_POWER_VCD=$BUILD/$window.vcd IDLE_POWER_RESULT=$BUILD/$window.result \
        sta -no_init -exit -threads $((THREADS / 2)) scripts/idle_power.tcl > "$BUILD/$window.sta.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# =============================================================================
# Ratio
# =============================================================================
python3 scripts/idle_power_report.py "$BUILD" "$BUILD/inputs.json"
status=$?
echo "run time $(( $(date +%s) - start )) s, results in $BUILD/idle_power.json"
exit $status
