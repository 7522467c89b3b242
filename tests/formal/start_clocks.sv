// -----------------------------------------------------------------------------
// start_clocks.sv: bit 16 of the start clock count never set
// -----------------------------------------------------------------------------

// The ratio comes from the register file, which holds it at 2^20 or below
// (proof ratio_range). Below that bound the start quotient never reaches
// 0xFFFF, so the top bit of the start count stays low and a mutant holding it
// at 0 changes nothing.
module start_clocks_check (
  input logic        smp_reset_n,
  input logic [20:0] config_ratio,
  input logic [15:0] start_quotient_q,
  input logic [16:0] start_clocks
);

  always_comb begin
    ratio_in_range : assume (config_ratio <= 21'd1_048_576);
    if (smp_reset_n) begin
      quotient_below_top : assert (start_quotient_q != 16'hFFFF);
      top_bit_low : assert (!start_clocks[16]);
    end
  end

endmodule

bind gadwall_record_sequencer start_clocks_check u_start_clocks_check (.*);

// =============================================================================
// Sequencer with every input free, from reset
// =============================================================================
module start_clocks (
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
  input  logic        packer_stream_stopped,
  input  logic        packer_overflow,
  input  logic        fifo_flush_busy,
  input  logic [8:0]  fifo_free_words,
  output logic [15:0] ctl_end_mask,
  output logic        ctl_valid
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
    .ctl_start              (),
    .ctl_start_lane         (),
    .ctl_end_mask           (ctl_end_mask),
    .ctl_stop               (),
    .ctl_bucket             (),
    .ctl_stream             (),
    .ctl_clear              (),
    .ctl_readback           (),
    .packer_channel_enable  (),
    .packer_clear_count     (),
    .packer_begin           (),
    .packer_active          (),
    .packer_pad             (),
    .packer_stream_stopped  (packer_stream_stopped),
    .packer_overflow        (packer_overflow),
    .fifo_flush_busy        (fifo_flush_busy),
    .fifo_free_words        (fifo_free_words),
    .channel_gate_enable    (),
    .packer_gate_enable     ()
  );

  // reset until the first clock edge
  logic first = 1'b1;

  always_ff @(posedge clk_smp) first <= 1'b0;

  always_comb begin
    if (first) assume (!smp_reset_n);
  end

endmodule
