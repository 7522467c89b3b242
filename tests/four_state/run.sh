#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh: four-state reset check of gadwall in Icarus
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${FOUR_STATE_BUILD:-build/four_state}
BENCH=tests/four_state/four_state_tb.sv
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
CELL_MODELS=("$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v")
CELL_LEF=$KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_MODELS=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
CELL_LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY=$KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
TOP_FINAL=build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb
CHANNEL_FINAL=build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.odb

# Release orders: assert and release times in ps for smp, cfg and mem, and the
# phase of clk_mem. The minimum of 16 clk_cfg cycles is 232.727 ns, which
# the first scenario holds exactly.
SCENARIOS=(
    "together          20000  20000  20000 252727 252727 252727 1300"
    "smp_cfg_mem       20000  20000  20000 260000 301000 347000 2900"
    "smp_mem_cfg       20000  20000  20000 260000 347000 301000 4100"
    "cfg_smp_mem       20000  20000  20000 301000 260000 347000 700"
    "cfg_mem_smp       20000  20000  20000 347000 260000 301000 5300"
    "mem_smp_cfg       20000  20000  20000 301000 347000 260000 6100"
    "mem_cfg_smp       20000  20000  20000 347000 301000 260000 3700"
    "staggered         20000  45000  70000 330000 350000 310000 7300"
)

fail() {
    echo "$1"
    echo "0 passed, ${#SCENARIOS[@]} failed"
    exit 1
}

for tool in iverilog vvp yosys python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] && [ -f "${CELL_MODELS[0]}" ] || fail "kit models not found under PDK_ROOT"
mkdir -p "$BUILD"
rm -f "$BUILD"/*.vvp "$BUILD"/*.log

# =============================================================================
# Design sources
# =============================================================================
# The RTL by default, or the top's netlist with its partitions as their own
# netlist or as RTL
mode=rtl
source_dir=.
top_netlist=
partition=$CHANNEL_FINAL
usage="usage: run.sh [--rtl FOLDER | --netlist [TOP] [--partition NETLIST|rtl]]"
case "${1:-}" in
    "")        ;;
    --rtl)     source_dir=${2:?--rtl needs a folder} ;;
    --netlist) mode=netlist
               shift
               top_netlist=$TOP_FINAL
               if [ $# -gt 0 ] && [ "$1" != --partition ]; then top_netlist=$1; shift; fi
               if [ $# -gt 0 ]; then
                   [ "$1" = --partition ] && [ $# -eq 2 ] || fail "$usage"
                   partition=$2
               fi ;;
    *)         fail "$usage" ;;
esac

# RTL of a module and what it instantiates, elaborated by yosys: $1 top
# module, $2 output. Icarus cannot elaborate the min/max network's
# packed-array arguments, so the RTL is simulated as yosys's behavioural
# netlist. Every flop keeps its reset as written, and each if, case and ?:
# becomes a mux that passes an unknown select on as unknown, where Icarus
# would take the else or default branch.
elaborate() {
    local files sources file
    mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    sources=()
    for file in "${files[@]}"; do
        [ -f "$source_dir/$file" ] || fail "missing $source_dir/$file"
        sources+=("$source_dir/$file")
    done
    yosys -q -l "$BUILD/elaborate_$1.log" -p "
        read_liberty -lib $CELL_LIBERTY
        read_liberty -lib $SRAM_LIBERTY
        read_slang ${sources[*]} --top $1
        proc
        chformal -remove
        bwmuxmap
        pmuxtree
        opt_clean
        write_verilog -noattr $2" > /dev/null 2>&1 \
        || fail "yosys could not elaborate the RTL of $1 (see $BUILD/elaborate_$1.log)"
}

# A netlist in Verilog or a database, without its physical-only cells,
# which are removed by their LEF class: $1 input, $2 output
gate_level() {
    local full=$2.full
    case "$1" in
        *.v)   [ -f "$1" ] || fail "missing netlist $1"
               cp "$1" "$full" ;;
        *.odb) [ -f "$1" ] || fail "missing database $1"
               echo "read_db $1
write_verilog $full" > "$BUILD/write_netlist.tcl"
               openroad -exit -no_init -no_splash -threads 2 "$BUILD/write_netlist.tcl" \
                   > "$BUILD/write_netlist.log" 2>&1 && [ -s "$full" ] \
                   || fail "openroad could not write a netlist of $1" ;;
        *)     fail "netlist $1 is neither .v nor .odb" ;;
    esac
    python3 tests/scan_shift/physical_cells.py --lef "$CELL_LEF" "$full" "$2" \
        | sed "s|^|$(basename "$2" .v): |" || fail "physical cells of $1 could not be sorted"
    rm -f "$full"
}

rm -f "$BUILD"/*.v
if [ "$mode" = rtl ]; then
    echo "design: RTL from $source_dir"
    elaborate gadwall "$BUILD/gadwall_elaborated.v"
    design=("$BUILD/gadwall_elaborated.v")
    models=("${CELL_MODELS[@]}")
else
    command -v openroad > /dev/null || fail "openroad not found"
    echo "design: top netlist $top_netlist"
    gate_level "$top_netlist" "$BUILD/gadwall.v"
    design=("$BUILD/gadwall.v")
    if [ "$partition" = rtl ]; then
        echo "partitions: RTL, all four instances"
        elaborate gadwall_channel "$BUILD/gadwall_channel_elaborated.v"
        design+=("$BUILD/gadwall_channel_elaborated.v")
    else
        echo "partitions: netlist $partition, all four instances"
        gate_level "$partition" "$BUILD/gadwall_channel.v"
        design+=("$BUILD/gadwall_channel.v")
    fi

    # The kit's models race in Icarus behind a zero-delay clock tree, so the
    # netlist runs on a copy without specify blocks and with 10 ps on Q.
    python3 tests/four_state/cell_models.py "${CELL_MODELS[0]}" "$BUILD/cells.v" \
        || fail "the kit's cell models could not be copied"
    models=("$BUILD/cells.v" "${CELL_MODELS[1]}")
fi

# =============================================================================
# Build
# =============================================================================
iverilog -g2012 -DFUNCTIONAL -o "$BUILD/four_state.vvp" -s four_state_tb \
    "$BENCH" "${design[@]}" "${models[@]}" "${SRAM_MODELS[@]}" \
    > "$BUILD/build.log" 2>&1 \
    || { grep -m 10 -E ': error|error\(s\)' "$BUILD/build.log"; fail "Icarus build failed (see $BUILD/build.log)"; }

# =============================================================================
# Runs
# =============================================================================
# FOUR_STATE_JOBS scenarios run at once, each in its own vvp process.
parallel=${FOUR_STATE_JOBS:-1}
timeout_seconds=${FOUR_STATE_TIMEOUT:-600}

run_scenario() {
    local name smp_assert cfg_assert mem_assert smp_release cfg_release mem_release phase start
    read -r name smp_assert cfg_assert mem_assert smp_release cfg_release mem_release phase <<< "$1"
    start=$(date +%s)
    timeout "$timeout_seconds" vvp -n "$BUILD/four_state.vvp" \
        +smp_assert_ps="$smp_assert" +cfg_assert_ps="$cfg_assert" +mem_assert_ps="$mem_assert" \
        +smp_release_ps="$smp_release" +cfg_release_ps="$cfg_release" +mem_release_ps="$mem_release" \
        +mem_phase_ps="$phase" > "$BUILD/$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$BUILD/$name.status"
}

rm -f "$BUILD"/*.status
for scenario in "${SCENARIOS[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n; done
    run_scenario "$scenario" &
done
wait

passed=0
failed=0
for scenario in "${SCENARIOS[@]}"; do
    read -r name _ <<< "$scenario"
    log="$BUILD/$name.log"
    read -r status seconds < "$BUILD/$name.status" 2> /dev/null || { status=missing; seconds=0; }
    if [ "$status" = 0 ] && grep -q "^FOUR_STATE PASS" "$log" && ! grep -q "^FOUR_STATE FAIL\|^ERROR" "$log"; then
        passed=$((passed + 1))
        printf '%-14s pass %4d s  %s\n' "$name" "$seconds" "$(grep '^checked' "$log")"
    else
        failed=$((failed + 1))
        printf '%-14s FAIL %4d s  (vvp status %s)\n' "$name" "$seconds" "$status"
        grep -m 5 "^ERROR\|^checked\|^FOUR_STATE" "$log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
