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
SRAM_MODELS=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
CELL_LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY=$KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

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

for tool in iverilog vvp yosys; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] && [ -f "${CELL_MODELS[0]}" ] || fail "kit models not found under PDK_ROOT"
mkdir -p "$BUILD"
rm -f "$BUILD"/*.vvp "$BUILD"/*.log

# =============================================================================
# Design sources
# =============================================================================
mode=rtl
source_dir=.
netlists=()
case "${1:-}" in
    "")        ;;
    --rtl)     source_dir=${2:?--rtl needs a folder} ;;
    --netlist) mode=netlist; shift; netlists=("$@") ;;
    *)         fail "usage: run.sh [--rtl FOLDER | --netlist FILE...]" ;;
esac

if [ "$mode" = rtl ]; then
    # Icarus cannot elaborate the min/max network's packed-array arguments, so
    # the RTL is elaborated by yosys and simulated as its behavioural netlist.
    # Every flop keeps its reset as written, and each if, case and ?: becomes
    # a mux that passes an unknown select on as unknown, where Icarus would
    # take the else or default branch.
    mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    sources=()
    for file in "${files[@]}"; do
        [ -f "$source_dir/$file" ] || fail "missing $source_dir/$file"
        sources+=("$source_dir/$file")
    done
    yosys -q -l "$BUILD/elaborate.log" -p "
        read_liberty -lib $CELL_LIBERTY
        read_liberty -lib $SRAM_LIBERTY
        read_slang ${sources[*]} --top gadwall
        proc
        chformal -remove
        bwmuxmap
        pmuxtree
        opt_clean
        write_verilog -noattr $BUILD/gadwall_elaborated.v" > /dev/null 2>&1 \
        || fail "yosys could not elaborate the RTL (see $BUILD/elaborate.log)"
    design=("$BUILD/gadwall_elaborated.v")
else
    # A database is written to Verilog in the build folder
    [ ${#netlists[@]} -gt 0 ] || fail "--netlist needs at least one file"
    design=()
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "missing netlist $file"
        case "$file" in
            *.v)   design+=("$file") ;;
            *.odb) verilog=$BUILD/$(basename "$file" .odb)_${#design[@]}.v
                   echo "read_db $file
write_verilog $verilog" > "$BUILD/write_netlist.tcl"
                   openroad -exit -no_init -no_splash -threads 2 "$BUILD/write_netlist.tcl" \
                       > "$BUILD/write_netlist.log" 2>&1 && [ -s "$verilog" ] \
                       || fail "openroad could not write a netlist of $file"
                   design+=("$verilog") ;;
            *)     fail "netlist $file is neither .v nor .odb" ;;
        esac
    done
fi

# =============================================================================
# Build
# =============================================================================
iverilog -g2012 -DFUNCTIONAL -o "$BUILD/four_state.vvp" -s four_state_tb \
    "$BENCH" "${design[@]}" "${CELL_MODELS[@]}" "${SRAM_MODELS[@]}" \
    > "$BUILD/build.log" 2>&1 \
    || { grep -m 10 -E ': error|error\(s\)' "$BUILD/build.log"; fail "Icarus build failed (see $BUILD/build.log)"; }

# =============================================================================
# Runs
# =============================================================================
passed=0
failed=0
for scenario in "${SCENARIOS[@]}"; do
    read -r name smp_assert cfg_assert mem_assert smp_release cfg_release mem_release phase <<< "$scenario"
    log="$BUILD/$name.log"
    start=$(date +%s)
    timeout 600 vvp -n "$BUILD/four_state.vvp" \
        +smp_assert_ps="$smp_assert" +cfg_assert_ps="$cfg_assert" +mem_assert_ps="$mem_assert" \
        +smp_release_ps="$smp_release" +cfg_release_ps="$cfg_release" +mem_release_ps="$mem_release" \
        +mem_phase_ps="$phase" > "$log" 2>&1
    seconds=$(( $(date +%s) - start ))
    if grep -q "^FOUR_STATE PASS" "$log" && ! grep -q "^FOUR_STATE FAIL\|^ERROR" "$log"; then
        passed=$((passed + 1))
        printf '%-14s pass %4d s  %s\n' "$name" "$seconds" "$(grep '^checked' "$log")"
    else
        failed=$((failed + 1))
        printf '%-14s FAIL %4d s\n' "$name" "$seconds"
        grep -m 5 "^ERROR\|^checked\|^FOUR_STATE" "$log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
