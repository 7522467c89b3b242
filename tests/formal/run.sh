#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh: equivalence proofs of the top's surviving mutants
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=$(realpath -m "${FORMAL_BUILD:-build/formal}")
RTL=rtl
if [ "${1:-}" = "--rtl" ]; then
    RTL=$2
    shift 2
fi
ONLY=("$@")
RTL=$(realpath -m "$RTL")
FORMAL=$(realpath tests/formal)
CHECKS=15

for tool in sby yosys yosys-abc yices-smt2 python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL no $tool"
        echo "0 passed, $CHECKS failed"
        exit 1
    fi
done
mkdir -p "$BUILD"

passed=0
failed=0
ran=" "

# wanted NAME: true for every check, or for those named on the command line
wanted() {
    [ ${#ONLY[@]} -eq 0 ] || [[ " ${ONLY[*]} " == *" $1 "* ]]
}

report() {
    ran="$ran$2 "
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2: $3"
    else
        failed=$((failed + 1))
        echo "FAIL $2: $3 (log in $BUILD/$2)"
    fi
}

# prove NAME TOP DESCRIPTION MULTICLOCK ENGINE DEPTH EXTRA_SCRIPT FILE...
# TOP may carry read_slang parameter overrides. The proof passes only when sby
# ends with PASS, so an undecided proof fails.
prove() {
    local name=$1 top=$2 description=$3 multiclock=$4 engine=$5 depth=$6 extra=$7
    shift 7
    wanted "$name" || return 0
    local file names="" status=0
    for file in "$@"; do
        if [ ! -r "$file" ]; then
            echo "no file $file" > "$BUILD/$name.log"
            report 1 "$name" "$description"
            return
        fi
        names="$names $(basename "$file")"
    done
    {
        printf '[options]\nmode prove\ndepth %s\nmulticlock %s\n\n' "$depth" "$multiclock"
        printf '[engines]\n%s\n\n' "$engine"
        printf '[script]\nread_slang -DSYNTHESIS --top %s%s\n' "$top" "$names"
        printf 'prep -top %s\n%s\n\n' "${top%% *}" "$extra"
        printf '[files]\n'
        printf '%s\n' "$@"
    } > "$BUILD/$name.sby"
    timeout 1800 sby -f "$BUILD/$name.sby" -d "$BUILD/$name" > "$BUILD/$name.log" 2>&1 || status=1
    grep -q '^PASS' "$BUILD/$name/status" 2> /dev/null || status=1
    report "$status" "$name" "$description"
}

HARNESS=("$RTL/gadwall_record_sequencer.sv" "$RTL/gadwall_reset_sync.sv" "$RTL/gadwall_clock_gate.sv"
         "$RTL/gadwall_channel.sv" "$RTL/gadwall_running_extremum.sv"
         "$FORMAL/kit_cells.sv" "$FORMAL/network_cut.sv" "$FORMAL/channel_harness.sv")

# =============================================================================
# record_open_q set term stuck at 1 (running extremum, channel 1)
# =============================================================================
prove record_open "channel_harness -G CHANNEL=1" \
    "accepted unchanged with record_open_q set in every clock without a stop" \
    on "abc pdr" 20 "setundef -undriven -anyseq" \
    "${HARNESS[@]}" "$FORMAL/rotator_cut.sv" "$FORMAL/merge_cut.sv" "$FORMAL/record_open.sv"

# =============================================================================
# clear_e8 never reset (envelope merge, channel 3)
# =============================================================================
# The banks are black boxes whose outputs are free. The merge's own collision
# check is dropped, because the cut rotator drives its rows freely.
prove clear_reset "channel_harness -G CHANNEL=3" \
    "clear_e8 unchanged out of reset without its reset" \
    on "abc pdr" 20 "chformal -remove c:*port_collision*
cutpoint -blackbox
setundef -undriven -anyseq" \
    "${HARNESS[@]}" "$FORMAL/rotator_cut.sv" "$RTL/gadwall_envelope_merge.sv" "$RTL/gadwall_sram_2p256x32.sv" \
    "$FORMAL/sram_box.v" "$FORMAL/clear_reset.sv"

# =============================================================================
# Bank 2 written on the falling clock edge (envelope merge)
# =============================================================================
# The merge alone, with its clock, reset and rotator inputs free, covers every
# channel and every gate waveform. A read that meets a write of its row on one
# edge is undefined in the macro and is left out of the compare, so the merge's
# collision check is dropped.
prove bank_clock gadwall_envelope_merge "bank 2 reads unchanged with its write port on the inverted clock" \
    on "smtbmc yices" 4 "chformal -remove c:*port_collision*
delete c:u_bank_clock_check.u_free_row
setundef -undriven -anyconst w:u_bank_clock_check.tracked_row
cutpoint -blackbox
setundef -undriven -anyseq" \
    "$RTL/gadwall_envelope_merge.sv" "$RTL/gadwall_sram_2p256x32.sv" "$FORMAL/sram_box.v" \
    "$FORMAL/sram_row.sv" "$FORMAL/bank_clock.sv"

# =============================================================================
# group_valid_q stuck at 1 (minmax network, channel 0)
# =============================================================================
prove network_load network_load "E2 registers unchanged when loaded in every clock" \
    off "smtbmc yices" 5 "" \
    "$RTL/gadwall_minmax_network.sv" "$FORMAL/network_load.sv"

# =============================================================================
# Bit 0 of the FIFO free count inverted
# =============================================================================
prove free_count gadwall_record_sequencer "read-back pacing unchanged with bit 0 of the free count inverted" \
    off "smtbmc yices" 4 "" \
    "$RTL/gadwall_record_sequencer.sv" "$FORMAL/free_count.sv"

# =============================================================================
# Bit 16 of the start clock count stuck at 0 (sequencer)
# =============================================================================
prove ratio_range ratio_range "the register file holds the ratio at 2^20 or below" \
    off "smtbmc yices" 8 "" \
    "$RTL/gadwall_register_file.sv" "$FORMAL/ratio_range.sv"

prove start_clocks start_clocks "bit 16 of the start clock count low with the ratio at 2^20 or below" \
    off "smtbmc yices" 6 "" \
    "$RTL/gadwall_record_sequencer.sv" "$FORMAL/start_clocks.sv"

# =============================================================================
# packer_begin raised in the read-back setup (sequencer)
# =============================================================================
# The rotator and the merge are kept, because they time the read-back words.
# The network and the banks are cut. The merge's collision check is dropped,
# since it is not what these checks claim.
for channel in 0 1 2 3; do
    prove "channel_quiet$channel" "channel_harness -G CHANNEL=$channel" \
        "channel $channel offers no word while the sequencer is quiet" \
        on "abc pdr" 20 "chformal -remove c:*port_collision*
cutpoint -blackbox
setundef -undriven -anyseq" \
        "${HARNESS[@]}" "$RTL/gadwall_bank_rotator.sv" "$RTL/gadwall_envelope_merge.sv" \
        "$RTL/gadwall_sram_2p256x32.sv" "$FORMAL/sram_box.v" "$FORMAL/control_quiet.sv" \
        "$FORMAL/channel_quiet.sv"
done

# The extra begin pulse finds the packer empty, and the window it opens
# reaches no armed or record state without the begin of the RTL
prove readback_begin readback_begin \
    "packer empty and no armed clock without its begin after an extra begin in read-back setup" \
    on "abc pdr" 20 "" \
    "$RTL/gadwall_record_sequencer.sv" "$RTL/gadwall_reset_sync.sv" "$RTL/gadwall_clock_gate.sv" \
    "$RTL/gadwall_packer.sv" "$FORMAL/kit_cells.sv" "$FORMAL/control_quiet.sv" "$FORMAL/readback_begin.sv"

prove stop_masked gadwall_record_sequencer "stop flag not read under the begin pulse" \
    off "smtbmc yices" 4 "" \
    "$RTL/gadwall_record_sequencer.sv" "$FORMAL/stop_masked.sv"

# =============================================================================
# Connections on the whole top
# =============================================================================
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=()
for file in "${files[@]}"; do
    sources+=("$RTL/$(basename "$file")")
done

# check_top NAME DESCRIPTION SELECT...: yosys selections on the flattened top
check_top() {
    local name=$1 description=$2
    shift 2
    wanted "$name" || return 0
    local status=0
    {
        echo "read_verilog -sv -lib $FORMAL/sram_box.v"
        echo "read_slang -DSYNTHESIS --ignore-assertions --top gadwall $FORMAL/kit_cells.sv ${sources[*]}"
        echo "proc"
        echo "opt_clean"
        printf 'select -assert-count 1 %s\n' "$@"
    } > "$BUILD/$name.ys"
    yosys -q -l "$BUILD/$name.log" "$BUILD/$name.ys" > /dev/null 2>&1 || status=1
    report "$status" "$name" "$description"
}

check_top free_count_loads "the free count feeds only the sequencer's read-back compare" \
    'w:u_stream_fifo.free_q %co1 c:* %i' \
    'w:u_stream_fifo.free_q %co1 c:* %i %co1 w:u_record_sequencer.readback_issue_allowed %i'

check_top ratio_source "the sequencer's ratio is the register file's" \
    'w:u_record_sequencer.config_ratio %ci2 c:* %i' \
    'w:u_record_sequencer.config_ratio %ci2 t:$dff %i c:$driver$u_register_file.ratio_q %i'

for name in "${ONLY[@]}"; do
    if [[ "$ran" != *" $name "* ]]; then
        failed=$((failed + 1))
        echo "FAIL $name: no such check"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
