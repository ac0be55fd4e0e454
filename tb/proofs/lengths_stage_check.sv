// -----------------------------------------------------------------------------
// lengths_stage_check.sv : command shift never meets the lengths stage
// -----------------------------------------------------------------------------
module lengths_stage_check (
  input  logic lengths_stage,
  input  logic shift_command,
  output logic holds
);

  assign holds = !(lengths_stage && shift_command);

endmodule

// The proof script attaches the assertion to holds, because read_slang has to
// skip the RTL's own assertions, which use $stable.
bind symbol_decoder lengths_stage_check u_lengths_stage_check (
  .lengths_stage (lengths_stage),
  .shift_command (shift_command),
  .holds         ()
);
