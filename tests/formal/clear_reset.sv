// -----------------------------------------------------------------------------
// clear_reset.sv: clear_e8 of the envelope merge without its reset
// -----------------------------------------------------------------------------

// The flags run beside clear_e8 as the mutant has them, with no reset. Out of
// reset the two must agree. During reset clear_e8 reaches only write_e9, row_e9
// and word_e9, which are held in reset themselves.
module clear_reset_check (
  input logic       clk_smp,
  input logic       rst_smp_n,
  input logic [3:0] clear_e7,
  input logic [3:0] clear_e8
);

  logic [3:0] kept_clear_e8;

  always_ff @(posedge clk_smp) kept_clear_e8 <= clear_e7;

  always_comb begin
    if (rst_smp_n) begin
      clear_unchanged : assert (kept_clear_e8 == clear_e8);
    end
  end

endmodule

bind gadwall_envelope_merge clear_reset_check u_clear_reset_check (.*);
