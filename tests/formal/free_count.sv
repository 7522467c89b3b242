// -----------------------------------------------------------------------------
// free_count.sv: read-back pacing with bit 0 of the free count inverted
// -----------------------------------------------------------------------------

// The free count reaches nothing but this compare, which run.sh checks on the
// whole top, so an unchanged compare leaves every port as it was.
module free_count_check #(
  parameter logic [8:0] RESERVE = 9'd0
) (
  input logic [8:0] fifo_free_words,
  input logic       readback_issue_allowed
);

  always_comb begin
    bit0_ignored : assert (readback_issue_allowed == ((fifo_free_words ^ 9'd1) >= RESERVE));
  end

endmodule

bind gadwall_record_sequencer free_count_check #(.RESERVE(READBACK_RESERVE)) u_free_count_check (.*);
