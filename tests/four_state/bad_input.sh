#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_input.sh: four-state check must fail on a flop without reset
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${FOUR_STATE_BUILD:-build/four_state}/bad_input

# Mutations: name, file, and the exact reset line that is removed from a copy
MUTATIONS=(
    "bvalid|rtl/gadwall_register_file.sv|      bvalid_q  <= 1'b0;"
    "sequencer_state|rtl/gadwall_record_sequencer.sv|      state_q         <= STATE_IDLE;"
)

passed=0
failed=0
for mutation in "${MUTATIONS[@]}"; do
    IFS='|' read -r name file line <<< "$mutation"
    copy=$BUILD/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl design.json "$copy/"

    # The line must occur exactly once, or the mutation is not the one meant
    if [ "$(grep -cxF -- "$line" "$file")" != 1 ]; then
        echo "$name: reset line not found exactly once in $file"
        failed=$((failed + 1))
        continue
    fi
    grep -vxF -- "$line" "$file" > "$copy/$file"

    FOUR_STATE_BUILD=$copy/build tests/four_state/run.sh --rtl "$copy" > "$copy/run.log" 2>&1
    status=$?
    unknown=$(grep -l "unknown at the" "$copy"/build/*.log 2>/dev/null | wc -l)
    if [ "$status" -ne 0 ] && [ "$unknown" -gt 0 ]; then
        passed=$((passed + 1))
        echo "$name: caught, unknown outputs in $unknown runs"
        grep -h -m 1 "unknown at the" "$copy"/build/*.log | head -3 | sed 's/^/    /'
    else
        failed=$((failed + 1))
        echo "$name: NOT caught (exit $status, $unknown runs with unknown outputs)"
        tail -3 "$copy/run.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
