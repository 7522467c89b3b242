// -----------------------------------------------------------------------------
// gadwall_reset_sync.sv: reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module gadwall_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the port drives the domain, so a zero shifted into a stage
  // can never clear the chains behind it.
  assign reset_sync_n = test_mode ? reset_n : stage2_q;

endmodule
