// -----------------------------------------------------------------------------
// command_write_check.sv : no builder table write in the decode phase
// -----------------------------------------------------------------------------
module command_write_check (
  input  logic decode_phase,
  input  logic builder_command_write,
  output logic holds
);

  assign holds = !(decode_phase && builder_command_write);

endmodule

// The proof script attaches the assertion to holds, because read_slang has to
// skip the RTL's own assertions, which use $stable.
bind verifier_lane command_write_check u_command_write_check (
  .decode_phase          (decode_phase),
  .builder_command_write (builder_command_write),
  .holds                 ()
);
