// -----------------------------------------------------------------------------
// readback_begin.sv: packer idle after an extra begin in read-back setup
// -----------------------------------------------------------------------------

// Sequencer states for the checker, which cannot name the state type
module readback_begin_state (
  input logic extra_begin,
  input logic armed_or_record
);
endmodule

// Each mutant raises packer_begin_next in the read-back setup, on an abort or
// while the setup count runs. The pulse is the union of the two.
bind gadwall_record_sequencer readback_begin_state u_readback_begin_state (
  .extra_begin     (state_q == STATE_READBACK_SETUP && (abort || count_q != 9'd0)),
  .armed_or_record (state_q == STATE_ARMED || state_q == STATE_RECORD)
);

// =============================================================================
// Sequencer and packer, with every input free from reset
// =============================================================================
// A channel word is assumed only while the sequencer is not quiet, which
// channel_quiet proves for each channel.
module readback_begin (
  input  logic             clk_smp,
  input  logic             rst_smp_n,
  input  logic [3:0]       sample_valid,
  input  logic             trigger_valid,
  input  logic [3:0]       trigger_lane,
  input  logic             command_run_start,
  input  logic             command_abort,
  input  logic             command_readback_start,
  input  logic             config_clear_on_start,
  input  logic             config_stream_enable,
  input  logic [3:0]       config_channel_enable,
  input  logic [20:0]      config_ratio,
  input  logic [10:0]      config_record_length,
  input  logic [15:0]      config_record_count,
  input  logic             fifo_flush_busy,
  input  logic             fifo_room,
  input  logic [8:0]       fifo_free_words,
  input  logic [3:0]       channel_valid,
  input  logic [3:0]       channel_kind,
  input  logic [3:0][31:0] channel_data
);

  logic         smp_reset_n;
  logic         ctl_valid;
  logic         ctl_stop;
  logic         ctl_clear;
  logic         ctl_readback;
  logic [3:0]   packer_channel_enable;
  logic         packer_clear_count;
  logic         packer_begin;
  logic         packer_active;
  logic         packer_pad;
  logic         packer_stream_stopped;
  logic         packer_overflow;
  logic         packer_gate_enable;
  logic         clk_packer;
  logic         write_valid;
  logic         write_accept;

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
    .ctl_start              (),
    .ctl_start_lane         (),
    .ctl_end_mask           (),
    .ctl_stop               (ctl_stop),
    .ctl_bucket             (),
    .ctl_stream             (),
    .ctl_clear              (ctl_clear),
    .ctl_readback           (ctl_readback),
    .packer_channel_enable  (packer_channel_enable),
    .packer_clear_count     (packer_clear_count),
    .packer_begin           (packer_begin),
    .packer_active          (packer_active),
    .packer_pad             (packer_pad),
    .packer_stream_stopped  (packer_stream_stopped),
    .packer_overflow        (packer_overflow),
    .fifo_flush_busy        (fifo_flush_busy),
    .fifo_free_words        (fifo_free_words),
    .channel_gate_enable    (),
    .packer_gate_enable     (packer_gate_enable)
  );

  gadwall_clock_gate u_gate_packer (
    .clk         (clk_smp),
    .enable      (packer_gate_enable),
    .test_enable (1'b0),
    .gated_clock (clk_packer)
  );

  gadwall_packer u_packer (
    .clk_packer     (clk_packer),
    .smp_reset_n    (smp_reset_n),
    .channel_valid  (channel_valid),
    .channel_kind   (channel_kind),
    .channel_data   (channel_data),
    .channel_enable (packer_channel_enable),
    .clear_count    (packer_clear_count),
    .begin_pulse    (packer_begin),
    .active         (packer_active),
    .pad_request    (packer_pad),
    .stream_stopped (packer_stream_stopped),
    .overflow_event (packer_overflow),
    .stream_words   (),
    .write_valid    (write_valid),
    .write_data     (),
    .write_accept   (write_accept),
    .flush_busy     (fifo_flush_busy)
  );

  // as the FIFO's write side, with its full flag free
  assign write_accept = write_valid & fifo_room & !fifo_flush_busy;

  // reset until the first clk_smp edge
  logic first = 1'b1;

  always_ff @(posedge clk_smp) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_smp_n);
  end

  // ===========================================================================
  // Channel words
  // ===========================================================================
  logic quiet;

  control_quiet u_quiet (.*);

  always_comb begin
    if (quiet) assume (channel_valid == 4'h0);
  end

  // ===========================================================================
  // Window from an extra pulse to the next begin
  // ===========================================================================
  // The extra pulse is registered as the mutant's packer_begin is. The next
  // begin of the RTL clears the packer in both, which closes the window.
  logic extra_begin_q;
  logic window_q;
  logic in_window;

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      extra_begin_q <= 1'b0;
      window_q      <= 1'b0;
    end else begin
      extra_begin_q <= u_record_sequencer.u_readback_begin_state.extra_begin;
      window_q      <= in_window & !packer_begin;
    end
  end

  assign in_window = window_q | extra_begin_q;

  always_comb begin
    if (smp_reset_n) begin
      begin_clocked : assert (!packer_begin || packer_gate_enable);
      if (in_window) begin
        packer_empty   : assert (u_packer.fill_q == 4'd0 && !u_packer.chunk_valid_q && !u_packer.word_valid_q);
        armed_on_begin : assert (!u_record_sequencer.u_readback_begin_state.armed_or_record || packer_begin);
      end
    end
  end

endmodule
