// -----------------------------------------------------------------------------
// gadwall_sram_2p256x32.sv: two-port 256x32 kit SRAM, read A, write B
// -----------------------------------------------------------------------------

module gadwall_sram_2p256x32 (
  input  logic        a_clk,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  output logic [31:0] a_data,

  input  logic        b_clk,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_data
);

  // Port B output is never read
  // verilator lint_off PINCONNECTEMPTY
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (a_data),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (b_clk),
    .B_MEN       (b_write),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );
  // verilator lint_on PINCONNECTEMPTY

`ifndef SYNTHESIS
  // The macro's inputs have setup and hold times against its clock, so each
  // input of a port may change only in the time step of a rising edge of
  // that port's clock, and never because a reset is asserted between edges.
  // Armed at each port's first rising edge, after the power-up values.
  realtime a_edge_time = 0.0;
  realtime b_edge_time = 0.0;
  bit      a_armed = 1'b0;
  bit      b_armed = 1'b0;

  always @(posedge a_clk) begin
    a_edge_time = $realtime;
    a_armed = 1'b1;
  end

  always @(posedge b_clk) begin
    b_edge_time = $realtime;
    b_armed = 1'b1;
  end

  always @(a_read or a_address) begin
    if (a_armed && $realtime != a_edge_time) begin
      $error("%m: a port A input changed between rising edges of a_clk");
    end
  end

  always @(b_write or b_address or b_data) begin
    if (b_armed && $realtime != b_edge_time) begin
      $error("%m: a port B input changed between rising edges of b_clk");
    end
  end
`endif

endmodule
