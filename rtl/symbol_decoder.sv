// -----------------------------------------------------------------------------
// symbol_decoder.sv : two-cycle symbol loop of one lane
// -----------------------------------------------------------------------------
module symbol_decoder (
  input  logic                  clk,
  input  logic                  reset,

  // Control
  input  logic                  start,
  input  logic                  cancel,
  input  logic                  mismatch,

  // Meta-block from the table builder
  input  logic [1:0]            kind,
  input  logic                  is_last,
  input  logic [24:0]           meta_block_length,
  input  logic [2:0][2:0]       block_types,
  input  logic [2:0][24:0]      block_count,
  input  logic [3:0][1:0]       context_modes,
  input  logic                  literal_map_used,
  input  logic                  distance_map_used,
  input  logic [1:0]            postfix_bits,
  input  logic [6:0]            direct_codes,
  input  logic [4:0]            window_bits,
  input  logic                  builder_fault,
  input  logic [1:0]            builder_fault_outcome,
  input  logic [5:0]            builder_fault_reason,

  // Start state
  input  logic [31:0]           start_output_position,
  input  logic [7:0]            start_p1,
  input  logic [7:0]            start_p2,
  input  logic [3:0][31:0]      start_distance,
  input  logic                  start_window_full,

  // Bit window
  input  logic [63:0]           window,
  input  logic [6:0]            window_count,
  input  logic [31:0]           bit_position,
  output logic [6:0]            consume,

  // Tables
  output logic                  literal_enable,
  output logic                  command_enable,
  output logic [7:0]            table_address,
  input  logic [127:0]          literal_read_data,
  input  logic [127:0]          command_read_data,
  output logic                  aux_enable,
  output logic [7:0]            aux_address,
  input  logic [63:0]           aux_read_data,

  // Spilled trees
  output logic                  spill_request,
  output logic [1:0]            spill_kind,
  output logic [2:0]            spill_index,
  output logic                  spill_upper,
  input  logic                  reload_done,
  input  logic                  length_rows_written,
  input  logic [6:0][9:0]       long_counts,

  // Block-switch codes
  output logic                  code_decode_start,
  output logic [2:0]            code_decode_slot,
  output logic [14:0]           code_decode_bits,
  input  logic                  code_decode_done,
  input  logic [4:0]            code_decode_symbol,
  input  logic [3:0]            code_decode_length,

  // Context maps
  output logic [1:0]            literal_row,
  output logic [5:0]            literal_context,
  input  logic [2:0]            literal_tree,
  output logic [1:0]            distance_row,
  output logic [1:0]            distance_context,
  input  logic [1:0]            distance_tree,

  // Command records
  input  logic                  command_valid,
  input  logic [7:0]            command_p1,
  input  logic [7:0]            command_p2,

  // Decoded events
  output logic                  decoded_lengths_valid,
  input  logic                  decoded_lengths_ready,
  output logic [24:0]           decoded_insert_length,
  output logic [24:0]           decoded_copy_length,
  output logic                  decoded_overrun,
  output logic                  decoded_literal_valid,
  input  logic                  decoded_literal_ready,
  output logic [7:0]            decoded_literal,
  output logic                  decoded_distance_valid,
  input  logic                  decoded_distance_ready,
  output logic [31:0]           decoded_distance,
  output logic [24:0]           decoded_output_length,
  output logic                  decoded_end_valid,
  input  logic                  decoded_end_ready,
  output logic [31:0]           final_output_position,
  output logic [7:0]            final_p1,
  output logic [7:0]            final_p2,
  output logic [4:0]            final_window_bits,
  output logic                  final_window_full,
  output logic [3:0][31:0]      final_distance,
  output logic [31:0]           final_bit_position,
  output logic                  final_context_known,
  output logic                  decoded_fault_valid,
  input  logic                  decoded_fault_ready,
  output logic [1:0]            decoded_fault_outcome,
  output logic [5:0]            decoded_fault_reason
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_COMPRESSED   = 2'd0;
  localparam logic [1:0] KIND_UNCOMPRESSED = 2'd1;

  localparam logic [1:0] SYMBOL_LITERAL  = 2'd0;
  localparam logic [1:0] SYMBOL_COMMAND  = 2'd1;
  localparam logic [1:0] SYMBOL_DISTANCE = 2'd2;

  localparam logic [1:0] OUTCOME_MALFORMED = 2'd3;
  localparam logic [5:0] REASON_DISTANCE   = 6'd5;
  localparam logic [5:0] REASON_PADDING    = 6'd7;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_UNCOMPRESSED_LENGTHS,
    STATE_UNCOMPRESSED,
    STATE_ADDRESS,
    STATE_TABLE,
    STATE_SHIFT,
    STATE_REFILL,
    STATE_LONG_READ,
    STATE_LONG_DATA,
    STATE_SPILL_CHECK,
    STATE_SPILL_START,
    STATE_SPILL_SEARCH,
    STATE_SPILL_WAIT,
    STATE_SPILL_SCAN,
    STATE_SPILL_PICK,
    STATE_SWITCH_TYPE,
    STATE_SWITCH_TYPE_WAIT,
    STATE_SWITCH_COUNT,
    STATE_SWITCH_COUNT_WAIT,
    STATE_SWITCH_EXTRA,
    STATE_END_WAIT,
    STATE_END_ALIGN,
    STATE_RECORD,
    STATE_END,
    STATE_FAULT,
    STATE_DONE
  } decoder_state;

  typedef enum logic [2:0] {
    DISTANCE_IDLE,
    DISTANCE_VALUE,
    DISTANCE_CHECK,
    DISTANCE_WORD,
    DISTANCE_LENGTH,
    DISTANCE_OUTPUT
  } distance_state;

  decoder_state  state;
  // The distance state stays binary, because a one-hot recoding by synthesis
  // renames its bits and leaves them without a partner in the RTL.
  (* fsm_encoding = "none" *)
  distance_state resolve;

  // Flags read by the loop ahead of their own sections
  logic          lengths_pending;
  logic          distance_pending;
  logic          resolve_invalid;
  logic          resolve_dictionary;

  // ---------------------------------------------------------------------------
  // Code tables of RFC 7932
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] insert_bits(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: return 5'd0;
      5'd6, 5'd7:   return 5'd1;
      5'd8, 5'd9:   return 5'd2;
      5'd10, 5'd11: return 5'd3;
      5'd12, 5'd13: return 5'd4;
      5'd14, 5'd15: return 5'd5;
      5'd16:        return 5'd6;
      5'd17:        return 5'd7;
      5'd18:        return 5'd8;
      5'd19:        return 5'd9;
      5'd20:        return 5'd10;
      5'd21:        return 5'd12;
      5'd22:        return 5'd14;
      default:      return 5'd24;
    endcase
  endfunction

  function automatic logic [24:0] insert_base(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6: return {20'd0, code};
      5'd7:    return 25'd8;
      5'd8:    return 25'd10;
      5'd9:    return 25'd14;
      5'd10:   return 25'd18;
      5'd11:   return 25'd26;
      5'd12:   return 25'd34;
      5'd13:   return 25'd50;
      5'd14:   return 25'd66;
      5'd15:   return 25'd98;
      5'd16:   return 25'd130;
      5'd17:   return 25'd194;
      5'd18:   return 25'd322;
      5'd19:   return 25'd578;
      5'd20:   return 25'd1090;
      5'd21:   return 25'd2114;
      5'd22:   return 25'd6210;
      default: return 25'd22594;
    endcase
  endfunction

  function automatic logic [4:0] copy_bits(input logic [4:0] code);
    case (code)
      5'd8, 5'd9:   return 5'd1;
      5'd10, 5'd11: return 5'd2;
      5'd12, 5'd13: return 5'd3;
      5'd14, 5'd15: return 5'd4;
      5'd16, 5'd17: return 5'd5;
      5'd18:        return 5'd6;
      5'd19:        return 5'd7;
      5'd20:        return 5'd8;
      5'd21:        return 5'd9;
      5'd22:        return 5'd10;
      5'd23:        return 5'd24;
      default:      return 5'd0;
    endcase
  endfunction

  function automatic logic [24:0] copy_base(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8: return {20'd0, code} + 25'd2;
      5'd9:    return 25'd12;
      5'd10:   return 25'd14;
      5'd11:   return 25'd18;
      5'd12:   return 25'd22;
      5'd13:   return 25'd30;
      5'd14:   return 25'd38;
      5'd15:   return 25'd54;
      5'd16:   return 25'd70;
      5'd17:   return 25'd102;
      5'd18:   return 25'd134;
      5'd19:   return 25'd198;
      5'd20:   return 25'd326;
      5'd21:   return 25'd582;
      5'd22:   return 25'd1094;
      default: return 25'd2118;
    endcase
  endfunction

  // Insert and copy code bits 4:3 of the command cells 2 to 10
  function automatic logic [3:0] command_cell(input logic [3:0] group);
    case (group)
      4'd2:    return {2'd0, 2'd0};
      4'd3:    return {2'd0, 2'd1};
      4'd4:    return {2'd1, 2'd0};
      4'd5:    return {2'd1, 2'd1};
      4'd6:    return {2'd0, 2'd2};
      4'd7:    return {2'd2, 2'd0};
      4'd8:    return {2'd1, 2'd2};
      4'd9:    return {2'd2, 2'd1};
      default: return {2'd2, 2'd2};
    endcase
  endfunction

  // Context of a UTF-8 literal from the last byte
  function automatic logic [5:0] utf8_last(input logic [7:0] value);
    if (value[7]) begin
      return {4'd0, value[6], value[0]};
    end
    case (value)
      8'h09, 8'h0A, 8'h0D: return 6'd4;
      8'h20: return 6'd8;
      8'h22, 8'h27: return 6'd16;
      8'h25: return 6'd20;
      8'h28, 8'h3C, 8'h5B, 8'h7B: return 6'd24;
      8'h29, 8'h3E, 8'h5D, 8'h7D: return 6'd28;
      8'h2C, 8'h3A, 8'h3B: return 6'd32;
      8'h2E: return 6'd36;
      8'h3D: return 6'd40;
      8'h41, 8'h45, 8'h49, 8'h4F, 8'h55: return 6'd48;
      8'h61, 8'h65, 8'h69, 8'h6F, 8'h75: return 6'd56;
      8'h7F: return 6'd0;
      default: begin
        if (value >= 8'h30 && value <= 8'h39) begin
          return 6'd44;
        end else if (value >= 8'h41 && value <= 8'h5A) begin
          return 6'd52;
        end else if (value >= 8'h61 && value <= 8'h7A) begin
          return 6'd60;
        end else if (value >= 8'h21) begin
          return 6'd12;
        end
        return 6'd0;
      end
    endcase
  endfunction

  // Context of a UTF-8 literal from the byte before the last
  function automatic logic [1:0] utf8_second(input logic [7:0] value);
    if (value[7]) begin
      return (value[6:5] == 2'b11) ? 2'd2 : 2'd0;
    end
    if (value >= 8'h30 && value <= 8'h39) begin
      return 2'd2;
    end else if (value >= 8'h41 && value <= 8'h5A) begin
      return 2'd2;
    end else if (value >= 8'h61 && value <= 8'h7A) begin
      return 2'd3;
    end else if (value >= 8'h21 && value <= 8'h7E) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [2:0] signed_class(input logic [7:0] value);
    if (value == 8'd0) begin
      return 3'd0;
    end else if (value < 8'd16) begin
      return 3'd1;
    end else if (value < 8'd64) begin
      return 3'd2;
    end else if (value < 8'd128) begin
      return 3'd3;
    end else if (value < 8'd192) begin
      return 3'd4;
    end else if (value < 8'd240) begin
      return 3'd5;
    end else if (value < 8'd255) begin
      return 3'd6;
    end
    return 3'd7;
  endfunction

  function automatic logic [5:0] context_of(input logic [1:0] mode, input logic [7:0] last,
                                            input logic [7:0] second);
    case (mode)
      2'd0:    return last[5:0];
      2'd1:    return last[7:2];
      2'd2:    return utf8_last(last) | {4'd0, utf8_second(second)};
      default: return {signed_class(last), signed_class(second)};
    endcase
  endfunction

  // Index bits of the dictionary words of each length. The table is written
  // as a select chain, not a case, because synthesis turns a constant case
  // into a ROM, merges the copy length register into its read port and
  // leaves an unnamed register in its place.
  function automatic logic [3:0] word_index_bits(input logic [4:0] length);
    return (length == 5'd4 || length == 5'd5 || (length >= 5'd8 && length <= 5'd12)) ? 4'd10
         : (length == 5'd6 || length == 5'd7)                                           ? 4'd11
         : (length == 5'd13 || length == 5'd14)                                         ? 4'd9
         : (length == 5'd15 || length == 5'd18)                                         ? 4'd8
         : (length == 5'd16 || length == 5'd17 || length == 5'd19 || length == 5'd20)   ? 4'd7
         : (length == 5'd21 || length == 5'd22)                                         ? 4'd6
         :                                                                                4'd5;
  endfunction

  // Bytes that a transform adds (prefix and suffix) and omits from the word
  function automatic logic [7:0] transform_change(input logic [6:0] transform);
    case (transform)
      7'd0, 7'd9, 7'd44:  return {4'd0, 4'd0};
      7'd3, 7'd12:        return {4'd0, 4'd1};
      7'd11, 7'd27:       return {4'd0, 4'd2};
      7'd23, 7'd26:       return {4'd0, 4'd3};
      7'd34, 7'd42:       return {4'd0, 4'd4};
      7'd39, 7'd63:       return {4'd0, 4'd5};
      7'd40, 7'd56:       return {4'd0, 4'd6};
      7'd48, 7'd55:       return {4'd0, 4'd7};
      7'd59:              return {4'd0, 4'd8};
      7'd54, 7'd64:       return {4'd0, 4'd9};
      7'd1, 7'd4, 7'd6, 7'd19, 7'd20, 7'd22, 7'd24, 7'd30, 7'd32, 7'd36, 7'd51, 7'd57, 7'd66,
      7'd68, 7'd74, 7'd76, 7'd78, 7'd79, 7'd85, 7'd87, 7'd94, 7'd99, 7'd101, 7'd112, 7'd113:
                          return {4'd1, 4'd0};
      7'd2, 7'd14, 7'd15, 7'd21, 7'd31, 7'd50, 7'd58, 7'd67, 7'd69, 7'd70, 7'd71, 7'd77, 7'd83,
      7'd86, 7'd88, 7'd89, 7'd96, 7'd97, 7'd102, 7'd103, 7'd104, 7'd105, 7'd107, 7'd108, 7'd109,
      7'd114, 7'd115, 7'd116:
                          return {4'd2, 4'd0};
      7'd7, 7'd13, 7'd18, 7'd28, 7'd33, 7'd52, 7'd53, 7'd61, 7'd65, 7'd81, 7'd82, 7'd84, 7'd91,
      7'd98, 7'd110, 7'd111, 7'd117, 7'd118, 7'd119, 7'd120:
                          return {4'd3, 4'd0};
      7'd8, 7'd16, 7'd17, 7'd38, 7'd45, 7'd46, 7'd47, 7'd60, 7'd90, 7'd92, 7'd95, 7'd100, 7'd106:
                          return {4'd4, 4'd0};
      7'd49:              return {4'd4, 4'd1};
      7'd5, 7'd10, 7'd25, 7'd41, 7'd72, 7'd80, 7'd93:
                          return {4'd5, 4'd0};
      7'd29, 7'd35, 7'd37, 7'd43:
                          return {4'd6, 4'd0};
      7'd75:              return {4'd7, 4'd0};
      7'd62:              return {4'd9, 4'd0};
      default:            return {4'd13, 4'd0};
    endcase
  endfunction

  function automatic logic [24:0] low_mask(input logic [4:0] count);
    return ~(25'h1FFFFFF << count);
  endfunction

  // Quotient and remainder of a list position up to 133, as a table
  function automatic logic [7:0] divide_by_six(input logic [7:0] value);
    logic [7:0] result;
    result = 8'd0;
    for (int position = 0; position < 133; position++) begin
      if (value == 8'(position)) begin
        result = {5'(position / 6), 3'(position % 6)};
      end
    end
    return result;
  endfunction

  // The low length bits of value, in reverse order
  function automatic logic [6:0] reverse7(input logic [6:0] value, input logic [2:0] length);
    return {value[0], value[1], value[2], value[3], value[4], value[5], value[6]} >> (3'd7 - length);
  endfunction

  // ---------------------------------------------------------------------------
  // Meta-block parameters
  // ---------------------------------------------------------------------------
  logic [1:0]       meta_kind;
  logic             meta_last;
  logic [2:0][2:0]  types;
  logic [3:0][1:0]  modes;
  logic             literal_maps;
  logic             distance_maps;
  logic [1:0]       postfix;
  logic [6:0]       direct;
  logic [7:0]       distance_base_high;
  logic [4:0]       window_size_bits;
  logic [24:0]      max_backward;

  // ---------------------------------------------------------------------------
  // Decoder state
  // ---------------------------------------------------------------------------
  logic [1:0]       current_kind;
  logic [1:0]       next_kind;
  logic [9:0]       entry_symbol;
  logic [3:0]       entry_length;
  logic [6:0]       entry_total;
  logic [6:0]       entry_need;
  logic [4:0]       entry_insert_code;
  logic [4:0]       entry_copy_code;
  logic             entry_implicit;
  logic [4:0]       entry_first_bits;
  logic [4:0]       entry_copy_bits;
  logic             entry_high;
  logic [2:0]       entry_low;

  logic [2:0]       literal_tree_select;
  logic [1:0]       distance_tree_select;

  logic [2:0][1:0]  block_type;
  logic [2:0][1:0]  block_previous;
  logic [2:0][24:0] block_left;
  logic [1:0]       switch_category;
  logic             record_switch;

  logic [7:0]       last_byte;
  logic [7:0]       second_byte;
  logic [24:0]      insert_left;
  logic             insert_pending;
  logic [24:0]      copy_length;
  logic [4:0]       copy_code;
  logic             command_implicit;
  logic             command_ends;
  logic             command_stops;
  logic             lengths_stage;
  logic [24:0]      command_insert;
  logic [24:0]      command_copy;
  logic             literal_last;

  logic [24:0]      block_remaining;
  logic [31:0]      output_position;
  logic             window_full;
  logic [3:0][31:0] ring;

  // Long codes
  logic [2:0]       long_column;
  logic [3:0]       long_length;
  logic [7:0]       long_row;
  logic             long_mixed;
  logic [7:0]       long_place;
  logic [15:0]      search_first;
  logic [15:0]      search_code;
  logic [3:0]       search_length;
  logic [9:0]       search_count;

  // Spilled trees
  logic             spill_found;
  logic [9:0]       spill_symbol;
  logic [9:0]       spill_rank;

  // ---------------------------------------------------------------------------
  // Derived signals
  // ---------------------------------------------------------------------------
  logic [1:0]  literal_row_offset;
  logic [1:0]  distance_row_offset;
  logic [31:0] max_distance;

  assign literal_row_offset  = 2'(3'd4 - types[0]);
  assign distance_row_offset = 2'(3'd4 - types[2]);
  assign max_distance        = (output_position < {7'd0, max_backward} && !window_full) ? output_position
                                                                                       : {7'd0, max_backward};

  // The window stays full for the rest of the meta-block once the output
  // reaches it, because the position may wrap past 2^32.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_full <= 1'b0;
    end else if (state == STATE_IDLE && start) begin
      window_full <= start_window_full;
    end else if (output_position >= {7'd0, max_backward}) begin
      window_full <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Table entry and symbol fields
  // ---------------------------------------------------------------------------
  // Each kind sums its own code length and extra bits from its own entry, so
  // that the read data passes through one tree select and one sum, and the
  // kind select comes last.
  logic [15:0]  literal_entry;
  logic [15:0]  command_entry;
  logic [15:0]  distance_entry;
  logic [15:0]  table_entry;
  logic         long_data;
  logic [9:0]   list_symbol;
  logic [3:0]   list_length;
  logic [9:0]   source_symbol;
  logic [3:0]   source_length;
  logic [4:0]   symbol_insert_code;
  logic [4:0]   symbol_copy_code;
  logic         symbol_implicit;
  logic [4:0]   symbol_first_bits;
  logic [4:0]   symbol_copy_bits;
  logic [6:0]   symbol_total;
  logic [6:0]   symbol_need;
  logic         symbol_high;
  logic [2:0]   symbol_low;

  assign literal_entry  = literal_read_data[16 * literal_tree_select +: 16];
  assign command_entry  = command_read_data[16 * block_type[1] +: 16];
  assign distance_entry = command_read_data[64 + 16 * distance_tree_select +: 16];

  always_comb begin
    case (current_kind)
      SYMBOL_LITERAL: table_entry = literal_entry;
      SYMBOL_COMMAND: table_entry = command_entry;
      default:        table_entry = distance_entry;
    endcase
  end

  assign long_data     = state == STATE_LONG_DATA;
  assign list_symbol   = spill_found ? spill_symbol : aux_read_data[10 * long_column +: 10];
  assign list_length   = long_mixed ? aux_read_data[40 + 4 * long_column[1:0] +: 4] : long_length;
  assign source_symbol = long_data ? list_symbol : table_entry[9:0];
  assign source_length = long_data ? list_length : table_entry[13:10];

  // Insert-and-copy symbol
  logic [9:0]  command_symbol;
  logic [3:0]  command_length;
  logic [4:0]  command_insert_bits;
  logic [6:0]  command_total;

  assign command_symbol = long_data ? list_symbol : command_entry[9:0];
  assign command_length = long_data ? list_length : command_entry[13:10];

  always_comb begin
    logic [3:0] high_codes;
    high_codes = command_cell(command_symbol[9:6]);
    if (command_symbol < 10'd128) begin
      symbol_insert_code = {2'd0, command_symbol[5:3]};
      symbol_copy_code   = {1'b0, command_symbol[6], command_symbol[2:0]};
      symbol_implicit    = 1'b1;
    end else begin
      symbol_insert_code = {high_codes[3:2], command_symbol[5:3]};
      symbol_copy_code   = {high_codes[1:0], command_symbol[2:0]};
      symbol_implicit    = 1'b0;
    end
    command_insert_bits = insert_bits(symbol_insert_code);
    symbol_copy_bits    = copy_bits(symbol_copy_code);
    command_total       = {3'd0, command_length} + {2'd0, command_insert_bits} + {2'd0, symbol_copy_bits};
  end

  // Distance symbol. NDIRECT is a multiple of 2^NPOSTFIX, so the symbol's
  // offset from the first long code is taken above the postfix bits only.
  logic [9:0]  distance_symbol;
  logic [3:0]  distance_length;
  logic [10:0] distance_step;
  logic [4:0]  distance_bits;
  logic [6:0]  distance_total;

  assign distance_symbol = long_data ? list_symbol : distance_entry[9:0];
  assign distance_length = long_data ? list_length : distance_entry[13:10];
  assign distance_step   = {1'b0, distance_symbol >> postfix} - {3'd0, distance_base_high};
  assign distance_bits   = distance_step[10] ? 5'd0 : 5'd1 + distance_step[5:1];
  assign distance_total  = {3'd0, distance_length} + {2'd0, distance_bits};
  assign symbol_high     = distance_step[0];
  assign symbol_low      = distance_symbol[2:0] & ~(3'h7 << postfix);

  always_comb begin
    case (current_kind)
      SYMBOL_LITERAL: begin
        symbol_total      = {3'd0, long_data ? list_length : literal_entry[13:10]};
        symbol_first_bits = 5'd0;
      end
      SYMBOL_COMMAND: begin
        symbol_total      = command_total;
        symbol_first_bits = command_insert_bits;
      end
      default: begin
        symbol_total      = distance_total;
        symbol_first_bits = distance_bits;
      end
    endcase
    symbol_need = (symbol_total > 7'd56) ? symbol_total : symbol_total + 7'd8;
  end

  // ---------------------------------------------------------------------------
  // Cycle B: shift, extra bits, next address
  // ---------------------------------------------------------------------------
  logic [7:0]   shifted_address;
  logic [23:0]  extra_one;
  logic [23:0]  extra_two;
  logic         shift_room;
  logic         shift_long;
  logic         distance_ready;
  logic         literal_room;
  logic         shift_go;
  logic [1:0]   following_kind;
  logic         following_switch;

  assign shifted_address = 8'(window >> entry_total);
  assign extra_one  = 24'(window >> entry_length) & 24'(low_mask(entry_first_bits));
  assign extra_two  = 24'(window >> ({2'd0, entry_length} + {1'b0, entry_first_bits})) & 24'(low_mask(entry_copy_bits));
  assign shift_long = entry_total > 7'd56;
  assign shift_room = window_count >= entry_need;

  // The distance unit may still be writing the ring or the positions, but a
  // new command waits only when its start depends on the result: a reference
  // into the dictionary can change where the meta-block ends.
  assign distance_ready = resolve == DISTANCE_IDLE
                       || (resolve == DISTANCE_CHECK && !resolve_dictionary && !resolve_invalid
                           && !distance_pending);

  logic [1:0] literal_count;

  assign literal_room = literal_count != 2'd2;

  // Cycle B decodes the kind from two registered flags, set on the way into
  // the shift state, to keep the wide kind and state decodes off its paths.
  logic shift_literal;
  logic shift_command;

  always_comb begin
    if (shift_literal) begin
      shift_go = literal_room
              && !(literal_last && command_implicit && !command_ends && !distance_ready);
    end else if (shift_command) begin
      shift_go = !lengths_pending && !lengths_stage && distance_ready && !command_stops;
    end else begin
      shift_go = resolve == DISTANCE_IDLE && !lengths_stage;
    end
    shift_go = shift_go && shift_room && !mismatch;
  end

  // Block counts at zero and one, registered from the counts. A count
  // changes only in states that never lead straight into the shift state, so
  // the flags are current wherever they are read.
  logic [2:0] left_zero;
  logic [2:0] left_one;

  always_ff @(posedge clk) begin
    for (int category = 0; category < 3; category++) begin
      left_zero[category] <= block_left[category] == 25'd0;
      left_one[category]  <= block_left[category] == 25'd1;
    end
  end

  // The last literal of a command, registered the same way. The lengths
  // stage loads the count, so there the flag comes from the insert code.
  always_ff @(posedge clk) begin
    if (lengths_stage) begin
      literal_last <= entry_insert_code == 5'd1;
    end else begin
      literal_last <= insert_left == 25'd1;
    end
  end

  logic [24:0] current_left;

  assign current_left = shift_literal ? block_left[0] : shift_command ? block_left[1] : block_left[2];

  always_comb begin
    following_kind = SYMBOL_COMMAND;
    if (shift_literal) begin
      if (!literal_last) begin
        following_kind = SYMBOL_LITERAL;
      end else if (command_implicit) begin
        following_kind = SYMBOL_COMMAND;
      end else begin
        following_kind = SYMBOL_DISTANCE;
      end
    end else if (shift_command) begin
      if (entry_insert_code != 5'd0) begin
        following_kind = SYMBOL_LITERAL;
      end else if (entry_implicit) begin
        following_kind = SYMBOL_COMMAND;
      end else begin
        following_kind = SYMBOL_DISTANCE;
      end
    end
    following_switch = (following_kind == current_kind) ? left_one[following_kind] : left_zero[following_kind];
  end

  // ---------------------------------------------------------------------------
  // Context map lookups
  // ---------------------------------------------------------------------------
  logic [7:0] context_last;
  logic [7:0] context_second;
  logic [1:0] context_mode;

  always_comb begin
    if (shift_literal) begin
      context_last   = entry_symbol[7:0];
      context_second = last_byte;
    end else if (shift_command) begin
      context_last   = command_p1;
      context_second = command_p2;
    end else begin
      context_last   = last_byte;
      context_second = second_byte;
    end
    context_mode = modes[block_type[0]];
  end

  assign literal_row      = block_type[0] + literal_row_offset;
  assign literal_context  = context_of(context_mode, context_last, context_second);
  assign distance_row     = block_type[2] + distance_row_offset;
  assign distance_context = (state == STATE_SHIFT)
                          ? ((entry_copy_code > 5'd2) ? 2'd3 : entry_copy_code[1:0])
                          : ((copy_code > 5'd2) ? 2'd3 : copy_code[1:0]);

  // ---------------------------------------------------------------------------
  // Long codes
  // ---------------------------------------------------------------------------
  // The entry of a pure prefix gives the list place of its first code, and
  // the next length - 8 code bits count on from it, six entries a row. The
  // entry of a mixed prefix gives the first row of the prefix's own table,
  // with column 0, and the next longest - 8 code bits index that table, four
  // entries a row. The place is summed in cycle A, and the row is read in the
  // cycle after.
  logic [6:0]  long_offset;
  logic [4:0]  pure_rows;
  logic [2:0]  pure_column;
  logic [8:0]  reversed_window;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reversed_window[bit_index] = window[8 - bit_index];
    end
  end

  assign long_offset = reverse7(window[14:8], table_entry[13:11]);
  assign {pure_rows, pure_column} = divide_by_six(long_place);

  // ---------------------------------------------------------------------------
  // Spilled trees
  // ---------------------------------------------------------------------------
  // The length rows hold the code lengths of up to two spilled literal trees
  // (rows 0 to 15 and 16 to 31) or of one other spilled tree (rows 0 to 43),
  // and each loaded tree keeps its counts of lengths 9 to 15. The length of a
  // long code of a loaded tree is searched one length a cycle from those
  // counts, and its rank within its length is then found by a scan of the
  // rows.
  logic [1:0]           loaded_valid;
  logic [1:0]           loaded_kind;
  logic [1:0][2:0]      loaded_index;
  logic [1:0][6:0][9:0] loaded_counts;
  logic                 loaded_recent;
  logic [2:0]           current_tree;
  logic                 spill_go;
  logic                 loaded_low;
  logic                 loaded_high;
  logic                 literal_pair;

  always_comb begin
    case (current_kind)
      SYMBOL_LITERAL: current_tree = literal_tree_select;
      SYMBOL_COMMAND: current_tree = {1'b0, block_type[1]};
      default:        current_tree = {1'b0, distance_tree_select};
    endcase
  end

  // An insert-and-copy code is read before the command ahead of it is known
  // not to end the meta-block, and a code past the end must not cause a
  // reload. A spilled prefix of such a code waits as the shift state does.
  assign spill_go      = state == STATE_SPILL_CHECK
                      && !(current_kind == SYMBOL_COMMAND && (command_stops || !distance_ready || lengths_stage));
  assign loaded_low    = loaded_valid[0] && loaded_kind == current_kind && loaded_index[0] == current_tree;
  assign loaded_high   = loaded_valid[1] && current_kind == SYMBOL_LITERAL && loaded_index[1] == current_tree;
  assign spill_request = state == STATE_SPILL_WAIT;

  // A literal tree goes into the upper rows while the lower ones hold a
  // literal tree and the upper ones are free or were not used last.
  assign literal_pair = current_kind == SYMBOL_LITERAL
                     && loaded_valid[0]
                     && loaded_kind == SYMBOL_LITERAL
                     && (!loaded_valid[1] || !loaded_recent);

  // A reload clears the record of every tree whose rows it overwrites, and
  // any write of a length row by the header clears them all.
  always_ff @(posedge clk) begin
    if (reset || length_rows_written) begin
      loaded_valid <= 2'b00;
    end else if (spill_go && !loaded_low && !loaded_high) begin
      if (current_kind != SYMBOL_LITERAL) begin
        loaded_valid <= 2'b00;
      end else if (literal_pair) begin
        loaded_valid[1] <= 1'b0;
      end else begin
        loaded_valid[0] <= 1'b0;
      end
    end else if (state == STATE_SPILL_WAIT && reload_done) begin
      loaded_valid[spill_upper] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SPILL_WAIT && reload_done) begin
      loaded_index[spill_upper]  <= spill_index;
      loaded_counts[spill_upper] <= long_counts;
      loaded_recent              <= spill_upper;
      if (!spill_upper) begin
        loaded_kind <= spill_kind;
      end
    end else if (spill_go && (loaded_low || loaded_high)) begin
      loaded_recent <= loaded_high;
    end
  end

  // Length search of a loaded tree
  logic [6:0][9:0] search_counts;
  logic [15:0]     search_start;
  logic [15:0]     search_limit;
  logic            search_hit;

  assign search_counts = loaded_counts[spill_upper];

  always_comb begin
    logic [15:0] total;
    total = 16'd0;
    for (int length = 9; length <= 15; length++) begin
      total = total + ({6'd0, search_counts[length - 9]} << (15 - length));
    end
    search_start = 16'h8000 - total;
  end

  assign search_limit = search_first + {6'd0, search_count};
  assign search_hit   = search_code < search_limit;

  // Row scan. A row is read in every cycle, its lengths are compared with the
  // code length in the next, and the count of matches is taken from the rank
  // in the one after, so the scan moves one row a cycle.
  logic [5:0]  scan_row;
  logic        scan_read_valid;
  logic [5:0]  scan_read_row;
  logic        scan_mask_valid;
  logic [15:0] scan_mask;
  logic [5:0]  scan_mask_row;
  logic [4:0]  scan_count;
  logic        scan_hit;
  logic [1:0]  pick_step;
  logic [3:0]  pick_index;
  logic [3:0]  pick_width;
  logic [3:0]  pick_count;
  logic        pick_upper;

  // The match of the rank is found by halving the row four times: the lower
  // half of the remaining matches is kept when it holds the rank, and the
  // upper half is shifted down otherwise.
  always_comb begin
    scan_count = 5'd0;
    for (int entry = 0; entry < 16; entry++) begin
      scan_count = scan_count + 5'(scan_mask[entry]);
    end
    pick_width = 4'd8 >> pick_step;
    pick_count = 4'd0;
    for (int entry = 0; entry < 8; entry++) begin
      pick_count = pick_count + 4'(scan_mask[entry] && 4'(entry) < pick_width);
    end
    pick_upper = spill_rank[3:0] >= pick_count;
  end

  assign scan_hit = scan_mask_valid && spill_rank < {5'd0, scan_count};

  always_ff @(posedge clk) begin
    scan_read_valid <= state == STATE_SPILL_SCAN;
    scan_read_row   <= scan_row;
    scan_mask_valid <= state == STATE_SPILL_SCAN && scan_read_valid && !scan_hit;
    if (state == STATE_SPILL_SCAN && !scan_hit) begin
      scan_mask_row <= scan_read_row;
      for (int entry = 0; entry < 16; entry++) begin
        scan_mask[entry] <= aux_read_data[4 * entry +: 4] == long_length;
      end
    end else if (state == STATE_SPILL_PICK && pick_upper) begin
      scan_mask <= scan_mask >> pick_width;
    end
  end

  // ---------------------------------------------------------------------------
  // Distance unit
  // ---------------------------------------------------------------------------
  logic [9:0]   resolve_symbol;
  logic         resolve_implicit;
  logic [25:0]  resolve_value;
  logic [8:0]   resolve_adjust;
  logic [2:0]   resolve_low;
  logic [32:0]  resolve_short;
  logic [31:0]  resolve_distance;
  logic [24:0]  resolve_output;
  logic [31:5]  resolve_word;

  // A long distance is value << NPOSTFIX, less 4 << NPOSTFIX, plus
  // NDIRECT + 1 + lcode, where value holds the extra bits under a leading 2
  // or 3. It is a dictionary reference when value exceeds the reach base less
  // a borrow of the low bits. The position part of the base is registered
  // every cycle, because the output position does not change from a distance
  // symbol's cycle B to the cycle that compares.
  logic        reach_below;
  logic [33:0] reach_position;
  logic [2:0]  reach_position_low;
  logic [33:0] reach_offset;
  logic [33:0] reach_window;
  logic [33:0] reach_base;
  logic [2:0]  reach_low;

  assign reach_offset = {27'd0, direct} + 34'd1 - (34'd4 << postfix);
  assign reach_window = {9'd0, max_backward} - reach_offset;

  always_ff @(posedge clk) begin
    logic [33:0] from_position;
    from_position = {2'b00, output_position} - reach_offset;
    reach_below        <= output_position < {7'd0, max_backward} && !window_full;
    reach_position     <= 34'(signed'(from_position) >>> postfix);
    reach_position_low <= 3'(from_position) & ~(3'h7 << postfix);
  end

  assign reach_base = reach_below ? reach_position : 34'(signed'(reach_window) >>> postfix);
  assign reach_low  = reach_below ? reach_position_low : 3'(reach_window) & ~(3'h7 << postfix);

  // Parameters of a distance symbol, formed in cycle B from the symbol alone
  logic [25:0]  shift_value;
  logic [8:0]   shift_adjust;
  logic [32:0]  shift_short;

  assign shift_value  = ((26'd2 + {25'd0, entry_high}) << entry_first_bits) | {2'd0, extra_one};
  assign shift_adjust = {6'd0, entry_low} + {2'd0, direct} + 9'd1 - (9'd4 << postfix);

  always_comb begin
    logic [1:0]  short_slot;
    logic [2:0]  short_delta;
    logic        short_negative;

    case (entry_symbol[3:0])
      4'd0, 4'd1, 4'd2, 4'd3: short_slot = entry_symbol[1:0];
      4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9: short_slot = 2'd0;
      default: short_slot = 2'd1;
    endcase
    // A select chain, not a case, for the same reason as the word index bits
    short_delta = (entry_symbol[3:0] == 4'd4 || entry_symbol[3:0] == 4'd5 ||
                   entry_symbol[3:0] == 4'd10 || entry_symbol[3:0] == 4'd11) ? 3'd1
                : (entry_symbol[3:0] == 4'd6 || entry_symbol[3:0] == 4'd7 ||
                   entry_symbol[3:0] == 4'd12 || entry_symbol[3:0] == 4'd13) ? 3'd2
                : (entry_symbol[3:0] == 4'd8 || entry_symbol[3:0] == 4'd9 ||
                   entry_symbol[3:0] == 4'd14 || entry_symbol[3:0] == 4'd15) ? 3'd3
                :                                                              3'd0;
    short_negative = entry_symbol[3:0] >= 4'd4 && !entry_symbol[0];
    shift_short    = short_negative
                   ? {1'b0, ring[short_slot]} - {30'd0, short_delta}
                   : {1'b0, ring[short_slot]} + {30'd0, short_delta};
  end

  // ---------------------------------------------------------------------------
  // Event outputs
  // ---------------------------------------------------------------------------
  logic [1:0][7:0] literal_queue;
  logic            uncompressed_go;
  logic            literal_push;
  logic [7:0]      literal_push_value;
  logic            literal_pop;

  // Events are offered one at a time in decode order. Each kind keeps its own
  // payload, and a queue of kinds gives the order.
  localparam logic [2:0] EVENT_LENGTHS  = 3'd0;
  localparam logic [2:0] EVENT_LITERAL  = 3'd1;
  localparam logic [2:0] EVENT_DISTANCE = 3'd2;
  localparam logic [2:0] EVENT_END      = 3'd3;
  localparam logic [2:0] EVENT_FAULT    = 3'd4;

  logic [7:0][2:0] event_order;
  logic [2:0]      event_head;
  logic [2:0]      event_tail;
  logic [3:0]      event_count;
  logic [2:0]      event_first;
  logic            event_push;
  logic [2:0]      event_push_kind;
  logic            event_pop;
  logic            end_pending;
  logic            lengths_overrun;
  logic            distance_overrun;
  logic            lengths_new;
  logic            distance_new;
  logic            end_new;
  logic            fault_new;

  assign event_first = event_order[event_head];

  assign decoded_lengths_valid  = event_count != 4'd0 && event_first == EVENT_LENGTHS;
  assign decoded_literal_valid  = event_count != 4'd0 && event_first == EVENT_LITERAL;
  assign decoded_distance_valid = event_count != 4'd0 && event_first == EVENT_DISTANCE;
  assign decoded_end_valid      = event_count != 4'd0 && event_first == EVENT_END;
  assign decoded_fault_valid    = event_count != 4'd0 && event_first == EVENT_FAULT;
  assign decoded_overrun        = (event_first == EVENT_LENGTHS) ? lengths_overrun : distance_overrun;
  assign decoded_literal        = literal_queue[0];

  assign literal_pop        = decoded_literal_valid && decoded_literal_ready;
  assign literal_push       = (state == STATE_SHIFT && shift_go && shift_literal)
                           || (state == STATE_UNCOMPRESSED && uncompressed_go);
  assign literal_push_value = (state == STATE_UNCOMPRESSED) ? window[7:0] : entry_symbol[7:0];
  assign event_pop   = (decoded_lengths_valid && decoded_lengths_ready)
                    || literal_pop
                    || (decoded_distance_valid && decoded_distance_ready)
                    || (decoded_end_valid && decoded_end_ready)
                    || (decoded_fault_valid && decoded_fault_ready);

  always_comb begin
    event_push      = 1'b1;
    event_push_kind = EVENT_LITERAL;
    if (literal_push) begin
      event_push_kind = EVENT_LITERAL;
    end else if (lengths_new) begin
      event_push_kind = EVENT_LENGTHS;
    end else if (distance_new) begin
      event_push_kind = EVENT_DISTANCE;
    end else if (end_new) begin
      event_push_kind = EVENT_END;
    end else if (fault_new) begin
      event_push_kind = EVENT_FAULT;
    end else begin
      event_push = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      event_head  <= 3'd0;
      event_tail  <= 3'd0;
      event_count <= 4'd0;
      event_order <= '0;
    end else begin
      if (event_push) begin
        event_order[event_tail] <= event_push_kind;
        event_tail              <= event_tail + 3'd1;
      end
      if (event_pop) begin
        event_head <= event_head + 3'd1;
      end
      event_count <= event_count + {3'd0, event_push} - {3'd0, event_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cancel || start) begin
      literal_count <= 2'd0;
      literal_queue <= '0;
    end else begin
      case ({literal_push, literal_pop})
        2'b10: begin
          literal_queue[literal_count[0]] <= literal_push_value;
          literal_count                   <= literal_count + 2'd1;
        end
        2'b01: begin
          literal_queue[0] <= literal_queue[1];
          literal_count    <= literal_count - 2'd1;
        end
        2'b11: begin
          if (literal_count == 2'd1) begin
            literal_queue[0] <= literal_push_value;
          end else begin
            literal_queue[0] <= literal_queue[1];
            literal_queue[1] <= literal_push_value;
          end
        end
        default: begin
          literal_count <= literal_count;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Window consumption
  // ---------------------------------------------------------------------------
  logic [6:0] take;
  logic [2:0] padding_bits;
  logic [24:0] switch_extra;
  logic [4:0]  switch_bits;
  // Bit 0 of every base is 1 and is not stored, because synthesis drops a
  // flop that is constant once written.
  logic [24:1] switch_base;

  logic padding_set;

  // The padding is taken from a registered bit offset, which is current
  // because the state before the end never consumes.
  always_ff @(posedge clk) begin
    padding_bits <= 3'd0 - bit_position[2:0];
  end

  assign padding_set  = (window[7:0] & ~(8'hFF << padding_bits)) != 8'd0;
  assign switch_extra = 25'(window) & low_mask(switch_bits);

  function automatic logic [4:0] switch_count_bits(input logic [4:0] symbol);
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

  function automatic logic [24:0] switch_count_base(input logic [4:0] symbol);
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

  // A flag kept beside insert_left stands for its zero test, which as a
  // 25-bit reduction sat at the head of cycle B's window shift.
  assign uncompressed_go = window_count >= 7'd8 && literal_room && insert_pending && !mismatch;

  always_comb begin
    take = 7'd0;
    case (state)
      STATE_SHIFT: begin
        take = shift_go ? entry_total : 7'd0;
      end
      STATE_UNCOMPRESSED: begin
        take = uncompressed_go ? 7'd8 : 7'd0;
      end
      STATE_SWITCH_TYPE_WAIT: begin
        take = code_decode_done ? {3'd0, code_decode_length} : 7'd0;
      end
      STATE_SWITCH_COUNT_WAIT: begin
        take = code_decode_done ? {3'd0, code_decode_length} : 7'd0;
      end
      STATE_SWITCH_EXTRA: begin
        take = {2'd0, switch_bits};
      end
      STATE_END_ALIGN: begin
        take = (window_count >= 7'd8 && !padding_set) ? {4'd0, padding_bits} : 7'd0;
      end
      default: begin
        take = 7'd0;
      end
    endcase
  end

  assign consume = take;

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  logic table_read;

  assign table_read     = (state == STATE_SHIFT && shift_go && !shift_long && !following_switch
                           && !(shift_command && !command_valid)
                           && !(shift_literal && literal_last && command_ends))
                       || (state == STATE_ADDRESS && window_count >= 7'd16);
  assign table_address  = (state == STATE_SHIFT) ? shifted_address : window[7:0];
  assign literal_enable = table_read
                       && ((state == STATE_SHIFT) ? following_kind == SYMBOL_LITERAL : next_kind == SYMBOL_LITERAL);
  assign command_enable = table_read
                       && ((state == STATE_SHIFT) ? following_kind != SYMBOL_LITERAL : next_kind != SYMBOL_LITERAL);

  always_comb begin
    aux_enable  = 1'b0;
    aux_address = 8'd0;
    case (state)
      STATE_LONG_READ: begin
        aux_enable  = 1'b1;
        aux_address = long_row + {3'd0, long_mixed ? long_place[6:2] : pure_rows};
      end
      STATE_SPILL_SCAN: begin
        aux_enable  = 1'b1;
        aux_address = {2'b00, scan_row};
      end
      default: begin
        aux_enable = 1'b0;
      end
    endcase
  end

  // A command switch waits until the last command is known not to end the
  // meta-block, because a switch reads stream bits.
  logic switch_blocked;

  assign switch_blocked    = switch_category == SYMBOL_COMMAND
                          && (command_stops || !distance_ready || lengths_stage);
  assign code_decode_start = ((state == STATE_SWITCH_TYPE && !switch_blocked) || state == STATE_SWITCH_COUNT)
                          && window_count >= 7'd48 && !mismatch;
  assign code_decode_slot  = (state == STATE_SWITCH_TYPE) ? {1'b0, switch_category}
                                                          : 3'd3 + {1'b0, switch_category};
  assign code_decode_bits  = window[14:0];

  // ---------------------------------------------------------------------------
  // Faults and new events
  // ---------------------------------------------------------------------------
  logic        fault_now;
  logic [5:0]  fault_now_reason;
  logic        word_length_valid;
  logic        transform_valid;
  logic [31:0] transform_index;
  logic [7:0]  resolve_change;
  logic        resolve_bad;
  logic [24:0] transform_output;

  always_comb begin
    logic [24:0] kept;
    transform_index   = {resolve_word, 5'd0} >> word_index_bits(copy_length[4:0]);
    kept              = (copy_length > {21'd0, resolve_change[3:0]})
                      ? copy_length - {21'd0, resolve_change[3:0]} : 25'd0;
    transform_valid   = transform_index < 32'd121;
    transform_output  = kept + {21'd0, resolve_change[7:4]};
    word_length_valid = copy_length >= 25'd4 && copy_length <= 25'd24;

    fault_now        = 1'b1;
    fault_now_reason = REASON_DISTANCE;
    if (resolve == DISTANCE_CHECK && (resolve_invalid || (resolve_dictionary && !word_length_valid))) begin
      fault_now_reason = REASON_DISTANCE;
    end else if (resolve == DISTANCE_LENGTH && resolve_bad) begin
      fault_now_reason = REASON_DISTANCE;
    end else if (state == STATE_END_ALIGN && window_count >= 7'd8 && padding_set) begin
      fault_now_reason = REASON_PADDING;
    end else begin
      fault_now = 1'b0;
    end
  end

  logic distance_output;
  logic overrun_now;

  assign overrun_now = (lengths_stage && command_insert > block_remaining)
                    || (distance_output && resolve_output > block_remaining);

  assign distance_output = (resolve == DISTANCE_CHECK && !resolve_invalid && !resolve_dictionary
                            || resolve == DISTANCE_OUTPUT)
                        && !distance_pending;
  assign lengths_new     = lengths_stage || state == STATE_UNCOMPRESSED_LENGTHS;
  assign distance_new    = distance_output;
  assign end_new         = state == STATE_END && !end_pending;
  assign fault_new       = (fault_now && state != STATE_FAULT && state != STATE_DONE && state != STATE_IDLE)
                        || (state == STATE_IDLE && start && builder_fault);

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      state                  <= STATE_IDLE;
      meta_kind              <= KIND_COMPRESSED;
      meta_last              <= 1'b0;
      types                  <= '0;
      modes                  <= '0;
      literal_maps           <= 1'b0;
      distance_maps          <= 1'b0;
      postfix                <= 2'd0;
      direct                 <= 7'd0;
      distance_base_high     <= 8'd16;
      window_size_bits       <= 5'd0;
      current_kind           <= SYMBOL_COMMAND;
      shift_literal          <= 1'b0;
      shift_command          <= 1'b0;
      next_kind              <= SYMBOL_COMMAND;
      literal_tree_select    <= 3'd0;
      distance_tree_select   <= 2'd0;
      block_type             <= '0;
      block_previous         <= {3{2'd1}};
      switch_category        <= 2'd0;
      record_switch          <= 1'b0;
      insert_left            <= 25'd0;
      insert_pending         <= 1'b0;
      copy_code              <= 5'd0;
      command_implicit       <= 1'b0;
      command_ends           <= 1'b0;
      command_stops          <= 1'b0;
      lengths_stage          <= 1'b0;
      resolve                <= DISTANCE_IDLE;
      resolve_implicit       <= 1'b0;
      resolve_dictionary     <= 1'b0;
      resolve_invalid        <= 1'b0;
      resolve_bad            <= 1'b0;
      lengths_pending        <= 1'b0;
      lengths_overrun        <= 1'b0;
      distance_pending       <= 1'b0;
      distance_overrun       <= 1'b0;
      end_pending            <= 1'b0;
      final_context_known    <= 1'b0;
      spill_found            <= 1'b0;
    end else begin
      if (decoded_lengths_valid && decoded_lengths_ready) begin
        lengths_pending <= 1'b0;
      end
      if (decoded_distance_valid && decoded_distance_ready) begin
        distance_pending <= 1'b0;
      end
      if (decoded_end_valid && decoded_end_ready) begin
        state <= STATE_DONE;
      end
      if (decoded_fault_valid && decoded_fault_ready) begin
        state <= STATE_DONE;
      end
      if ((decoded_lengths_valid && decoded_lengths_ready && lengths_overrun)
          || (decoded_distance_valid && decoded_distance_ready && distance_overrun)) begin
        state <= STATE_DONE;
      end

      shift_literal <= 1'b0;
      shift_command <= 1'b0;

      // -----------------------------------------------------------------------
      // Lengths of the command decoded in the last cycle B
      // -----------------------------------------------------------------------
      // The lengths are written even on an overrun, which ends the decode.
      // Insert code 0 is the only one that gives no literal, and code 1 the
      // only one that gives exactly one.
      if (lengths_stage) begin
        lengths_stage         <= 1'b0;
        lengths_pending       <= 1'b1;
        lengths_overrun       <= command_insert > block_remaining;
        decoded_insert_length <= command_insert;
        decoded_copy_length   <= (command_insert == block_remaining) ? 25'd0 : command_copy;
        insert_left           <= command_insert;
        insert_pending        <= command_insert != 25'd0;
        copy_length           <= command_copy;
        command_ends          <= command_insert == block_remaining;
        command_stops         <= {1'b0, command_insert} + {1'b0, command_copy} >= {1'b0, block_remaining};
        if (entry_insert_code == 5'd0 && command_implicit) begin
          resolve          <= DISTANCE_VALUE;
          resolve_implicit <= 1'b1;
        end
      end

      // -----------------------------------------------------------------------
      // Distance unit
      // -----------------------------------------------------------------------
      case (resolve)
        DISTANCE_VALUE: begin
          if (resolve_implicit) begin
            resolve_distance   <= ring[0];
            resolve_invalid    <= 1'b0;
            resolve_dictionary <= ring[0] > max_distance;
          end else if (resolve_symbol < 10'd16) begin
            resolve_distance   <= resolve_short[31:0];
            resolve_invalid    <= resolve_short[32] || resolve_short == 33'd0;
            resolve_dictionary <= resolve_short[31:0] > max_distance;
          end else if ((resolve_symbol >> postfix) < {2'd0, distance_base_high}) begin
            resolve_distance   <= {22'd0, resolve_symbol} - 32'd15;
            resolve_invalid    <= 1'b0;
            resolve_dictionary <= {22'd0, resolve_symbol} - 32'd15 > max_distance;
          end else begin
            resolve_distance   <= (32'(resolve_value) << postfix) + 32'(signed'(resolve_adjust));
            resolve_invalid    <= 1'b0;
            resolve_dictionary <= signed'({8'd0, resolve_value}) > signed'(reach_base)
                               || (resolve_low > reach_low && {8'd0, resolve_value} == reach_base);
          end
          resolve_output <= copy_length;
          resolve        <= DISTANCE_CHECK;
        end

        // The word number of a dictionary reference is taken here, while the
        // output position still holds. Its low five bits are not stored,
        // because the shortest index shift of any word length is five.
        DISTANCE_CHECK: begin
          resolve_word <= 27'((resolve_distance - max_distance - 32'd1) >> 5);
          if (resolve_invalid || (resolve_dictionary && !word_length_valid)) begin
            resolve <= DISTANCE_IDLE;
          end else if (resolve_dictionary) begin
            resolve <= DISTANCE_WORD;
          end
        end

        DISTANCE_WORD: begin
          resolve_change <= transform_change(transform_index[6:0]);
          resolve_bad    <= !transform_valid;
          resolve        <= DISTANCE_LENGTH;
        end

        DISTANCE_LENGTH: begin
          resolve_output <= transform_output;
          if (resolve_bad) begin
            resolve <= DISTANCE_IDLE;
          end else begin
            resolve <= DISTANCE_OUTPUT;
          end
        end

        default: begin
        end
      endcase

      // Backward references update the ring and the positions at once. A
      // copy past the meta-block length travels with its distance event.
      if (distance_output) begin
        distance_pending <= 1'b1;
        distance_overrun <= resolve_output > block_remaining;
        decoded_distance      <= resolve_distance;
        decoded_output_length <= resolve_output;
        if (!resolve_dictionary && !(resolve_implicit || resolve_symbol == 10'd0)) begin
          ring <= {ring[2:0], resolve_distance};
        end
        block_remaining <= block_remaining - resolve_output;
        output_position <= output_position + {7'd0, resolve_output};
        command_stops   <= resolve_output >= block_remaining;
        resolve         <= DISTANCE_IDLE;
        if (resolve_output > block_remaining) begin
          state <= STATE_FAULT;
        end
      end

      // -----------------------------------------------------------------------
      // Symbol loop
      // -----------------------------------------------------------------------
      case (state)

        STATE_IDLE: begin
          if (start) begin
            meta_kind          <= kind;
            meta_last          <= is_last;
            types              <= block_types;
            modes              <= context_modes;
            literal_maps       <= literal_map_used;
            distance_maps      <= distance_map_used;
            postfix            <= postfix_bits;
            direct             <= direct_codes;
            distance_base_high <= 8'((10'd16 + {3'd0, direct_codes}) >> postfix_bits);
            window_size_bits   <= window_bits;
            max_backward       <= (25'd1 << window_bits) - 25'd16;
            block_type         <= '0;
            block_previous     <= {3{2'd1}};
            block_left         <= block_count;
            last_byte          <= start_p1;
            second_byte        <= start_p2;
            output_position    <= start_output_position;
            ring               <= start_distance;
            block_remaining    <= meta_block_length;
            command_stops      <= 1'b0;
            command_ends       <= 1'b0;
            insert_left        <= 25'd0;
            insert_pending     <= 1'b0;
            resolve            <= DISTANCE_IDLE;
            if (builder_fault) begin
              state                 <= STATE_FAULT;
              decoded_fault_outcome <= builder_fault_outcome;
              decoded_fault_reason  <= builder_fault_reason;
            end else if (kind == KIND_COMPRESSED) begin
              next_kind <= SYMBOL_COMMAND;
              state     <= STATE_ADDRESS;
            end else if (kind == KIND_UNCOMPRESSED) begin
              state <= STATE_UNCOMPRESSED_LENGTHS;
            end else begin
              if (is_last) begin
                state <= STATE_END_ALIGN;
              end else begin
                state <= STATE_END;
              end
            end
          end
        end

        // ---------------------------------------------------------------------
        // Uncompressed meta-block
        // ---------------------------------------------------------------------
        STATE_UNCOMPRESSED_LENGTHS: begin
          lengths_pending       <= 1'b1;
          lengths_overrun       <= 1'b0;
          decoded_insert_length <= block_remaining;
          decoded_copy_length   <= 25'd0;
          insert_left           <= block_remaining;
          insert_pending        <= block_remaining != 25'd0;
          command_ends          <= 1'b1;
          state                 <= STATE_UNCOMPRESSED;
        end

        STATE_UNCOMPRESSED: begin
          if (uncompressed_go) begin
            second_byte        <= last_byte;
            last_byte          <= window[7:0];
            insert_left        <= insert_left - 25'd1;
            insert_pending     <= insert_left != 25'd1;
            output_position    <= output_position + 32'd1;
            block_remaining    <= block_remaining - 25'd1;
          end
          if (!insert_pending) begin
            state <= STATE_END_WAIT;
          end
        end

        // ---------------------------------------------------------------------
        // Compressed meta-block: address, table read (A), shift (B)
        // ---------------------------------------------------------------------
        STATE_ADDRESS: begin
          current_kind <= next_kind;
          if (window_count >= 7'd16 && !mismatch) begin
            literal_tree_select  <= literal_maps ? literal_tree : 3'd0;
            distance_tree_select <= distance_maps ? distance_tree : 2'd0;
            state                <= STATE_TABLE;
          end
        end

        // A long code needs 15 window bits. Without them the first-level
        // row is read again from the address state, which waits for 16.
        STATE_TABLE: begin
          if (table_entry[15]) begin
            long_length <= 4'd8 + {1'b0, table_entry[13:11]};
            long_row    <= table_entry[10:3];
            long_mixed  <= table_entry[14];
            long_place  <= {5'd0, table_entry[2:0]} + {1'b0, long_offset};
            if (table_entry[14] && table_entry[13:11] == 3'd0) begin
              state <= STATE_SPILL_CHECK;
            end else if (window_count >= 7'd15) begin
              state <= STATE_LONG_READ;
            end else begin
              state <= STATE_ADDRESS;
            end
          end else begin
            entry_symbol      <= source_symbol;
            entry_length      <= source_length;
            entry_total       <= symbol_total;
            entry_need        <= symbol_need;
            entry_insert_code <= symbol_insert_code;
            entry_copy_code   <= symbol_copy_code;
            entry_implicit    <= symbol_implicit;
            entry_first_bits  <= symbol_first_bits;
            entry_copy_bits   <= symbol_copy_bits;
            entry_high        <= symbol_high;
            entry_low         <= symbol_low;
            shift_literal     <= current_kind == SYMBOL_LITERAL;
            shift_command     <= current_kind == SYMBOL_COMMAND;
            state             <= STATE_SHIFT;
          end
        end

        STATE_LONG_READ: begin
          long_column <= long_mixed ? {1'b0, long_place[1:0]} : pure_column;
          state       <= STATE_LONG_DATA;
        end

        STATE_SPILL_CHECK: begin
          long_mixed <= 1'b0;
          if (current_kind == SYMBOL_COMMAND && command_stops && distance_ready && !lengths_stage) begin
            state <= STATE_END_WAIT;
          end else if (!spill_go) begin
            state <= STATE_SPILL_CHECK;
          end else if (loaded_low || loaded_high) begin
            spill_upper <= loaded_high;
            state       <= STATE_SPILL_START;
          end else begin
            spill_kind  <= current_kind;
            spill_index <= current_tree;
            spill_upper <= literal_pair;
            state       <= STATE_SPILL_WAIT;
          end
        end

        STATE_SPILL_START: begin
          if (window_count >= 7'd15) begin
            search_first  <= search_start >> 6;
            search_code   <= {7'd0, reversed_window};
            search_length <= 4'd9;
            search_count  <= search_counts[0];
            state         <= STATE_SPILL_SEARCH;
          end
        end

        STATE_SPILL_SEARCH: begin
          if (search_hit) begin
            long_length <= search_length;
            spill_rank  <= 10'(search_code - search_first);
            scan_row    <= {1'b0, spill_upper, 4'd0};
            state       <= STATE_SPILL_SCAN;
          end else begin
            search_first  <= {search_limit[14:0], 1'b0};
            search_code   <= {search_code[14:0], window[{2'd0, search_length}]};
            search_length <= search_length + 4'd1;
            search_count  <= (search_length == 4'd15) ? 10'd0 : search_counts[search_length - 4'd8];
          end
        end

        // The lane rewinds the stream to the tree's description, decodes its
        // code lengths into the rows and returns to the code.
        STATE_SPILL_WAIT: begin
          if (reload_done) begin
            state <= STATE_ADDRESS;
          end
        end

        STATE_SPILL_SCAN: begin
          scan_row   <= scan_row + 6'd1;
          pick_step  <= 2'd0;
          pick_index <= 4'd0;
          if (scan_hit) begin
            state <= STATE_SPILL_PICK;
          end else if (scan_mask_valid) begin
            spill_rank <= spill_rank - {5'd0, scan_count};
          end
        end

        STATE_SPILL_PICK: begin
          pick_step <= pick_step + 2'd1;
          if (pick_upper) begin
            spill_rank <= spill_rank - {6'd0, pick_count};
            pick_index <= pick_index | pick_width;
          end
          if (pick_step == 2'd3) begin
            spill_found  <= 1'b1;
            spill_symbol <= {scan_mask_row ^ {1'b0, spill_upper, 4'd0}, pick_index | (pick_upper ? 4'd1 : 4'd0)};
            state        <= STATE_LONG_DATA;
          end
        end

        STATE_LONG_DATA: begin
          spill_found       <= 1'b0;
          entry_symbol      <= source_symbol;
          entry_length      <= source_length;
          entry_total       <= symbol_total;
          entry_need        <= symbol_need;
          entry_insert_code <= symbol_insert_code;
          entry_copy_code   <= symbol_copy_code;
          entry_implicit    <= symbol_implicit;
          entry_first_bits  <= symbol_first_bits;
          entry_copy_bits   <= symbol_copy_bits;
          entry_high        <= symbol_high;
          entry_low         <= symbol_low;
          shift_literal     <= current_kind == SYMBOL_LITERAL;
          shift_command     <= current_kind == SYMBOL_COMMAND;
          state             <= STATE_SHIFT;
        end

        STATE_SHIFT: begin
          if (!shift_go) begin
            shift_literal <= shift_literal;
            shift_command <= shift_command;
          end
          if (current_kind == SYMBOL_COMMAND && command_stops && distance_ready && !lengths_stage) begin
            shift_literal <= 1'b0;
            shift_command <= 1'b0;
            state         <= STATE_END_WAIT;
          end else if (shift_go) begin
            block_left[current_kind] <= current_left - 25'd1;
            case (current_kind)
              SYMBOL_LITERAL: begin
                second_byte        <= last_byte;
                last_byte          <= entry_symbol[7:0];
                insert_left        <= insert_left - 25'd1;
                insert_pending     <= insert_left != 25'd1;
                output_position    <= output_position + 32'd1;
                block_remaining    <= block_remaining - 25'd1;
                if (literal_last && !command_ends && command_implicit) begin
                  resolve          <= DISTANCE_VALUE;
                  resolve_implicit <= 1'b1;
                end
              end
              SYMBOL_COMMAND: begin
                if (command_valid) begin
                  second_byte <= command_p2;
                  last_byte   <= command_p1;
                end
                copy_code        <= entry_copy_code;
                command_implicit <= entry_implicit;
                command_insert   <= insert_base(entry_insert_code) + {1'b0, extra_one};
                command_copy     <= copy_base(entry_copy_code) + {1'b0, extra_two};
                lengths_stage    <= 1'b1;
              end
              default: begin
                resolve          <= DISTANCE_VALUE;
                resolve_implicit <= 1'b0;
                resolve_symbol   <= entry_symbol;
                resolve_value    <= shift_value;
                resolve_adjust   <= shift_adjust;
                resolve_low      <= entry_low;
                resolve_short    <= shift_short;
              end
            endcase

            literal_tree_select  <= literal_maps ? literal_tree : 3'd0;
            if (current_kind == SYMBOL_COMMAND) begin
              distance_tree_select <= distance_maps ? distance_tree : 2'd0;
            end

            if (current_kind == SYMBOL_LITERAL && literal_last && command_ends) begin
              state <= STATE_END_WAIT;
            end else begin
              next_kind    <= following_kind;
              current_kind <= following_kind;
              if (current_kind == SYMBOL_COMMAND && !command_valid) begin
                record_switch <= following_switch;
                state         <= STATE_RECORD;
              end else if (following_switch) begin
                switch_category <= following_kind;
                state           <= STATE_SWITCH_TYPE;
              end else if (shift_long) begin
                state <= STATE_REFILL;
              end else begin
                state <= STATE_TABLE;
              end
            end
          end
        end

        STATE_REFILL: begin
          state <= STATE_ADDRESS;
        end

        // The record of the command arrives after its insert-and-copy symbol.
        STATE_RECORD: begin
          if (command_valid) begin
            second_byte     <= command_p2;
            last_byte       <= command_p1;
            switch_category <= next_kind;
            if (record_switch) begin
              state <= STATE_SWITCH_TYPE;
            end else begin
              state <= STATE_ADDRESS;
            end
          end
        end

        // ---------------------------------------------------------------------
        // Block switch
        // ---------------------------------------------------------------------
        STATE_SWITCH_TYPE: begin
          if (switch_blocked) begin
            if (command_stops && distance_ready && !lengths_stage) begin
              state <= STATE_END_WAIT;
            end
          end else if (code_decode_start) begin
            state <= STATE_SWITCH_TYPE_WAIT;
          end
        end

        STATE_SWITCH_TYPE_WAIT: begin
          if (code_decode_done) begin
            logic [1:0] current;
            logic [1:0] chosen;
            logic [2:0] count;
            current = block_type[switch_category];
            count   = types[switch_category];
            if (code_decode_symbol == 5'd0) begin
              chosen = block_previous[switch_category];
            end else if (code_decode_symbol == 5'd1) begin
              chosen = ({1'b0, current} + 3'd1 == count) ? 2'd0 : current + 2'd1;
            end else begin
              chosen = 2'(code_decode_symbol - 5'd2);
            end
            block_previous[switch_category] <= current;
            block_type[switch_category]     <= chosen;
            state                           <= STATE_SWITCH_COUNT;
          end
        end

        STATE_SWITCH_COUNT: begin
          if (code_decode_start) begin
            state <= STATE_SWITCH_COUNT_WAIT;
          end
        end

        // The extra bits of the count are read in their own cycle, from
        // registered fields of the symbol, to keep the symbol off the consume
        // path.
        STATE_SWITCH_COUNT_WAIT: begin
          if (code_decode_done) begin
            switch_bits <= switch_count_bits(code_decode_symbol);
            switch_base <= 24'(switch_count_base(code_decode_symbol) >> 1);
            state       <= STATE_SWITCH_EXTRA;
          end
        end

        STATE_SWITCH_EXTRA: begin
          block_left[switch_category] <= {switch_base, 1'b1} + switch_extra;
          state                       <= STATE_ADDRESS;
        end

        // ---------------------------------------------------------------------
        // End of the meta-block
        // ---------------------------------------------------------------------
        STATE_END_WAIT: begin
          if (resolve == DISTANCE_IDLE && !lengths_stage && event_count == 4'd0 && !fault_now) begin
            if (meta_kind == KIND_COMPRESSED && block_remaining != 25'd0) begin
              next_kind <= SYMBOL_COMMAND;
              if (left_zero[1]) begin
                state <= STATE_SWITCH_TYPE;
              end else begin
                state <= STATE_ADDRESS;
              end
              switch_category <= 2'd1;
            end else begin
              if (meta_last) begin
                state <= STATE_END_ALIGN;
              end else begin
                state <= STATE_END;
              end
            end
          end
        end

        STATE_END_ALIGN: begin
          if (window_count >= 7'd8 && !padding_set) begin
            state <= STATE_END;
          end
        end

        STATE_END: begin
          if (!end_pending) begin
            end_pending         <= 1'b1;
            final_bit_position  <= bit_position;
            final_context_known <= meta_kind != KIND_COMPRESSED || command_ends;
          end
        end

        default: begin
          state <= state;
        end

      endcase

      // Faults in decode order: the distance of a command before the lengths
      // of the next one
      if (overrun_now) begin
        state <= STATE_FAULT;
      end

      if (fault_now && state != STATE_FAULT && state != STATE_DONE && state != STATE_IDLE) begin
        state                 <= STATE_FAULT;
        decoded_fault_outcome <= OUTCOME_MALFORMED;
        decoded_fault_reason  <= fault_now_reason;
        resolve               <= DISTANCE_IDLE;
      end

      if (mismatch && state != STATE_IDLE) begin
        state <= STATE_DONE;
      end
    end
  end

  assign final_output_position = output_position;
  assign final_p1              = last_byte;
  assign final_p2              = second_byte;
  assign final_window_bits     = window_size_bits;
  assign final_window_full     = window_full;
  assign final_distance        = ring;

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
  // Checks are judged only once the reset has been seen, because the
  // registers start from any state.
  logic checks_armed = 1'b0;

  // Registered flags against the values they stand for
  logic [33:0] reach_reference;

  assign reach_reference = 34'(signed'({2'b00, max_distance} - reach_offset) >>> postfix);

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (consume <= window_count);
      assert (!(literal_push && literal_count == 2'd2 && !literal_pop));
      assert (int'(literal_push) + int'(lengths_new) + int'(distance_new) + int'(end_new) + int'(fault_new) <= 1);
      assert (!(event_push && event_count == 4'd8));
      assert (!(state == STATE_SHIFT && shift_go && current_kind == SYMBOL_DISTANCE && resolve != DISTANCE_IDLE));
      assert (!(state == STATE_SHIFT && shift_literal) || literal_last == (insert_left == 25'd1));
      assert (insert_pending == (insert_left != 25'd0));
      assert (state != STATE_SHIFT
              || following_switch == (block_left[following_kind] == ((following_kind == current_kind) ? 25'd1 : 25'd0)));
      assert (state != STATE_RECORD || record_switch == (block_left[next_kind] == 25'd0));
      assert (state != STATE_END_WAIT || left_zero[1] == (block_left[1] == 25'd0));
      assert (!(resolve == DISTANCE_VALUE && !resolve_implicit) || reach_base == reach_reference);
      assert (!($past(resolve == DISTANCE_VALUE) && resolve == DISTANCE_CHECK) || $stable(output_position));
      assert (resolve != DISTANCE_WORD || $stable(output_position));
      assert (!(state == STATE_SPILL_SCAN && scan_mask_valid && scan_mask_row > 6'd43));
      assert (state != STATE_SPILL_PICK || spill_rank < {5'd0, scan_count});
    end
  end

endmodule
