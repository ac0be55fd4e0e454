// -----------------------------------------------------------------------------
// log_comparator.sv : command log check and verdict of one lane
// -----------------------------------------------------------------------------
module log_comparator #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              reset,

  // Meta-block start
  input  logic              start,
  input  logic [5:0]        tag,
  input  logic              stream_start,

  // Log entries
  input  logic [127:0]      log_entry,
  input  logic              log_valid,
  output logic              log_pop,
  input  logic              log_entry_odd,

  // Start state to the decoder
  output logic              start_state_valid,
  output logic [31:0]       start_output_position,
  output logic [7:0]        start_p1,
  output logic [7:0]        start_p2,
  output logic [4:0]        start_window_bits,
  output logic [3:0][31:0]  start_distance,
  output logic              start_window_full,
  output logic              start_record_ok,
  input  logic              decoded_window_bits_valid,
  input  logic [4:0]        decoded_window_bits,

  // Command records to the decoder
  output logic              command_valid,
  output logic [7:0]        command_p1,
  output logic [7:0]        command_p2,

  // Decoded events
  input  logic              decoded_lengths_valid,
  output logic              decoded_lengths_ready,
  input  logic [24:0]       decoded_insert_length,
  input  logic [24:0]       decoded_copy_length,
  input  logic              decoded_overrun,
  input  logic              decoded_literal_valid,
  output logic              decoded_literal_ready,
  input  logic [7:0]        decoded_literal,
  input  logic              decoded_distance_valid,
  output logic              decoded_distance_ready,
  input  logic [31:0]       decoded_distance,
  input  logic [24:0]       decoded_output_length,
  input  logic              decoded_end_valid,
  output logic              decoded_end_ready,
  input  logic [31:0]       final_output_position,
  input  logic [7:0]        final_p1,
  input  logic [7:0]        final_p2,
  input  logic [4:0]        final_window_bits,
  input  logic              final_window_full,
  input  logic [3:0][31:0]  final_distance,
  input  logic [31:0]       final_bit_position,
  input  logic              final_context_known,
  input  logic              decoded_fault_valid,
  output logic              decoded_fault_ready,
  input  logic [1:0]        decoded_fault_outcome,
  input  logic [5:0]        decoded_fault_reason,

  // Result
  output logic              mismatch,
  output logic              verdict_valid,
  input  logic              verdict_ready,
  output logic [31:0]       verdict_data,
  output logic [31:0]       verdict_position
);

  // Verdict codes
  localparam logic [1:0] OUTCOME_PASS        = 2'd0;
  localparam logic [1:0] OUTCOME_MISMATCH    = 2'd1;
  localparam logic [1:0] OUTCOME_MALFORMED   = 2'd3;
  localparam logic [5:0] REASON_NONE         = 6'd0;
  localparam logic [5:0] REASON_INSERT       = 6'd1;
  localparam logic [5:0] REASON_COPY         = 6'd2;
  localparam logic [5:0] REASON_DISTANCE     = 6'd3;
  localparam logic [5:0] REASON_LITERAL      = 6'd4;
  localparam logic [5:0] REASON_CONTEXT      = 6'd5;
  localparam logic [5:0] REASON_END_STATE    = 6'd6;
  localparam logic [5:0] REASON_END_POSITION = 6'd7;
  localparam logic [5:0] REASON_START_RECORD = 6'd8;
  localparam logic [5:0] REASON_RECORD_TYPE  = 6'd9;
  localparam logic [5:0] REASON_OVERRUN      = 6'd6;

  // Record types
  localparam logic [7:0] TYPE_COMMAND  = 8'h01;
  localparam logic [7:0] TYPE_BOUNDARY = 8'h02;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_START_LOW,
    STATE_START_HIGH,
    STATE_HEADER,
    STATE_BETWEEN,
    STATE_LITERALS,
    STATE_DISTANCE,
    STATE_END_LOW,
    STATE_END_HIGH,
    STATE_VERDICT
  } comparator_state;

  comparator_state state;

  // ---------------------------------------------------------------------------
  // Held descriptor fields and counters
  // ---------------------------------------------------------------------------
  logic [5:0]  tag_held;
  logic        stream_start_held;
  logic [15:0] command_count;
  logic        command_done;
  logic        first_command;
  logic        copy_pending;
  logic        literal_pending;
  logic [1:0]  outcome;
  logic [5:0]  reason;

  // Start record
  logic        start_low_initial;
  logic        window_bits_seen;
  logic [4:0]  window_bits_reported;

  // Next command record
  logic        record_loaded;
  logic        record_is_command;

  // Current command
  logic [24:0] literals_left;
  logic [15:0] literal_select;
  logic [24:0] command_copy_length;
  logic [31:0] command_distance;

  // End record
  logic        end_state_differs;
  logic        end_position_differs;

  // ---------------------------------------------------------------------------
  // Log entry fields
  // ---------------------------------------------------------------------------
  logic [7:0]  entry_type;
  logic [24:0] entry_insert_length;
  logic [24:0] entry_copy_length;
  logic [31:0] entry_distance;
  logic [7:0]  entry_p1;
  logic [7:0]  entry_p2;
  logic [7:0]  entry_literal;
  logic        entry_is_initial_low;
  logic        entry_is_initial_high;
  logic        end_low_state_differs;
  logic        end_high_state_differs;

  assign entry_type          = log_entry[127:120];
  assign entry_insert_length = log_entry[24:0];
  assign entry_copy_length   = log_entry[56:32];
  assign entry_distance      = log_entry[95:64];
  assign entry_p1            = log_entry[103:96];
  assign entry_p2            = log_entry[111:104];

  // The literal's byte is selected by a one-hot index, which keeps the
  // select fanout of the 128-bit entry low.
  always_comb begin
    entry_literal = 8'd0;
    for (int position = 0; position < 16; position++) begin
      entry_literal = entry_literal | ({8{literal_select[position]}} & log_entry[8 * position +: 8]);
    end
  end

  // Initial state: positions, context bytes, window_full 0, ring 4, 11, 15, 16
  assign entry_is_initial_low  = log_entry[79:0] == 80'd0
                               && !log_entry[85]
                               && log_entry[127:96] == 32'd4;
  assign entry_is_initial_high = log_entry[31:0] == 32'd11
                               && log_entry[63:32] == 32'd15
                               && log_entry[95:64] == 32'd16;

  // The end record's context bytes are taken on trust after a copy, because
  // the lane holds no output history.
  assign end_low_state_differs  = log_entry[63:32] != final_output_position
                                || (final_context_known && log_entry[71:64] != final_p1)
                                || (final_context_known && log_entry[79:72] != final_p2)
                                || log_entry[84:80] != final_window_bits
                                || log_entry[85] != final_window_full
                                || log_entry[127:96] != final_distance[0];
  assign end_high_state_differs = log_entry[31:0] != final_distance[1]
                                || log_entry[63:32] != final_distance[2]
                                || log_entry[95:64] != final_distance[3];

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  logic lengths_taken;
  logic literal_taken;
  logic distance_taken;
  logic fault_taken;
  logic last_literal;

  assign decoded_lengths_ready  = state == STATE_BETWEEN && record_loaded;
  assign decoded_literal_ready  = state == STATE_LITERALS && log_valid;
  assign decoded_distance_ready = state == STATE_DISTANCE;
  assign decoded_end_ready      = state == STATE_END_HIGH && log_valid;
  // A fault that follows the window size report is taken after it.
  assign decoded_fault_ready    = (state == STATE_HEADER && !window_bits_seen)
                                || state == STATE_BETWEEN
                                || state == STATE_LITERALS
                                || state == STATE_DISTANCE;

  assign lengths_taken  = decoded_lengths_valid && decoded_lengths_ready;
  assign literal_taken  = decoded_literal_valid && decoded_literal_ready;
  assign distance_taken = decoded_distance_valid && decoded_distance_ready;
  assign fault_taken    = decoded_fault_valid && decoded_fault_ready;
  // The count of literals left takes each literal one cycle late, so a
  // literal still pending is subtracted here.
  assign last_literal   = literal_pending ? literals_left == 25'd2 : literals_left == 25'd1;

  // The next record is offered while the current command's distance is still
  // awaited, so that the decoder can take its context bytes without a stall.
  assign command_valid = record_loaded
                       && record_is_command
                       && (state == STATE_BETWEEN || state == STATE_DISTANCE);

  // The entry before an end record that starts a line is skipped unread.
  always_comb begin
    log_pop = 1'b0;
    case (state)
      STATE_START_LOW,
      STATE_START_HIGH: log_pop = log_valid;
      STATE_BETWEEN:    log_pop = lengths_taken && record_is_command;
      STATE_LITERALS:   log_pop = literal_taken && (literal_select[15] || last_literal);
      STATE_END_LOW:    log_pop = log_valid;
      default:          log_pop = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequence and comparisons
  // ---------------------------------------------------------------------------
  // Faults are taken in decode order, so the first one found sets the verdict
  // and the comparator takes no further event.
  always_ff @(posedge clk) begin
    if (reset) begin
      state                <= STATE_IDLE;
      tag_held             <= 6'd0;
      stream_start_held    <= 1'b0;
      start_state_valid    <= 1'b0;
      start_record_ok      <= 1'b0;
      start_low_initial    <= 1'b0;
      mismatch             <= 1'b0;
      outcome              <= OUTCOME_PASS;
      reason               <= REASON_NONE;
      command_done         <= 1'b0;
      first_command        <= 1'b0;
      record_loaded        <= 1'b0;
      record_is_command    <= 1'b0;
      literal_select       <= 16'd1;
      end_state_differs    <= 1'b0;
      end_position_differs <= 1'b0;
    end else begin
      command_done <= 1'b0;
      case (state)

        STATE_IDLE: begin
          if (start) begin
            state             <= STATE_START_LOW;
            tag_held          <= tag;
            stream_start_held <= stream_start;
            start_state_valid <= 1'b0;
            start_record_ok   <= 1'b0;
            mismatch          <= 1'b0;
            outcome           <= OUTCOME_PASS;
            reason            <= REASON_NONE;
            record_loaded     <= 1'b0;
            first_command     <= 1'b1;
          end
        end

        // Start record
        STATE_START_LOW: begin
          if (log_valid) begin
            state             <= STATE_START_HIGH;
            start_low_initial <= entry_is_initial_low;
          end
        end

        STATE_START_HIGH: begin
          if (log_valid) begin
            start_state_valid <= 1'b1;
            start_record_ok   <= !stream_start_held || (start_low_initial && entry_is_initial_high);
            if (entry_type != TYPE_BOUNDARY) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_RECORD_TYPE;
              mismatch <= 1'b1;
            end else if (stream_start_held) begin
              state    <= STATE_HEADER;
            end else begin
              state    <= STATE_BETWEEN;
            end
          end
        end

        // Stream header of a stream's first meta-block
        STATE_HEADER: begin
          if (window_bits_seen) begin
            if (!start_record_ok || window_bits_reported != start_window_bits) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_START_RECORD;
              mismatch <= 1'b1;
            end else begin
              state    <= STATE_BETWEEN;
            end
          end else if (fault_taken) begin
            state   <= STATE_VERDICT;
            outcome <= decoded_fault_outcome;
            reason  <= decoded_fault_reason;
          end
        end

        // Between commands: the next record is loaded, then lengths or the end
        STATE_BETWEEN: begin
          if (!record_loaded && log_valid) begin
            record_loaded     <= 1'b1;
            record_is_command <= entry_type == TYPE_COMMAND;
          end
          if (fault_taken) begin
            state   <= STATE_VERDICT;
            outcome <= decoded_fault_outcome;
            reason  <= decoded_fault_reason;
          end else if (decoded_end_valid) begin
            state   <= STATE_END_LOW;
          end else if (lengths_taken) begin
            record_loaded  <= 1'b0;
            first_command  <= 1'b0;
            literal_select <= 16'd1;
            if (!record_is_command) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_RECORD_TYPE;
              mismatch <= 1'b1;
            end else if (first_command && (command_p1 != start_p1 || command_p2 != start_p2)) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_CONTEXT;
              mismatch <= 1'b1;
            end else if (decoded_overrun) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MALFORMED;
              reason   <= REASON_OVERRUN;
              mismatch <= 1'b1;
            end else if (decoded_insert_length != entry_insert_length) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_INSERT;
              mismatch <= 1'b1;
            end else if (decoded_copy_length != entry_copy_length) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_COPY;
              mismatch <= 1'b1;
            end else if (decoded_insert_length != 25'd0) begin
              state    <= STATE_LITERALS;
            end else if (decoded_copy_length != 25'd0) begin
              state    <= STATE_DISTANCE;
            end else begin
              command_done <= 1'b1;
            end
          end
        end

        // Literals of the current command
        STATE_LITERALS: begin
          if (fault_taken) begin
            state   <= STATE_VERDICT;
            outcome <= decoded_fault_outcome;
            reason  <= decoded_fault_reason;
          end else if (literal_taken) begin
            if (decoded_literal != entry_literal) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_LITERAL;
              mismatch <= 1'b1;
            end else begin
              literal_select <= {literal_select[14:0], literal_select[15]};
              if (last_literal) begin
                if (command_copy_length != 25'd0) begin
                  state        <= STATE_DISTANCE;
                end else begin
                  state        <= STATE_BETWEEN;
                  command_done <= 1'b1;
                end
              end
            end
          end
        end

        // Distance of the current command; the next record is loaded meanwhile
        STATE_DISTANCE: begin
          if (!record_loaded && log_valid) begin
            record_loaded     <= 1'b1;
            record_is_command <= entry_type == TYPE_COMMAND;
          end
          if (fault_taken) begin
            state   <= STATE_VERDICT;
            outcome <= decoded_fault_outcome;
            reason  <= decoded_fault_reason;
          end else if (distance_taken) begin
            if (decoded_distance != command_distance) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_DISTANCE;
              mismatch <= 1'b1;
            end else if (decoded_overrun) begin
              state    <= STATE_VERDICT;
              outcome  <= OUTCOME_MALFORMED;
              reason   <= REASON_OVERRUN;
              mismatch <= 1'b1;
            end else begin
              state        <= STATE_BETWEEN;
              command_done <= 1'b1;
            end
          end
        end

        // End record, which starts a line
        STATE_END_LOW: begin
          if (log_valid && !log_entry_odd) begin
            state                <= STATE_END_HIGH;
            end_state_differs    <= end_low_state_differs;
            end_position_differs <= log_entry[31:0] != final_bit_position;
          end
        end

        STATE_END_HIGH: begin
          if (log_valid) begin
            state <= STATE_VERDICT;
            if (entry_type != TYPE_BOUNDARY) begin
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_RECORD_TYPE;
              mismatch <= 1'b1;
            end else if (end_state_differs || end_high_state_differs) begin
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_END_STATE;
              mismatch <= 1'b1;
            end else if (end_position_differs) begin
              outcome  <= OUTCOME_MISMATCH;
              reason   <= REASON_END_POSITION;
              mismatch <= 1'b1;
            end
          end
        end

        STATE_VERDICT: begin
          if (verdict_valid && verdict_ready) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Start record and command record fields
  // ---------------------------------------------------------------------------
  // These are read only while start_state_valid, command_valid or the
  // current command qualify them, so they have no reset.
  always_ff @(posedge clk) begin
    if (state == STATE_START_LOW && log_valid) begin
      start_output_position <= log_entry[63:32];
      start_p1              <= log_entry[71:64];
      start_p2              <= log_entry[79:72];
      start_window_bits     <= log_entry[84:80];
      start_window_full     <= log_entry[85];
      start_distance[0]     <= log_entry[127:96];
    end else if (state == STATE_START_HIGH && log_valid) begin
      start_distance[1]     <= log_entry[31:0];
      start_distance[2]     <= log_entry[63:32];
      start_distance[3]     <= log_entry[95:64];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_BETWEEN || state == STATE_DISTANCE) && !record_loaded && log_valid) begin
      command_p1 <= entry_p1;
      command_p2 <= entry_p2;
    end
  end

  always_ff @(posedge clk) begin
    if (lengths_taken) begin
      command_copy_length <= entry_copy_length;
      command_distance    <= entry_distance;
    end
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  // A completed command and a matched literal are counted in the cycle after
  // their comparison, so that no compare result reaches a carry chain. A
  // verdict follows its last event by at least one cycle and sees the count.
  always_ff @(posedge clk) begin
    if (reset) begin
      literal_pending <= 1'b0;
      copy_pending    <= 1'b0;
    end else begin
      literal_pending <= literal_taken && decoded_literal == entry_literal;
      copy_pending    <= distance_taken && decoded_distance == command_distance && !decoded_overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == STATE_IDLE) begin
      command_count <= 16'd0;
    end else if (command_done) begin
      command_count <= command_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lengths_taken) begin
      literals_left <= decoded_insert_length;
    end else if (literal_pending) begin
      literals_left <= literals_left - 25'd1;
    end
  end

  // Output position. A literal adds one, and a copy or dictionary word adds
  // the decoder's output length in the cycle after its distance. The decoder
  // holds that length until its next distance, which it cannot write before
  // this cycle ends, so it is not copied here.
  //
  // The position is kept in four bytes with registered carries between them,
  // so a carry may take up to three more cycles to settle. The verdict waits
  // for it.
  logic [3:0][7:0] position_part;
  logic [3:1]      position_carry;
  logic [31:0]     position_addend;
  logic [3:0][8:0] position_sum;
  logic            position_settled;

  assign position_addend = copy_pending ? {7'd0, decoded_output_length} : 32'(literal_pending);

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      position_sum[part] = {1'b0, position_part[part]} + {1'b0, position_addend[8 * part +: 8]}
                         + ((part == 0) ? 9'd0 : 9'(position_carry[part]));
    end
  end

  assign position_settled = position_carry == 3'b000 && !literal_pending && !copy_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_carry <= 3'b000;
    end else if ((state == STATE_START_LOW || state == STATE_END_HIGH) && log_valid) begin
      position_carry <= 3'b000;
    end else begin
      position_carry <= {position_sum[2][8], position_sum[1][8], position_sum[0][8]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_START_LOW && log_valid) begin
      position_part <= log_entry[63:32];
    end else if (state == STATE_END_HIGH && log_valid) begin
      position_part <= final_output_position;
    end else begin
      position_part <= {position_sum[3][7:0], position_sum[2][7:0], position_sum[1][7:0], position_sum[0][7:0]};
    end
  end

  // The stream header's window size is reported once, possibly before the
  // start record is complete, so it is held until the header state reads it.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      window_bits_seen     <= 1'b0;
      window_bits_reported <= 5'd0;
    end else if (decoded_window_bits_valid && !window_bits_seen && state != STATE_IDLE) begin
      window_bits_seen     <= 1'b1;
      window_bits_reported <= decoded_window_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  assign verdict_valid    = state == STATE_VERDICT && position_settled;
  assign verdict_data     = {tag_held, 2'(LANE), outcome, reason, command_count};
  assign verdict_position = position_part;

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
  logic [2:0] events_offered;

  assign events_offered = 3'(decoded_lengths_valid)
                        + 3'(decoded_literal_valid)
                        + 3'(decoded_distance_valid)
                        + 3'(decoded_end_valid)
                        + 3'(decoded_fault_valid);

  // Checks are judged only after a reset, because simulation may start from
  // a random state. The flag starts at zero by its declaration, which a
  // random start does not override. Only the checks read it, so synthesis
  // removes it with them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!start || state == STATE_IDLE);
      assert (mismatch || events_offered <= 3'd1);
      assert (!(decoded_literal_valid && state == STATE_BETWEEN));
      assert (!(decoded_distance_valid && (state == STATE_BETWEEN || state == STATE_LITERALS)));
    end
  end

endmodule
