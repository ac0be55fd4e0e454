// -----------------------------------------------------------------------------
// end_ready_state.sv : decoder states named for the end-ready proof
// -----------------------------------------------------------------------------
module end_ready_state (
  input  logic at_end_in,
  input  logic at_done_in,
  input  logic at_end_align_in,
  input  logic resolve_idle_in
);

  // Kept so that the proof script finds them by name after optimization
  (* keep *) logic at_end;
  (* keep *) logic at_done;
  (* keep *) logic at_end_align;
  (* keep *) logic resolve_idle;

  assign at_end       = at_end_in;
  assign at_done      = at_done_in;
  assign at_end_align = at_end_align_in;
  assign resolve_idle = resolve_idle_in;

endmodule

bind symbol_decoder end_ready_state u_end_ready_state (
  .at_end_in       (state == STATE_END),
  .at_done_in      (state == STATE_DONE),
  .at_end_align_in (state == STATE_END_ALIGN),
  .resolve_idle_in (resolve == DISTANCE_IDLE)
);
