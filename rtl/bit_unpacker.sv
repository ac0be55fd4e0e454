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

  // Job-buffer requests and responses
  output logic         request_valid,
  input  logic         request_ready,
  output logic [3:0]   request_slot,
  output logic [33:0]  request_line,
  input  logic         response_valid,
  input  logic [3:0]   response_slot,
  input  logic [255:0] response_data
);

  // Slots 0 to 2 hold stream lines and slots 3 to 9 log lines. Slots 10 to
  // 15 are not used. The log gets more slots because a workload meta-block
  // reads about four log lines for every stream line. Seven log lines keep
  // the symbol loop's pace with responses up to about 70 cycles late.
  localparam int STREAM_SLOTS = 3;
  localparam int LOG_SLOTS    = 7;
  localparam int SLOTS        = STREAM_SLOTS + LOG_SLOTS;
  localparam int CHUNKS       = 4 * STREAM_SLOTS;
  localparam int LOG_ENTRIES  = 2 * LOG_SLOTS;

  // ---------------------------------------------------------------------------
  // Fetch state
  // ---------------------------------------------------------------------------
  logic                   fetching;
  logic                   position_known;
  logic [27:0]            stream_base_held;
  logic [28:0]            log_next_line;
  logic [28:0]            stream_next_line;
  logic [3:0]             log_request_index;
  logic [3:0]             stream_request_index;
  logic [LOG_ENTRIES-1:0] log_select;
  logic [CHUNKS-1:0]      chunk_select;
  logic                   prefer_stream;

  logic [SLOTS-1:0]       slot_outstanding;
  logic [SLOTS-1:0]       slot_full;
  logic [SLOTS-1:0]       held_mask;
  logic [255:0]           line_data [SLOTS];

  logic [3:0]             log_request_slot;
  logic [3:0]             stream_request_slot;

  assign log_request_slot    = 4'(STREAM_SLOTS) + log_request_index;
  assign stream_request_slot = stream_request_index;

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
                       && !held_mask[log_request_slot]
                       && !slot_outstanding[log_request_slot]
                       && !slot_full[log_request_slot];
  assign stream_wanted = fetching
                       && !stop
                       && position_known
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
      request_slot  <= 4'd0;
      request_line  <= 34'd0;
      prefer_stream <= 1'b0;
    end else if (grant_stream) begin
      request_valid <= 1'b1;
      request_slot  <= stream_request_slot;
      request_line  <= {5'd0, stream_next_line};
      prefer_stream <= 1'b0;
    end else if (grant_log) begin
      request_valid <= 1'b1;
      request_slot  <= log_request_slot;
      request_line  <= {5'd0, log_next_line};
      prefer_stream <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] taken_mask;
  logic [SLOTS-1:0] arrival_mask;
  logic [SLOTS-1:0] release_mask;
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

  always_ff @(posedge clk) begin
    if (reset || stop || !fetching) begin
      slot_full <= '0;
    end else begin
      slot_full <= (slot_full | arrival_mask) & ~release_mask;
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
  logic first_log_arrival;

  // The first log request of a meta-block always uses the first log slot, so
  // its response is the start record. Bits 31:0 give the stream position.
  assign first_log_arrival = arrival_mask[STREAM_SLOTS] && fetching && !position_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching       <= 1'b0;
      position_known <= 1'b0;
    end else if (start) begin
      fetching       <= 1'b1;
      position_known <= 1'b0;
    end else if (stop) begin
      fetching       <= 1'b0;
    end else if (first_log_arrival) begin
      position_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_base_held <= 28'd0;
    end else if (start) begin
      stream_base_held <= stream_base;
    end
  end

  // Log line and slot pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      log_next_line     <= 29'd0;
      log_request_index <= 4'd0;
    end else if (start) begin
      log_next_line     <= {1'b0, log_base};
      log_request_index <= 4'd0;
    end else if (grant_log) begin
      log_next_line     <= log_next_line + 29'd1;
      log_request_index <= (log_request_index == 4'(LOG_SLOTS - 1)) ? 4'd0 : log_request_index + 4'd1;
    end
  end

  // Stream line and slot pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_next_line     <= 29'd0;
      stream_request_index <= 4'd0;
    end else if (start) begin
      stream_request_index <= 4'd0;
    end else if (first_log_arrival) begin
      stream_next_line     <= {1'b0, stream_base_held} + {5'd0, response_data[31:8]};
    end else if (grant_stream) begin
      stream_next_line     <= stream_next_line + 29'd1;
      stream_request_index <= (stream_request_index == 4'(STREAM_SLOTS - 1)) ? 4'd0 : stream_request_index + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Log entries
  // ---------------------------------------------------------------------------
  // A one-hot select over the 16-byte entries of the log lines picks the
  // current entry and rotates by one on each pop.
  always_comb begin
    log_entry     = 128'd0;
    log_valid     = 1'b0;
    log_entry_odd = 1'b0;
    for (int slot = 0; slot < LOG_SLOTS; slot++) begin
      log_entry     = log_entry
                    | ({128{log_select[2 * slot]}} & line_data[STREAM_SLOTS + slot][127:0])
                    | ({128{log_select[2 * slot + 1]}} & line_data[STREAM_SLOTS + slot][255:128]);
      log_valid     = log_valid
                    | ((log_select[2 * slot] | log_select[2 * slot + 1]) & slot_full[STREAM_SLOTS + slot]);
      log_entry_odd = log_entry_odd | log_select[2 * slot + 1];
    end
  end

  assign log_release = log_pop && log_entry_odd;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      log_select <= LOG_ENTRIES'(1);
    end else if (log_pop) begin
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
  logic        head_full;
  logic        push;
  logic        pop;

  always_comb begin
    head_chunk = 64'd0;
    head_full  = 1'b0;
    for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        head_chunk = head_chunk | ({64{chunk_select[4 * slot + chunk]}} & line_data[slot][64 * chunk +: 64]);
        head_full  = head_full | (chunk_select[4 * slot + chunk] & slot_full[slot]);
      end
    end
  end

  // A chunk moves in whenever a word place is free after this cycle's pop.
  assign push           = fetching
                        && !stop
                        && head_full
                        && (!aligned_low_valid || !aligned_high_valid || pop);
  assign stream_release = push;

  // The first line is entered at the chunk that holds the start bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_select <= CHUNKS'(1);
    end else if (first_log_arrival) begin
      chunk_select <= CHUNKS'(1) << response_data[7:6];
    end else if (push) begin
      chunk_select <= {chunk_select[CHUNKS-2:0], chunk_select[CHUNKS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || stop) begin
      aligned_low_valid  <= 1'b0;
      aligned_high_valid <= 1'b0;
    end else if (pop) begin
      aligned_low_valid  <= aligned_high_valid || push;
      aligned_high_valid <= aligned_high_valid && push;
    end else if (push) begin
      aligned_low_valid  <= 1'b1;
      aligned_high_valid <= aligned_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_low  <= 64'd0;
      aligned_high <= 64'd0;
    end else if (pop) begin
      aligned_low  <= aligned_high_valid ? aligned_high : head_chunk;
      aligned_high <= head_chunk;
    end else if (push) begin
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
  logic [63:0]  following;
  logic [6:0]   following_count;
  logic [63:0]  window_source;
  logic         window_load;
  logic [127:0] funnel;
  logic [6:0]   offset_sum;
  logic [5:0]   next_offset;
  logic         next_low_valid;
  logic         next_high_valid;
  logic [6:0]   next_following_count;

  assign offset          = bit_position[5:0];
  assign following       = 64'({aligned_high, aligned_low} >> offset);
  assign following_count = !aligned_low_valid  ? 7'd0
                         : aligned_high_valid  ? 7'd64
                         : 7'd64 - {1'b0, offset};

  // An empty window loads the 64 bits at the position while nothing can be
  // consumed.
  assign window_load   = !window_full && following_count == 7'd64;
  assign window_source = window_load ? following : window;
  assign funnel        = {following, window_source};

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= 64'd0;
    end else begin
      window <= 64'(funnel >> consume);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || stop) begin
      window_full <= 1'b0;
    end else if (window_load) begin
      window_full <= 1'b1;
    end
  end

  // The lower word is used up when the position crosses its end.
  assign offset_sum = {1'b0, offset} + consume;
  assign pop        = window_load || (window_full && offset_sum[6]);

  // Bits offered in the next cycle
  assign next_offset          = offset_sum[5:0];
  assign next_low_valid       = pop ? (aligned_high_valid || push) : (aligned_low_valid || push);
  assign next_high_valid      = pop ? (aligned_high_valid && push) : (aligned_low_valid && (aligned_high_valid || push));
  assign next_following_count = !next_low_valid  ? 7'd0
                              : next_high_valid  ? 7'd64
                              : 7'd64 - {1'b0, next_offset};

  always_ff @(posedge clk) begin
    if (reset || start || stop) begin
      window_count <= 7'd0;
    end else if (window_full || window_load) begin
      window_count <= next_following_count;
    end
  end

  // Bit position, with the upper part incremented ahead of the late carry
  logic [8:0]  position_low_sum;
  logic [23:0] position_high_next;

  assign position_low_sum   = {1'b0, bit_position[7:0]} + {2'b00, consume};
  assign position_high_next = bit_position[31:8] + 24'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      bit_position <= 32'd0;
    end else if (first_log_arrival) begin
      bit_position <= response_data[31:0];
    end else begin
      bit_position <= {position_low_sum[8] ? position_high_next : bit_position[31:8], position_low_sum[7:0]};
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
    end
  end

endmodule
