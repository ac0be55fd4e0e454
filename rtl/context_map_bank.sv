// -----------------------------------------------------------------------------
// context_map_bank.sv : literal and distance context maps
// -----------------------------------------------------------------------------
module context_map_bank (
  input  logic       clk,
  input  logic       literal_clk,

  // Shift in at the top
  input  logic       distance_shift,
  input  logic [2:0] shift_value,
  output logic [2:0] literal_bottom,
  output logic [1:0] distance_bottom,

  // Lookup
  input  logic [1:0] literal_row,
  input  logic [5:0] literal_context,
  output logic [2:0] literal_tree,
  input  logic [1:0] distance_row,
  input  logic [1:0] distance_context,
  output logic [1:0] distance_tree
);

  // Both maps are shift registers written from the top, so a map of N entries
  // ends in the top N places and the reader offsets its block type. The
  // literal map shifts on every edge of its own gated clock, which runs only
  // while the builder writes it, so its flip-flops need no hold multiplexer.
  // Neither map is reset. The decoder reads a map only when the meta-block
  // wrote it, and forces tree 0 otherwise.
  logic [767:0] literal_map;
  logic [31:0]  distance_map;

  always_ff @(posedge literal_clk) begin
    literal_map <= {shift_value, literal_map[767:3]};
  end

  always_ff @(posedge clk) begin
    if (distance_shift) begin
      distance_map <= {shift_value[1:0], distance_map[31:2]};
    end
  end

  assign literal_bottom  = literal_map[2:0];
  assign distance_bottom = distance_map[1:0];

  // Row first, from the registered block type, then the late context
  logic [191:0] literal_row_entries;

  assign literal_row_entries = literal_map[192 * literal_row +: 192];
  assign literal_tree        = literal_row_entries[3 * literal_context +: 3];
  assign distance_tree       = distance_map[2 * {distance_row, distance_context} +: 2];

endmodule
