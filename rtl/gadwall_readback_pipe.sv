// -----------------------------------------------------------------------------
// gadwall_readback_pipe.sv: two-stage read-back bus pass-through
// -----------------------------------------------------------------------------

module gadwall_readback_pipe (
  input  logic         clk_mem,
  input  logic         mem_reset_n,
  input  logic [271:0] rb_in,
  output logic [271:0] rb_out
);

  // West stage sits at rb_in, east stage at rb_out
  logic [271:0] west_q;
  logic [271:0] east_q;

  always_ff @(posedge clk_mem or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      west_q <= '0;
      east_q <= '0;
    end else begin
      west_q <= rb_in;
      east_q <= west_q;
    end
  end

  assign rb_out = east_q;

endmodule
