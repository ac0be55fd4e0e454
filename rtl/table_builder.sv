// -----------------------------------------------------------------------------
// table_builder.sv : meta-block header, prefix codes, context maps, table fill
// -----------------------------------------------------------------------------
module table_builder (
  input  logic                  clk,
  input  logic                  reset,

  // Control
  input  logic                  start,
  input  logic                  stream_start,
  input  logic                  cancel,

  // Bit window
  input  logic [63:0]           window,
  input  logic [6:0]            window_count,
  input  logic [31:0]           bit_position,
  output logic [6:0]            consume,

  // First-level tables
  output logic                  literal_enable,
  output logic                  literal_write,
  output logic [7:0]            literal_address,
  output logic [127:0]          literal_write_data,
  input  logic [127:0]          literal_read_data,
  output logic                  command_enable,
  output logic                  command_write,
  output logic [7:0]            command_address,
  output logic [127:0]          command_write_data,
  input  logic [127:0]          command_read_data,

  // Code lengths and long-code list
  output logic                  aux_enable,
  output logic                  aux_write,
  output logic [7:0]            aux_address,
  output logic [63:0]           aux_write_data,
  input  logic [63:0]           aux_read_data,

  // Small codes
  output logic                  code_load_start,
  output logic [2:0]            code_load_slot,
  output logic [14:0][4:0]      code_load_counts,
  output logic                  code_load_single,
  output logic                  code_load_symbol_valid,
  output logic [4:0]            code_load_symbol,
  output logic                  code_decode_start,
  output logic [2:0]            code_decode_slot,
  output logic [14:0]           code_decode_bits,
  input  logic                  code_decode_done,
  input  logic [4:0]            code_decode_symbol,
  input  logic [3:0]            code_decode_length,

  // Reload of a spilled tree
  input  logic                  reload_start,
  input  logic [1:0]            reload_kind,
  input  logic [2:0]            reload_index,
  input  logic                  reload_upper,
  output logic                  reloaded,
  output logic                  rewind,
  output logic [31:0]           rewind_position,
  output logic                  length_rows_written,
  output logic [6:0][9:0]       long_counts,

  // Context maps
  output logic                  literal_shift,
  output logic                  distance_shift,
  output logic [2:0]            shift_value,
  input  logic [2:0]            literal_bottom,
  input  logic [1:0]            distance_bottom,

  // Results
  output logic                  busy,
  output logic                  filling,
  output logic                  done,
  output logic [1:0]            kind,
  output logic                  is_last,
  output logic [24:0]           meta_block_length,
  output logic [2:0][2:0]       block_types,
  output logic [2:0][24:0]      block_count,
  output logic [3:0][1:0]       context_modes,
  output logic                  literal_map_used,
  output logic                  distance_map_used,
  output logic [1:0]            postfix_bits,
  output logic [6:0]            direct_codes,
  output logic                  window_bits_valid,
  output logic [4:0]            window_bits,
  output logic                  fault,
  output logic [1:0]            fault_outcome,
  output logic [5:0]            fault_reason
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_COMPRESSED   = 2'd0;
  localparam logic [1:0] KIND_UNCOMPRESSED = 2'd1;
  localparam logic [1:0] KIND_METADATA     = 2'd2;
  localparam logic [1:0] KIND_EMPTY        = 2'd3;

  localparam logic [1:0] OUTCOME_NOT_VERIFIABLE = 2'd2;
  localparam logic [1:0] OUTCOME_MALFORMED      = 2'd3;
  localparam logic [5:0] REASON_LITERAL_TREES   = 6'd1;
  localparam logic [5:0] REASON_COMMAND_TREES   = 6'd2;
  localparam logic [5:0] REASON_DISTANCE_TREES  = 6'd3;
  localparam logic [5:0] REASON_BLOCK_TYPES     = 6'd4;
  localparam logic [5:0] REASON_PREFIX_CODE     = 6'd1;
  localparam logic [5:0] REASON_SIMPLE_CODE     = 6'd2;
  localparam logic [5:0] REASON_CONTEXT_MAP     = 6'd3;
  localparam logic [5:0] REASON_RESERVED        = 6'd4;
  localparam logic [5:0] REASON_PADDING         = 6'd7;

  // Code purposes
  localparam logic [1:0] PURPOSE_TYPE  = 2'd0;
  localparam logic [1:0] PURPOSE_COUNT = 2'd1;
  localparam logic [1:0] PURPOSE_MAP   = 2'd2;
  localparam logic [1:0] PURPOSE_TREE  = 2'd3;

  localparam logic [1:0] TREE_LITERAL  = 2'd0;
  localparam logic [1:0] TREE_COMMAND  = 2'd1;
  localparam logic [1:0] TREE_DISTANCE = 2'd2;

  // The long-code list starts above the 44 code-length rows.
  localparam logic [8:0] LIST_BASE = 9'd44;
  localparam logic [8:0] LIST_END  = 9'd256;

  typedef enum logic [5:0] {
    STATE_IDLE,
    STATE_WINDOW_BITS,
    STATE_HEADER_LAST,
    STATE_HEADER_LENGTH,
    STATE_META_HEADER,
    STATE_META_LENGTH,
    STATE_ALIGN,
    STATE_META_SKIP,
    STATE_BLOCK_TYPES,
    STATE_BLOCK_COUNT,
    STATE_BLOCK_COUNT_WAIT,
    STATE_BLOCK_COUNT_EXTRA,
    STATE_DISTANCE_PARAMETERS,
    STATE_CONTEXT_MODES,
    STATE_TREE_COUNT,
    STATE_MAP_RUN_MAX,
    STATE_MAP_SYMBOL,
    STATE_MAP_SYMBOL_WAIT,
    STATE_MAP_RUN_BITS,
    STATE_MAP_RUN,
    STATE_MAP_TRANSFORM,
    STATE_MAP_ROTATE,
    STATE_TREE_NEXT,
    STATE_CODE_KIND,
    STATE_SIMPLE_SYMBOL,
    STATE_SIMPLE_SELECT,
    STATE_SIMPLE_SETUP,
    STATE_LENGTH_CODE,
    STATE_LENGTH_CODE_CHECK,
    STATE_LENGTH_CODE_SETUP,
    STATE_LENGTHS,
    STATE_LENGTHS_END,
    STATE_FILL_SETUP,
    STATE_FILL,
    STATE_FILL_END,
    STATE_RELOAD_REWIND,
    STATE_RELOAD_END,
    STATE_DONE,
    STATE_FAULT
  } builder_state;

  builder_state state;

  assign busy    = state != STATE_IDLE && state != STATE_DONE && state != STATE_FAULT;
  assign filling = state == STATE_FILL_SETUP || state == STATE_FILL || state == STATE_FILL_END;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse8[bit_index] = value[7 - bit_index];
    end
  endfunction

  // The low length bits of value, in reverse order
  function automatic logic [4:0] reverse5(input logic [4:0] value, input logic [2:0] length);
    return {value[0], value[1], value[2], value[3], value[4]} >> (3'd5 - length);
  endfunction

  function automatic logic [24:0] block_count_base(input logic [4:0] symbol);
    case (symbol)
      5'd0:    return 25'd1;
      5'd1:    return 25'd5;
      5'd2:    return 25'd9;
      5'd3:    return 25'd13;
      5'd4:    return 25'd17;
      5'd5:    return 25'd25;
      5'd6:    return 25'd33;
      5'd7:    return 25'd41;
      5'd8:    return 25'd49;
      5'd9:    return 25'd65;
      5'd10:   return 25'd81;
      5'd11:   return 25'd97;
      5'd12:   return 25'd113;
      5'd13:   return 25'd145;
      5'd14:   return 25'd177;
      5'd15:   return 25'd209;
      5'd16:   return 25'd241;
      5'd17:   return 25'd305;
      5'd18:   return 25'd369;
      5'd19:   return 25'd497;
      5'd20:   return 25'd753;
      5'd21:   return 25'd1265;
      5'd22:   return 25'd2289;
      5'd23:   return 25'd4337;
      5'd24:   return 25'd8433;
      default: return 25'd16625;
    endcase
  endfunction

  function automatic logic [4:0] block_count_bits(input logic [4:0] symbol);
    case (symbol)
      5'd0, 5'd1, 5'd2, 5'd3:      return 5'd2;
      5'd4, 5'd5, 5'd6, 5'd7:      return 5'd3;
      5'd8, 5'd9, 5'd10, 5'd11:    return 5'd4;
      5'd12, 5'd13, 5'd14, 5'd15:  return 5'd5;
      5'd16, 5'd17:                return 5'd6;
      5'd18:                       return 5'd7;
      5'd19:                       return 5'd8;
      5'd20:                       return 5'd9;
      5'd21:                       return 5'd10;
      5'd22:                       return 5'd11;
      5'd23:                       return 5'd12;
      5'd24:                       return 5'd13;
      default:                     return 5'd24;
    endcase
  endfunction

  // Position in the order of the code-length code lengths
  function automatic logic [4:0] length_code_order(input logic [4:0] index);
    case (index)
      5'd0:    return 5'd1;
      5'd1:    return 5'd2;
      5'd2:    return 5'd3;
      5'd3:    return 5'd4;
      5'd4:    return 5'd0;
      5'd5:    return 5'd5;
      5'd6:    return 5'd17;
      5'd7:    return 5'd6;
      5'd8:    return 5'd16;
      default: return index - 5'd2;
    endcase
  endfunction

  // One-hot histogram entry of a code length, none for length 0
  function automatic logic [14:0] length_select(input logic [3:0] length);
    for (int entry = 0; entry < 15; entry++) begin
      length_select[entry] = length == 4'(entry + 1);
    end
  endfunction

  function automatic logic [24:0] low_mask(input logic [4:0] count);
    return ~(25'h1FFFFFF << count);
  endfunction

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  logic [6:0] take;
  logic       window_ready;

  assign window_ready = window_count >= 7'd32;

  // ---------------------------------------------------------------------------
  // Meta-block fields
  // ---------------------------------------------------------------------------
  // Only the 2-bit field of the nibble count is stored. Synthesis drops a
  // flop that is constant once written, and the RTL comparison would then find
  // the RTL's flop without a partner.
  logic [1:0]  nibble_code;
  logic [2:0]  nibble_count;
  logic [1:0]  skip_bytes;
  logic [24:0] skip_remaining;
  logic [1:0]  category;
  logic [3:0]  literal_trees;
  logic [2:0]  distance_trees;

  // Code being read. The purpose stays binary, because a one-hot recoding by
  // synthesis renames its bits and leaves them without a partner in the RTL.
  (* fsm_encoding = "none" *)
  logic [1:0]  purpose;
  logic [1:0]  tree_kind;
  logic [3:0]  tree_index;
  logic [9:0]  alphabet;
  logic [3:0]  alphabet_bits;
  logic [2:0]  small_slot;

  // Context map
  logic        map_distance;
  logic [4:0]  run_max;
  logic [8:0]  map_size;
  logic [8:0]  map_index;
  logic [8:0]  run_remaining;
  logic [8:0]  rotate_count;
  logic [7:0][2:0] move_to_front;

  // Simple codes
  logic [2:0]  simple_count;
  logic [1:0]  simple_index;
  logic [3:0][9:0] simple_symbols;
  logic        simple_select;
  logic        code_simple;
  logic [1:0]  simple_pass;

  // Code-length code
  logic [17:0][2:0] length_code_lengths;
  logic [17:0][4:0] length_code_codes;
  logic [4:0]  length_code_index;
  logic [6:0]  length_code_space;
  logic [4:0]  length_code_used;
  logic [4:0][4:0] length_code_counts;
  logic [4:0][4:0] length_code_next;
  logic [17:0] length_code_pending;
  logic        length_code_single;
  logic [4:0]  length_code_single_symbol;

  // Next symbol of the code-length code to be given its code, one-hot
  logic [17:0] setup_select;
  logic [2:0]  setup_length;
  logic [4:0]  setup_length_select;
  logic [4:0]  setup_next;

  assign setup_select = length_code_pending & ~(length_code_pending - 18'd1);

  always_comb begin
    setup_length = 3'd0;
    for (int symbol = 0; symbol < 18; symbol++) begin
      setup_length = setup_length | ({3{setup_select[symbol]}} & length_code_lengths[symbol]);
    end
    setup_next = 5'd0;
    for (int length = 0; length < 5; length++) begin
      setup_length_select[length] = setup_length == 3'(length + 1);
      setup_next = setup_next | ({5{setup_length_select[length]}} & length_code_next[length]);
    end
  end

  // Histogram of code lengths 1 to 15
  logic [14:0][9:0] histogram;

  // ---------------------------------------------------------------------------
  // Alphabet of the next code
  // ---------------------------------------------------------------------------
  logic [9:0] distance_alphabet;

  assign distance_alphabet = 10'd16 + {3'd0, direct_codes} + (10'd48 << postfix_bits);

  function automatic logic [3:0] bit_width(input logic [9:0] value);
    logic [3:0] width;
    width = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (value[bit_index]) begin
        width = 4'(bit_index + 1);
      end
    end
    return width;
  endfunction

  // Width of a simple code's symbols. It follows the alphabet by one cycle,
  // which the code kind state always takes before the symbols are read.
  always_ff @(posedge clk) begin
    alphabet_bits <= bit_width(alphabet - 10'd1);
  end

  // ---------------------------------------------------------------------------
  // Code-length code decode
  // ---------------------------------------------------------------------------
  // Stage one decodes the next code-length symbol from the window past the bits
  // of the symbol that stage two takes in the same cycle. Only stage two
  // consumes, so a symbol decoded after the last one is dropped without harm.
  logic        held_valid;
  logic [4:0]  held_symbol;
  logic [2:0]  held_extra;
  logic [3:0]  held_bits;
  logic        held_accept;
  logic [15:0] peek;
  logic [17:0] length_code_match;
  logic [4:0]  decoded_symbol;
  logic [2:0]  decoded_length;
  logic [2:0]  decoded_extra;
  logic [3:0]  decoded_bits;
  logic [2:0]  decoded_extra_count;
  logic        decoded_repeat;
  logic        decoded_zeros;

  // Stage one loads only while it is empty or stage two takes its symbol, so
  // the shift can follow the valid bit rather than the later accept.
  assign peek = 16'(window >> (held_valid ? held_bits : 4'd0));

  always_comb begin
    decoded_symbol = 5'd0;
    decoded_length = 3'd0;
    for (int symbol = 0; symbol < 18; symbol++) begin
      length_code_match[symbol] = length_code_lengths[symbol] != 3'd0
                                && ((peek[4:0] ^ length_code_codes[symbol])
                                    & ~(5'h1F << length_code_lengths[symbol])) == 5'd0;
      if (length_code_match[symbol]) begin
        decoded_symbol = decoded_symbol | 5'(symbol);
        decoded_length = decoded_length | length_code_lengths[symbol];
      end
    end
    decoded_repeat = length_code_match[16];
    decoded_zeros  = length_code_match[17];
    if (length_code_single) begin
      decoded_symbol = length_code_single_symbol;
      decoded_length = 3'd0;
      decoded_repeat = length_code_single_symbol == 5'd16;
      decoded_zeros  = length_code_single_symbol == 5'd17;
    end
    decoded_extra_count = decoded_repeat ? 3'd2 : (decoded_zeros ? 3'd3 : 3'd0);
    decoded_extra       = 3'(peek >> decoded_length) & ~(3'h7 << decoded_extra_count);
    decoded_bits        = {1'b0, decoded_length} + {1'b0, decoded_extra_count};
  end

  // ---------------------------------------------------------------------------
  // Code lengths, stage two
  // ---------------------------------------------------------------------------
  // The code space left is counted in units of 2^-15 and the symbols left
  // down from the alphabet size, so that the stop test is a comparison of
  // registers with the current step.
  logic [9:0]  symbols_left;
  logic [9:0]  write_index;
  logic [15:0] space;
  logic [3:0]  previous_length;
  logic [10:0] repeat_total;
  logic        last_repeat;
  logic        last_zeros;
  logic [9:0]  pending_run;
  logic [3:0]  pending_value;
  logic        lengths_stop;
  logic [15:0][3:0] row_lengths;

  logic        held_literal;
  logic        held_repeat;
  logic        held_zeros;
  logic [10:0] chain_total;
  logic [12:0] chain_step;
  logic [10:0] next_repeat;
  logic [9:0]  run_length;
  logic [3:0]  run_value;
  logic [15:0][3:0] row_merged;
  logic        row_complete;
  logic        row_flush;
  logic        row_flushed;
  logic        row_write;
  logic [5:0]  row_write_row;
  logic [63:0] row_write_data;

  // A repeat that continues the last one has a longer run arithmetic, so it
  // is applied in the cycle after it is taken.
  logic        chained;
  logic        chain_pending;
  logic [9:0]  chain_delta;
  logic        chain_over;
  logic [3:0]  chain_length;
  logic        apply;
  logic [9:0]  apply_delta;
  logic        apply_over;
  logic [3:0]  apply_length;
  logic [14:0] apply_select;
  logic [9:0]  apply_count;
  logic [23:0] apply_cost;
  logic        apply_fault;
  logic        apply_stop;

  assign held_literal = !held_symbol[4];
  assign held_repeat  = held_symbol[4] && !held_symbol[0];
  assign held_zeros   = held_symbol[4] && held_symbol[0];

  // A 16 continues only a 16 and a 17 only a 17, with no length between
  // them, which is exactly when RFC 7932 extends the last repeat.
  assign chained = (held_repeat && last_repeat) || (held_zeros && last_zeros);

  always_comb begin
    if (held_repeat) begin
      chain_total = 11'({repeat_total, 2'b00} + 13'(held_extra) - 13'd5);
      chain_step  = {repeat_total, 1'b0} + 13'(repeat_total) + 13'(held_extra) - 13'd5;
    end else begin
      chain_total = 11'({repeat_total[9:0], 3'b000} + 13'(held_extra) - 13'd13);
      chain_step  = {repeat_total[9:0], 3'b000} - 13'(repeat_total) + 13'(held_extra) - 13'd13;
    end
    next_repeat = chained ? chain_total : {8'd0, held_extra} + 11'd3;

    if (chain_pending) begin
      apply_delta  = chain_delta;
      apply_over   = chain_over;
      apply_length = chain_length;
    end else if (held_literal) begin
      apply_delta  = 10'd1;
      apply_over   = 1'b0;
      apply_length = held_symbol[3:0];
    end else begin
      apply_delta  = {7'd0, held_extra} + 10'd3;
      apply_over   = 1'b0;
      apply_length = held_repeat ? previous_length : 4'd0;
    end

    // A length of L takes 2^(15 - L) of the code space for each symbol. The
    // cost and the histogram entry of each kind of step are formed from its
    // own registers and selected last.
    if (chain_pending) begin
      apply_cost   = (chain_length != 4'd0) ? ({14'd0, chain_delta} << (4'd15 - chain_length)) : 24'd0;
      apply_select = length_select(chain_length);
    end else if (held_literal) begin
      apply_cost   = (held_symbol[3:0] != 4'd0) ? 24'(16'h8000 >> held_symbol[3:0]) : 24'd0;
      apply_select = length_select(held_symbol[3:0]);
    end else if (held_repeat) begin
      apply_cost   = ({21'd0, held_extra} + 24'd3) << (4'd15 - previous_length);
      apply_select = length_select(previous_length);
    end else begin
      apply_cost   = 24'd0;
      apply_select = 15'd0;
    end
    apply_count = 10'd0;
    for (int length = 1; length <= 15; length++) begin
      apply_count = apply_count | ({10{apply_select[length - 1]}} & histogram[length - 1]);
    end
    apply_fault = apply_over || apply_delta > symbols_left || apply_cost > {8'd0, space};
    apply_stop  = apply_delta == symbols_left || apply_cost == {8'd0, space};
    run_length  = apply_delta;
    run_value   = apply_length;
  end

  // Entries written into the row this cycle: the rest of a run, or the first
  // part of the run that stage two takes now.
  logic       pending_empty;
  logic [9:0] write_run;
  logic [3:0] write_value;
  logic [4:0] write_reach;
  logic [9:0] write_next;
  logic [9:0] write_rest;
  logic [4:0] write_end;

  assign pending_empty = pending_run == 10'd0;
  assign apply         = (held_accept && !chained) || chain_pending;
  assign write_run     = pending_empty ? (apply ? run_length : 10'd0) : pending_run;
  assign write_value   = pending_empty ? run_value : pending_value;

  always_comb begin
    write_reach  = {1'b0, write_index[3:0]} + write_run[4:0];
    row_complete = write_run[9:4] != 6'd0 || write_reach[4];
    write_end    = row_complete ? 5'd16 : write_reach;
    write_next   = row_complete ? {write_index[9:4] + 6'd1, 4'd0} : write_index + write_run;
    write_rest   = row_complete ? write_run + {6'd0, write_index[3:0]} - 10'd16 : 10'd0;
    for (int entry = 0; entry < 16; entry++) begin
      row_merged[entry] = (4'(entry) >= write_index[3:0] && 5'(entry) < write_end)
                        ? write_value : row_lengths[entry];
    end
    row_flush = state == STATE_LENGTHS_END && pending_empty && write_index[3:0] != 4'd0
             && !row_flushed;
  end

  assign held_accept = state == STATE_LENGTHS
                    && held_valid
                    && pending_empty
                    && !lengths_stop
                    && !chain_pending;

  // ---------------------------------------------------------------------------
  // Scanner: symbols in canonical order
  // ---------------------------------------------------------------------------
  logic        scan_active;
  logic [3:0]  scan_length;
  logic [5:0]  scan_row;
  logic [5:0]  scan_last_row;
  logic [9:0]  scan_left;
  logic        scan_read_pending;
  logic        scan_held_valid;
  logic [15:0] scan_held_mask;
  logic [5:0]  scan_held_row;
  logic [14:0] scan_lengths;

  logic        found_valid;
  logic [9:0]  found_symbol;
  logic [3:0]  found_length;
  logic        found_take;
  logic        emit_valid;
  logic [9:0]  emit_symbol;
  logic [3:0]  emit_length;
  logic        emit_ready;
  logic        emit_take;

  logic        current_valid;
  logic [15:0] current_mask;
  logic [5:0]  current_row;
  logic        current_last_row;
  logic [15:0] row_match;
  logic [15:0] lowest;
  logic [3:0]  lowest_index;
  logic        mask_any;
  logic        mask_many;
  logic [15:0] mask_after;
  logic        mask_after_empty;
  logic        left_after_zero;
  logic        emit_free;
  logic        row_done;
  logic        length_done;
  logic [14:0] next_select;
  logic [3:0]  next_length;
  logic        next_none;
  logic [9:0]  next_left;
  logic        scan_finished;
  logic        scan_read;
  logic [5:0]  scan_read_row;
  logic        fill_aux_write;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      row_match[entry] = aux_read_data[4 * entry +: 4] == scan_length;
    end
  end

  assign current_valid    = scan_read_pending || scan_held_valid;
  assign current_mask     = scan_read_pending ? row_match : (scan_held_valid ? scan_held_mask : 16'd0);
  assign current_row      = scan_read_pending ? scan_row : scan_held_row;
  assign current_last_row = scan_read_pending ? scan_row == scan_last_row : scan_held_row == scan_last_row;

  // Lowest match, and whether more than one is left, by short trees, because
  // the row arrives late from the macro.
  always_comb begin
    logic [15:0] below;
    logic [7:0]  pair_any;
    logic [7:0]  pair_many;
    logic [3:0]  quad_any;
    logic [3:0]  quad_many;
    below = 16'd0;
    for (int entry = 1; entry < 16; entry++) begin
      below[entry] = below[entry - 1] | current_mask[entry - 1];
    end
    lowest = current_mask & ~below;

    lowest_index = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      lowest_index = lowest_index | ({4{lowest[entry]}} & 4'(entry));
    end

    for (int pair = 0; pair < 8; pair++) begin
      pair_any[pair]  = current_mask[2 * pair] | current_mask[2 * pair + 1];
      pair_many[pair] = current_mask[2 * pair] & current_mask[2 * pair + 1];
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_any[quad]  = pair_any[2 * quad] | pair_any[2 * quad + 1];
      quad_many[quad] = pair_many[2 * quad] | pair_many[2 * quad + 1]
                      | (pair_any[2 * quad] & pair_any[2 * quad + 1]);
    end
    mask_any  = |quad_any;
    mask_many = |quad_many
              | (quad_any[0] & (quad_any[1] | quad_any[2] | quad_any[3]))
              | (quad_any[1] & (quad_any[2] | quad_any[3]))
              | (quad_any[2] & quad_any[3]);
  end

  // Lengths still to scan are kept above the current one, lowest first.
  always_comb begin
    next_select = scan_lengths & ~(scan_lengths - 15'd1);
    next_none   = scan_lengths == 15'd0;
    next_length = 4'd0;
    next_left   = 10'd0;
    for (int length = 1; length <= 15; length++) begin
      next_length = next_length | ({4{next_select[length - 1]}} & 4'(length));
      next_left   = next_left | ({10{next_select[length - 1]}} & histogram[length - 1]);
    end
  end

  // Simple codes are sorted in place, so position order is canonical order.
  function automatic logic [3:0] simple_length(input logic [1:0] position);
    case (simple_count)
      3'd1:    return 4'd0;
      3'd2:    return 4'd1;
      3'd3:    return (position == 2'd0) ? 4'd1 : 4'd2;
      default: begin
        if (!simple_select) begin
          return 4'd2;
        end
        return (position == 2'd0) ? 4'd1 : (position == 2'd1) ? 4'd2 : 4'd3;
      end
    endcase
  endfunction

  always_comb begin
    if (code_simple) begin
      found_valid  = scan_active && {1'b0, simple_index} < simple_count;
      found_symbol = simple_symbols[simple_index];
      found_length = simple_length(simple_index);
    end else begin
      found_valid  = scan_active && mask_any;
      found_symbol = {current_row, lowest_index};
      found_length = scan_length;
    end
  end

  // One register between the scanner and the fill
  assign emit_take        = emit_valid && emit_ready;
  assign emit_free        = !emit_valid || emit_take;
  assign found_take       = found_valid && emit_free;
  assign mask_after       = found_take ? (current_mask & ~lowest) : current_mask;
  assign mask_after_empty = found_take ? !mask_many : !mask_any;
  assign left_after_zero  = scan_left == 10'd0 || (scan_left == 10'd1 && found_take);
  assign length_done      = left_after_zero || (current_valid && current_last_row && mask_after_empty);
  assign row_done         = !current_valid || mask_after_empty || left_after_zero;

  // The scanner reads the next row unless the fill writes the list this cycle.
  assign scan_read_row = (!current_valid) ? scan_row
                       : (length_done ? 6'd0 : current_row + 6'd1);
  assign scan_read     = scan_active && !code_simple && row_done
                      && !(length_done && (!current_valid || next_none))
                      && !fill_aux_write;
  assign scan_finished = code_simple
                       ? ({1'b0, simple_index} + 3'(found_take) >= simple_count)
                       : (current_valid && length_done && next_none);

  // ---------------------------------------------------------------------------
  // Fill of the first-level tables and the long-code list
  // ---------------------------------------------------------------------------
  // A first-level entry is {0, 0, length, symbol} for a code of up to 8 bits.
  // For a prefix of longer codes it is {1, 0, length - 8, row, column} of the
  // first code's list place when all codes under the prefix share one length
  // (a pure prefix), {1, 1, longest - 8, row, 0} of the prefix's own table
  // otherwise (a mixed prefix), and {1, 1, 0, 0} in a spilled tree. A tree's
  // part of the list starts on its own row. The symbols of pure prefixes are
  // kept in canonical order, six 10-bit entries to a row. A mixed prefix has
  // a table on rows of its own, indexed by the next longest - 8 code bits,
  // four entries to a row with the symbols in bits 39:0 and their lengths in
  // bits 55:40.
  localparam logic [15:0] SPILLED_ENTRY = {1'b1, 1'b1, 3'd0, 11'd0};

  logic        fill_big;
  logic        fill_spilled;
  logic        fill_table_command;
  logic [2:0]  fill_slot;
  logic [15:0] code_position;
  logic [3:0]  fill_length;
  logic [9:0]  emit_left;
  logic [8:0]  rewrite_count;
  logic [7:0]  rewrite_code;
  logic [15:0] rewrite_entry;
  logic        rewrite_phase;
  logic        rewrite_idle;
  logic [8:0]  list_row;
  logic [2:0]  list_column;
  logic [4:0][9:0] list_buffer;
  logic [2:0][3:0] list_lengths;
  logic [8:0]  list_next;

  logic [9:0]  emit_count;
  logic        prefix_first;
  logic        prefix_pure;
  logic [15:0] long_entry;
  logic [15:0] code_step;

  // Lengths present in the histogram, lowest first
  logic [14:0] present;
  logic [14:0] present_select;
  logic [3:0]  first_length;
  logic [9:0]  first_left;
  logic        long_present;

  always_comb begin
    for (int length = 0; length < 15; length++) begin
      present[length] = histogram[length] != 10'd0;
    end
    present_select = present & ~(present - 15'd1);
    first_length   = 4'd0;
    first_left     = 10'd0;
    for (int length = 1; length <= 15; length++) begin
      first_length = first_length | ({4{present_select[length - 1]}} & 4'(length));
      first_left   = first_left | ({10{present_select[length - 1]}} & histogram[length - 1]);
    end
    long_present = present[14:8] != 7'd0;
  end

  // Symbols of the emitted length. The AND-OR select keeps Yosys from sharing
  // one histogram read port, and its state select, with the other reads.
  always_comb begin
    emit_count = 10'd0;
    for (int length = 1; length <= 15; length++) begin
      emit_count = emit_count | ({10{emit_length == 4'(length)}} & histogram[length - 1]);
    end
  end

  assign rewrite_idle   = rewrite_count == 9'd0 || (rewrite_phase && rewrite_count == 9'd1);
  assign code_step      = 16'h8000 >> emit_length;
  assign prefix_first   = code_position[6:0] == 7'd0;
  // All codes under an 8-bit prefix share the emitted length when at least
  // 2^(length - 8) symbols of that length are left, this one included.
  assign prefix_pure    = (emit_left >> (emit_length - 4'd8)) != 10'd0;

  // ---------------------------------------------------------------------------
  // Long-code list
  // ---------------------------------------------------------------------------
  // Before the first code of a mixed prefix is written, the open row of pure
  // symbols is closed and the prefix's longest length is found by adding the
  // code space of the lengths after the current one until the prefix is
  // full, one length a cycle.
  logic        mixed_active;
  logic        mixed_ready;
  logic [2:0]  mixed_bits;
  logic [7:0]  mixed_row;
  logic        walk_active;
  logic [3:0]  walk_length;
  logic [7:0]  walk_space;
  logic [8:0]  walk_sum;
  logic [7:0]  walk_term;
  logic [9:0]  walk_count;
  logic [3:0]  rows_done;
  logic        fill_overflow;

  logic        long_go;
  logic        code_mixed;
  logic        mixed_start;
  logic [6:0]  code_copies;
  logic [4:0]  code_rows;
  logic        mixed_write;
  logic        close_write;
  logic        pure_write;
  logic        list_write;
  logic        list_full;
  logic [63:0] list_data;
  logic        long_ready;

  always_comb begin
    walk_count = 10'd0;
    for (int length = 10; length <= 15; length++) begin
      walk_count = walk_count | ({10{walk_length == 4'(length)}} & histogram[length - 1]);
    end
    // The space of one length, saturated at the 128 units of a prefix
    walk_term = ((walk_count >> (walk_length - 4'd8)) != 10'd0) ? 8'd128
              : 8'(walk_count << (4'd15 - walk_length));
    walk_sum  = {1'b0, walk_space} + {1'b0, walk_term};
  end

  // Copies of the code in its prefix's table, and the rows that it completes
  assign long_go     = fill_big && !fill_spilled && state == STATE_FILL && emit_valid && rewrite_idle
                    && emit_length == fill_length && emit_length > 4'd8;
  assign code_mixed  = prefix_first ? !prefix_pure : mixed_active;
  assign mixed_start = prefix_first && !prefix_pure && !mixed_ready;
  assign code_copies = 7'd1 << (4'd8 + {1'b0, mixed_bits} - emit_length);
  assign code_rows   = (code_copies >= 7'd4) ? code_copies[6:2]
                     : 5'({1'b0, list_column[1:0]} + code_copies[2:0] == 3'd4);

  assign close_write = long_go && mixed_start && !walk_active && list_column != 3'd0;
  assign mixed_write = long_go && code_mixed && !mixed_start && {1'b0, rows_done} < code_rows;
  assign pure_write  = long_go && !code_mixed && list_column == 3'd5;
  assign long_ready  = !code_mixed || (!mixed_start && {1'b0, rows_done} + 5'd1 >= code_rows);
  assign list_write  = close_write || mixed_write || pure_write;
  assign list_full   = list_row[8];

  // A mixed row takes the buffered entries below the code's column and the
  // code in the others. A pure row that closes early has zeros after its
  // last symbol.
  always_comb begin
    list_data = '0;
    if (code_mixed && !mixed_start) begin
      for (int column = 0; column < 4; column++) begin
        if (2'(column) < list_column[1:0]) begin
          list_data[10 * column +: 10]    = list_buffer[column];
          list_data[40 + 4 * column +: 4] = list_lengths[column];
        end else begin
          list_data[10 * column +: 10]    = emit_symbol;
          list_data[40 + 4 * column +: 4] = emit_length;
        end
      end
    end else begin
      for (int column = 0; column < 5; column++) begin
        if (3'(column) < list_column) begin
          list_data[10 * column +: 10] = list_buffer[column];
        end
      end
      if (!close_write) begin
        list_data[50 +: 10] = emit_symbol;
      end
    end
  end

  // The first symbol of a new length waits for that length's count, which is
  // loaded while the last rewrite of the length before runs.
  assign emit_ready     = fill_big ? (state == STATE_FILL && rewrite_idle && emit_length == fill_length
                                      && (emit_length <= 4'd8 || fill_spilled || long_ready))
                                   : (state == STATE_FILL);
  assign long_entry     = fill_spilled ? SPILLED_ENTRY
                        : prefix_pure
                        ? {1'b1, 1'b0, 3'(emit_length - 4'd8), list_row[7:0], list_column}
                        : {1'b1, 1'b1, mixed_bits, mixed_row, 3'd0};
  assign fill_aux_write = list_write;

  // ---------------------------------------------------------------------------
  // Spilled trees
  // ---------------------------------------------------------------------------
  // A tree whose long codes do not fit the rest of the list is spilled. Its
  // long-code prefixes get the spilled entry, it takes no list rows, and the
  // offset of its description from the meta-block header is kept, so that
  // its code lengths can be decoded again into the length rows.
  //
  // Offsets are 17 bits wide. The header up to the last tree description is
  // at most about 42,000 bits (16 trees at up to 5 bits a length, and the
  // context maps), so an offset never wraps.
  logic [31:0]       header_position;
  logic [16:0]       description_offset;
  logic [15:0][16:0] spill_offset;
  logic [9:0]        long_symbols;
  logic              long_spill;
  logic              spill_now;
  logic              reloading;
  logic              row_upper;

  function automatic logic [3:0] tree_number(input logic [1:0] tree, input logic [2:0] index);
    case (tree)
      TREE_LITERAL: return {1'b0, index};
      TREE_COMMAND: return {2'b10, index[1:0]};
      default:      return {2'b11, index[1:0]};
    endcase
  endfunction

  // The long symbols are counted as their lengths are applied, and the test
  // against the entries left is registered while the lengths end, a cycle
  // ahead of the fill. A tree that passes it can still overflow the list
  // during its fill, which then starts again with the tree spilled.
  always_ff @(posedge clk) begin
    if (state == STATE_CODE_KIND) begin
      long_symbols <= 10'd0;
    end else if (state == STATE_LENGTHS && apply && apply_length > 4'd8) begin
      long_symbols <= long_symbols + apply_delta;
    end
    long_spill <= 11'(long_symbols) > 11'(LIST_END - list_next) * 11'd6;
  end

  assign spill_now = purpose == PURPOSE_TREE && long_present && (long_spill || fill_overflow);

  // The header position settles in the cycle that the first header field is
  // read, and a description's offset in the cycle that its first bits are.
  always_ff @(posedge clk) begin
    if (state == STATE_HEADER_LAST) begin
      header_position <= bit_position;
    end
    if (state == STATE_CODE_KIND) begin
      description_offset <= bit_position[16:0] - header_position[16:0];
    end
  end

  assign rewind              = state == STATE_RELOAD_REWIND;
  assign reloaded            = state == STATE_RELOAD_END;
  assign length_rows_written = (state == STATE_LENGTHS || state == STATE_LENGTHS_END) && row_write && !reloading;
  assign long_counts         = histogram[14:8];

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  logic [7:0]   rewrite_address;
  logic [127:0] rewrite_read;
  logic [127:0] rewrite_data;

  assign rewrite_address = reverse8(rewrite_code);
  assign rewrite_read    = fill_table_command ? command_read_data : literal_read_data;

  // The slot is merged with constant selects. A variable part-select on the
  // left side becomes a shift by a negative offset in the Yosys netlist, and
  // that shift is simulated as no shift at all.
  always_comb begin
    rewrite_data = rewrite_read;
    for (int slot = 0; slot < 8; slot++) begin
      if (3'(slot) == fill_slot) begin
        rewrite_data[16 * slot +: 16] = rewrite_entry;
      end
    end
  end

  assign literal_enable     = rewrite_count != 9'd0 && !fill_table_command;
  assign literal_write      = rewrite_phase;
  assign literal_address    = rewrite_address;
  assign literal_write_data = rewrite_data;
  assign command_enable     = rewrite_count != 9'd0 && fill_table_command;
  assign command_write      = rewrite_phase;
  assign command_address    = rewrite_address;
  assign command_write_data = rewrite_data;

  always_comb begin
    aux_enable     = 1'b0;
    aux_write      = 1'b0;
    aux_address    = 8'd0;
    aux_write_data = 64'd0;
    if (state == STATE_LENGTHS || state == STATE_LENGTHS_END) begin
      aux_enable     = row_write;
      aux_write      = row_write;
      aux_address    = {2'b00, row_write_row};
      aux_write_data = row_write_data;
    end else if (state == STATE_FILL) begin
      if (fill_aux_write) begin
        aux_enable     = !list_full;
        aux_write      = !list_full;
        aux_address    = list_row[7:0];
        aux_write_data = list_data;
      end else begin
        aux_enable  = scan_read;
        aux_address = {2'b00, scan_read_row};
      end
    end else if (state == STATE_FILL_END) begin
      aux_enable     = fill_big && !fill_spilled && long_present && list_column != 3'd0 && !list_full;
      aux_write      = aux_enable;
      aux_address    = list_row[7:0];
      aux_write_data = {4'd0, 10'd0, list_buffer[4], list_buffer[3], list_buffer[2],
                        list_buffer[1], list_buffer[0]};
      for (int column = 0; column < 5; column++) begin
        if (3'(column) >= list_column) begin
          aux_write_data[10 * column +: 10] = 10'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Small code ports
  // ---------------------------------------------------------------------------
  logic [14:0][4:0] histogram_small;

  always_comb begin
    for (int length = 0; length < 15; length++) begin
      histogram_small[length] = 5'(histogram[length]);
    end
  end

  assign code_load_start        = state == STATE_FILL_SETUP && purpose != PURPOSE_TREE;
  assign code_load_slot         = small_slot;
  assign code_load_counts       = histogram_small;
  assign code_load_single       = code_simple && simple_count == 3'd1;
  assign code_load_symbol_valid = !fill_big && emit_take;
  assign code_load_symbol       = emit_symbol[4:0];

  assign code_decode_start = window_ready
                          && (state == STATE_BLOCK_COUNT || state == STATE_MAP_SYMBOL);
  assign code_decode_slot  = (state == STATE_MAP_SYMBOL) ? 3'd6 : 3'd3 + {1'b0, category};
  assign code_decode_bits  = window[14:0];

  // ---------------------------------------------------------------------------
  // Context map writes
  // ---------------------------------------------------------------------------
  logic        map_write;
  logic [2:0]  map_value;
  logic [8:0]  rotate_total;
  logic [8:0]  rotate_skip;
  logic        rotate_transform;
  logic [2:0]  rotate_input;
  logic [2:0]  rotate_output;
  logic [2:0]  map_symbol_value;
  logic [24:0] count_extra;
  logic [13:0] count_low;
  logic        count_carry;
  logic [1:0]  count_category;
  logic [24:0] count_carried;
  logic [16:0] map_run;
  logic [8:0]  map_left;
  logic [4:0]  extra_bits;
  // Bit 0 of every base is 1 and is not stored, for the same reason as the
  // nibble count.
  logic [24:1] extra_base;

  assign rotate_total     = map_distance ? 9'd16 : 9'd256;
  assign rotate_skip      = rotate_total - map_size;
  assign rotate_transform = rotate_count >= rotate_skip;
  assign rotate_input     = map_distance ? {1'b0, distance_bottom} : literal_bottom;
  assign rotate_output    = rotate_transform ? move_to_front[rotate_input] : rotate_input;
  assign map_symbol_value = 3'(code_decode_symbol - run_max);
  // A run of up to 16 extra bits has its leading one above them, so the sum
  // is an OR.
  assign map_run          = (17'd1 << extra_bits) | (17'(window) & 17'(low_mask(extra_bits)));
  assign map_left         = map_size - map_index;
  assign count_extra      = 25'(window) & low_mask(extra_bits);
  assign count_low        = {1'b0, extra_base[12:1], 1'b1} + {1'b0, count_extra[12:0]};
  assign count_carried    = block_count[count_category];

  always_comb begin
    map_write = 1'b0;
    map_value = 3'd0;
    case (state)
      STATE_MAP_SYMBOL_WAIT: begin
        map_write = code_decode_done
                 && (code_decode_symbol == 5'd0 || code_decode_symbol > run_max);
        map_value = (code_decode_symbol == 5'd0) ? 3'd0 : map_symbol_value;
      end
      STATE_MAP_RUN: begin
        map_write = 1'b1;
      end
      STATE_MAP_ROTATE: begin
        map_write = 1'b1;
        map_value = rotate_output;
      end
      default: begin
        map_write = 1'b0;
      end
    endcase
  end

  assign literal_shift  = map_write && !map_distance;
  assign distance_shift = map_write && map_distance;
  assign shift_value    = map_value;

  // ---------------------------------------------------------------------------
  // Header fields from the window
  // ---------------------------------------------------------------------------
  logic [8:0]  count_value;
  logic [3:0]  count_bits;
  logic [4:0]  length_code_value;
  logic [2:0]  length_code_bits;
  logic [23:0] length_field;
  logic [9:0]  simple_symbol;
  logic        simple_repeated;
  logic [2:0]  padding_bits;
  logic [3:0]  skip_now;

  // Block types and tree counts: 1 to 256
  always_comb begin
    if (!window[0]) begin
      count_value = 9'd1;
      count_bits  = 4'd1;
    end else if (window[3:1] == 3'd0) begin
      count_value = 9'd2;
      count_bits  = 4'd4;
    end else begin
      count_value = (9'd1 << window[3:1]) + 9'd1
                  + (9'(window >> 4) & ~(9'h1FF << window[3:1]));
      count_bits  = 4'd4 + {1'b0, window[3:1]};
    end
  end

  // Static code of the code-length code lengths
  always_comb begin
    case (window[1:0])
      2'd0: begin length_code_value = 5'd0; length_code_bits = 3'd2; end
      2'd1: begin length_code_value = 5'd4; length_code_bits = 3'd2; end
      2'd2: begin length_code_value = 5'd3; length_code_bits = 3'd2; end
      default: begin
        if (!window[2]) begin
          length_code_value = 5'd2;
          length_code_bits  = 3'd3;
        end else begin
          length_code_value = window[3] ? 5'd5 : 5'd1;
          length_code_bits  = 3'd4;
        end
      end
    endcase
  end

  assign nibble_count  = 3'd4 + {1'b0, nibble_code};
  assign length_field  = 24'(window) & ~(24'hFFFFFF << {nibble_count, 2'b00});
  assign simple_symbol = 10'(window) & ~(10'h3FF << alphabet_bits);
  // The padding comes from a registered bit offset, so the alignment step
  // waits for a cycle with no consumption before it.
  logic consumed_last;

  always_ff @(posedge clk) begin
    padding_bits  <= 3'd0 - bit_position[2:0];
    consumed_last <= consume != 7'd0;
  end

  always_comb begin
    simple_repeated = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      if (2'(entry) < simple_index && simple_symbols[entry] == simple_symbol) begin
        simple_repeated = 1'b1;
      end
    end
    skip_now = (skip_remaining < 25'(window_count[6:3])) ? skip_remaining[3:0] : window_count[6:3];
    if (skip_now > 4'd8) begin
      skip_now = 4'd8;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic raise_fault(input logic [1:0] outcome, input logic [5:0] reason);
    state         <= STATE_FAULT;
    fault         <= 1'b1;
    fault_outcome <= outcome;
    fault_reason  <= reason;
  endtask

  // Start of a prefix code of the given purpose
  task automatic begin_code(input logic [1:0] code_purpose, input logic [9:0] code_alphabet,
                            input logic [2:0] code_slot);
    state         <= STATE_CODE_KIND;
    purpose       <= code_purpose;
    alphabet      <= code_alphabet;
    small_slot    <= code_slot;
  endtask

  task automatic begin_tree();
    case (tree_kind)
      TREE_LITERAL: begin_code(PURPOSE_TREE, 10'd256, 3'd0);
      TREE_COMMAND: begin_code(PURPOSE_TREE, 10'd704, 3'd0);
      default:      begin_code(PURPOSE_TREE, distance_alphabet, 3'd0);
    endcase
  endtask

  always_comb begin
    take = 7'd0;
    case (state)
      STATE_WINDOW_BITS: begin
        if (window_ready) begin
          take = !window[0] ? 7'd1 : (window[3:1] != 3'd0) ? 7'd4 : 7'd7;
        end
      end
      STATE_HEADER_LAST: begin
        if (window_ready) begin
          take = !window[0] ? 7'd3 : window[1] ? 7'd2 : 7'd4;
        end
      end
      STATE_HEADER_LENGTH: begin
        if (window_ready) begin
          take = 7'({nibble_count, 2'b00}) + {6'd0, !is_last};
        end
      end
      STATE_META_HEADER: begin
        if (window_ready) begin
          take = 7'd3;
        end
      end
      STATE_META_LENGTH: begin
        if (window_ready) begin
          take = 7'({skip_bytes, 3'b000});
        end
      end
      STATE_ALIGN: begin
        if (window_ready && !consumed_last) begin
          take = {4'd0, padding_bits};
        end
      end
      STATE_META_SKIP: begin
        take = 7'({skip_now, 3'b000});
      end
      STATE_BLOCK_TYPES, STATE_TREE_COUNT: begin
        if (window_ready) begin
          take = {3'd0, count_bits};
        end
      end
      STATE_BLOCK_COUNT_WAIT: begin
        if (code_decode_done) begin
          take = {3'd0, code_decode_length};
        end
      end
      STATE_BLOCK_COUNT_EXTRA: begin
        if (window_ready) begin
          take = {2'd0, extra_bits};
        end
      end
      STATE_DISTANCE_PARAMETERS: begin
        if (window_ready) begin
          take = 7'd6;
        end
      end
      STATE_CONTEXT_MODES: begin
        if (window_ready) begin
          take = {3'd0, block_types[0], 1'b0};
        end
      end
      STATE_MAP_RUN_MAX: begin
        if (window_ready) begin
          take = window[0] ? 7'd5 : 7'd1;
        end
      end
      STATE_MAP_SYMBOL_WAIT: begin
        if (code_decode_done) begin
          take = {3'd0, code_decode_length};
        end
      end
      STATE_MAP_RUN_BITS: begin
        if (window_ready) begin
          take = {2'd0, extra_bits};
        end
      end
      STATE_MAP_TRANSFORM: begin
        if (window_ready) begin
          take = 7'd1;
        end
      end
      STATE_CODE_KIND: begin
        if (window_ready) begin
          take = (window[1:0] == 2'd1) ? 7'd4 : 7'd2;
        end
      end
      STATE_SIMPLE_SYMBOL: begin
        if (window_ready) begin
          take = {3'd0, alphabet_bits};
        end
      end
      STATE_SIMPLE_SELECT: begin
        if (window_ready) begin
          take = 7'd1;
        end
      end
      STATE_LENGTH_CODE: begin
        if (window_ready) begin
          take = {4'd0, length_code_bits};
        end
      end
      STATE_LENGTHS: begin
        take = held_accept ? {3'd0, held_bits} : 7'd0;
      end
      default: begin
        take = 7'd0;
      end
    endcase
  end

  assign consume = take;

  always_ff @(posedge clk) begin
    // Only the sequence, the results' qualifiers and the memory enables are
    // reset. Every other register is written in the meta-block before it is
    // read, and the decoder samples the header fields only after done.
    if (reset || cancel) begin
      state             <= STATE_IDLE;
      done              <= 1'b0;
      fault             <= 1'b0;
      window_bits_valid <= 1'b0;
      row_write         <= 1'b0;
      reloading         <= 1'b0;
      rewrite_count     <= 9'd0;
      rewrite_phase     <= 1'b0;
      count_carry       <= 1'b0;
      // The outcome is reset only so that its high bit, constant once written,
      // is kept by synthesis.
      fault_outcome     <= 2'd0;
    end else begin
      // The carry of a block count's low half is added a cycle late, when the
      // builder has moved on to the next category or the distance parameters.
      if (count_carry) begin
        block_count[count_category] <= {count_carried[24:13] + 12'd1, count_carried[12:0]};
        count_carry                 <= 1'b0;
      end

      case (state)

        // ---------------------------------------------------------------------
        // Stream and meta-block headers
        // ---------------------------------------------------------------------
        STATE_IDLE: begin
          if (start) begin
            done              <= 1'b0;
            fault             <= 1'b0;
            window_bits_valid <= 1'b0;
            row_upper         <= 1'b0;
            list_next         <= LIST_BASE;
            category          <= 2'd0;
            block_types       <= '0;
            literal_map_used  <= 1'b0;
            distance_map_used <= 1'b0;
            if (stream_start) begin
              state <= STATE_WINDOW_BITS;
            end else begin
              state <= STATE_HEADER_LAST;
            end
          end
        end

        STATE_WINDOW_BITS: begin
          if (window_ready) begin
            if (!window[0]) begin
              window_bits       <= 5'd16;
              window_bits_valid <= 1'b1;
              state             <= STATE_HEADER_LAST;
            end else if (window[3:1] != 3'd0) begin
              window_bits       <= 5'd17 + {2'd0, window[3:1]};
              window_bits_valid <= 1'b1;
              state             <= STATE_HEADER_LAST;
            end else if (window[6:4] == 3'd1) begin
              raise_fault(OUTCOME_MALFORMED, REASON_RESERVED);
            end else begin
              window_bits       <= (window[6:4] == 3'd0) ? 5'd17 : 5'd8 + {2'd0, window[6:4]};
              window_bits_valid <= 1'b1;
              state             <= STATE_HEADER_LAST;
            end
          end
        end

        STATE_HEADER_LAST: begin
          if (window_ready) begin
            is_last <= window[0];
            if (window[0] && window[1]) begin
              kind  <= KIND_EMPTY;
              done  <= 1'b1;
              state <= STATE_DONE;
            end else begin
              logic [1:0] nibbles;
              nibbles = window[0] ? window[3:2] : window[2:1];
              if (nibbles == 2'd3) begin
                state <= STATE_META_HEADER;
              end else begin
                nibble_code  <= nibbles;
                state        <= STATE_HEADER_LENGTH;
              end
            end
          end
        end

        STATE_HEADER_LENGTH: begin
          if (window_ready) begin
            if (nibble_count > 3'd4 && length_field[{nibble_count, 2'b00} - 5'd4 +: 4] == 4'd0) begin
              raise_fault(OUTCOME_MALFORMED, REASON_RESERVED);
            end else begin
              meta_block_length <= {1'b0, length_field} + 25'd1;
              if (!is_last && window[{1'b0, nibble_count, 2'b00}]) begin
                kind  <= KIND_UNCOMPRESSED;
                state <= STATE_ALIGN;
              end else begin
                kind     <= KIND_COMPRESSED;
                category <= 2'd0;
                state    <= STATE_BLOCK_TYPES;
              end
            end
          end
        end

        STATE_META_HEADER: begin
          if (window_ready) begin
            kind <= KIND_METADATA;
            if (window[0]) begin
              raise_fault(OUTCOME_MALFORMED, REASON_RESERVED);
            end else begin
              skip_bytes     <= window[2:1];
              skip_remaining <= 25'd0;
              if (window[2:1] == 2'd0) begin
                state <= STATE_ALIGN;
              end else begin
                state <= STATE_META_LENGTH;
              end
            end
          end
        end

        STATE_META_LENGTH: begin
          if (window_ready) begin
            logic [23:0] skip_field;
            skip_field = 24'(window) & ~(24'hFFFFFF << {skip_bytes, 3'b000});
            if (skip_bytes > 2'd1 && skip_field[{skip_bytes, 3'b000} - 5'd8 +: 8] == 8'd0) begin
              raise_fault(OUTCOME_MALFORMED, REASON_RESERVED);
            end else begin
              skip_remaining <= {1'b0, skip_field} + 25'd1;
              state          <= STATE_ALIGN;
            end
          end
        end

        STATE_ALIGN: begin
          if (window_ready && !consumed_last) begin
            if ((8'(window) & ~(8'hFF << padding_bits)) != 8'd0) begin
              raise_fault(OUTCOME_MALFORMED, REASON_PADDING);
            end else if (kind == KIND_METADATA) begin
              state <= STATE_META_SKIP;
            end else begin
              done  <= 1'b1;
              state <= STATE_DONE;
            end
          end
        end

        STATE_META_SKIP: begin
          skip_remaining <= skip_remaining - {21'd0, skip_now};
          if (skip_remaining == {21'd0, skip_now}) begin
            done  <= 1'b1;
            state <= STATE_DONE;
          end
        end

        // ---------------------------------------------------------------------
        // Block types and counts of the three categories
        // ---------------------------------------------------------------------
        STATE_BLOCK_TYPES: begin
          if (window_ready) begin
            if (count_value > 9'd4) begin
              raise_fault(OUTCOME_NOT_VERIFIABLE,
                          (category == 2'd1) ? REASON_COMMAND_TREES : REASON_BLOCK_TYPES);
            end else begin
              block_types[category] <= count_value[2:0];
              if (count_value >= 9'd2) begin
                begin_code(PURPOSE_TYPE, 10'(count_value) + 10'd2, {1'b0, category});
              end else begin
                // One block type: a count that no meta-block reaches
                block_count[category] <= 25'h1000000;
                if (category == 2'd2) begin
                  state <= STATE_DISTANCE_PARAMETERS;
                end else begin
                  category <= category + 2'd1;
                end
              end
            end
          end
        end

        STATE_BLOCK_COUNT: begin
          if (window_ready) begin
            state <= STATE_BLOCK_COUNT_WAIT;
          end
        end

        // Extra bits of a symbol are read in the next cycle, from registered
        // fields, to keep the decoded symbol off the consume path.
        STATE_BLOCK_COUNT_WAIT: begin
          if (code_decode_done) begin
            extra_bits <= block_count_bits(code_decode_symbol);
            extra_base <= 24'(block_count_base(code_decode_symbol) >> 1);
            state      <= STATE_BLOCK_COUNT_EXTRA;
          end
        end

        STATE_BLOCK_COUNT_EXTRA: begin
          if (window_ready) begin
            block_count[category] <= {extra_base[24:13] + count_extra[24:13], count_low[12:0]};
            count_carry           <= count_low[13];
            count_category        <= category;
            if (category == 2'd2) begin
              state <= STATE_DISTANCE_PARAMETERS;
            end else begin
              category <= category + 2'd1;
              state    <= STATE_BLOCK_TYPES;
            end
          end
        end

        STATE_DISTANCE_PARAMETERS: begin
          if (window_ready) begin
            postfix_bits <= window[1:0];
            direct_codes <= {3'd0, window[5:2]} << window[1:0];
            state        <= STATE_CONTEXT_MODES;
          end
        end

        STATE_CONTEXT_MODES: begin
          if (window_ready) begin
            for (int block = 0; block < 4; block++) begin
              context_modes[block] <= window[2 * block +: 2];
            end
            map_distance <= 1'b0;
            state        <= STATE_TREE_COUNT;
          end
        end

        // ---------------------------------------------------------------------
        // Context maps
        // ---------------------------------------------------------------------
        STATE_TREE_COUNT: begin
          if (window_ready) begin
            if (!map_distance && count_value > 9'd8) begin
              raise_fault(OUTCOME_NOT_VERIFIABLE, REASON_LITERAL_TREES);
            end else if (map_distance && count_value > 9'd4) begin
              raise_fault(OUTCOME_NOT_VERIFIABLE, REASON_DISTANCE_TREES);
            end else begin
              if (map_distance) begin
                distance_trees    <= count_value[2:0];
                distance_map_used <= count_value >= 9'd2;
                map_size          <= {4'd0, block_types[2], 2'b00};
              end else begin
                literal_trees     <= count_value[3:0];
                literal_map_used  <= count_value >= 9'd2;
                map_size          <= {block_types[0], 6'd0};
              end
              if (count_value >= 9'd2) begin
                state <= STATE_MAP_RUN_MAX;
              end else if (map_distance) begin
                tree_kind  <= TREE_LITERAL;
                tree_index <= 4'd0;
                state      <= STATE_TREE_NEXT;
              end else begin
                map_distance <= 1'b1;
              end
            end
          end
        end

        STATE_MAP_RUN_MAX: begin
          if (window_ready) begin
            logic [4:0] maximum;
            logic [3:0] trees;
            maximum   = window[0] ? {1'b0, window[4:1]} + 5'd1 : 5'd0;
            trees     = map_distance ? {1'b0, distance_trees} : literal_trees;
            run_max   <= maximum;
            map_index <= 9'd0;
            begin_code(PURPOSE_MAP, {5'd0, maximum} + {6'd0, trees}, 3'd6);
          end
        end

        STATE_MAP_SYMBOL: begin
          if (window_ready) begin
            state <= STATE_MAP_SYMBOL_WAIT;
          end
        end

        STATE_MAP_SYMBOL_WAIT: begin
          if (code_decode_done) begin
            if (code_decode_symbol != 5'd0 && code_decode_symbol <= run_max) begin
              extra_bits <= code_decode_symbol;
              state      <= STATE_MAP_RUN_BITS;
            end else begin
              map_index <= map_index + 9'd1;
              if (map_index + 9'd1 == map_size) begin
                state <= STATE_MAP_TRANSFORM;
              end else begin
                state <= STATE_MAP_SYMBOL;
              end
            end
          end
        end

        STATE_MAP_RUN_BITS: begin
          if (window_ready) begin
            if (map_run > {8'd0, map_left}) begin
              raise_fault(OUTCOME_MALFORMED, REASON_CONTEXT_MAP);
            end else begin
              run_remaining <= map_run[8:0];
              state         <= STATE_MAP_RUN;
            end
          end
        end

        STATE_MAP_RUN: begin
          map_index     <= map_index + 9'd1;
          run_remaining <= run_remaining - 9'd1;
          if (run_remaining == 9'd1) begin
            if (map_index + 9'd1 == map_size) begin
              state <= STATE_MAP_TRANSFORM;
            end else begin
              state <= STATE_MAP_SYMBOL;
            end
          end
        end

        STATE_MAP_TRANSFORM: begin
          if (window_ready) begin
            for (int entry = 0; entry < 8; entry++) begin
              move_to_front[entry] <= 3'(entry);
            end
            rotate_count <= 9'd0;
            if (window[0]) begin
              state <= STATE_MAP_ROTATE;
            end else if (map_distance) begin
              tree_kind  <= TREE_LITERAL;
              tree_index <= 4'd0;
              state      <= STATE_TREE_NEXT;
            end else begin
              map_distance <= 1'b1;
              state        <= STATE_TREE_COUNT;
            end
          end
        end

        STATE_MAP_ROTATE: begin
          rotate_count <= rotate_count + 9'd1;
          if (rotate_transform) begin
            for (int entry = 1; entry < 8; entry++) begin
              if (3'(entry) <= rotate_input) begin
                move_to_front[entry] <= move_to_front[entry - 1];
              end
            end
            move_to_front[0] <= move_to_front[rotate_input];
          end
          if (rotate_count + 9'd1 == rotate_total) begin
            if (map_distance) begin
              tree_kind  <= TREE_LITERAL;
              tree_index <= 4'd0;
              state      <= STATE_TREE_NEXT;
            end else begin
              map_distance <= 1'b1;
              state        <= STATE_TREE_COUNT;
            end
          end
        end

        // ---------------------------------------------------------------------
        // Data trees: literal, then insert-and-copy, then distance
        // ---------------------------------------------------------------------
        STATE_TREE_NEXT: begin
          if (tree_kind == TREE_LITERAL && tree_index == literal_trees) begin
            tree_kind  <= TREE_COMMAND;
            tree_index <= 4'd0;
          end else if (tree_kind == TREE_COMMAND && tree_index == {1'b0, block_types[1]}) begin
            tree_kind  <= TREE_DISTANCE;
            tree_index <= 4'd0;
          end else if (tree_kind == TREE_DISTANCE && tree_index == {1'b0, distance_trees}) begin
            done  <= 1'b1;
            state <= STATE_DONE;
          end else begin
            begin_tree();
          end
        end

        // ---------------------------------------------------------------------
        // Prefix code description
        // ---------------------------------------------------------------------
        STATE_CODE_KIND: begin
          fill_overflow <= 1'b0;
          if (window_ready) begin
            histogram <= '0;
            if (window[1:0] == 2'd1) begin
              code_simple   <= 1'b1;
              simple_count  <= {1'b0, window[3:2]} + 3'd1;
              simple_index  <= 2'd0;
              simple_select <= 1'b0;
              simple_pass   <= 2'd0;
              state         <= STATE_SIMPLE_SYMBOL;
            end else begin
              code_simple         <= 1'b0;
              length_code_lengths <= '0;
              length_code_index   <= {3'd0, window[1:0]};
              length_code_space   <= 7'd32;
              length_code_used    <= 5'd0;
              length_code_counts  <= '0;
              state               <= STATE_LENGTH_CODE;
            end
          end
        end

        STATE_SIMPLE_SYMBOL: begin
          if (window_ready) begin
            if (simple_symbol >= alphabet) begin
              raise_fault(OUTCOME_MALFORMED, REASON_SIMPLE_CODE);
            end else if (simple_repeated) begin
              raise_fault(OUTCOME_MALFORMED, REASON_SIMPLE_CODE);
            end else begin
              simple_symbols[simple_index] <= simple_symbol;
              simple_index                 <= simple_index + 2'd1;
              if ({1'b0, simple_index} + 3'd1 == simple_count) begin
                if (simple_count == 3'd4) begin
                  state <= STATE_SIMPLE_SELECT;
                end else begin
                  state <= STATE_SIMPLE_SETUP;
                end
              end
            end
          end
        end

        STATE_SIMPLE_SELECT: begin
          if (window_ready) begin
            simple_select <= window[0];
            state         <= STATE_SIMPLE_SETUP;
          end
        end

        // Odd-even transposition sort of the symbols of one length, four passes
        STATE_SIMPLE_SETUP: begin
          simple_pass <= simple_pass + 2'd1;
          for (int entry = 0; entry < 3; entry++) begin
            if (entry % 2 == int'(simple_pass[0]) && 3'(entry + 1) < simple_count
                && simple_length(2'(entry)) == simple_length(2'(entry + 1))
                && simple_symbols[entry] > simple_symbols[entry + 1]) begin
              simple_symbols[entry]     <= simple_symbols[entry + 1];
              simple_symbols[entry + 1] <= simple_symbols[entry];
            end
          end
          case (simple_count)
            3'd2: histogram[0] <= 10'd2;
            3'd3: begin
              histogram[0] <= 10'd1;
              histogram[1] <= 10'd2;
            end
            3'd4: begin
              if (simple_select) begin
                histogram[0] <= 10'd1;
                histogram[1] <= 10'd1;
                histogram[2] <= 10'd2;
              end else begin
                histogram[1] <= 10'd4;
              end
            end
            default: histogram <= '0;
          endcase
          simple_index <= 2'd0;
          if (simple_pass == 2'd3) begin
            state <= STATE_FILL_SETUP;
          end
        end

        // Code-length code lengths, in their fixed order
        STATE_LENGTH_CODE: begin
          if (window_ready) begin
            logic [6:0] space_next;
            space_next = length_code_space - ((length_code_value != 5'd0)
                                              ? (7'd32 >> length_code_value) : 7'd0);
            length_code_lengths[length_code_order(length_code_index)] <= length_code_value[2:0];
            length_code_index <= length_code_index + 5'd1;
            if (length_code_value != 5'd0) begin
              length_code_space  <= space_next;
              length_code_used   <= length_code_used + 5'd1;
              length_code_counts[length_code_value - 5'd1] <= length_code_counts[length_code_value - 5'd1] + 5'd1;
              length_code_single_symbol <= length_code_order(length_code_index);
            end
            if ((length_code_value != 5'd0 && (space_next[6] || space_next == 7'd0))
                || length_code_index == 5'd17) begin
              state <= STATE_LENGTH_CODE_CHECK;
            end
          end
        end

        STATE_LENGTH_CODE_CHECK: begin
          if (length_code_used == 5'd1) begin
            length_code_single  <= 1'b1;
            length_code_pending <= 18'd0;
            state               <= STATE_LENGTH_CODE_SETUP;
          end else if (length_code_space != 7'd0) begin
            raise_fault(OUTCOME_MALFORMED, REASON_PREFIX_CODE);
          end else begin
            logic [4:0] first;
            length_code_single <= 1'b0;
            first = 5'd0;
            for (int length = 0; length < 5; length++) begin
              length_code_next[length] <= first;
              first = (first + length_code_counts[length]) << 1;
            end
            for (int symbol = 0; symbol < 18; symbol++) begin
              length_code_pending[symbol] <= length_code_lengths[symbol] != 3'd0;
            end
            state <= STATE_LENGTH_CODE_SETUP;
          end
        end

        // Canonical codes of the code-length code, one symbol per cycle
        STATE_LENGTH_CODE_SETUP: begin
          if (length_code_pending == 18'd0) begin
            held_valid      <= 1'b0;
            symbols_left    <= alphabet;
            write_index     <= 10'd0;
            space           <= 16'h8000;
            previous_length <= 4'd8;
            last_repeat     <= 1'b0;
            last_zeros      <= 1'b0;
            pending_run     <= 10'd0;
            lengths_stop    <= 1'b0;
            chain_pending   <= 1'b0;
            row_lengths     <= '0;
            row_flushed     <= 1'b0;
            state           <= STATE_LENGTHS;
          end else begin
            for (int symbol = 0; symbol < 18; symbol++) begin
              if (setup_select[symbol]) begin
                length_code_codes[symbol] <= reverse5(setup_next, setup_length);
              end
            end
            for (int length = 0; length < 5; length++) begin
              if (setup_length_select[length]) begin
                length_code_next[length] <= setup_next + 5'd1;
              end
            end
            length_code_pending <= length_code_pending & ~setup_select;
          end
        end

        // Symbol code lengths
        STATE_LENGTHS: begin
          chain_pending <= held_accept && chained;
          chain_delta   <= chain_step[9:0];
          chain_over    <= chain_step[12:10] != 3'd0;
          chain_length  <= held_repeat ? previous_length : 4'd0;
          if (held_accept) begin
            last_repeat <= held_repeat;
            last_zeros  <= held_zeros;
            if (held_literal && held_symbol[3:0] != 4'd0) begin
              previous_length <= held_symbol[3:0];
            end
            if (!held_literal) begin
              repeat_total <= next_repeat;
            end
          end

          // A faulty step leaves the counts behind, because the fault ends
          // the meta-block.
          if (apply) begin
            symbols_left <= symbols_left - apply_delta;
            space        <= space - apply_cost[15:0];
            for (int length = 1; length <= 15; length++) begin
              if (apply_select[length - 1]) begin
                histogram[length - 1] <= apply_count + apply_delta;
              end
            end
            if (apply_fault) begin
              raise_fault(OUTCOME_MALFORMED, REASON_PREFIX_CODE);
            end else if (apply_stop) begin
              lengths_stop <= 1'b1;
              state        <= STATE_LENGTHS_END;
            end
          end

          // Stage one
          if (held_accept || !held_valid) begin
            held_valid  <= window_count >= 7'd16;
            held_symbol <= decoded_symbol;
            held_extra  <= decoded_extra;
            held_bits   <= decoded_bits;
          end
        end

        STATE_LENGTHS_END: begin
          held_valid <= 1'b0;
          if (pending_empty && !row_write && !row_flush) begin
            if (space != 16'd0) begin
              raise_fault(OUTCOME_MALFORMED, REASON_PREFIX_CODE);
            end else if (reloading) begin
              state <= STATE_RELOAD_END;
            end else begin
              state <= STATE_FILL_SETUP;
            end
          end
        end

        // ---------------------------------------------------------------------
        // Fill
        // ---------------------------------------------------------------------
        STATE_FILL_SETUP: begin
          fill_big           <= purpose == PURPOSE_TREE;
          fill_spilled       <= spill_now;
          fill_table_command <= tree_kind != TREE_LITERAL;
          fill_slot          <= (tree_kind == TREE_DISTANCE) ? 3'd4 + tree_index[2:0] : tree_index[2:0];
          code_position      <= 16'd0;
          fill_length        <= 4'd0;
          rewrite_count      <= 9'd0;
          rewrite_phase      <= 1'b0;
          scan_active        <= 1'b1;
          emit_valid         <= 1'b0;
          scan_read_pending  <= 1'b0;
          scan_held_valid    <= 1'b0;
          scan_row           <= 6'd0;
          scan_last_row      <= 6'((write_index - 10'd1) >> 4);
          scan_lengths       <= present & ~present_select;
          scan_length        <= first_length;
          scan_left          <= first_left;
          list_row           <= list_next;
          list_column        <= 3'd0;
          mixed_active       <= 1'b0;
          mixed_ready        <= 1'b0;
          walk_active        <= 1'b0;
          rows_done          <= 4'd0;
          state              <= STATE_FILL;
        end

        STATE_FILL: begin
          // Scanner
          if (found_take) begin
            emit_valid  <= 1'b1;
            emit_symbol <= found_symbol;
            emit_length <= found_length;
          end else if (emit_take) begin
            emit_valid <= 1'b0;
          end

          if (code_simple) begin
            if (found_take) begin
              simple_index <= simple_index + 2'd1;
            end
          end else begin
            scan_left <= scan_left - 10'(found_take);
            if (row_done) begin
              scan_held_valid   <= 1'b0;
              scan_read_pending <= scan_read;
              if (length_done && current_valid) begin
                scan_length  <= next_length;
                scan_left    <= next_left;
                scan_row     <= 6'd0;
                scan_lengths <= scan_lengths & ~next_select;
              end else begin
                scan_row <= scan_read_row;
              end
            end else begin
              scan_held_valid   <= 1'b1;
              scan_held_mask    <= mask_after;
              scan_held_row     <= current_row;
              scan_read_pending <= 1'b0;
            end
          end

          // Rewrite of first-level rows
          if (rewrite_count != 9'd0) begin
            rewrite_phase <= !rewrite_phase;
            if (rewrite_phase) begin
              rewrite_code  <= rewrite_code + 8'd1;
              rewrite_count <= rewrite_count - 9'd1;
            end
          end

          if (fill_big && emit_valid && emit_length != fill_length) begin
            fill_length <= emit_length;
            emit_left   <= emit_count;
          end

          // Next symbol
          if (emit_take && fill_big) begin
            code_position <= code_position + code_step;
            emit_left     <= emit_left - 10'd1;
            if (emit_length <= 4'd8) begin
              rewrite_count <= 9'd256 >> emit_length;
              rewrite_code  <= code_position[14:7];
              rewrite_entry <= {2'b00, emit_length, emit_symbol};
              rewrite_phase <= 1'b0;
            end else begin
              if (prefix_first) begin
                rewrite_count <= 9'd1;
                rewrite_code  <= code_position[14:7];
                rewrite_entry <= long_entry;
                rewrite_phase <= 1'b0;
                mixed_active  <= !prefix_pure;
              end
              mixed_ready <= 1'b0;
              if (code_mixed) begin
                if (code_rows == 5'd0) begin
                  for (int column = 0; column < 3; column++) begin
                    if (2'(column) >= list_column[1:0]
                        && 3'(column) < {1'b0, list_column[1:0]} + code_copies[2:0]) begin
                      list_buffer[column]  <= emit_symbol;
                      list_lengths[column] <= emit_length;
                    end
                  end
                  list_column <= list_column + code_copies[2:0];
                end else begin
                  list_column <= 3'd0;
                end
              end else if (list_column == 3'd5) begin
                list_column <= 3'd0;
              end else begin
                list_buffer[list_column] <= emit_symbol;
                list_column <= list_column + 3'd1;
              end
            end
          end

          // Longest length of a mixed prefix, and rows of a code with more
          // copies than a row holds
          if (long_go && mixed_start) begin
            if (!walk_active) begin
              walk_active <= 1'b1;
              walk_length <= emit_length + 4'd1;
              walk_space  <= 8'(emit_left << (4'd15 - emit_length));
            end else if (walk_sum[8:7] != 2'd0) begin
              walk_active <= 1'b0;
              mixed_ready <= 1'b1;
              mixed_bits  <= 3'(walk_length - 4'd8);
              mixed_row   <= list_row[7:0];
            end else begin
              walk_space  <= walk_sum[7:0];
              walk_length <= walk_length + 4'd1;
            end
          end
          if (close_write) begin
            list_column <= 3'd0;
          end
          if (list_write) begin
            list_row <= list_row + 9'd1;
          end
          if (emit_take) begin
            rows_done <= 4'd0;
          end else if (mixed_write) begin
            rows_done <= rows_done + 4'd1;
          end

          if (scan_finished) begin
            scan_active <= 1'b0;
          end
          if (!scan_active && !emit_valid && rewrite_count == 9'd0) begin
            state <= STATE_FILL_END;
          end

          // A tree that overflows the list is filled again as spilled. A
          // first-level rewrite in flight completes in the setup cycle.
          if (list_write && list_full) begin
            fill_overflow <= 1'b1;
            state         <= STATE_FILL_SETUP;
          end
        end

        STATE_FILL_END: begin
          if (fill_big && !fill_spilled && long_present && list_column != 3'd0 && list_full) begin
            fill_overflow <= 1'b1;
            state         <= STATE_FILL_SETUP;
          end else begin
            if (fill_spilled) begin
              spill_offset[tree_number(tree_kind, tree_index[2:0])] <= description_offset;
            end else if (fill_big && long_present) begin
              list_next <= list_row + {8'd0, list_column != 3'd0};
            end
            case (purpose)
              PURPOSE_TYPE: begin
                begin_code(PURPOSE_COUNT, 10'd26, 3'd3 + {1'b0, category});
              end
              PURPOSE_COUNT: begin
                state <= STATE_BLOCK_COUNT;
              end
              PURPOSE_MAP: begin
                state <= STATE_MAP_SYMBOL;
              end
              default: begin
                tree_index <= tree_index + 4'd1;
                state      <= STATE_TREE_NEXT;
              end
            endcase
          end
        end

        // ---------------------------------------------------------------------
        // Reload of a spilled tree's code lengths
        // ---------------------------------------------------------------------
        STATE_DONE: begin
          done <= 1'b1;
          if (reload_start) begin
            reloading       <= 1'b1;
            row_upper       <= reload_upper;
            tree_kind       <= reload_kind;
            tree_index      <= {1'b0, reload_index};
            rewind_position <= header_position + 32'(spill_offset[tree_number(reload_kind, reload_index)]);
            state           <= STATE_RELOAD_REWIND;
          end
        end

        // The unpacker drops its window in this cycle and loads the bits at
        // the description.
        STATE_RELOAD_REWIND: begin
          begin_tree();
        end

        STATE_RELOAD_END: begin
          reloading <= 1'b0;
          state     <= STATE_DONE;
        end

        default: begin
          state <= STATE_FAULT;
        end

      endcase

      // Code-length rows
      if (state == STATE_LENGTHS || state == STATE_LENGTHS_END) begin
        write_index   <= write_next;
        pending_run   <= write_rest;
        pending_value <= write_value;
        row_lengths <= row_complete ? '0 : row_merged;

        // A finished row is written in the next cycle from a register, and the
        // last part row once the final run is written.
        row_write      <= row_complete || row_flush;
        row_write_row  <= write_index[9:4] | {1'b0, row_upper, 4'd0};
        row_write_data <= row_complete ? row_merged : row_lengths;
        if (row_flush) begin
          row_flushed <= 1'b1;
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
      assert (consume <= window_count);
      assert (!(emit_take && fill_big && rewrite_count > 9'd1));
      assert (state != STATE_FILL || !scan_active || code_simple || scan_length != 4'd0);
      // A reload may start far past the header, but it writes no offset.
      assert (state != STATE_CODE_KIND || reloading || bit_position - header_position < 32'h20000);
      assert (!(reloading && state == STATE_FAULT));
    end
  end

endmodule
