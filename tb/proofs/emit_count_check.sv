// -----------------------------------------------------------------------------
// emit_count_check.sv : emitted length's count where it is read
// -----------------------------------------------------------------------------
module emit_count_check (
  input  logic [3:0] fill_length,
  input  logic [9:0] emit_left,
  output logic [9:0] emit_left_used
);

  // Masked while fill_length is 0 or 6, where the copies may differ
  assign emit_left_used = (fill_length == 4'd0 || fill_length == 4'd6) ? 10'd0 : emit_left;

endmodule

// Bound into both copies, so that equiv_make matches emit_left_used by name
// and asserts that the two agree.
bind table_builder emit_count_check u_emit_count_check (
  .fill_length    (fill_length),
  .emit_left      (emit_left),
  .emit_left_used ()
);

bind table_builder_mutant emit_count_check u_emit_count_check (
  .fill_length    (fill_length),
  .emit_left      (emit_left),
  .emit_left_used ()
);
