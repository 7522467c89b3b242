#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_input.sh: scan shift must fail on broken chains
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/scan_shift/bad_input
DATABASE=build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/3_place.odb
TOP_DATABASE=build/gadwall/results/ihp-sg13g2/gadwall/base/3_place.odb
with_top=0
[ "${1:-}" = --top ] && with_top=1

# =============================================================================
# Reference
# =============================================================================
# The intact netlist must pass first, so that a failure below comes from
# the mutation alone.
rm -rf "$BUILD"
mkdir -p "$BUILD"
if ! SCAN_SHIFT_BUILD=$BUILD/reference tests/scan_shift/run.sh gadwall_channel "$DATABASE" \
        > "$BUILD/reference.log" 2>&1; then
    tail -5 "$BUILD/reference.log"
    echo "the intact netlist fails, so no mutation can be judged"
    echo "0 passed, 1 failed"
    exit 1
fi
reference=$BUILD/reference/gadwall_channel/gadwall_channel.v
if [ "$with_top" -eq 1 ]; then
    if ! SCAN_SHIFT_BUILD=$BUILD/reference tests/scan_shift/run.sh gadwall "$TOP_DATABASE" \
            > "$BUILD/reference_top.log" 2>&1; then
        tail -5 "$BUILD/reference_top.log"
        echo "the intact top netlist fails, so no mutation of it can be judged"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi
top_reference=$BUILD/reference/gadwall/gadwall.v

# =============================================================================
# Mutations
# =============================================================================
# scan_out[3] left open
mkdir -p "$BUILD/mutants"
sed 's/^\( *assign scan_out\[3\] = \).*;$/\11'"'"'bz;/' "$reference" > "$BUILD/mutants/scan_out_open.v"

# The first flops of chains 2 and 5 take each other's scan input
sed 's/\.SCD(scan_in_buffered_2)/.SCD(SWAP)/; s/\.SCD(scan_in_buffered_5)/.SCD(scan_in_buffered_2)/; s/\.SCD(SWAP)/.SCD(scan_in_buffered_5)/' \
    "$reference" > "$BUILD/mutants/chains_crossed.v"

# The second flop of chain 0 takes the scan input too, which leaves the first
# flop off the chain while the chain still shifts cleanly.
python3 - "$reference" "$BUILD/mutants/flop_bypassed.v" << 'EOF'
import re
import sys

text = open(sys.argv[1]).read()
first = re.search(r"\.Q\(([^()]+)\)[^;]*\.SCD\(scan_in_buffered_0\)|"
                  r"\.SCD\(scan_in_buffered_0\)[^;]*\.Q\(([^()]+)\)", text)
if first:
    output = first.group(1) or first.group(2)
    text = text.replace(".SCD(" + output + ")", ".SCD(scan_in_buffered_0)", 1)
open(sys.argv[2], "w").write(text)
EOF

# Chain 1 starts from the end of chain 0, which makes it two chains long
python3 - "$reference" "$BUILD/mutants/chains_joined.v" << 'EOF'
import re
import sys

text = open(sys.argv[1]).read()
last = re.search(r"scan_out_buffer_0 \(\.A\(([^()]+)\)", text)
if last:
    text = text.replace(".SCD(scan_in_buffered_1)", ".SCD(" + last.group(1) + ")", 1)
open(sys.argv[2], "w").write(text)
EOF

# The clk_smp reset synchronizer loses its test-mode bypass, so the zeros
# shifted through its second stage clear the domain.
if [ "$with_top" -eq 1 ]; then
    sed -e 's/\.Y(smp_reset_n)/.Y(smp_reset_bypass)/' \
        -e 's/^endmodule$/assign smp_reset_n = \\u_reset_smp\/stage2_q ;\nendmodule/' \
        "$top_reference" > "$BUILD/mutants/bypass_removed.v"
fi

# =============================================================================
# Runs
# =============================================================================
# Each mutation must change the netlist and fail with the expected message.
MUTANTS=(
    "scan_out_open|CHAIN 3 .*FAIL"
    "chains_crossed|CHAIN 2 .*FAIL"
    "flop_bypassed|measured chains hold"
    "chains_joined|CHAIN 1 .*longer than 400"
)
[ "$with_top" -eq 1 ] && MUTANTS+=("bypass_removed|CHAIN [0-9]* .*FAIL")

passed=0
failed=0
for mutant in "${MUTANTS[@]}"; do
    IFS='|' read -r name expected <<< "$mutant"
    netlist=$BUILD/mutants/$name.v
    log=$BUILD/$name.log
    level=gadwall_channel
    original=$reference
    if [ "$name" = bypass_removed ]; then
        level=gadwall
        original=$top_reference
    fi
    if cmp -s "$original" "$netlist"; then
        echo "$name: the mutation did not apply"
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
