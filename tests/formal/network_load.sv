// -----------------------------------------------------------------------------
// network_load.sv: E2 registers with group_valid_q stuck at 1
// -----------------------------------------------------------------------------

// The E2 registers run beside the network's own as the mutant has them, loaded
// in every clock. The rest of the network is unchanged, so equal registers in
// every reachable state leave its outputs as they were.
module network_load_check (
  input logic                  clk_smp,
  input logic                  rst_smp_n,
  input logic [15:0][23:0]     group_suffix_q,
  input logic [3:0][2:0][23:0] group_prefix_q,
  input logic [3:0][23:0]      half_suffix_d,
  input logic [3:0][23:0]      half_prefix_d,
  input logic [15:0][23:0]     suffix_q,
  input logic [3:0][2:0][23:0] partial_prefix_q,
  input logic [3:0][23:0]      half_suffix_q,
  input logic [3:0][23:0]      half_prefix_q
);

  logic [15:0][23:0]     stuck_suffix_q;
  logic [3:0][2:0][23:0] stuck_prefix_q;
  logic [3:0][23:0]      stuck_half_suffix_q;
  logic [3:0][23:0]      stuck_half_prefix_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      stuck_suffix_q      <= '0;
      stuck_prefix_q      <= '0;
      stuck_half_suffix_q <= '0;
      stuck_half_prefix_q <= '0;
    end else begin
      stuck_suffix_q      <= group_suffix_q;
      stuck_prefix_q      <= group_prefix_q;
      stuck_half_suffix_q <= half_suffix_d;
      stuck_half_prefix_q <= half_prefix_d;
    end
  end

  always_comb begin
    if (rst_smp_n) begin
      e2_unchanged : assert (stuck_suffix_q == suffix_q && stuck_prefix_q == partial_prefix_q
                             && stuck_half_suffix_q == half_suffix_q && stuck_half_prefix_q == half_prefix_q);
    end
  end

endmodule

bind gadwall_minmax_network network_load_check u_network_load_check (.*);

// =============================================================================
// Network with every input free
// =============================================================================
module network_load (
  input  logic             clk_smp,
  input  logic             rst_smp_n,
  input  logic [191:0]     smp_data,
  input  logic             smp_valid,
  input  logic             control_valid,
  input  logic             control_start,
  input  logic [3:0]       control_start_lane,
  input  logic [15:0]      control_end_mask,
  output logic [3:0][23:0] interval_left,
  output logic [3:0][23:0] interval_right,
  output logic [3:0]       interval_closed,
  output logic [23:0]      tail_left,
  output logic [23:0]      tail_right
);

  gadwall_minmax_network u_network (.*);

  // reset until the first clk_smp edge
  logic first = 1'b1;

  always_ff @(posedge clk_smp) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_smp_n);
  end

endmodule
