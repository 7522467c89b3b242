// -----------------------------------------------------------------------------
// gadwall_minmax_network.sv: segmented min/max network over 16 lanes
// -----------------------------------------------------------------------------

module gadwall_minmax_network #(
  parameter int CLOSES_PER_CLOCK = 4
) (
  input  logic                              clk_smp,
  input  logic                              rst_smp_n,

  input  logic [191:0]                      smp_data,
  input  logic                              smp_valid,

  input  logic                              control_valid,
  input  logic                              control_start,
  input  logic [3:0]                        control_start_lane,
  input  logic [15:0]                       control_end_mask,

  output logic [CLOSES_PER_CLOCK-1:0][23:0] interval_left,
  output logic [CLOSES_PER_CLOCK-1:0][23:0] interval_right,
  output logic [CLOSES_PER_CLOCK-1:0]       interval_closed,
  output logic [23:0]                       tail_left,
  output logic [23:0]                       tail_right
);

  // Extremum pairs are {max[11:0], min[11:0]} throughout
  localparam logic [23:0] EMPTY = 24'h000_FFF;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Extremes of lanes first..last of one group of four, selected from the six
  // pairwise compares of the group (order[i][j] is value[i] <= value[j]). Ties
  // go to the lower lane for the minimum and to the higher lane for the
  // maximum, so exactly one lane wins each.
  function automatic logic [23:0] group_range(
    input logic [3:0][11:0] value,
    input logic [3:0][3:0]  order,
    input int               first,
    input int               last
  );
    logic [11:0] low;
    logic [11:0] high;
    low  = '0;
    high = '0;
    for (int i = first; i <= last; i++) begin
      logic low_wins;
      logic high_wins;
      low_wins  = 1'b1;
      high_wins = 1'b1;
      for (int j = first; j <= last; j++) begin
        if (j > i) begin
          low_wins  = low_wins & order[i][j];
          high_wins = high_wins & ~order[i][j];
        end else if (j < i) begin
          low_wins  = low_wins & ~order[j][i];
          high_wins = high_wins & order[j][i];
        end
      end
      low  = low | ({12{low_wins}} & value[i]);
      high = high | ({12{high_wins}} & value[i]);
    end
    return {high, low};
  endfunction

  function automatic logic [23:0] combine(
    input logic [23:0] first,
    input logic [23:0] second
  );
    logic [11:0] low;
    logic [11:0] high;
    low  = (first[11:0] <= second[11:0]) ? first[11:0] : second[11:0];
    high = (first[23:12] >= second[23:12]) ? first[23:12] : second[23:12];
    return {high, low};
  endfunction

  // One-hot select of lane entries, empty when nothing is selected
  function automatic logic [23:0] select_lane(
    input logic [15:0]       select,
    input logic [15:0][23:0] entry
  );
    logic [11:0] low_inverted;
    logic [11:0] high;
    low_inverted = '0;
    high         = '0;
    for (int lane = 0; lane < 16; lane++) begin
      low_inverted = low_inverted | ({12{select[lane]}} & ~entry[lane][11:0]);
      high         = high | ({12{select[lane]}} & entry[lane][23:12]);
    end
    return {high, ~low_inverted};
  endfunction

  // Choice of two entries, empty when neither is chosen
  function automatic logic [23:0] choose(
    input logic        use_first,
    input logic [23:0] first,
    input logic        use_second,
    input logic [23:0] second
  );
    logic [11:0] low_inverted;
    logic [11:0] high;
    low_inverted = ({12{use_first}} & ~first[11:0]) | ({12{use_second}} & ~second[11:0]);
    high         = ({12{use_first}} & first[23:12]) | ({12{use_second}} & second[23:12]);
    return {high, ~low_inverted};
  endfunction

  // ---------------------------------------------------------------------------
  // E0 input registers
  // ---------------------------------------------------------------------------

  logic [15:0][11:0] lane_q;
  logic              lane_valid_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      lane_q       <= '0;
      lane_valid_q <= 1'b0;
    end else begin
      lane_q       <= smp_data;
      lane_valid_q <= smp_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // E1 ranges inside each group of four lanes
  // ---------------------------------------------------------------------------

  // Suffix of a lane runs to the end of its group, prefix from the group start.
  // The prefix of the last lane equals the suffix of the first, so only three
  // prefixes per group are stored.
  logic [15:0][23:0]     group_suffix_d;
  logic [3:0][2:0][23:0] group_prefix_d;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [3:0][11:0] value;
      logic [3:0][3:0]  order;
      value = lane_q[4*group +: 4];
      order = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          order[i][j] = value[i] <= value[j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        group_suffix_d[4*group+i] = group_range(value, order, i, 3);
      end
      for (int i = 0; i < 3; i++) begin
        group_prefix_d[group][i] = group_range(value, order, 0, i);
      end
    end
  end

  logic [15:0][23:0]     group_suffix_q;
  logic [3:0][2:0][23:0] group_prefix_q;
  logic                  group_valid_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      group_suffix_q <= '0;
      group_prefix_q <= '0;
      group_valid_q  <= 1'b0;
    end else begin
      group_valid_q <= lane_valid_q;
      if (lane_valid_q) begin
        group_suffix_q <= group_suffix_d;
        group_prefix_q <= group_prefix_d;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E2 ranges across the middle of each half
  // ---------------------------------------------------------------------------

  // Lanes 0-3 to lane 7, and lane 8 to lanes 12-15
  logic [3:0][23:0] half_suffix_d;
  logic [3:0][23:0] half_prefix_d;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      half_suffix_d[i] = combine(group_suffix_q[i], group_suffix_q[4]);
      if (i < 3) begin
        half_prefix_d[i] = combine(group_suffix_q[8], group_prefix_q[3][i]);
      end else begin
        half_prefix_d[i] = combine(group_suffix_q[8], group_suffix_q[12]);
      end
    end
  end

  logic [15:0][23:0]     suffix_q;
  logic [3:0][2:0][23:0] partial_prefix_q;
  logic [3:0][23:0]      half_suffix_q;
  logic [3:0][23:0]      half_prefix_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      suffix_q         <= '0;
      partial_prefix_q <= '0;
      half_suffix_q    <= '0;
      half_prefix_q    <= '0;
    end else if (group_valid_q) begin
      suffix_q         <= group_suffix_q;
      partial_prefix_q <= group_prefix_q;
      half_suffix_q    <= half_suffix_d;
      half_prefix_q    <= half_prefix_d;
    end
  end

  logic [15:0][23:0] prefix;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 3; i++) begin
        prefix[4*group+i] = partial_prefix_q[group][i];
      end
      prefix[4*group+3] = suffix_q[4*group];
    end
  end

  // ---------------------------------------------------------------------------
  // End mask decode
  // ---------------------------------------------------------------------------

  // Ends are at least four lanes apart (the ratio is never below 4), so each
  // group of four holds at most one end and the rank of an end is the number
  // of earlier groups holding one.
  logic [3:0]                        group_has_end;
  logic [3:0][1:0]                   group_rank;
  logic [CLOSES_PER_CLOCK-1:0][15:0] end_select;
  logic [CLOSES_PER_CLOCK-1:0][15:0] begin_select;
  logic [15:0]                       first_select;
  logic [14:0]                       last_select;
  logic [15:0]                       tail_select;
  logic [2:0]                        end_count;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_has_end[group] = |control_end_mask[4*group +: 4];
    end
    group_rank[0] = 2'd0;
    group_rank[1] = {1'b0, group_has_end[0]};
    group_rank[2] = {1'b0, group_has_end[0]} + {1'b0, group_has_end[1]};
    group_rank[3] = {1'b0, group_has_end[0]} + {1'b0, group_has_end[1]} + {1'b0, group_has_end[2]};
    end_count     = {1'b0, group_rank[3]} + {2'b00, group_has_end[3]};

    for (int lane = 0; lane < 16; lane++) begin
      if (control_start) begin
        first_select[lane] = control_start_lane == lane[3:0];
      end else begin
        first_select[lane] = lane == 0;
      end
    end
    for (int lane = 0; lane < 15; lane++) begin
      last_select[lane] = control_end_mask[lane] & ~|(group_has_end >> (lane / 4 + 1));
    end

    for (int k = 0; k < CLOSES_PER_CLOCK; k++) begin
      for (int lane = 0; lane < 16; lane++) begin
        end_select[k][lane] = control_end_mask[lane] & (group_rank[lane/4] == k[1:0]);
      end
    end

    begin_select[0] = first_select;
    for (int k = 1; k < CLOSES_PER_CLOCK; k++) begin
      begin_select[k] = {end_select[k-1][14:0], 1'b0};
    end

    if (|group_has_end) begin
      tail_select = {last_select, 1'b0};
    end else begin
      tail_select = first_select;
    end
  end

  logic [3:0] group_extra_end;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_extra_end[group] = |(control_end_mask[4*group +: 4] & (control_end_mask[4*group +: 4] - 4'd1));
    end
  end

`ifndef SYNTHESIS
  // The check is armed at the first edge with rst_smp_n low: before any reset
  // the registers hold arbitrary values, as in a gate-level run from random
  // initial state, and control_valid may be high with a meaningless mask.
  bit end_spacing_armed = 1'b0;

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      end_spacing_armed <= 1'b1;
    end else if (end_spacing_armed && control_valid) begin
      end_spacing : assert ((group_extra_end == 4'd0) && (end_count <= 3'(CLOSES_PER_CLOCK)));
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Pieces of the interval at every lane
  // ---------------------------------------------------------------------------

  // An interval from lane a to lane b is the left piece at a joined to the
  // right piece at b. The left piece runs from a to the end of its group when
  // the interval reaches that end, and to lane 7 instead when a is in the first
  // group and the interval goes past lane 7. The right piece runs from the start
  // of the group of b to b when the interval covers that start, and from lane 8
  // instead when b is in the last group and the interval starts below lane 8.
  // A piece that does not apply is empty. Together the two pieces cover every
  // interval that a ratio of 4 or more can produce, and never lanes outside it.
  logic [15:0] closing;
  logic [15:0] opening;

  always_comb begin
    closing     = control_end_mask;
    closing[15] = 1'b1;
    opening[0]  = 1'b1;
    for (int lane = 1; lane < 16; lane++) begin
      opening[lane] = control_end_mask[lane-1] | (control_start & (control_start_lane == lane[3:0]));
    end
  end

  logic [15:0][23:0] left;
  logic [15:0][23:0] right;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic reach_group_end;
      logic reach_half_end;
      logic cover_group_start;
      logic cover_half_start;
      logic [23:0] half_left;
      logic [23:0] half_right;

      reach_group_end = 1'b1;
      for (int j = lane; j < 4 * (lane / 4) + 3; j++) begin
        reach_group_end = reach_group_end & ~closing[j];
      end
      reach_half_end = 1'b0;
      half_left      = EMPTY;
      if (lane < 4) begin
        reach_half_end = 1'b1;
        for (int j = lane; j < 8; j++) begin
          reach_half_end = reach_half_end & ~closing[j];
        end
        half_left = half_suffix_q[lane];
      end
      left[lane] = choose(reach_half_end, half_left, reach_group_end & ~reach_half_end, suffix_q[lane]);

      cover_group_start = 1'b1;
      for (int j = 4 * (lane / 4) + 1; j <= lane; j++) begin
        cover_group_start = cover_group_start & ~opening[j];
      end
      cover_half_start = 1'b0;
      half_right       = EMPTY;
      if (lane >= 12) begin
        cover_half_start = 1'b1;
        for (int j = 8; j <= lane; j++) begin
          cover_half_start = cover_half_start & ~opening[j];
        end
        half_right = half_prefix_q[lane-12];
      end
      right[lane] = choose(cover_half_start, half_right, cover_group_start & ~cover_half_start, prefix[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // E3 pieces of every closed interval and of the tail
  // ---------------------------------------------------------------------------

  // The two pieces are joined at E4 together with the carry, so that no
  // compare follows the decode and the selection in this cycle.

  logic [CLOSES_PER_CLOCK-1:0][23:0] interval_left_d;
  logic [CLOSES_PER_CLOCK-1:0][23:0] interval_right_d;
  logic [CLOSES_PER_CLOCK-1:0]       interval_closed_d;

  always_comb begin
    for (int k = 0; k < CLOSES_PER_CLOCK; k++) begin
      interval_left_d[k]   = select_lane(begin_select[k], left);
      interval_right_d[k]  = select_lane(end_select[k], right);
      interval_closed_d[k] = end_count > k[2:0];
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      interval_left   <= '0;
      interval_right  <= '0;
      interval_closed <= '0;
      tail_left       <= '0;
      tail_right      <= '0;
    end else if (control_valid) begin
      interval_left   <= interval_left_d;
      interval_right  <= interval_right_d;
      interval_closed <= interval_closed_d;
      tail_left       <= select_lane(tail_select, left);
      tail_right      <= control_end_mask[15] ? EMPTY : right[15];
    end
  end

endmodule
