// -----------------------------------------------------------------------------
// channel_quiet.sv: no channel word long after the last control word
// -----------------------------------------------------------------------------

// The channel's gate stays on through the sequencer's drain, so its pipeline
// empties before the clock stops and out_valid stays low until the next
// control word.
module channel_quiet_check (
  input logic clk_smp,
  input logic smp_reset_n,
  input logic ctl_valid,
  input logic ctl_stop,
  input logic ctl_clear,
  input logic ctl_readback,
  input logic out_valid
);

  logic quiet;

  control_quiet u_quiet (.*);

  always_comb begin
    if (quiet) begin
      no_word_when_quiet : assert (!out_valid);
    end
  end

endmodule

bind channel_harness channel_quiet_check u_channel_quiet_check (.*);
