// -----------------------------------------------------------------------------
// gadwall_sync.sv: two-stage synchronizer
// -----------------------------------------------------------------------------

module gadwall_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] data_sync
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= data;
      stage2_q <= stage1_q;
    end
  end

  assign data_sync = stage2_q;

endmodule
