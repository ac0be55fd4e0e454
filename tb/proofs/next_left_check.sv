// -----------------------------------------------------------------------------
// next_left_check.sv : no count of 512 behind a short length
// -----------------------------------------------------------------------------
module next_left_check (
  input  logic             code_simple,
  input  logic             simple_phase,
  input  logic             length_code_phase,
  input  logic             code_phase,
  input  logic             fill_scan,
  input  logic [14:0][9:0] histogram,
  input  logic [15:0]      space,
  input  logic [14:0]      present,
  input  logic [14:0]      present_select,
  input  logic [14:0]      scan_lengths,
  input  logic [14:0]      next_select,
  output logic             holds_simple,
  output logic             holds_cleared,
  output logic             holds_space,
  output logic             holds_pair_1,
  output logic             holds_pair_2,
  output logic             holds_pair_3,
  output logic             holds_pair_4,
  output logic             holds_pair_5,
  output logic             holds_pair_6,
  output logic             holds_pair_7,
  output logic             holds_pair_8,
  output logic             holds_scan,
  output logic             holds_next_left
);

  // Code space of lengths 1 to 9, in units of 2^-15
  logic [8:0][31:0] used;
  logic [8:0]       short_full;
  logic [7:0]       pair_fits;

  always_comb begin
    for (int length = 1; length <= 9; length++) begin
      used[length - 1]       = 32'(histogram[length - 1]) << (15 - length);
      short_full[length - 1] = histogram[length - 1][9];
    end
  end

  // Length 9 and any shorter length stay within the whole code space together
  // with the space left, so no length of up to 9 bits holds 512 codes beside
  // another length. Each pair is proved on its own, because one induction
  // step over all of them, or over the full sum, does not finish.
  always_comb begin
    for (int length = 1; length <= 8; length++) begin
      pair_fits[length - 1] = !(code_phase && !code_simple)
                            || used[length - 1] + used[8] + 32'(space) <= 32'h8000;
    end
  end

  // Strengthening invariants
  assign holds_simple  = !simple_phase || code_simple;
  assign holds_cleared = !(length_code_phase && !code_simple) || histogram == '0;
  assign holds_space   = !(code_phase && !code_simple) || space <= 16'h8000;
  assign holds_pair_1  = pair_fits[0];
  assign holds_pair_2  = pair_fits[1];
  assign holds_pair_3  = pair_fits[2];
  assign holds_pair_4  = pair_fits[3];
  assign holds_pair_5  = pair_fits[4];
  assign holds_pair_6  = pair_fits[5];
  assign holds_pair_7  = pair_fits[6];
  assign holds_pair_8  = pair_fits[7];
  assign holds_scan    = !(fill_scan && !code_simple) || (scan_lengths & ~(present & ~present_select)) == 15'd0;

  // Target: bit 9 of next_left is never taken from a length of 9 or less.
  assign holds_next_left = !(fill_scan && !code_simple) || (next_select[8:0] & short_full) == 9'd0;

endmodule

// The proof script attaches assertions and assumptions to the holds outputs,
// because read_slang has to skip the RTL's own assertions.
bind table_builder next_left_check u_next_left_check (
  .code_simple       (code_simple),
  .simple_phase      (state == STATE_SIMPLE_SYMBOL || state == STATE_SIMPLE_SELECT
                      || state == STATE_SIMPLE_SETUP),
  .length_code_phase (state == STATE_LENGTH_CODE || state == STATE_LENGTH_CODE_CHECK
                      || state == STATE_LENGTH_CODE_SETUP),
  .code_phase        (state == STATE_LENGTHS || state == STATE_LENGTHS_END
                      || state == STATE_FILL_SETUP || state == STATE_FILL
                      || state == STATE_FILL_END),
  .fill_scan         (state == STATE_FILL),
  .histogram         (histogram),
  .space             (space),
  .present           (present),
  .present_select    (present_select),
  .scan_lengths      (scan_lengths),
  .next_select       (next_select),
  .holds_simple      (),
  .holds_cleared     (),
  .holds_space       (),
  .holds_pair_1      (),
  .holds_pair_2      (),
  .holds_pair_3      (),
  .holds_pair_4      (),
  .holds_pair_5      (),
  .holds_pair_6      (),
  .holds_pair_7      (),
  .holds_pair_8      (),
  .holds_scan        (),
  .holds_next_left   ()
);
