#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh: scan shift simulation through every chain of a level
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

LEVEL=${1:-}
BUILD=${SCAN_SHIFT_BUILD:-build/scan_shift}/$LEVEL
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
CELL_LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LEF=$KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_MODELS=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
CHANNEL_FINAL=build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.odb
TOP_FINAL=build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb
SIMULATION_TIMEOUT=1200

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

case "$LEVEL" in
    gadwall_channel) chains=10; netlist=${2:-$CHANNEL_FINAL}; defines=() ;;
    gadwall)         chains=48; netlist=${2:-$TOP_FINAL}; defines=(-DLEVEL_TOP) ;;
    *)               fail "usage: run.sh gadwall_channel|gadwall [NETLIST]" ;;
esac

for tool in iverilog vvp yosys openroad python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] && [ -f "$CELL_LIBERTY" ] && [ -f "$CELL_LEF" ] \
    || fail "kit Liberty or LEF not found under PDK_ROOT"
mkdir -p "$BUILD"
start=$(date +%s)

# =============================================================================
# Netlists
# =============================================================================
# A level is read from Verilog or a database, by default its final routed
# database, and the top takes every partition instance from CHANNEL_NETLIST,
# by default the partition's final database. Fill, decap, antenna, tap and
# end-cap instances are removed by their LEF class, and a master of those
# classes that drives an output stops the run. $1 input, $2 output.
to_verilog() {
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

rm -f "$BUILD"/*.v "$BUILD"/*.vvp "$BUILD"/*.svh
channel_netlist=${CHANNEL_NETLIST:-$CHANNEL_FINAL}
echo "$LEVEL netlist: $netlist"
to_verilog "$netlist" "$BUILD/$LEVEL.v"
design=("$BUILD/$LEVEL.v")
if [ "$LEVEL" = gadwall ]; then
    echo "partition netlist, for all four instances: $channel_netlist"
    to_verilog "$channel_netlist" "$BUILD/gadwall_channel.v"
    design+=("$BUILD/gadwall_channel.v")
fi

# =============================================================================
# Flop census
# =============================================================================
# Every flop must sit on a chain, so the chain lengths must add up to the
# scan flops of the level, with each partition counted once per instance.
count_cells() {
    grep -cE "^ *$2 " "$1"
}

scan_flops=$(count_cells "$BUILD/$LEVEL.v" 'sg13g2_sdf[a-z0-9_]+')
plain_flops=$(count_cells "$BUILD/$LEVEL.v" 'sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|dllrq)_[0-9]+')
if [ "$LEVEL" = gadwall ]; then
    partitions=$(count_cells "$BUILD/gadwall.v" 'gadwall_channel')
    [ "$partitions" -eq 4 ] || fail "the top holds $partitions partitions, 4 expected"
    scan_flops=$((scan_flops + partitions * $(count_cells "$BUILD/gadwall_channel.v" 'sg13g2_sdf[a-z0-9_]+')))
    plain_flops=$((plain_flops + partitions * $(count_cells "$BUILD/gadwall_channel.v" 'sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|dllrq)_[0-9]+')))
fi

# =============================================================================
# Synchronizer probes
# =============================================================================
# Every stage flop of a reset or data synchronizer of the level is probed
# once the zero run fills the chains, and must hold a zero then. The top
# must show both stages of each of its three reset synchronizers.
grep -oE '^ *sg13g2_sdf[a-z0-9_]+ +\\[^ ]+ ' "$BUILD/$LEVEL.v" \
    | awk '{ print substr($2, 2) }' \
    | grep -E '(^|/)u_reset_[a-z]+/stage[12]_q|(^|/)u_sync_[a-z_]+/(stage1_q|data_sync)\[' \
    > "$BUILD/sync_stages.txt"
stages=$(wc -l < "$BUILD/sync_stages.txt")
if [ "$LEVEL" = gadwall ]; then
    for domain in smp cfg mem; do
        found=$(grep -cE "^u_reset_$domain/stage[12]_q" "$BUILD/sync_stages.txt")
        [ "$found" -eq 2 ] || fail "u_reset_$domain shows $found stage flops in the netlist, 2 expected"
    done
fi
{
    echo "task automatic check_sync_stages();"
    echo "  int held;"
    echo "  held = 0;"
    while read -r name; do
        echo "  if (dut.\\$name .Q === 1'b0) held++;"
        echo "  else \$display(\"SYNC $name FAIL: holds %b\", dut.\\$name .Q);"
    done < "$BUILD/sync_stages.txt"
    echo "  \$display(\"SYNC %0d of $stages stages hold zero\", held);"
    echo "endtask"
} > "$BUILD/sync_stages.svh"
echo "synchronizer stages probed: $stages"

# =============================================================================
# Cell models
# =============================================================================
# Flops modelled from Liberty update through nonblocking assignments, so a
# flop behind a clock gate or tree buffer cannot take its neighbour's new
# bit. Liberty leaves the latch clock gates out, which clock_gates.v adds.
yosys -q -l "$BUILD/cells.log" -p "
    read_liberty -ignore_miss_func $CELL_LIBERTY
    write_verilog -noattr $BUILD/cells.v" > /dev/null 2>&1 \
    || fail "yosys could not model the kit cells (see $BUILD/cells.log)"

# =============================================================================
# Simulation
# =============================================================================
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -I "$BUILD" -o "$BUILD/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift/scan_shift_tb.sv "${design[@]}" "$BUILD/cells.v" \
    tests/scan_shift/clock_gates.v "${SRAM_MODELS[@]}" > "$BUILD/build.log" 2>&1 \
    || { grep -m 10 -E ': error|error\(s\)' "$BUILD/build.log"; fail "Icarus build failed (see $BUILD/build.log)"; }

timeout "$SIMULATION_TIMEOUT" vvp -n "$BUILD/scan_shift.vvp" > "$BUILD/simulation.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "simulation ended with status $status (see $BUILD/simulation.log)"

# =============================================================================
# Verdict
# =============================================================================
# One check for each chain, two for the census and one for the
# synchronizer stages where the level has any
grep '^CHAIN' "$BUILD/simulation.log"
passed=$(grep -c '^CHAIN .* pass$' "$BUILD/simulation.log")
failed=$((chains - passed))
chained=$(sed -n 's/^FLOPS \([0-9]*\)$/\1/p' "$BUILD/simulation.log")
chained=${chained:-0}
echo "scan flops in the netlist: $scan_flops, in measured chains: $chained, flops without scan: $plain_flops"
if [ "$chained" -eq "$scan_flops" ]; then
    passed=$((passed + 1))
else
    echo "FAIL: the measured chains hold $chained of the $scan_flops scan flops"
    failed=$((failed + 1))
fi
if [ "$plain_flops" -eq 0 ]; then
    passed=$((passed + 1))
else
    echo "FAIL: $plain_flops flops or latches without scan"
    failed=$((failed + 1))
fi
if [ "$stages" -gt 0 ]; then
    grep '^SYNC' "$BUILD/simulation.log" | head -10
    if grep -q "^SYNC $stages of $stages stages hold zero" "$BUILD/simulation.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL: a synchronizer stage held no zero while the zero run filled the chains"
        failed=$((failed + 1))
    fi
fi
if [ "$failed" -eq 0 ] && ! grep -q '^SCAN_SHIFT PASS' "$BUILD/simulation.log"; then
    echo "FAIL: the simulation gave no verdict"
    failed=1
fi
echo "$LEVEL: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
