// -----------------------------------------------------------------------------
// verifier_lane.sv : one decode lane with its tables and clock gates
// -----------------------------------------------------------------------------
module verifier_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,

  // Descriptor
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [63:0]  start_descriptor,

  // Verdict
  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [31:0]  verdict_data,
  output logic [31:0]  verdict_position,

  // Job buffer
  output logic         request_valid,
  input  logic         request_ready,
  output logic [3:0]   request_slot,
  output logic [33:0]  request_line,
  input  logic         response_valid,
  input  logic [3:0]   response_slot,
  input  logic [255:0] response_data,

  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Reset and lane sequence
  // ---------------------------------------------------------------------------
  logic reset;
  logic unpacker_reset;
  logic builder_reset;
  logic decoder_reset;
  logic comparator_reset;

  // Each unit takes its own copy of the lane's reset stage. Without keep,
  // synthesis merges every copy of every lane into one flop whose net
  // reaches all registers of the block.
  (* keep *)
  always_ff @(posedge clk) begin
    reset            <= reset_in;
    unpacker_reset   <= reset_in;
    builder_reset    <= reset_in;
    decoder_reset    <= reset_in;
    comparator_reset <= reset_in;
  end

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_BUILD,
    LANE_DECODE,
    LANE_DRAIN
  } lane_state;

  lane_state   state;
  logic        meta_block_start;
  logic        meta_block_stop;
  logic [5:0]  tag;
  logic        reload_active;
  logic        reload_start;
  logic        stream_start;
  logic [27:0] stream_base;
  logic [27:0] log_base;
  logic        decoder_start;
  logic        decode_phase;

  // Gated clocks
  logic lane_clk;
  logic builder_clk;
  logic comparator_clk;
  logic map_clk;
  logic lane_enable;
  logic builder_enable;
  logic comparator_enable;
  logic map_enable;
  logic literal_shift;

  // Unit signals
  logic         unpacker_idle;
  logic [63:0]  window;
  logic [6:0]   window_count;
  logic [6:0]   consume;
  logic [31:0]  bit_position;
  logic [127:0] log_entry;
  logic         log_valid;
  logic         log_pop;
  logic         comparator_log_pop;
  logic         log_entry_odd;

  logic         start_state_valid;
  logic [31:0]  start_output_position;
  logic [7:0]   start_p1;
  logic [7:0]   start_p2;
  logic [4:0]   start_window_bits;
  logic [3:0][31:0] start_distance;
  logic         start_window_full;
  logic         command_valid;
  logic [7:0]   command_p1;
  logic [7:0]   command_p2;
  logic         mismatch;
  logic         comparator_verdict_valid;

  logic         builder_busy;
  logic         builder_filling;
  logic         builder_done;
  logic         builder_fault;
  logic [6:0]   builder_consume;
  logic [6:0]   decoder_consume;

  logic             spill_request;
  logic [1:0]       spill_kind;
  logic [2:0]       spill_index;
  logic             spill_upper;
  logic             builder_reloaded;
  logic             rewind;
  logic [31:0]      rewind_position;
  logic             length_rows_written;
  logic [6:0][9:0]  long_counts;

  assign start_ready = state == LANE_IDLE && !reset;
  assign busy        = state != LANE_IDLE;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      state            <= LANE_IDLE;
      meta_block_start <= 1'b0;
      meta_block_stop  <= 1'b0;
      decoder_start    <= 1'b0;
      decode_phase     <= 1'b0;
      reload_active    <= 1'b0;
      reload_start     <= 1'b0;
      tag              <= 6'd0;
      stream_start     <= 1'b0;
      stream_base      <= 28'd0;
      log_base         <= 28'd0;
    end else begin
      meta_block_start <= 1'b0;
      meta_block_stop  <= 1'b0;
      decoder_start    <= 1'b0;
      reload_start     <= 1'b0;
      case (state)
        LANE_IDLE: begin
          if (start_valid) begin
            tag              <= start_descriptor[63:58];
            stream_start     <= start_descriptor[57];
            stream_base      <= start_descriptor[55:28];
            log_base         <= start_descriptor[27:0];
            meta_block_start <= 1'b1;
            decode_phase     <= 1'b0;
            state            <= LANE_BUILD;
          end
        end
        LANE_BUILD: begin
          if (verdict_valid && verdict_ready) begin
            meta_block_stop <= 1'b1;
            state           <= LANE_DRAIN;
          end else if ((builder_done || builder_fault) && start_state_valid && !meta_block_start) begin
            decoder_start <= 1'b1;
            decode_phase  <= 1'b1;
            state         <= LANE_DECODE;
          end
        end
        // A spilled tree's code lengths are decoded again by the builder,
        // which takes the bit window and the length rows meanwhile.
        LANE_DECODE: begin
          if (verdict_valid && verdict_ready) begin
            meta_block_stop <= 1'b1;
            reload_active   <= 1'b0;
            state           <= LANE_DRAIN;
          end else if (!reload_active && spill_request) begin
            reload_active <= 1'b1;
            reload_start  <= 1'b1;
            decode_phase  <= 1'b0;
          end else if (reload_active && builder_reloaded) begin
            reload_active <= 1'b0;
            decode_phase  <= 1'b1;
          end
        end
        default: begin
          if (unpacker_idle && !meta_block_stop) begin
            decode_phase <= 1'b0;
            state        <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates, forced open while the lane is in reset
  // ---------------------------------------------------------------------------
  // The comparator sleeps while the builder fills a table, when no event can
  // reach it. Its log pop and verdict are qualified by the same enable so that
  // no handshake completes on a side that does not see the clock edge.
  assign lane_enable       = reset || state != LANE_IDLE || start_valid;
  assign builder_enable    = reset || builder_busy || meta_block_start || meta_block_stop || reload_start;
  assign comparator_enable = reset || meta_block_start || meta_block_stop
                          || (state != LANE_IDLE
                              && !(state == LANE_BUILD && builder_filling && start_state_valid
                                   && !comparator_verdict_valid));
  assign map_enable        = reset || literal_shift;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (builder_enable),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  clock_gate u_comparator_gate (
    .clk         (clk),
    .enable      (comparator_enable),
    .test_enable (scan_en),
    .gated_clk   (comparator_clk)
  );

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // ---------------------------------------------------------------------------
  // Bit unpacker
  // ---------------------------------------------------------------------------
  assign consume = decode_phase ? decoder_consume : builder_consume;
  assign log_pop = comparator_log_pop && comparator_enable;

  bit_unpacker #(
    .LANE (LANE)
  ) u_bit_unpacker (
    .clk             (clk),
    .reset           (unpacker_reset),
    .scan_en         (scan_en),
    .start           (meta_block_start),
    .stream_base     (stream_base),
    .log_base        (log_base),
    .stop            (meta_block_stop),
    .idle            (unpacker_idle),
    .log_entry       (log_entry),
    .log_valid       (log_valid),
    .log_pop         (log_pop),
    .log_entry_odd   (log_entry_odd),
    .window          (window),
    .window_count    (window_count),
    .consume         (consume),
    .bit_position    (bit_position),
    .rewind          (rewind),
    .resume          (builder_reloaded),
    .rewind_position (rewind_position),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_slot    (request_slot),
    .request_line    (request_line),
    .response_valid  (response_valid),
    .response_slot   (response_slot),
    .response_data   (response_data)
  );

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  logic         literal_enable;
  logic         literal_write;
  logic [7:0]   literal_address;
  logic [127:0] literal_write_data;
  logic [127:0] literal_read_data;
  logic         command_enable;
  logic         command_write;
  logic [7:0]   command_address;
  logic [127:0] command_write_data;
  logic [127:0] command_read_data;
  logic         aux_enable;
  logic         aux_write;
  logic [7:0]   aux_address;
  logic [63:0]  aux_write_data;
  logic [63:0]  aux_read_data;

  logic         builder_literal_enable;
  logic         builder_literal_write;
  logic [7:0]   builder_literal_address;
  logic [127:0] builder_literal_write_data;
  logic         builder_command_enable;
  logic         builder_command_write;
  logic [7:0]   builder_command_address;
  logic [127:0] builder_command_write_data;
  logic         builder_aux_enable;
  logic         builder_aux_write;
  logic [7:0]   builder_aux_address;
  logic [63:0]  builder_aux_write_data;
  logic         decoder_literal_enable;
  logic         decoder_command_enable;
  logic [7:0]   decoder_table_address;
  logic         decoder_aux_enable;
  logic [7:0]   decoder_aux_address;

  // The table address is the end of the symbol loop's cycle B, so the phase
  // select is a register and the decoder side has no write.
  assign literal_enable     = decode_phase ? decoder_literal_enable : builder_literal_enable;
  assign literal_write      = !decode_phase && builder_literal_write;
  assign literal_address    = decode_phase ? decoder_table_address : builder_literal_address;
  assign literal_write_data = builder_literal_write_data;
  assign command_enable     = decode_phase ? decoder_command_enable : builder_command_enable;
  assign command_write      = !decode_phase && builder_command_write;
  assign command_address    = decode_phase ? decoder_table_address : builder_command_address;
  assign command_write_data = builder_command_write_data;
  assign aux_enable         = decode_phase ? decoder_aux_enable : builder_aux_enable;
  assign aux_write          = !decode_phase && builder_aux_write;
  assign aux_address        = decode_phase ? decoder_aux_address : builder_aux_address;
  assign aux_write_data     = builder_aux_write_data;

  sram_256x128 u_lit_table (
    .clk          (lane_clk),
    .enable       (literal_enable),
    .write_enable (literal_write),
    .address      (literal_address),
    .write_data   (literal_write_data),
    .read_data    (literal_read_data)
  );

  sram_256x128 u_cmd_table (
    .clk          (lane_clk),
    .enable       (command_enable),
    .write_enable (command_write),
    .address      (command_address),
    .write_data   (command_write_data),
    .read_data    (command_read_data)
  );

  sram_256x64 u_aux_table (
    .clk          (lane_clk),
    .enable       (aux_enable),
    .write_enable (aux_write),
    .address      (aux_address),
    .write_data   (aux_write_data),
    .read_data    (aux_read_data)
  );

  // ---------------------------------------------------------------------------
  // Small codes and context maps
  // ---------------------------------------------------------------------------
  logic             code_load_start;
  logic [2:0]       code_load_slot;
  logic [14:0][4:0] code_load_counts;
  logic             code_load_single;
  logic             code_load_symbol_valid;
  logic [4:0]       code_load_symbol;
  logic             code_decode_start;
  logic [2:0]       code_decode_slot;
  logic [14:0]      code_decode_bits;
  logic             code_decode_done;
  logic [4:0]       code_decode_symbol;
  logic [3:0]       code_decode_length;
  logic             builder_decode_start;
  logic [2:0]       builder_decode_slot;
  logic [14:0]      builder_decode_bits;
  logic             decoder_decode_start;
  logic [2:0]       decoder_decode_slot;
  logic [14:0]      decoder_decode_bits;

  assign code_decode_start = decode_phase ? decoder_decode_start : builder_decode_start;
  assign code_decode_slot  = decode_phase ? decoder_decode_slot : builder_decode_slot;
  assign code_decode_bits  = decode_phase ? decoder_decode_bits : builder_decode_bits;

  small_code_table u_small_codes (
    .clk               (lane_clk),
    .reset             (reset),
    .load_start        (code_load_start),
    .load_slot         (code_load_slot),
    .load_counts       (code_load_counts),
    .load_single       (code_load_single),
    .load_symbol_valid (code_load_symbol_valid),
    .load_symbol       (code_load_symbol),
    .decode_start      (code_decode_start),
    .decode_slot       (code_decode_slot),
    .decode_bits       (code_decode_bits),
    .decode_busy       (),
    .decode_done       (code_decode_done),
    .decode_symbol     (code_decode_symbol),
    .decode_length     (code_decode_length)
  );

  logic       distance_shift;
  logic [2:0] shift_value;
  logic [2:0] literal_bottom;
  logic [1:0] distance_bottom;
  logic [1:0] literal_row;
  logic [5:0] literal_context;
  logic [2:0] literal_tree;
  logic [1:0] distance_row;
  logic [1:0] distance_context;
  logic [1:0] distance_tree;

  context_map_bank u_context_maps (
    .clk              (lane_clk),
    .literal_clk      (map_clk),
    .distance_shift   (distance_shift),
    .shift_value      (shift_value),
    .literal_bottom   (literal_bottom),
    .distance_bottom  (distance_bottom),
    .literal_row      (literal_row),
    .literal_context  (literal_context),
    .literal_tree     (literal_tree),
    .distance_row     (distance_row),
    .distance_context (distance_context),
    .distance_tree    (distance_tree)
  );

  // ---------------------------------------------------------------------------
  // Table builder
  // ---------------------------------------------------------------------------
  logic [1:0]       meta_kind;
  logic             is_last;
  logic [24:0]      meta_block_length;
  logic [2:0][2:0]  block_types;
  logic [2:0][24:0] block_count;
  logic [3:0][1:0]  context_modes;
  logic             literal_map_used;
  logic             distance_map_used;
  logic [1:0]       postfix_bits;
  logic [6:0]       direct_codes;
  logic             window_bits_valid;
  logic [4:0]       header_window_bits;
  logic [1:0]       builder_fault_outcome;
  logic [5:0]       builder_fault_reason;

  table_builder u_table_builder (
    .clk                    (builder_clk),
    .reset                  (builder_reset),
    .start                  (meta_block_start),
    .stream_start           (stream_start),
    .cancel                 (meta_block_stop),
    .window                 (window),
    .window_count           (window_count),
    .bit_position           (bit_position),
    .consume                (builder_consume),
    .literal_enable         (builder_literal_enable),
    .literal_write          (builder_literal_write),
    .literal_address        (builder_literal_address),
    .literal_write_data     (builder_literal_write_data),
    .literal_read_data      (literal_read_data),
    .command_enable         (builder_command_enable),
    .command_write          (builder_command_write),
    .command_address        (builder_command_address),
    .command_write_data     (builder_command_write_data),
    .command_read_data      (command_read_data),
    .aux_enable             (builder_aux_enable),
    .aux_write              (builder_aux_write),
    .aux_address            (builder_aux_address),
    .aux_write_data         (builder_aux_write_data),
    .aux_read_data          (aux_read_data),
    .code_load_start        (code_load_start),
    .code_load_slot         (code_load_slot),
    .code_load_counts       (code_load_counts),
    .code_load_single       (code_load_single),
    .code_load_symbol_valid (code_load_symbol_valid),
    .code_load_symbol       (code_load_symbol),
    .code_decode_start      (builder_decode_start),
    .code_decode_slot       (builder_decode_slot),
    .code_decode_bits       (builder_decode_bits),
    .code_decode_done       (code_decode_done),
    .code_decode_symbol     (code_decode_symbol),
    .code_decode_length     (code_decode_length),
    .reload_start           (reload_start),
    .reload_kind            (spill_kind),
    .reload_index           (spill_index),
    .reload_upper           (spill_upper),
    .reloaded               (builder_reloaded),
    .rewind                 (rewind),
    .rewind_position        (rewind_position),
    .length_rows_written    (length_rows_written),
    .long_counts            (long_counts),
    .literal_shift          (literal_shift),
    .distance_shift         (distance_shift),
    .shift_value            (shift_value),
    .literal_bottom         (literal_bottom),
    .distance_bottom        (distance_bottom),
    .busy                   (builder_busy),
    .filling                (builder_filling),
    .done                   (builder_done),
    .kind                   (meta_kind),
    .is_last                (is_last),
    .meta_block_length      (meta_block_length),
    .block_types            (block_types),
    .block_count            (block_count),
    .context_modes          (context_modes),
    .literal_map_used       (literal_map_used),
    .distance_map_used      (distance_map_used),
    .postfix_bits           (postfix_bits),
    .direct_codes           (direct_codes),
    .window_bits_valid      (window_bits_valid),
    .window_bits            (header_window_bits),
    .fault                  (builder_fault),
    .fault_outcome          (builder_fault_outcome),
    .fault_reason           (builder_fault_reason)
  );

  // ---------------------------------------------------------------------------
  // Symbol decoder
  // ---------------------------------------------------------------------------
  logic             decoded_lengths_valid;
  logic             decoded_lengths_ready;
  logic [24:0]      decoded_insert_length;
  logic [24:0]      decoded_copy_length;
  logic             decoded_overrun;
  logic             decoded_literal_valid;
  logic             decoded_literal_ready;
  logic [7:0]       decoded_literal;
  logic             decoded_distance_valid;
  logic             decoded_distance_ready;
  logic [31:0]      decoded_distance;
  logic [24:0]      decoded_output_length;
  logic             decoded_end_valid;
  logic             decoded_end_ready;
  logic [31:0]      final_output_position;
  logic [7:0]       final_p1;
  logic [7:0]       final_p2;
  logic [4:0]       final_window_bits;
  logic             final_window_full;
  logic [3:0][31:0] final_distance;
  logic [31:0]      final_bit_position;
  logic             final_context_known;
  logic             decoded_fault_valid;
  logic             decoded_fault_ready;
  logic [1:0]       decoded_fault_outcome;
  logic [5:0]       decoded_fault_reason;

  symbol_decoder u_symbol_decoder (
    .clk                    (lane_clk),
    .reset                  (decoder_reset),
    .start                  (decoder_start),
    .cancel                 (meta_block_stop),
    .mismatch               (mismatch),
    .kind                   (meta_kind),
    .is_last                (is_last),
    .meta_block_length      (meta_block_length),
    .block_types            (block_types),
    .block_count            (block_count),
    .context_modes          (context_modes),
    .literal_map_used       (literal_map_used),
    .distance_map_used      (distance_map_used),
    .postfix_bits           (postfix_bits),
    .direct_codes           (direct_codes),
    .window_bits            (stream_start ? header_window_bits : start_window_bits),
    .builder_fault          (builder_fault),
    .builder_fault_outcome  (builder_fault_outcome),
    .builder_fault_reason   (builder_fault_reason),
    .start_output_position  (start_output_position),
    .start_p1               (start_p1),
    .start_p2               (start_p2),
    .start_distance         (start_distance),
    .start_window_full      (start_window_full),
    .window                 (window),
    .window_count           (window_count),
    .bit_position           (bit_position),
    .consume                (decoder_consume),
    .literal_enable         (decoder_literal_enable),
    .command_enable         (decoder_command_enable),
    .table_address          (decoder_table_address),
    .literal_read_data      (literal_read_data),
    .command_read_data      (command_read_data),
    .aux_enable             (decoder_aux_enable),
    .aux_address            (decoder_aux_address),
    .aux_read_data          (aux_read_data),
    .spill_request          (spill_request),
    .spill_kind             (spill_kind),
    .spill_index            (spill_index),
    .spill_upper            (spill_upper),
    .reload_done            (builder_reloaded),
    .length_rows_written    (length_rows_written),
    .long_counts            (long_counts),
    .code_decode_start      (decoder_decode_start),
    .code_decode_slot       (decoder_decode_slot),
    .code_decode_bits       (decoder_decode_bits),
    .code_decode_done       (code_decode_done),
    .code_decode_symbol     (code_decode_symbol),
    .code_decode_length     (code_decode_length),
    .literal_row            (literal_row),
    .literal_context        (literal_context),
    .literal_tree           (literal_tree),
    .distance_row           (distance_row),
    .distance_context       (distance_context),
    .distance_tree          (distance_tree),
    .command_valid          (command_valid),
    .command_p1             (command_p1),
    .command_p2             (command_p2),
    .decoded_lengths_valid  (decoded_lengths_valid),
    .decoded_lengths_ready  (decoded_lengths_ready),
    .decoded_insert_length  (decoded_insert_length),
    .decoded_copy_length    (decoded_copy_length),
    .decoded_overrun        (decoded_overrun),
    .decoded_literal_valid  (decoded_literal_valid),
    .decoded_literal_ready  (decoded_literal_ready),
    .decoded_literal        (decoded_literal),
    .decoded_distance_valid (decoded_distance_valid),
    .decoded_distance_ready (decoded_distance_ready),
    .decoded_distance       (decoded_distance),
    .decoded_output_length  (decoded_output_length),
    .decoded_end_valid      (decoded_end_valid),
    .decoded_end_ready      (decoded_end_ready),
    .final_output_position  (final_output_position),
    .final_p1               (final_p1),
    .final_p2               (final_p2),
    .final_window_bits      (final_window_bits),
    .final_window_full      (final_window_full),
    .final_distance         (final_distance),
    .final_bit_position     (final_bit_position),
    .final_context_known    (final_context_known),
    .decoded_fault_valid    (decoded_fault_valid),
    .decoded_fault_ready    (decoded_fault_ready),
    .decoded_fault_outcome  (decoded_fault_outcome),
    .decoded_fault_reason   (decoded_fault_reason)
  );

  // ---------------------------------------------------------------------------
  // Log comparator
  // ---------------------------------------------------------------------------
  logic comparator_verdict_ready;

  assign verdict_valid            = comparator_verdict_valid && comparator_enable;
  assign comparator_verdict_ready = verdict_ready && verdict_valid;

  log_comparator #(
    .LANE (LANE)
  ) u_log_comparator (
    .clk                       (comparator_clk),
    .reset                     (comparator_reset),
    .start                     (meta_block_start),
    .tag                       (tag),
    .stream_start              (stream_start),
    .log_entry                 (log_entry),
    .log_valid                 (log_valid),
    .log_pop                   (comparator_log_pop),
    .log_entry_odd             (log_entry_odd),
    .start_state_valid         (start_state_valid),
    .start_output_position     (start_output_position),
    .start_p1                  (start_p1),
    .start_p2                  (start_p2),
    .start_window_bits         (start_window_bits),
    .start_distance            (start_distance),
    .start_window_full         (start_window_full),
    .start_record_ok           (),
    .decoded_window_bits_valid (window_bits_valid),
    .decoded_window_bits       (header_window_bits),
    .command_valid             (command_valid),
    .command_p1                (command_p1),
    .command_p2                (command_p2),
    .decoded_lengths_valid     (decoded_lengths_valid),
    .decoded_lengths_ready     (decoded_lengths_ready),
    .decoded_insert_length     (decoded_insert_length),
    .decoded_copy_length       (decoded_copy_length),
    .decoded_overrun           (decoded_overrun),
    .decoded_literal_valid     (decoded_literal_valid),
    .decoded_literal_ready     (decoded_literal_ready),
    .decoded_literal           (decoded_literal),
    .decoded_distance_valid    (decoded_distance_valid),
    .decoded_distance_ready    (decoded_distance_ready),
    .decoded_distance          (decoded_distance),
    .decoded_output_length     (decoded_output_length),
    .decoded_end_valid         (decoded_end_valid),
    .decoded_end_ready         (decoded_end_ready),
    .final_output_position     (final_output_position),
    .final_p1                  (final_p1),
    .final_p2                  (final_p2),
    .final_window_bits         (final_window_bits),
    .final_window_full         (final_window_full),
    .final_distance            (final_distance),
    .final_bit_position        (final_bit_position),
    .final_context_known       (final_context_known),
    .decoded_fault_valid       (decoded_fault_valid),
    .decoded_fault_ready       (decoded_fault_ready),
    .decoded_fault_outcome     (decoded_fault_outcome),
    .decoded_fault_reason      (decoded_fault_reason),
    .mismatch                  (mismatch),
    .verdict_valid             (comparator_verdict_valid),
    .verdict_ready             (comparator_verdict_ready),
    .verdict_data              (verdict_data),
    .verdict_position          (verdict_position)
  );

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
      assert (!(meta_block_start && !unpacker_idle));
    end
  end

endmodule
