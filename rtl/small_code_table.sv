// -----------------------------------------------------------------------------
// small_code_table.sv : block-switch and context-map codes in registers
// -----------------------------------------------------------------------------
module small_code_table (
  input  logic            clk,
  input  logic            reset,

  // Load in canonical order
  input  logic            load_start,
  input  logic [2:0]      load_slot,
  input  logic [14:0][4:0] load_counts,
  input  logic            load_single,
  input  logic            load_symbol_valid,
  input  logic [4:0]      load_symbol,

  // Serial decode
  input  logic            decode_start,
  input  logic [2:0]      decode_slot,
  input  logic [14:0]     decode_bits,
  output logic            decode_busy,
  output logic            decode_done,
  output logic [4:0]      decode_symbol,
  output logic [3:0]      decode_length
);

  // Slots 0 to 2 hold the block-type codes, 3 to 5 the block-count codes and
  // 6 the code of the context map being read.
  localparam int TYPE_SLOTS  = 3;
  localparam int WIDE_SLOTS  = 4;
  localparam int TYPE_SYMBOLS = 6;
  localparam int WIDE_SYMBOLS = 26;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [2:0] type_counts  [TYPE_SLOTS][5];
  logic [2:0] type_symbols [TYPE_SLOTS][TYPE_SYMBOLS];
  logic [4:0] wide_counts  [WIDE_SLOTS][15];
  logic [4:0] wide_symbols [WIDE_SLOTS][WIDE_SYMBOLS];
  logic [6:0] single;
  logic [4:0] load_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_index <= 5'd0;
      single     <= 7'd0;
    end else if (load_start) begin
      load_index          <= 5'd0;
      single[load_slot]   <= load_single;
    end else if (load_symbol_valid) begin
      load_index <= load_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start && load_slot < 3'(TYPE_SLOTS)) begin
      for (int length = 0; length < 5; length++) begin
        type_counts[load_slot[1:0]][length] <= 3'(load_counts[length]);
      end
    end
    if (load_symbol_valid && load_slot < 3'(TYPE_SLOTS) && load_index < 5'(TYPE_SYMBOLS)) begin
      type_symbols[load_slot[1:0]][load_index[2:0]] <= load_symbol[2:0];
    end
  end

  logic [1:0] load_wide_slot;

  assign load_wide_slot = 2'(load_slot - 3'(TYPE_SLOTS));

  always_ff @(posedge clk) begin
    if (load_start && load_slot >= 3'(TYPE_SLOTS)) begin
      for (int length = 0; length < 15; length++) begin
        wide_counts[load_wide_slot][length] <= load_counts[length];
      end
    end
    if (load_symbol_valid && load_slot >= 3'(TYPE_SLOTS) && load_index < 5'(WIDE_SYMBOLS)) begin
      wide_symbols[load_wide_slot][load_index] <= load_symbol;
    end
  end

  // ---------------------------------------------------------------------------
  // Serial canonical decode, one code length per cycle
  // ---------------------------------------------------------------------------
  // The count of the next length is fetched a cycle ahead, and the symbol is
  // selected by registered one-hot slot and position, so each cycle holds one
  // add and one compare, and the symbol is an AND-OR of registers.
  logic [2:0]  slot;
  logic [3:0]  length;
  logic [14:0] code;
  logic [15:0] first;
  logic [4:0]  index;
  logic [4:0]  count;
  logic [4:0]  position;
  logic [6:0]  slot_select;
  logic [WIDE_SYMBOLS-1:0] position_select;
  logic [15:0] limit;
  logic        hit;
  logic [4:0]  next_count;

  function automatic logic [4:0] stored_count(input logic [2:0] select, input logic [3:0] code_length);
    if (code_length == 4'd0 || code_length == 4'd15 && select < 3'(TYPE_SLOTS)) begin
      return 5'd0;
    end else if (select < 3'(TYPE_SLOTS)) begin
      return (code_length <= 4'd5) ? {2'b00, type_counts[select[1:0]][3'(code_length - 4'd1)]} : 5'd0;
    end
    return wide_counts[2'(select - 3'(TYPE_SLOTS))][code_length - 4'd1];
  endfunction

  assign limit      = first + {11'd0, count};
  assign hit        = {1'b0, code} < limit;
  assign next_count = stored_count(slot, length + 4'd1);

  assign position = index + 5'(code - first[14:0]);

  always_comb begin
    decode_symbol = 5'd0;
    for (int entry = 0; entry < TYPE_SYMBOLS; entry++) begin
      for (int select = 0; select < TYPE_SLOTS; select++) begin
        decode_symbol = decode_symbol
                      | ({5{slot_select[select] && position_select[entry]}} & {2'b00, type_symbols[select][entry]});
      end
    end
    for (int entry = 0; entry < WIDE_SYMBOLS; entry++) begin
      for (int select = 0; select < WIDE_SLOTS; select++) begin
        decode_symbol = decode_symbol
                      | ({5{slot_select[TYPE_SLOTS + select] && position_select[entry]}}
                         & wide_symbols[select][entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_busy <= 1'b0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= 1'b0;
      if (decode_start) begin
        slot            <= decode_slot;
        length          <= 4'd1;
        code            <= {14'd0, decode_bits[0]};
        first           <= 16'd0;
        index           <= 5'd0;
        count           <= stored_count(decode_slot, 4'd1);
        slot_select     <= 7'd1 << decode_slot;
        position_select <= WIDE_SYMBOLS'(1);
        if (single[decode_slot]) begin
          decode_done   <= 1'b1;
          decode_length <= 4'd0;
        end else begin
          decode_busy <= 1'b1;
        end
      end else if (decode_busy) begin
        if (hit) begin
          decode_busy     <= 1'b0;
          decode_done     <= 1'b1;
          decode_length   <= length;
          position_select <= WIDE_SYMBOLS'(1) << position;
        end else begin
          length <= length + 4'd1;
          code   <= {code[13:0], (length < 4'd15) ? decode_bits[length] : 1'b0};
          first  <= {limit[14:0], 1'b0};
          index  <= index + count;
          count  <= next_count;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
  // Checks are judged only once the reset has been seen, because the
  // registers start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(decode_start && decode_busy));
      assert (!(decode_busy && length == 4'd0));
    end
  end

endmodule
