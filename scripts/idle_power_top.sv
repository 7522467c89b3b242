// -----------------------------------------------------------------------------
// idle_power_top.sv: bench wrapper that reports the FIGURE markers
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_power_top;

  localparam int OP_FIGURE = 16;

  import "DPI-C" function void idle_power_marker(input int id);

  gadwall_tb bench ();

  // Script lines that do not wait run in one time step, and this block sees
  // only the last of them. Every line after the previous wake-up therefore
  // started now, and each marker among them is reported with this time.
  int last_step = 0;

  always @(bench.step_index) begin
    for (int line = last_step + 1; line <= bench.step_index; line++) begin
      if (bench.script[line][31:0] == OP_FIGURE) idle_power_marker(int'(bench.script[line][63:32]));
    end
    last_step = bench.step_index;
  end

endmodule
