// -----------------------------------------------------------------------------
// stop_masked.sv: control word stream flag under the begin pulse
// -----------------------------------------------------------------------------

// The stop flag is a free input here, so the checks hold for either value.
// Under the begin pulse in the armed or record state the control word streams
// exactly when the run does, and in other states it never streams.
module stop_masked_check (
  input logic smp_reset_n,
  input logic armed_or_record,
  input logic packer_begin,
  input logic stream_run_q,
  input logic ctl_stream_next
);

  always_comb begin
    if (smp_reset_n) begin
      if (armed_or_record && packer_begin) begin
        stop_ignored : assert (ctl_stream_next == stream_run_q);
      end
      if (!armed_or_record) begin
        no_stream : assert (!ctl_stream_next);
      end
    end
  end

endmodule

bind gadwall_record_sequencer stop_masked_check u_stop_masked_check (
  .smp_reset_n     (smp_reset_n),
  .armed_or_record (state_q == STATE_ARMED || state_q == STATE_RECORD),
  .packer_begin    (packer_begin),
  .stream_run_q    (stream_run_q),
  .ctl_stream_next (ctl_stream_next)
);
