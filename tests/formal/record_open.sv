// -----------------------------------------------------------------------------
// record_open.sv: record_open_q with its set term stuck at 1
// -----------------------------------------------------------------------------

// The flag runs beside record_open_q as the mutant has it, set in every clock
// without a stop. The extremum reads the flag only through accepted, so an
// equal accepted in every reachable state leaves every port as it was.
module record_open_check (
  input logic clk_smp,
  input logic rst_smp_n,
  input logic control_valid,
  input logic control_start,
  input logic control_stop,
  input logic accepted
);

  logic stuck_open_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      stuck_open_q <= 1'b0;
    end else begin
      stuck_open_q <= !control_stop;
    end
  end

  always_comb begin
    if (rst_smp_n) begin
      accepted_unchanged : assert (accepted == (control_valid & (stuck_open_q | control_start)));
    end
  end

endmodule

bind gadwall_running_extremum record_open_check u_record_open_check (.*);
