#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_input.sh: each mutant proof must fail on broken RTL
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=$(realpath -m "${FORMAL_BUILD:-build/formal}")/bad_input

# Mutations: the proofs that must fail, the file, its exact line and the line
# that replaces it in a copy of rtl/. Only the replacement may hold a "|".
# Only the named proofs run on the copy.
MUTATIONS=(
    "record_open|gadwall_record_sequencer.sv|      STATE_HOLDOFF: begin|      STATE_HOLDOFF: begin ctl_valid_next = valid_clock;"
    "clear_reset|gadwall_envelope_merge.sv|        clear_e8[bank] <= 1'b0;|        clear_e8[bank] <= 1'b1;"
    "bank_clock|gadwall_envelope_merge.sv|    .b_write   (write_e9[2]),|    .b_write   (write_e9[2] & rst_smp_n),"
    "network_load|gadwall_minmax_network.sv|      group_valid_q <= lane_valid_q;|      group_valid_q <= lane_valid_q & smp_valid;"
    "free_count|gadwall_record_sequencer.sv|  localparam logic [8:0] READBACK_RESERVE = 9'd16;|  localparam logic [8:0] READBACK_RESERVE = 9'd17;"
    "ratio_range|gadwall_register_file.sv|            ratio_q <= ratio_merged[20:0];|            ratio_q <= ratio_merged[20:0] | 21'h10_0000;"
    "start_clocks|gadwall_record_sequencer.sv|      start_quotient_q  <= ratio_small ? 16'd0 : 16'(ratio_minus_one_quotient - 17'd1);|      start_quotient_q  <= ratio_small ? 16'd0 : 16'(ratio_minus_one_quotient);"
    "free_count_loads|gadwall_stream_fifo.sv|  assign write_accept = write_valid & !used_words[8] & !flush_busy;|  assign write_accept = write_valid & !used_words[8] & !flush_busy & (free_q != 9'd0);"
    "ratio_source|gadwall_register_file.sv|  assign config_ratio           = ratio_q;|  assign config_ratio           = ratio_q | {20'd0, config_q[0]};"
    "channel_quiet0 channel_quiet1 channel_quiet2 channel_quiet3|gadwall_record_sequencer.sv|  localparam logic [8:0] DRAIN_COUNT      = 9'd19;|  localparam logic [8:0] DRAIN_COUNT      = 9'd4;"
    "readback_begin|gadwall_record_sequencer.sv|  localparam logic [8:0] PAD_COUNT        = 9'd3;|  localparam logic [8:0] PAD_COUNT        = 9'd0;"
    "stop_masked|gadwall_record_sequencer.sv|        end else if (start) begin|        end else if (start) begin ctl_stream_next = stream_run_q & !packer_stream_stopped;"
)

passed=0
failed=0
for mutation in "${MUTATIONS[@]}"; do
    IFS='|' read -r proof file line replacement <<< "$mutation"
    read -r -a proofs <<< "$proof"
    copy=$BUILD/${proofs[0]}
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"

    # The line must occur exactly once, or the mutation is not the one meant
    if [ "$(grep -cxF -- "$line" "rtl/$file")" != 1 ]; then
        echo "FAIL $proof: line not found exactly once in rtl/$file"
        failed=$((failed + 1))
        continue
    fi
    LINE=$line REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read().split("\n")
text = [os.environ["REPLACEMENT"] if row == os.environ["LINE"] else row for row in text]
open(sys.argv[2], "w").write("\n".join(text))
' "rtl/$file" "$copy/rtl/$file"

    FORMAL_BUILD=$copy/build tests/formal/run.sh --rtl "$copy/rtl" "${proofs[@]}" > "$copy/run.log" 2>&1
    status=$?
    missed=0
    for name in "${proofs[@]}"; do
        if ! grep -q "^FAIL $name:" "$copy/run.log" || grep -q "^FAIL $name: no such check" "$copy/run.log"; then
            missed=1
        fi
    done
    if [ "$status" -ne 0 ] && [ "$missed" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $proof: fails with $file changed"
    else
        failed=$((failed + 1))
        echo "FAIL $proof: not failed with $file changed (exit $status)"
        sed 's/^/    /' "$copy/run.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
