// -----------------------------------------------------------------------------
// end_taken_check.sv : no event ready from the end event to the cancel
// -----------------------------------------------------------------------------
module end_taken_check (
  input  logic clk,
  input  logic decoder_reset,
  input  logic decoder_cancel,
  input  logic decoder_start,
  input  logic end_taken,
  input  logic any_ready,
  input  logic decoder_idle,
  input  logic decoder_empty,
  input  logic lane_early,
  input  logic lane_late,
  input  logic end_valid,
  input  logic comparator_end,
  input  logic comparator_quiet,
  input  logic comparator_idle,
  output logic holds
);

  // From the cycle after the comparator takes the end event to the
  // decoder's next cancel or reset
  logic taken = 1'b0;

  always_ff @(posedge clk) begin
    taken <= !(decoder_reset || decoder_cancel) && (taken || end_taken);
  end

  // Strengthening invariants: the decoder holds events only after the lane
  // has started it, and the comparator reaches the end record only then.
  assign holds = (!decoder_idle || decoder_empty)
              && (!lane_early || decoder_idle)
              && (!end_valid || lane_late)
              && (!comparator_end || lane_late)
              && (!taken || (comparator_quiet && lane_late && (!comparator_idle || decoder_cancel)))
              && (!taken || (!any_ready && !decoder_start));

endmodule

// The proof script attaches the assertion to holds, because read_slang has to
// skip the RTL's own assertions, which use $stable. State codes inside the
// units are written as numbers, because a hierarchical reference reaches no
// enum constant there: decoder idle 0, comparator idle 0, end record 7 and 8,
// verdict 9.
bind verifier_lane end_taken_check u_end_taken_check (
  .clk              (clk),
  .decoder_reset    (decoder_reset),
  .decoder_cancel   (meta_block_stop),
  .decoder_start    (decoder_start),
  .end_taken        (decoded_end_valid && decoded_end_ready),
  .any_ready        (decoded_lengths_ready || decoded_literal_ready || decoded_distance_ready
                     || decoded_end_ready || decoded_fault_ready),
  .decoder_idle     (u_symbol_decoder.state == 5'd0),
  .decoder_empty    (u_symbol_decoder.event_count == 4'd0),
  .lane_early       (state == LANE_IDLE || state == LANE_BUILD),
  .lane_late        (state == LANE_DECODE || state == LANE_DRAIN),
  .end_valid        (decoded_end_valid),
  .comparator_end   (u_log_comparator.state == 4'd7 || u_log_comparator.state == 4'd8),
  .comparator_quiet (u_log_comparator.state == 4'd9 || u_log_comparator.state == 4'd0),
  .comparator_idle  (u_log_comparator.state == 4'd0),
  .holds            ()
);
