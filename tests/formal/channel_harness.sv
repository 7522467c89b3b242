// -----------------------------------------------------------------------------
// channel_harness.sv: sequencer driving one gated channel
// -----------------------------------------------------------------------------

// Commands, configuration, trigger, valids and the FIFO and packer status are
// free in every step, and clk_smp and rst_smp_n are free waveforms.
module channel_harness #(
  parameter int CHANNEL = 1
) (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [3:0]   sample_valid,
  input  logic         trigger_valid,
  input  logic [3:0]   trigger_lane,
  input  logic         command_run_start,
  input  logic         command_abort,
  input  logic         command_readback_start,
  input  logic         config_clear_on_start,
  input  logic         config_stream_enable,
  input  logic [3:0]   config_channel_enable,
  input  logic [20:0]  config_ratio,
  input  logic [10:0]  config_record_length,
  input  logic [15:0]  config_record_count,
  input  logic         packer_stream_stopped,
  input  logic         packer_overflow,
  input  logic         fifo_flush_busy,
  input  logic [8:0]   fifo_free_words,
  input  logic [191:0] smp_data,
  output logic         out_valid,
  output logic         out_kind,
  output logic [31:0]  out_data
);

  logic        smp_reset_n;
  logic        ctl_valid;
  logic        ctl_start;
  logic [3:0]  ctl_start_lane;
  logic [15:0] ctl_end_mask;
  logic        ctl_stop;
  logic [9:0]  ctl_bucket;
  logic        ctl_stream;
  logic        ctl_clear;
  logic        ctl_readback;
  logic [3:0]  channel_gate_enable;
  logic        clk_channel;

  gadwall_reset_sync u_reset_smp (
    .clk          (clk_smp),
    .reset_n      (rst_smp_n),
    .test_mode    (1'b0),
    .reset_sync_n (smp_reset_n)
  );

  gadwall_record_sequencer u_record_sequencer (
    .clk_smp                (clk_smp),
    .smp_reset_n            (smp_reset_n),
    .sample_valid           (sample_valid),
    .trigger_valid          (trigger_valid),
    .trigger_lane           (trigger_lane),
    .command_run_start      (command_run_start),
    .command_abort          (command_abort),
    .command_readback_start (command_readback_start),
    .config_clear_on_start  (config_clear_on_start),
    .config_stream_enable   (config_stream_enable),
    .config_channel_enable  (config_channel_enable),
    .config_ratio           (config_ratio),
    .config_record_length   (config_record_length),
    .config_record_count    (config_record_count),
    .status_run_active      (),
    .status_readback_active (),
    .status_armed           (),
    .records_done           (),
    .event_run_done         (),
    .event_readback_done    (),
    .event_error            (),
    .ctl_valid              (ctl_valid),
    .ctl_start              (ctl_start),
    .ctl_start_lane         (ctl_start_lane),
    .ctl_end_mask           (ctl_end_mask),
    .ctl_stop               (ctl_stop),
    .ctl_bucket             (ctl_bucket),
    .ctl_stream             (ctl_stream),
    .ctl_clear              (ctl_clear),
    .ctl_readback           (ctl_readback),
    .packer_channel_enable  (),
    .packer_clear_count     (),
    .packer_begin           (),
    .packer_active          (),
    .packer_pad             (),
    .packer_stream_stopped  (packer_stream_stopped),
    .packer_overflow        (packer_overflow),
    .fifo_flush_busy        (fifo_flush_busy),
    .fifo_free_words        (fifo_free_words),
    .channel_gate_enable    (channel_gate_enable),
    .packer_gate_enable     ()
  );

  gadwall_clock_gate u_gate (
    .clk         (clk_smp),
    .enable      (channel_gate_enable[CHANNEL]),
    .test_enable (1'b0),
    .gated_clock (clk_channel)
  );

  gadwall_channel u_channel (
    .clk_smp        (clk_channel),
    .rst_smp_n      (smp_reset_n),
    .smp_data       (smp_data),
    .smp_valid      (sample_valid[CHANNEL]),
    .ctl_valid      (ctl_valid),
    .ctl_start      (ctl_start),
    .ctl_start_lane (ctl_start_lane),
    .ctl_end_mask   (ctl_end_mask),
    .ctl_stop       (ctl_stop),
    .ctl_bucket     (ctl_bucket),
    .ctl_stream     (ctl_stream),
    .ctl_clear      (ctl_clear),
    .ctl_readback   (ctl_readback),
    .out_valid      (out_valid),
    .out_kind       (out_kind),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       ()
  );

  // reset until the first clk_smp edge
  logic first = 1'b1;

  always_ff @(posedge clk_smp) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_smp_n);
  end

endmodule
