// -----------------------------------------------------------------------------
// gadwall_running_extremum.sv: carried extremum and closed pairs of a clock
// -----------------------------------------------------------------------------

module gadwall_running_extremum #(
  parameter int CLOSES_PER_CLOCK = 4
) (
  input  logic                              clk_smp,
  input  logic                              rst_smp_n,

  input  logic                              control_valid,
  input  logic                              control_start,
  input  logic                              control_stop,
  input  logic [CLOSES_PER_CLOCK-1:0]       interval_closed,
  input  logic [CLOSES_PER_CLOCK-1:0][23:0] interval_left,
  input  logic [CLOSES_PER_CLOCK-1:0][23:0] interval_right,
  input  logic [23:0]                       tail_left,
  input  logic [23:0]                       tail_right,

  output logic [CLOSES_PER_CLOCK-1:0][23:0] pair,
  output logic [CLOSES_PER_CLOCK-1:0]       pair_valid
);

  localparam logic [23:0] EMPTY = 24'h000_FFF;

  // ---------------------------------------------------------------------------
  // Compare and select
  // ---------------------------------------------------------------------------

  // Three inputs are compared pairwise in parallel so that the carry loop
  // holds a single compare. Ties go to the carry, then to the left piece.
  function automatic logic [23:0] extremum3(
    input logic        use_carry,
    input logic [23:0] carry,
    input logic [23:0] left,
    input logic [23:0] right
  );
    logic        carry_below_left;
    logic        carry_below_right;
    logic        left_below_right;
    logic        carry_above_left;
    logic        carry_above_right;
    logic        left_above_right;
    logic [2:0]  low_pick;
    logic [2:0]  high_pick;
    logic [11:0] low;
    logic [11:0] high;

    carry_below_left  = carry[11:0] <= left[11:0];
    carry_below_right = carry[11:0] <= right[11:0];
    left_below_right  = left[11:0] <= right[11:0];
    low_pick[0]       = use_carry & carry_below_left & carry_below_right;
    low_pick[1]       = (~use_carry | ~carry_below_left) & left_below_right;
    low_pick[2]       = (~use_carry | ~carry_below_right) & ~left_below_right;
    low               = ({12{low_pick[0]}} & carry[11:0]) | ({12{low_pick[1]}} & left[11:0]) | ({12{low_pick[2]}} & right[11:0]);

    carry_above_left  = carry[23:12] >= left[23:12];
    carry_above_right = carry[23:12] >= right[23:12];
    left_above_right  = left[23:12] >= right[23:12];
    high_pick[0]      = use_carry & carry_above_left & carry_above_right;
    high_pick[1]      = (~use_carry | ~carry_above_left) & left_above_right;
    high_pick[2]      = (~use_carry | ~carry_above_right) & ~left_above_right;
    high              = ({12{high_pick[0]}} & carry[23:12]) | ({12{high_pick[1]}} & left[23:12]) | ({12{high_pick[2]}} & right[23:12]);

    return {high, low};
  endfunction

  function automatic logic [23:0] extremum2(
    input logic [23:0] left,
    input logic [23:0] right
  );
    logic [11:0] low;
    logic [11:0] high;
    low  = (left[11:0] <= right[11:0]) ? left[11:0] : right[11:0];
    high = (left[23:12] >= right[23:12]) ? left[23:12] : right[23:12];
    return {high, low};
  endfunction

  // ---------------------------------------------------------------------------
  // Record state
  // ---------------------------------------------------------------------------

  // Lanes count only inside a record. A start loads the head and the tail
  // rather than merging them, and a stop empties the carry after the last end.
  logic        record_open_q;
  logic [23:0] carry_q;
  logic        accepted;
  logic        load;
  logic [23:0] carry_d;

  assign accepted = control_valid & (record_open_q | control_start);
  assign load     = control_start | interval_closed[0];

  always_comb begin
    if (control_stop) begin
      carry_d = EMPTY;
    end else begin
      carry_d = extremum3(~load, carry_q, tail_left, tail_right);
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      record_open_q <= 1'b0;
    end else if (control_stop) begin
      record_open_q <= 1'b0;
    end else if (control_valid & control_start) begin
      record_open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      carry_q <= EMPTY;
    end else if (accepted | control_stop) begin
      carry_q <= carry_d;
    end
  end

  // ---------------------------------------------------------------------------
  // E4 pairs
  // ---------------------------------------------------------------------------

  logic [CLOSES_PER_CLOCK-1:0][23:0] pair_d;
  logic [CLOSES_PER_CLOCK-1:0]       pair_valid_d;

  always_comb begin
    pair_d[0] = extremum3(~control_start, carry_q, interval_left[0], interval_right[0]);
    for (int k = 1; k < CLOSES_PER_CLOCK; k++) begin
      pair_d[k] = extremum2(interval_left[k], interval_right[k]);
    end
    pair_valid_d = {CLOSES_PER_CLOCK{accepted}} & interval_closed;
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= pair_valid_d;
    end
  end

  for (genvar k = 0; k < CLOSES_PER_CLOCK; k++) begin : g_pair
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        pair[k] <= '0;
      end else if (pair_valid_d[k]) begin
        pair[k] <= pair_d[k];
      end
    end
  end

endmodule
