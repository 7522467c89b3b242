// -----------------------------------------------------------------------------
// gadwall_clock_gate.sv: regional clock gate with branch driver
// -----------------------------------------------------------------------------

module gadwall_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic gate_output;

  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable),
    .GCLK (gate_output)
  );

  // The gate cell has unit drive, so the branch hangs on this buffer
  sg13g2_buf_16 u_drive (
    .A (gate_output),
    .X (gated_clock)
  );

endmodule
