// -----------------------------------------------------------------------------
// gadwall_record_sequencer.sv: interval phase, records, clear and read-back
// -----------------------------------------------------------------------------

module gadwall_record_sequencer (
  input  logic        clk_smp,
  input  logic        smp_reset_n,

  input  logic [3:0]  sample_valid,
  input  logic        trigger_valid,
  input  logic [3:0]  trigger_lane,

  input  logic        command_run_start,
  input  logic        command_abort,
  input  logic        command_readback_start,
  input  logic        config_clear_on_start,
  input  logic        config_stream_enable,
  input  logic [3:0]  config_channel_enable,
  input  logic [20:0] config_ratio,
  input  logic [10:0] config_record_length,
  input  logic [15:0] config_record_count,
  output logic        status_run_active,
  output logic        status_readback_active,
  output logic        status_armed,
  output logic [15:0] records_done,
  output logic        event_run_done,
  output logic        event_readback_done,
  output logic [4:0]  event_error,

  output logic        ctl_valid,
  output logic        ctl_start,
  output logic [3:0]  ctl_start_lane,
  output logic [15:0] ctl_end_mask,
  output logic        ctl_stop,
  output logic [9:0]  ctl_bucket,
  output logic        ctl_stream,
  output logic        ctl_clear,
  output logic        ctl_readback,

  output logic [3:0]  packer_channel_enable,
  output logic        packer_clear_count,
  output logic        packer_begin,
  output logic        packer_active,
  output logic        packer_pad,
  input  logic        packer_stream_stopped,
  input  logic        packer_overflow,

  input  logic        fifo_flush_busy,
  input  logic [8:0]  fifo_free_words,

  output logic [3:0]  channel_gate_enable,
  output logic        packer_gate_enable,
  output logic        command_ready
);

  // ---------------------------------------------------------------------------
  // Timing constants
  // ---------------------------------------------------------------------------

  localparam logic [8:0] SETUP_COUNT      = 9'd2;
  localparam logic [8:0] CLEAR_LAST_ROW   = 9'd255;
  localparam logic [8:0] CLEAR_WAIT_COUNT = 9'd15;
  localparam logic [8:0] HOLDOFF_COUNT    = 9'd3;
  localparam logic [8:0] DRAIN_COUNT      = 9'd19;
  localparam logic [8:0] PAD_COUNT        = 9'd3;

  // A read-back word is written to the FIFO 12 clocks after its control word
  // and the free count lags the write by 2, so up to 13 words are not yet
  // counted when the next bucket is issued. The reserve of 16 covers them.
  localparam logic [8:0] READBACK_RESERVE = 9'd16;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_RUN_SETUP,
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_ARMED,
    STATE_RECORD,
    STATE_HOLDOFF,
    STATE_DRAIN,
    STATE_READBACK_SETUP,
    STATE_READBACK,
    STATE_READBACK_DRAIN
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [8:0]  count_q;
  logic [8:0]  count_next;

  function automatic logic is_run_state(input state_t state);
    return state == STATE_RUN_SETUP || state == STATE_CLEAR || state == STATE_CLEAR_WAIT || state == STATE_ARMED
        || state == STATE_RECORD || state == STATE_HOLDOFF || state == STATE_DRAIN;
  endfunction

  function automatic logic is_readback_state(input state_t state);
    return state == STATE_READBACK_SETUP || state == STATE_READBACK || state == STATE_READBACK_DRAIN;
  endfunction

  // States after setup, in which the packer has begun
  function automatic logic is_packing_state(input state_t state);
    return (is_run_state(state) && state != STATE_RUN_SETUP) || state == STATE_READBACK || state == STATE_READBACK_DRAIN;
  endfunction

  // ---------------------------------------------------------------------------
  // E0 input registers and command edges
  // ---------------------------------------------------------------------------

  logic [3:0]  sample_valid_q;
  logic        trigger_valid_q;
  logic [3:0]  trigger_lane_q;
  logic [2:0]  command_previous_q;
  logic        run_start;
  logic        abort;
  logic        readback_start;

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      sample_valid_q     <= '0;
      trigger_valid_q    <= 1'b0;
      trigger_lane_q     <= '0;
      command_previous_q <= '0;
    end else begin
      sample_valid_q     <= sample_valid;
      trigger_valid_q    <= trigger_valid;
      trigger_lane_q     <= trigger_lane;
      command_previous_q <= {command_readback_start, command_abort, command_run_start};
    end
  end

  // Commands last one clk_cfg cycle, two of clk_smp
  assign run_start      = command_run_start & !command_previous_q[0];
  assign abort          = command_abort & !command_previous_q[1];
  assign readback_start = command_readback_start & !command_previous_q[2];

  // ---------------------------------------------------------------------------
  // Run constants, taken when a run or read-back starts
  // ---------------------------------------------------------------------------

  // For R up to 16 the interval arithmetic stays inside one clock, and the
  // end patterns, thresholds and lane steps depend on R alone. For larger R
  // only the low nibble steps the lane and the rest is a clock count.

  logic        starting;
  logic [3:0]  channel_enable_q;
  logic        clear_on_start_q;
  logic        stream_run_q;
  logic        small_q;
  logic [10:0] record_length_q;
  logic [9:0]  last_bucket_q;
  logic [15:0] pattern2_q;
  logic [15:0] pattern3_q;
  logic [15:0] pattern4_q;
  logic [3:1]  normal_threshold_valid_q;
  logic [3:0]  normal_threshold_q [1:3];
  logic [4:1]  start_threshold_valid_q;
  logic [3:0]  start_threshold_q [1:4];
  logic [3:0]  normal_step_q [1:4];
  logic [3:0]  start_step_q [1:5];
  logic [15:0] normal_quotient_q;
  logic [15:0] start_quotient_q;

  logic        ratio_small;
  logic [6:0]  ratio_multiple [1:5];
  logic [15:0] pattern2;
  logic [15:0] pattern3;
  logic [15:0] pattern4;
  logic [16:0] ratio_quotient;
  logic [16:0] ratio_minus_one_quotient;

  assign starting                 = (state_q == STATE_IDLE) & (run_start | readback_start);
  assign ratio_small              = config_ratio <= 21'd16;
  assign ratio_quotient           = config_ratio[20:4];
  assign ratio_minus_one_quotient = 17'((config_ratio - 21'd1) >> 4);

  always_comb begin
    for (int multiple = 1; multiple <= 5; multiple++) begin
      ratio_multiple[multiple] = 7'(multiple) * {2'b00, config_ratio[4:0]};
    end
    for (int lane = 0; lane < 16; lane++) begin
      pattern2[lane] = (lane == 0) | (ratio_small & (7'(lane) == ratio_multiple[1]));
      pattern3[lane] = pattern2[lane] | (ratio_small & (7'(lane) == ratio_multiple[2]));
      pattern4[lane] = pattern3[lane] | (ratio_small & (7'(lane) == ratio_multiple[3]));
    end
  end

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      channel_enable_q         <= '0;
      clear_on_start_q         <= 1'b0;
      stream_run_q             <= 1'b0;
      small_q                  <= 1'b0;
      record_length_q          <= '0;
      last_bucket_q            <= '0;
      pattern2_q               <= '0;
      pattern3_q               <= '0;
      pattern4_q               <= '0;
      normal_threshold_valid_q <= '0;
      start_threshold_valid_q  <= '0;
      normal_quotient_q        <= '0;
      start_quotient_q         <= '0;
      for (int multiple = 1; multiple <= 3; multiple++) begin
        normal_threshold_q[multiple] <= '0;
      end
      for (int multiple = 1; multiple <= 4; multiple++) begin
        start_threshold_q[multiple] <= '0;
        normal_step_q[multiple]     <= '0;
      end
      for (int multiple = 1; multiple <= 5; multiple++) begin
        start_step_q[multiple] <= '0;
      end
    end else if (starting) begin
      channel_enable_q  <= config_channel_enable;
      clear_on_start_q  <= config_clear_on_start;
      stream_run_q      <= config_stream_enable & (config_ratio >= 21'd16);
      small_q           <= ratio_small;
      record_length_q   <= config_record_length;
      last_bucket_q     <= 10'(config_record_length - 11'd1);
      pattern2_q        <= pattern2;
      pattern3_q        <= pattern3;
      pattern4_q        <= pattern4;
      normal_quotient_q <= ratio_small ? 16'd0 : 16'(ratio_quotient - 17'd1);
      start_quotient_q  <= ratio_small ? 16'd0 : 16'(ratio_minus_one_quotient - 17'd1);
      for (int multiple = 1; multiple <= 3; multiple++) begin
        normal_threshold_valid_q[multiple] <= ratio_small & (ratio_multiple[multiple] <= 7'd15);
        normal_threshold_q[multiple]       <= 4'(7'd15 - ratio_multiple[multiple]);
      end
      for (int multiple = 1; multiple <= 4; multiple++) begin
        start_threshold_valid_q[multiple] <= ratio_small & (ratio_multiple[multiple] <= 7'd16);
        start_threshold_q[multiple]       <= 4'(7'd16 - ratio_multiple[multiple]);
        normal_step_q[multiple]           <= ratio_multiple[multiple][3:0];
      end
      for (int multiple = 1; multiple <= 5; multiple++) begin
        start_step_q[multiple] <= 4'(ratio_multiple[multiple] - 7'd1);
      end
    end
  end

  assign packer_channel_enable = channel_enable_q;

  // ---------------------------------------------------------------------------
  // Interval phase
  // ---------------------------------------------------------------------------

  // The next end of an interval lies clocks_q whole clocks ahead, at lane_q.
  // The clock that holds it also closes every later end R lanes apart, and
  // the first end beyond that clock lies at the lane plus the matching
  // multiple of R, modulo 16. A start at lane s behaves as an end at lane
  // s - 1, so its steps are the multiples less one.

  logic [16:0] clocks_q;
  logic [3:0]  lane_q;
  logic [9:0]  bucket_q;
  logic [10:0] remaining_q;
  logic [15:0] records_left_q;
  logic [15:0] records_done_q;

  logic        valid_clock;
  logic        mismatch;
  logic        start;

  logic        clocks_zero;
  logic [3:1]  normal_extra_end;
  logic [4:1]  remaining_is;
  logic [4:2]  normal_keep;
  logic [15:0] normal_pattern;
  logic [15:0] normal_mask;
  logic        normal_stop;
  logic [2:0]  normal_count;
  logic [3:0]  normal_step;
  logic [4:0]  normal_sum;
  logic [16:0] normal_clocks;

  logic [4:1]  start_end;
  logic [4:1]  length_is;
  logic [4:1]  start_keep;
  logic [15:0] start_pattern;
  logic [3:0]  start_first_lane;
  logic [15:0] start_mask;
  logic        start_stop;
  logic [2:0]  start_count;
  logic [3:0]  start_step;
  logic [4:0]  start_sum;
  logic [16:0] start_clocks;

  assign valid_clock = &(sample_valid_q | ~channel_enable_q);
  assign mismatch    = |(sample_valid_q & channel_enable_q) & !valid_clock;
  assign start       = (state_q == STATE_ARMED) & valid_clock & trigger_valid_q & !abort;

  // Clock inside a record
  assign clocks_zero = clocks_q == 17'd0;


  always_comb begin
    for (int multiple = 1; multiple <= 3; multiple++) begin
      normal_extra_end[multiple] = normal_threshold_valid_q[multiple] & (lane_q <= normal_threshold_q[multiple]);
    end
    for (int count = 1; count <= 4; count++) begin
      remaining_is[count] = remaining_q == 11'(count);
      length_is[count]    = record_length_q == 11'(count);
    end
  end

  assign normal_keep[2] = normal_extra_end[1] & !remaining_is[1];
  assign normal_keep[3] = normal_extra_end[2] & !(remaining_is[1] | remaining_is[2]);
  assign normal_keep[4] = normal_extra_end[3] & !(remaining_is[1] | remaining_is[2] | remaining_is[3]);

  always_comb begin
    if (normal_keep[4]) begin
      normal_pattern = pattern4_q;
    end else if (normal_keep[3]) begin
      normal_pattern = pattern3_q;
    end else if (normal_keep[2]) begin
      normal_pattern = pattern2_q;
    end else begin
      normal_pattern = 16'h0001;
    end
  end

  always_comb begin
    if (normal_extra_end[3]) begin
      normal_step = normal_step_q[4];
    end else if (normal_extra_end[2]) begin
      normal_step = normal_step_q[3];
    end else if (normal_extra_end[1]) begin
      normal_step = normal_step_q[2];
    end else begin
      normal_step = normal_step_q[1];
    end
  end

  assign normal_mask   = normal_pattern << lane_q;
  assign normal_stop   = remaining_is[1]
                       | (remaining_is[2] & normal_extra_end[1])
                       | (remaining_is[3] & normal_extra_end[2])
                       | (remaining_is[4] & normal_extra_end[3]);
  assign normal_count  = 3'd1 + 3'(normal_keep[2]) + 3'(normal_keep[3]) + 3'(normal_keep[4]);
  assign normal_sum    = {1'b0, lane_q} + {1'b0, normal_step};
  assign normal_clocks = small_q ? 17'd0 : {1'b0, normal_quotient_q} + 17'(normal_sum[4]);

  // Start clock
  always_comb begin
    for (int multiple = 1; multiple <= 4; multiple++) begin
      start_end[multiple] = start_threshold_valid_q[multiple] & (trigger_lane_q <= start_threshold_q[multiple]);
    end
  end

  assign start_keep[1] = start_end[1];
  assign start_keep[2] = start_end[2] & !length_is[1];
  assign start_keep[3] = start_end[3] & !(length_is[1] | length_is[2]);
  assign start_keep[4] = start_end[4] & !(length_is[1] | length_is[2] | length_is[3]);

  always_comb begin
    if (start_keep[4]) begin
      start_pattern = pattern4_q;
    end else if (start_keep[3]) begin
      start_pattern = pattern3_q;
    end else if (start_keep[2]) begin
      start_pattern = pattern2_q;
    end else begin
      start_pattern = 16'h0001;
    end
  end

  always_comb begin
    if (start_end[4]) begin
      start_step = start_step_q[5];
    end else if (start_end[3]) begin
      start_step = start_step_q[4];
    end else if (start_end[2]) begin
      start_step = start_step_q[3];
    end else if (start_end[1]) begin
      start_step = start_step_q[2];
    end else begin
      start_step = start_step_q[1];
    end
  end

  assign start_first_lane = trigger_lane_q + start_step_q[1];
  assign start_mask       = start_end[1] ? (start_pattern << start_first_lane) : 16'h0000;
  assign start_stop       = (length_is[1] & start_end[1])
                          | (length_is[2] & start_end[2])
                          | (length_is[3] & start_end[3])
                          | (length_is[4] & start_end[4]);
  assign start_count      = 3'(start_keep[1]) + 3'(start_keep[2]) + 3'(start_keep[3]) + 3'(start_keep[4]);
  assign start_sum        = {1'b0, trigger_lane_q} + {1'b0, start_step};
  assign start_clocks     = small_q ? 17'd0 : {1'b0, start_quotient_q} + 17'(start_sum[4]);

  // ---------------------------------------------------------------------------
  // Control word and state
  // ---------------------------------------------------------------------------

  logic        ctl_valid_next;
  logic        ctl_start_next;
  logic [3:0]  ctl_start_lane_next;
  logic [15:0] ctl_end_mask_next;
  logic        ctl_stop_next;
  logic [9:0]  ctl_bucket_next;
  logic        ctl_stream_next;
  logic        ctl_clear_next;
  logic        ctl_readback_next;

  logic [16:0] clocks_next;
  logic [3:0]  lane_next;
  logic [9:0]  bucket_next;
  logic [10:0] remaining_next;
  logic        record_done;
  logic        packer_begin_next;
  logic        packer_pad_next;
  logic        run_done_next;
  logic        readback_done_next;
  logic        flush_flagged_q;
  logic        stream_flushed_next;
  logic        readback_flushed_next;
  logic        run_state;
  logic        run_state_next;
  logic        readback_state_next;
  logic        readback_issue_allowed;

  assign run_state = is_run_state(state_q);

  assign readback_issue_allowed = fifo_free_words >= READBACK_RESERVE;

  always_comb begin
    state_next            = state_q;
    count_next            = count_q;
    clocks_next           = clocks_q;
    lane_next             = lane_q;
    bucket_next           = bucket_q;
    remaining_next        = remaining_q;
    record_done           = 1'b0;
    packer_begin_next     = 1'b0;
    packer_pad_next       = 1'b0;
    run_done_next         = 1'b0;
    readback_done_next    = 1'b0;
    stream_flushed_next   = 1'b0;
    readback_flushed_next = 1'b0;

    ctl_valid_next        = 1'b0;
    ctl_start_next        = 1'b0;
    ctl_start_lane_next   = 4'h0;
    ctl_end_mask_next     = 16'h0000;
    ctl_stop_next         = 1'b0;
    ctl_bucket_next       = 10'h000;
    ctl_stream_next       = 1'b0;
    ctl_clear_next        = 1'b0;
    ctl_readback_next     = 1'b0;

    case (state_q)
      STATE_IDLE: begin
        if (run_start) begin
          state_next = STATE_RUN_SETUP;
          count_next = SETUP_COUNT;
        end else if (readback_start) begin
          state_next = STATE_READBACK_SETUP;
          count_next = SETUP_COUNT;
        end
      end

      // Gates come on here, ahead of the first control word, and a flush
      // still open from a reset is allowed to finish before the packer starts
      STATE_RUN_SETUP: begin
        if (abort) begin
          state_next = STATE_DRAIN;
          count_next = DRAIN_COUNT;
        end else if (count_q != 9'd0) begin
          count_next = count_q - 9'd1;
        end else if (!fifo_flush_busy) begin
          packer_begin_next = 1'b1;
          count_next        = 9'd0;
          if (clear_on_start_q) begin
            state_next = STATE_CLEAR;
          end else begin
            state_next = STATE_ARMED;
          end
        end
      end

      STATE_CLEAR: begin
        if (abort) begin
          state_next = STATE_DRAIN;
          count_next = DRAIN_COUNT;
        end else begin
          ctl_clear_next  = 1'b1;
          ctl_bucket_next = {count_q[7:0], 2'b00};
          if (count_q == CLEAR_LAST_ROW) begin
            state_next = STATE_CLEAR_WAIT;
            count_next = CLEAR_WAIT_COUNT;
          end else begin
            count_next = count_q + 9'd1;
          end
        end
      end

      STATE_CLEAR_WAIT: begin
        if (abort) begin
          state_next = STATE_DRAIN;
          count_next = DRAIN_COUNT;
        end else if (count_q == 9'd0) begin
          state_next = STATE_ARMED;
        end else begin
          count_next = count_q - 9'd1;
        end
      end

      // The packer clears its stop flag on the begin pulse, one clock after
      // the run is armed, so the flag is not read while that pulse is high.
      // A stop left from the last run dropped the first armed clock's pairs.
      STATE_ARMED: begin
        ctl_stream_next = stream_run_q & (packer_begin | !packer_stream_stopped);
        if (abort) begin
          state_next = STATE_DRAIN;
          count_next = DRAIN_COUNT;
        end else if (start) begin
          ctl_valid_next      = 1'b1;
          ctl_start_next      = 1'b1;
          ctl_start_lane_next = trigger_lane_q;
          ctl_end_mask_next   = start_mask;
          ctl_stop_next       = start_stop;
          clocks_next         = start_clocks;
          lane_next           = start_sum[3:0];
          bucket_next         = 10'(start_count);
          remaining_next      = record_length_q - 11'(start_count);
          record_done         = start_stop;
          if (!start_stop) begin
            state_next = STATE_RECORD;
          end
        end
      end

      // An abort closes the record with no end, so the open interval is lost
      STATE_RECORD: begin
        ctl_stream_next = stream_run_q & (packer_begin | !packer_stream_stopped);
        ctl_bucket_next = bucket_q;
        if (abort) begin
          ctl_stop_next = 1'b1;
          state_next    = STATE_DRAIN;
          count_next    = DRAIN_COUNT;
        end else if (valid_clock) begin
          ctl_valid_next = 1'b1;
          if (clocks_zero) begin
            ctl_end_mask_next = normal_mask;
            ctl_stop_next     = normal_stop;
            clocks_next       = normal_clocks;
            lane_next         = normal_sum[3:0];
            bucket_next       = bucket_q + 10'(normal_count);
            remaining_next    = remaining_q - 11'(normal_count);
            record_done       = normal_stop;
          end else begin
            clocks_next = clocks_q - 17'd1;
          end
        end
      end

      STATE_HOLDOFF: begin
        if (abort) begin
          state_next = STATE_DRAIN;
          count_next = DRAIN_COUNT;
        end else if (count_q == 9'd0) begin
          state_next = STATE_ARMED;
        end else begin
          count_next = count_q - 9'd1;
        end
      end

      STATE_DRAIN: begin
        count_next      = count_q - 9'd1;
        packer_pad_next = count_q == PAD_COUNT;
        if (count_q == 9'd0) begin
          state_next    = STATE_IDLE;
          run_done_next = 1'b1;
        end
      end

      STATE_READBACK_SETUP: begin
        if (abort) begin
          state_next = STATE_READBACK_DRAIN;
          count_next = DRAIN_COUNT;
        end else if (count_q != 9'd0) begin
          count_next = count_q - 9'd1;
        end else if (!fifo_flush_busy) begin
          packer_begin_next = 1'b1;
          state_next        = STATE_READBACK;
          bucket_next       = 10'h000;
        end
      end

      // Paced by free FIFO space, and ended at once by a flush
      STATE_READBACK: begin
        if (abort || fifo_flush_busy) begin
          state_next = STATE_READBACK_DRAIN;
          count_next = DRAIN_COUNT;
        end else if (readback_issue_allowed) begin
          ctl_readback_next = 1'b1;
          ctl_bucket_next   = bucket_q;
          bucket_next       = bucket_q + 10'd1;
          if (bucket_q == last_bucket_q) begin
            state_next = STATE_READBACK_DRAIN;
            count_next = DRAIN_COUNT;
          end
        end
      end

      STATE_READBACK_DRAIN: begin
        count_next      = count_q - 9'd1;
        packer_pad_next = count_q == PAD_COUNT;
        if (count_q == 9'd0) begin
          state_next         = STATE_IDLE;
          readback_done_next = 1'b1;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // The last record skips the hold-off and goes straight to the drain
    if (record_done) begin
      if (records_left_q == 16'd1) begin
        state_next = STATE_DRAIN;
        count_next = DRAIN_COUNT;
      end else begin
        state_next = STATE_HOLDOFF;
        count_next = HOLDOFF_COUNT;
      end
    end

    // A flush is reported once per run or read-back
    if (fifo_flush_busy && !flush_flagged_q) begin
      stream_flushed_next   = stream_run_q & is_packing_state(state_q) & is_run_state(state_q);
      readback_flushed_next = is_packing_state(state_q) & is_readback_state(state_q);
    end
  end

  assign run_state_next      = is_run_state(state_next);
  assign readback_state_next = is_readback_state(state_next);

  // ---------------------------------------------------------------------------
  // State and control word registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      state_q         <= STATE_IDLE;
      count_q         <= '0;
      clocks_q        <= '0;
      lane_q          <= '0;
      bucket_q        <= '0;
      remaining_q     <= '0;
      records_left_q  <= '0;
      flush_flagged_q <= 1'b0;
      ctl_valid       <= 1'b0;
      ctl_start       <= 1'b0;
      ctl_start_lane  <= '0;
      ctl_end_mask    <= '0;
      ctl_stop        <= 1'b0;
      ctl_bucket      <= '0;
      ctl_stream      <= 1'b0;
      ctl_clear       <= 1'b0;
      ctl_readback    <= 1'b0;
      packer_begin    <= 1'b0;
      packer_pad      <= 1'b0;
      packer_active   <= 1'b0;
    end else begin
      state_q        <= state_next;
      count_q        <= count_next;
      clocks_q       <= clocks_next;
      lane_q         <= lane_next;
      bucket_q       <= bucket_next;
      remaining_q    <= remaining_next;
      ctl_valid      <= ctl_valid_next;
      ctl_start      <= ctl_start_next;
      ctl_start_lane <= ctl_start_lane_next;
      ctl_end_mask   <= ctl_end_mask_next;
      ctl_stop       <= ctl_stop_next;
      ctl_bucket     <= ctl_bucket_next;
      ctl_stream     <= ctl_stream_next;
      ctl_clear      <= ctl_clear_next;
      ctl_readback   <= ctl_readback_next;
      packer_begin   <= packer_begin_next;
      packer_pad     <= packer_pad_next;
      packer_active  <= is_packing_state(state_next);
      if (starting) begin
        records_left_q  <= config_record_count;
        flush_flagged_q <= 1'b0;
      end else begin
        if (record_done) begin
          records_left_q <= records_left_q - 16'd1;
        end
        if (stream_flushed_next || readback_flushed_next) begin
          flush_flagged_q <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Regional gate enables
  // ---------------------------------------------------------------------------

  // Reset to on, so that every region sees the edges its clears need
  logic [3:0] channel_gate_q;
  logic       packer_gate_q;
  logic [3:0] channel_enable_next;

  assign channel_enable_next = starting ? config_channel_enable : channel_enable_q;

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      channel_gate_q <= 4'hF;
      packer_gate_q  <= 1'b1;
    end else begin
      channel_gate_q <= channel_enable_next & {4{state_next != STATE_IDLE}};
      packer_gate_q  <= (state_next != STATE_IDLE) | fifo_flush_busy;
    end
  end

  assign channel_gate_enable = channel_gate_q;
  assign packer_gate_enable  = packer_gate_q;

  // ---------------------------------------------------------------------------
  // Status, counts and events for the register file
  // ---------------------------------------------------------------------------

  // These flops are read from clk_cfg, so they are cleared on the clock edge.
  // Events are stretched to two clk_smp cycles and caught once by clk_cfg.
  // An ignored start needs no stretch, because a command's start edge always
  // falls on the mid-cycle clk_smp edge, one clk_smp cycle before clk_cfg
  // samples it.

  logic       status_run_active_q;
  logic       status_readback_active_q;
  logic       status_armed_q;
  logic       packer_clear_count_q;
  logic [5:0] event_first_q;
  logic [5:0] event_q;
  logic [5:0] event_next;
  logic       command_ignored_q;
  logic       command_ready_q;

  assign event_next = {readback_flushed_next,
                       run_state & mismatch,
                       stream_flushed_next,
                       packer_overflow,
                       readback_done_next,
                       run_done_next};

  always_ff @(posedge clk_smp) begin
    if (!smp_reset_n) begin
      status_run_active_q      <= 1'b0;
      status_readback_active_q <= 1'b0;
      status_armed_q           <= 1'b0;
      records_done_q           <= '0;
      packer_clear_count_q     <= 1'b0;
      event_first_q            <= '0;
      event_q                  <= '0;
      command_ignored_q        <= 1'b0;
      command_ready_q          <= 1'b0;
    end else begin
      status_run_active_q      <= run_state_next;
      status_readback_active_q <= readback_state_next;
      status_armed_q           <= state_next == STATE_ARMED;
      packer_clear_count_q     <= starting & run_start;
      event_first_q            <= event_next;
      event_q                  <= event_next | event_first_q;
      command_ignored_q        <= !starting & (run_start | readback_start);
      command_ready_q          <= 1'b1;
      if (starting && run_start) begin
        records_done_q <= '0;
      end else if (record_done) begin
        records_done_q <= records_done_q + 16'd1;
      end
    end
  end

  assign status_run_active      = status_run_active_q;
  assign status_readback_active = status_readback_active_q;
  assign status_armed           = status_armed_q;
  assign records_done           = records_done_q;
  assign packer_clear_count     = packer_clear_count_q;
  assign event_run_done         = event_q[0];
  assign event_readback_done    = event_q[1];
  assign event_error            = {command_ignored_q, event_q[5:2]};
  // High from the first clk_smp edge after the reset's release, when the
  // command edges and the state are out of reset; the register file holds a
  // CONTROL write until then.
  assign command_ready          = command_ready_q;

endmodule
