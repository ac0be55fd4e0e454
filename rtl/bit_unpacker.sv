// -----------------------------------------------------------------------------
// bit_unpacker.sv : stream and log fetch, bit window, log entries
// -----------------------------------------------------------------------------
module bit_unpacker #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Meta-block control
  input  logic         start,
  input  logic [27:0]  stream_base,
  input  logic [27:0]  log_base,
  input  logic         stop,
  output logic         idle,

  // Log entries
  output logic [127:0] log_entry,
  output logic         log_valid,
  input  logic         log_pop,
  output logic         log_entry_odd,

  // Bit window
  output logic [63:0]  window,
  output logic [6:0]   window_count,
  input  logic [6:0]   consume,
  output logic [31:0]  bit_position,

  // Rewind for a spilled tree
  input  logic         rewind,
  input  logic         resume,
  input  logic [31:0]  rewind_position,

  // Job-buffer requests and responses
  output logic         request_valid,
  input  logic         request_ready,
  output logic [3:0]   request_slot,
  output logic [33:0]  request_line,
  input  logic         response_valid,
  input  logic [3:0]   response_slot,
  input  logic [255:0] response_data
);

  // Slots 0 to 2 hold stream lines and slots 3 to 8 log lines. Slots 9 to
  // 15 are not used. The log gets more slots because a workload meta-block
  // reads about four log lines for every stream line. Six log lines and the
  // entry register keep the symbol loop's pace with responses up to about 70
  // cycles late, and five do not.
  localparam int STREAM_SLOTS = 3;
  localparam int LOG_SLOTS    = 6;
  localparam int SLOTS        = STREAM_SLOTS + LOG_SLOTS;
  localparam int CHUNKS       = 4 * STREAM_SLOTS;
  localparam int LOG_ENTRIES  = 2 * LOG_SLOTS;

  // ---------------------------------------------------------------------------
  // Fetch state
  // ---------------------------------------------------------------------------
  logic                   fetching;
  logic                   position_known;
  logic                   position_load;
  logic [31:0]            load_position;
  logic [LOG_ENTRIES-1:0] log_select;
  logic [CHUNKS-1:0]      chunk_select;
  logic                   prefer_stream;

  logic [SLOTS-1:0]       slot_outstanding;
  logic [SLOTS-1:0]       slot_full;
  logic [SLOTS-1:0]       held_mask;
  logic [255:0]           line_data [SLOTS];

  logic [3:0]             log_request_index;
  logic [3:0]             stream_request_index;
  logic [3:0]             log_request_slot;
  logic [3:0]             stream_request_slot;

  assign log_request_slot    = 4'(STREAM_SLOTS) + log_request_index;
  assign stream_request_slot = stream_request_index;

  // ---------------------------------------------------------------------------
  // Rewind
  // ---------------------------------------------------------------------------
  // A rewind or a resume drops the stream lines and the window, and the
  // position is then loaded from the rewind position or the kept one instead
  // of the start record. The position at the rewind is kept for the resume,
  // and the rewind position holds until the reload ends.
  logic                    flush;
  logic                    rewinding;
  logic                    returning;
  logic                    log_held;
  logic [31:0]             return_position;
  logic [STREAM_SLOTS-1:0] stream_stale;

  assign flush         = rewind || resume;
  assign load_position = !rewinding ? log_entry[31:0]
                       : returning  ? return_position
                       :              rewind_position;

  always_ff @(posedge clk) begin
    if (rewind) begin
      return_position <= bit_position;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || stop) begin
      rewinding <= 1'b0;
    end else if (flush) begin
      rewinding <= 1'b1;
    end else if (position_load) begin
      rewinding <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Line pointers
  // ---------------------------------------------------------------------------
  // Each pointer is kept in three parts of at most ten bits with registered
  // carries between them, so no carry runs further than one part in a cycle.
  // A pointer advances in the cycle after its request is granted and is used
  // again only once its carries have settled.
  logic [28:0] log_line;
  logic [2:1]  log_carry;
  logic        log_advance;
  logic        log_settled;
  logic [10:0] log_sum_low;
  logic [10:0] log_sum_middle;
  logic [8:0]  log_sum_high;

  assign log_sum_low    = {1'b0, log_line[9:0]} + 11'(log_advance);
  assign log_sum_middle = {1'b0, log_line[19:10]} + 11'(log_carry[1]);
  assign log_sum_high   = log_line[28:20] + 9'(log_carry[2]);
  assign log_settled    = !log_advance && log_carry == 2'b00;

  always_ff @(posedge clk) begin
    if (start) begin
      log_line  <= {1'b0, log_base};
      log_carry <= 2'b00;
    end else begin
      log_line  <= {log_sum_high, log_sum_middle[9:0], log_sum_low[9:0]};
      log_carry <= {log_sum_middle[10], log_sum_low[10]};
    end
  end

  // The stream pointer starts at stream_base and takes the start record's
  // line offset through the same parts.
  logic [28:0] stream_line;
  logic [2:1]  stream_carry;
  logic        stream_advance;
  logic        stream_settled;
  logic [28:0] stream_addend;
  logic [10:0] stream_sum_low;
  logic [10:0] stream_sum_middle;
  logic [8:0]  stream_sum_high;

  assign stream_addend     = position_load ? {5'd0, load_position[31:8]} : 29'(stream_advance);
  assign stream_sum_low    = {1'b0, stream_line[9:0]} + {1'b0, stream_addend[9:0]};
  assign stream_sum_middle = {1'b0, stream_line[19:10]} + {1'b0, stream_addend[19:10]} + 11'(stream_carry[1]);
  assign stream_sum_high   = stream_line[28:20] + stream_addend[28:20] + 9'(stream_carry[2]);
  assign stream_settled    = !stream_advance && stream_carry == 2'b00;

  always_ff @(posedge clk) begin
    if (start || flush) begin
      stream_line  <= {1'b0, stream_base};
      stream_carry <= 2'b00;
    end else begin
      stream_line  <= {stream_sum_high, stream_sum_middle[9:0], stream_sum_low[9:0]};
      stream_carry <= {stream_sum_middle[10], stream_sum_low[10]};
    end
  end

  // ---------------------------------------------------------------------------
  // Request selection
  // ---------------------------------------------------------------------------
  logic log_wanted;
  logic stream_wanted;
  logic request_free;
  logic grant_log;
  logic grant_stream;

  assign log_wanted    = fetching
                       && !stop
                       && !log_held
                       && log_settled
                       && !held_mask[log_request_slot]
                       && !slot_outstanding[log_request_slot]
                       && !slot_full[log_request_slot];
  assign stream_wanted = fetching
                       && !stop
                       && !flush
                       && position_known
                       && stream_settled
                       && !held_mask[stream_request_slot]
                       && !slot_outstanding[stream_request_slot]
                       && !slot_full[stream_request_slot];
  assign request_free  = !request_valid || request_ready;
  assign grant_stream  = request_free && stream_wanted && (prefer_stream || !log_wanted);
  assign grant_log     = request_free && log_wanted && !grant_stream;

  // A request stays valid until it is taken, even after stop. Its response
  // then frees the slot on arrival, and idle waits for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      prefer_stream <= 1'b0;
    end else if (grant_stream) begin
      request_valid <= 1'b1;
      prefer_stream <= 1'b0;
    end else if (grant_log) begin
      request_valid <= 1'b1;
      prefer_stream <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_stream) begin
      request_slot <= stream_request_slot;
      request_line <= {5'd0, stream_line};
    end else if (grant_log) begin
      request_slot <= log_request_slot;
      request_line <= {5'd0, log_line};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      log_advance    <= 1'b0;
      stream_advance <= 1'b0;
    end else begin
      log_advance    <= grant_log;
      stream_advance <= grant_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      log_request_index    <= 4'd0;
      stream_request_index <= 4'd0;
    end else if (grant_log) begin
      log_request_index    <= (log_request_index == 4'(LOG_SLOTS - 1)) ? 4'd0 : log_request_index + 4'd1;
    end else if (grant_stream) begin
      stream_request_index <= (stream_request_index == 4'(STREAM_SLOTS - 1)) ? 4'd0 : stream_request_index + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] taken_mask;
  logic [SLOTS-1:0] arrival_mask;
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] fill_mask;
  logic             stream_release;
  logic             log_release;

  // A slot is outstanding from the cycle its request is taken until its
  // response. Responses to a slot with no request outstanding are dropped,
  // including one that arrives while the slot's request still waits.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_mask[slot]    = request_valid && request_slot == 4'(slot);
      taken_mask[slot]   = held_mask[slot] && request_ready;
      arrival_mask[slot] = response_valid && response_slot == 4'(slot) && slot_outstanding[slot];
    end
  end

  always_comb begin
    release_mask = '0;
    for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
      release_mask[slot] = stream_release && chunk_select[4 * slot + 3];
    end
    for (int slot = 0; slot < LOG_SLOTS; slot++) begin
      release_mask[STREAM_SLOTS + slot] = log_release && log_select[2 * slot + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_outstanding <= '0;
    end else begin
      slot_outstanding <= (slot_outstanding | taken_mask) & ~arrival_mask;
    end
  end

  // A stream slot that was requested before a rewind is stale until its
  // response arrives. That response, like one that arrives in the cycle of
  // the rewind, frees the slot but fills nothing. The slot is not asked for
  // again before it has arrived, because the tag cannot tell the two
  // requests apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_stale <= '0;
    end else begin
      stream_stale <= (stream_stale
                       | ({STREAM_SLOTS{flush}}
                          & (slot_outstanding[STREAM_SLOTS-1:0] | held_mask[STREAM_SLOTS-1:0])))
                    & ~arrival_mask[STREAM_SLOTS-1:0];
    end
  end

  assign fill_mask = arrival_mask & ~{{LOG_SLOTS{1'b0}}, stream_stale | {STREAM_SLOTS{flush}}};

  always_ff @(posedge clk) begin
    if (reset || stop || !fetching) begin
      slot_full <= '0;
    end else begin
      slot_full <= ((slot_full & ~{{LOG_SLOTS{1'b0}}, {STREAM_SLOTS{flush}}}) | fill_mask) & ~release_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------
  // Each line is written only when its response arrives, so every line has
  // its own clock gate in place of a hold multiplexer on each of its 256
  // flip-flops. Reset opens the gates.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_line
    logic         line_clock;
    logic [255:0] data;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (arrival_mask[slot] || reset),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      data <= response_data;
    end

    assign line_data[slot] = data;
  end

  // ---------------------------------------------------------------------------
  // Meta-block sequencing
  // ---------------------------------------------------------------------------
  // The first log entry of a meta-block is the start record, whose bits 31:0
  // give the stream position.
  assign position_load = fetching && !position_known && (rewinding || log_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching       <= 1'b0;
      position_known <= 1'b0;
    end else if (start) begin
      fetching       <= 1'b1;
      position_known <= 1'b0;
    end else if (stop) begin
      fetching       <= 1'b0;
    end else if (flush) begin
      position_known <= 1'b0;
    end else if (position_load) begin
      position_known <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Log entries
  // ---------------------------------------------------------------------------
  // A one-hot select over the 16-byte entries of the log lines picks the next
  // entry, which moves into the entry register as the current one is popped.
  // A line is free again once its second entry has moved.
  logic [127:0] next_entry;
  logic         next_entry_full;
  logic         next_entry_odd;
  logic         entry_load;

  always_comb begin
    next_entry      = 128'd0;
    next_entry_full = 1'b0;
    next_entry_odd  = 1'b0;
    for (int slot = 0; slot < LOG_SLOTS; slot++) begin
      next_entry      = next_entry
                      | ({128{log_select[2 * slot]}} & line_data[STREAM_SLOTS + slot][127:0])
                      | ({128{log_select[2 * slot + 1]}} & line_data[STREAM_SLOTS + slot][255:128]);
      next_entry_full = next_entry_full
                      | ((log_select[2 * slot] | log_select[2 * slot + 1]) & slot_full[STREAM_SLOTS + slot]);
      next_entry_odd  = next_entry_odd | log_select[2 * slot + 1];
    end
  end

  assign entry_load  = fetching && !stop && next_entry_full && (!log_valid || log_pop);
  assign log_release = entry_load && next_entry_odd;

  always_ff @(posedge clk) begin
    if (reset || start || stop) begin
      log_valid <= 1'b0;
    end else if (entry_load) begin
      log_valid <= 1'b1;
    end else if (log_pop) begin
      log_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      log_entry     <= next_entry;
      log_entry_odd <= next_entry_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      log_select <= LOG_ENTRIES'(1);
    end else if (entry_load) begin
      log_select <= {log_select[LOG_ENTRIES-2:0], log_select[LOG_ENTRIES-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Aligned words
  // ---------------------------------------------------------------------------
  // Two consecutive 64-bit words of the stream wait in order: aligned_low
  // holds the bit that follows the window, aligned_high the word after it.
  // They are filled one stream chunk at a time in line order.
  logic [63:0] aligned_low;
  logic [63:0] aligned_high;
  logic        aligned_low_valid;
  logic        aligned_high_valid;
  logic [63:0] head_chunk;
  logic        head_ready;
  logic        push;
  logic        push_if_pop;
  logic        push_if_hold;
  logic        pop;

  always_comb begin
    head_chunk = 64'd0;
    head_ready = 1'b0;
    for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        head_chunk = head_chunk | ({64{chunk_select[4 * slot + chunk]}} & line_data[slot][64 * chunk +: 64]);
        head_ready = head_ready | (chunk_select[4 * slot + chunk] & slot_full[slot]);
      end
    end
  end

  // Both outcomes of the late pop are formed ahead of it, so that pop only
  // selects between them.
  assign push_if_pop    = fetching && !stop && head_ready;
  assign push_if_hold   = push_if_pop && !(aligned_low_valid && aligned_high_valid);
  assign push           = pop ? push_if_pop : push_if_hold;
  assign stream_release = push;

  // The first line is entered at the chunk that holds the start bit, in the
  // slot that the next stream request will use.
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_select <= CHUNKS'(1);
    end else if (position_load) begin
      chunk_select <= CHUNKS'(1) << {stream_request_index[1:0], load_position[7:6]};
    end else if (push) begin
      chunk_select <= {chunk_select[CHUNKS-2:0], chunk_select[CHUNKS-1]};
    end
  end

  logic next_low_valid;
  logic next_high_valid;

  assign next_low_valid  = pop ? (aligned_high_valid || push_if_pop)
                               : (aligned_low_valid || push_if_hold);
  assign next_high_valid = pop ? (aligned_high_valid && push_if_pop)
                               : (aligned_low_valid && (aligned_high_valid || push_if_hold));

  always_ff @(posedge clk) begin
    if (reset || start || stop || flush) begin
      aligned_low_valid  <= 1'b0;
      aligned_high_valid <= 1'b0;
    end else begin
      aligned_low_valid  <= next_low_valid;
      aligned_high_valid <= next_high_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      aligned_low  <= aligned_high_valid ? aligned_high : head_chunk;
      aligned_high <= head_chunk;
    end else if (push_if_hold) begin
      if (aligned_low_valid) begin
        aligned_high <= head_chunk;
      end else begin
        aligned_low  <= head_chunk;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit window
  // ---------------------------------------------------------------------------
  // The window is a register that holds the 64 bits at bit_position once it
  // has been loaded. The 64 bits after it are cut from the aligned words at
  // the position's offset early in the cycle. Consume, which arrives late,
  // drives only the funnel shift of those two into the window register.
  //
  // Only as many bits are offered as can be consumed with the window staying
  // full, so the funnel never takes an invalid bit.
  logic         window_full;
  logic [5:0]   offset;
  logic [6:0]   remaining;
  logic [63:0]  following;
  logic [6:0]   following_count;
  logic [63:0]  window_source;
  logic         window_load;
  logic [127:0] funnel;

  assign following       = 64'({aligned_high, aligned_low} >> offset);
  assign following_count = !aligned_low_valid ? 7'd0
                         : aligned_high_valid ? 7'd64
                         : remaining;

  // An empty window loads the 64 bits at the position while nothing can be
  // consumed.
  assign window_load   = !window_full && following_count == 7'd64;
  assign window_source = window_load ? following : window;
  assign funnel        = {following, window_source};

  always_ff @(posedge clk) begin
    window <= 64'(funnel >> consume);
  end

  always_ff @(posedge clk) begin
    if (reset || start || stop || flush) begin
      window_full <= 1'b0;
    end else if (window_load) begin
      window_full <= 1'b1;
    end
  end

  // Log prefetch is held from a rewind until the window is loaded again after
  // the resume, so that no log request stands in front of a stream request
  // while the loop waits for the reload.
  always_ff @(posedge clk) begin
    if (reset || start || stop) begin
      log_held  <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (rewind) begin
        log_held <= 1'b1;
      end else if (window_load && returning) begin
        log_held <= 1'b0;
      end
      if (resume) begin
        returning <= 1'b1;
      end else if (window_load) begin
        returning <= 1'b0;
      end
    end
  end

  // The offset and the bits left in the lower word (remaining, 1 to 64) are
  // both advanced from consume by parallel 7-bit adds. The lower word is used
  // up when the position crosses its end.
  logic [6:0] offset_sum;
  logic [7:0] remaining_difference;
  logic       crossing;
  logic [6:0] next_remaining;

  assign offset_sum           = {1'b0, offset} + consume;
  assign remaining_difference = {1'b0, remaining} - {1'b0, consume};
  assign crossing             = offset_sum[6];
  assign next_remaining       = {remaining_difference[6] ^ crossing, remaining_difference[5:0]};
  assign pop                  = window_load || (window_full && crossing);

  always_ff @(posedge clk) begin
    if (reset || start || stop || flush) begin
      window_count <= 7'd0;
    end else if (window_full || window_load) begin
      window_count <= !next_low_valid  ? 7'd0
                    : next_high_valid  ? 7'd64
                    : next_remaining;
    end
  end

  // Bit position. The part above the offset takes the crossing one cycle
  // late through a registered carry, and the output adds that carry back,
  // so consume reaches only the 7-bit adds.
  logic [25:0] position_upper;
  logic        position_carry;
  logic [25:0] position_upper_current;

  assign position_upper_current = position_upper + 26'(position_carry);
  assign bit_position           = {position_upper_current, offset};

  always_ff @(posedge clk) begin
    if (reset) begin
      offset         <= 6'd0;
      remaining      <= 7'd64;
      position_carry <= 1'b0;
    end else if (position_load) begin
      offset         <= load_position[5:0];
      remaining      <= 7'd64 - {1'b0, load_position[5:0]};
      position_carry <= 1'b0;
    end else begin
      offset         <= offset_sum[5:0];
      remaining      <= next_remaining;
      position_carry <= crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (position_load) begin
      position_upper <= load_position[31:6];
    end else begin
      position_upper <= position_upper_current;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign idle = !fetching && slot_outstanding == '0 && !request_valid;

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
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
      assert (consume <= window_count);
      assert (!log_pop || log_valid);
      assert (!start || idle);
      assert (!(start && stop));
      assert (!position_load || stream_settled);
      assert (!(rewind && resume));
      assert (!flush || (fetching && position_known && consume == 7'd0));
    end
  end

endmodule
