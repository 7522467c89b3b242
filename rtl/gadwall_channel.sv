// -----------------------------------------------------------------------------
// gadwall_channel.sv: channel partition of the peak-detect decimator
// -----------------------------------------------------------------------------

module gadwall_channel #(
  parameter int CLOSES_PER_CLOCK = 4
) (
  input  logic         clk_smp,
  input  logic         rst_smp_n,

  input  logic [191:0] smp_data,
  input  logic         smp_valid,

  input  logic         ctl_valid,
  input  logic         ctl_start,
  input  logic [3:0]   ctl_start_lane,
  input  logic [15:0]  ctl_end_mask,
  input  logic         ctl_stop,
  input  logic [9:0]   ctl_bucket,
  input  logic         ctl_stream,
  input  logic         ctl_clear,
  input  logic         ctl_readback,

  output logic         out_valid,
  output logic         out_kind,
  output logic [31:0]  out_data,

  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // E2 control registers
  // ---------------------------------------------------------------------------

  logic        valid_e2;
  logic        start_e2;
  logic [3:0]  start_lane_e2;
  logic [15:0] end_mask_e2;
  logic        stop_e2;
  logic [9:0]  bucket_e2;
  logic        stream_e2;
  logic        clear_e2;
  logic        readback_e2;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      valid_e2      <= 1'b0;
      start_e2      <= 1'b0;
      start_lane_e2 <= '0;
      end_mask_e2   <= '0;
      stop_e2       <= 1'b0;
      bucket_e2     <= '0;
      stream_e2     <= 1'b0;
      clear_e2      <= 1'b0;
      readback_e2   <= 1'b0;
    end else begin
      valid_e2      <= ctl_valid;
      start_e2      <= ctl_start;
      start_lane_e2 <= ctl_start_lane;
      end_mask_e2   <= ctl_end_mask;
      stop_e2       <= ctl_stop;
      bucket_e2     <= ctl_bucket;
      stream_e2     <= ctl_stream;
      clear_e2      <= ctl_clear;
      readback_e2   <= ctl_readback;
    end
  end

  // ---------------------------------------------------------------------------
  // E0 to E3 network
  // ---------------------------------------------------------------------------

  logic [CLOSES_PER_CLOCK-1:0][23:0] interval_left;
  logic [CLOSES_PER_CLOCK-1:0][23:0] interval_right;
  logic [CLOSES_PER_CLOCK-1:0]       interval_closed;
  logic [23:0]                       tail_left;
  logic [23:0]                       tail_right;

  gadwall_minmax_network #(
    .CLOSES_PER_CLOCK (CLOSES_PER_CLOCK)
  ) u_network (
    .clk_smp            (clk_smp),
    .rst_smp_n          (rst_smp_n),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .control_valid      (valid_e2),
    .control_start      (start_e2),
    .control_start_lane (start_lane_e2),
    .control_end_mask   (end_mask_e2),
    .interval_left      (interval_left),
    .interval_right     (interval_right),
    .interval_closed    (interval_closed),
    .tail_left          (tail_left),
    .tail_right         (tail_right)
  );

  // ---------------------------------------------------------------------------
  // E3 and E4 control pipeline
  // ---------------------------------------------------------------------------

  logic       valid_e3;
  logic       start_e3;
  logic       stop_e3;
  logic       stream_e3;
  logic       clear_e3;
  logic       readback_e3;
  logic [9:0] bucket_e3;

  logic       stream_e4;
  logic       clear_e4;
  logic       readback_e4;
  logic [9:0] bucket_e4;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      valid_e3    <= 1'b0;
      start_e3    <= 1'b0;
      stop_e3     <= 1'b0;
      stream_e3   <= 1'b0;
      clear_e3    <= 1'b0;
      readback_e3 <= 1'b0;
      stream_e4   <= 1'b0;
      clear_e4    <= 1'b0;
      readback_e4 <= 1'b0;
    end else begin
      valid_e3    <= valid_e2;
      start_e3    <= start_e2 & valid_e2;
      stop_e3     <= stop_e2;
      stream_e3   <= stream_e2 & valid_e2;
      clear_e3    <= clear_e2;
      readback_e3 <= readback_e2;
      stream_e4   <= stream_e3;
      clear_e4    <= clear_e3;
      readback_e4 <= readback_e3;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      bucket_e3 <= '0;
    end else if (valid_e2 | clear_e2 | readback_e2) begin
      bucket_e3 <= bucket_e2;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      bucket_e4 <= '0;
    end else if (valid_e3 | clear_e3 | readback_e3) begin
      bucket_e4 <= bucket_e3;
    end
  end

  // ---------------------------------------------------------------------------
  // E4 running extremum
  // ---------------------------------------------------------------------------

  logic [CLOSES_PER_CLOCK-1:0][23:0] pair_e4;
  logic [CLOSES_PER_CLOCK-1:0]       pair_valid_e4;

  gadwall_running_extremum #(
    .CLOSES_PER_CLOCK (CLOSES_PER_CLOCK)
  ) u_extremum (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .control_valid   (valid_e3),
    .control_start   (start_e3),
    .control_stop    (stop_e3),
    .interval_closed (interval_closed),
    .interval_left   (interval_left),
    .interval_right  (interval_right),
    .tail_left       (tail_left),
    .tail_right      (tail_right),
    .pair            (pair_e4),
    .pair_valid      (pair_valid_e4)
  );

  // ---------------------------------------------------------------------------
  // E5 pairs with their bucket
  // ---------------------------------------------------------------------------

  logic [CLOSES_PER_CLOCK-1:0][23:0] pair_e5;
  logic [CLOSES_PER_CLOCK-1:0]       pair_valid_e5;
  logic [9:0]                        bucket_e5;
  logic                              clear_e5;
  logic                              readback_e5;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pair_valid_e5 <= '0;
      clear_e5      <= 1'b0;
      readback_e5   <= 1'b0;
    end else begin
      pair_valid_e5 <= pair_valid_e4;
      clear_e5      <= clear_e4;
      readback_e5   <= readback_e4;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      bucket_e5 <= '0;
    end else if (pair_valid_e4[0] | clear_e4 | readback_e4) begin
      bucket_e5 <= bucket_e4;
    end
  end

  for (genvar k = 0; k < CLOSES_PER_CLOCK; k++) begin : g_pair
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        pair_e5[k] <= '0;
      end else if (pair_valid_e4[k]) begin
        pair_e5[k] <= pair_e4[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E6 rotator and E7 to E10 envelope
  // ---------------------------------------------------------------------------

  logic [3:0]       bank_access;
  logic [3:0]       bank_fold;
  logic [3:0]       bank_read;
  logic [3:0]       bank_clear;
  logic [3:0][7:0]  bank_row;
  logic [3:0][23:0] bank_pair;
  logic             readback_valid;
  logic [31:0]      readback_word;

  gadwall_bank_rotator #(
    .CLOSES_PER_CLOCK (CLOSES_PER_CLOCK)
  ) u_rotator (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .pair        (pair_e5),
    .pair_valid  (pair_valid_e5),
    .bucket      (bucket_e5),
    .clear       (clear_e5),
    .readback    (readback_e5),
    .bank_access (bank_access),
    .bank_fold   (bank_fold),
    .bank_read   (bank_read),
    .bank_clear  (bank_clear),
    .bank_row    (bank_row),
    .bank_pair   (bank_pair)
  );

  gadwall_envelope_merge u_merge (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .bank_access    (bank_access),
    .bank_fold      (bank_fold),
    .bank_read      (bank_read),
    .bank_clear     (bank_clear),
    .bank_row       (bank_row),
    .bank_pair      (bank_pair),
    .readback_valid (readback_valid),
    .readback_word  (readback_word)
  );

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------

  // Stream pairs leave at E5 and read-back words at E9. The two never meet,
  // because a read-back never overlaps a run.
  logic        stream_pair;
  logic        output_load;

  assign stream_pair = stream_e4 & pair_valid_e4[0];
  assign output_load = stream_pair | readback_valid;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_load;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      out_kind <= 1'b0;
      out_data <= '0;
    end else if (output_load) begin
      out_kind <= readback_valid;
      out_data <= readback_valid ? readback_word : {8'h00, pair_e4[0]};
    end
  end

  assign scan_out = '0;

endmodule
