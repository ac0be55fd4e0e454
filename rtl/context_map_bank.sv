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
  // Neither map is reset, because every entry is written before it is read.
  logic [255:0][2:0] literal_map;
  logic [15:0][1:0]  distance_map;

  always_ff @(posedge literal_clk) begin
    literal_map <= {shift_value, literal_map[255:1]};
  end

  always_ff @(posedge clk) begin
    if (distance_shift) begin
      distance_map <= {shift_value[1:0], distance_map[15:1]};
    end
  end

  assign literal_bottom  = literal_map[0];
  assign distance_bottom = distance_map[0];

  // Row first, from the registered block type, then the late context
  logic [63:0][2:0] literal_row_entries;

  assign literal_row_entries = literal_map[64 * literal_row +: 64];
  assign literal_tree        = literal_row_entries[literal_context];
  assign distance_tree       = distance_map[{distance_row, distance_context}];

endmodule
