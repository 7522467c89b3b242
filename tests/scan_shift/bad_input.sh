#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_input.sh: scan shift must fail on broken chains
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${SCAN_SHIFT_BUILD:-build/scan_shift}/bad_input
CHANNEL_FINAL=build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.odb
TOP_FINAL=build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb
channel_netlist=${CHANNEL_NETLIST:-$CHANNEL_FINAL}
with_top=0
if [ "${1:-}" = --top ]; then
    with_top=1
    top_netlist=${2:-$TOP_FINAL}
fi

# =============================================================================
# Reference
# =============================================================================
# The intact netlists must pass first, so that a failure below comes from
# the mutation alone.
rm -rf "$BUILD"
mkdir -p "$BUILD/mutants"
reference_failed() {
    tail -5 "$1"
    echo "the intact $2 netlist fails, so no mutation of it can be judged"
    echo "0 passed, 1 failed"
    exit 1
}

SCAN_SHIFT_BUILD=$BUILD/reference tests/scan_shift/run.sh gadwall_channel "$channel_netlist" \
    > "$BUILD/reference.log" 2>&1 || reference_failed "$BUILD/reference.log" partition
reference=$BUILD/reference/gadwall_channel/gadwall_channel.v
top_reference=$BUILD/reference/gadwall/gadwall.v
if [ "$with_top" -eq 1 ]; then
    SCAN_SHIFT_BUILD=$BUILD/reference CHANNEL_NETLIST=$reference \
        tests/scan_shift/run.sh gadwall "$top_netlist" \
        > "$BUILD/reference_top.log" 2>&1 || reference_failed "$BUILD/reference_top.log" top
fi

# =============================================================================
# Mutations
# =============================================================================
# Each line: name, level, fault and its arguments for mutate.py, and the
# message that the run must fail with
MUTANTS=(
    "scan_out_open|gadwall_channel|open 3|CHAIN 3 .*FAIL"
    "chains_crossed|gadwall_channel|cross 2 5|CHAIN 2 .*FAIL"
    "flop_bypassed|gadwall_channel|bypass 0|measured chains hold"
    "chains_joined|gadwall_channel|join 0 1|CHAIN 1 .*longer than 400"
)
if [ "$with_top" -eq 1 ]; then
    MUTANTS+=("stage_skipped|gadwall|skip ^\\\\u_reset_smp/stage2_q|SYNC u_reset_smp/stage2_q.* FAIL")
    # The clk_smp reset synchronizer loses its test-mode bypass, so the
    # zeros shifted through its second stage clear the domain.
    sed -e 's/\.Y(smp_reset_n)/.Y(smp_reset_bypass)/' \
        -e 's/^endmodule$/assign smp_reset_n = \\u_reset_smp\/stage2_q ;\nendmodule/' \
        "$top_reference" > "$BUILD/mutants/bypass_removed.v"
    MUTANTS+=("bypass_removed|gadwall||CHAIN [0-9]* .*FAIL")
fi

# =============================================================================
# Runs
# =============================================================================
# Each mutation must change the netlist and fail with the expected message.
passed=0
failed=0
for mutant in "${MUTANTS[@]}"; do
    IFS='|' read -r name level fault expected <<< "$mutant"
    netlist=$BUILD/mutants/$name.v
    log=$BUILD/$name.log
    original=$reference
    [ "$level" = gadwall ] && original=$top_reference
    if [ -n "$fault" ]; then
        read -r -a words <<< "$fault"
        python3 tests/scan_shift/mutate.py "${words[0]}" "$original" "$netlist" "${words[@]:1}" > "$log" 2>&1
    fi
    if [ ! -f "$netlist" ] || cmp -s "$original" "$netlist"; then
        echo "$name: the mutation did not apply"
        sed 's/^/    /' "$log" 2> /dev/null | head -3
        failed=$((failed + 1))
        continue
    fi
    SCAN_SHIFT_BUILD=$BUILD/$name CHANNEL_NETLIST=$reference \
        tests/scan_shift/run.sh "$level" "$netlist" > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q "$expected" "$log"; then
        passed=$((passed + 1))
        echo "$name: caught"
        grep "FAIL" "$log" | head -3 | sed 's/^/    /'
    else
        failed=$((failed + 1))
        echo "$name: NOT caught (exit $status)"
        tail -3 "$log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
