// -----------------------------------------------------------------------------
// control_quiet.sv: clocks since the sequencer's last control word
// -----------------------------------------------------------------------------

// quiet is high once QUIET_CLOCKS clk_smp edges have passed with no control
// word, stop, clear or read-back on the sequencer's outputs. channel_quiet
// proves that no channel offers a word then, and readback_begin assumes it.
module control_quiet #(
  parameter int QUIET_CLOCKS = 12
) (
  input  logic clk_smp,
  input  logic smp_reset_n,
  input  logic ctl_valid,
  input  logic ctl_stop,
  input  logic ctl_clear,
  input  logic ctl_readback,
  output logic quiet
);

  logic [4:0] since_q;

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      since_q <= 5'(QUIET_CLOCKS);
    end else if (ctl_valid | ctl_stop | ctl_clear | ctl_readback) begin
      since_q <= '0;
    end else if (since_q != 5'(QUIET_CLOCKS)) begin
      since_q <= since_q + 5'd1;
    end
  end

  assign quiet = since_q == 5'(QUIET_CLOCKS);

endmodule
