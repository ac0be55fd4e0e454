// -----------------------------------------------------------------------------
// register_file.sv : lane enables, verdict counters and first mismatch
// -----------------------------------------------------------------------------
module register_file #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   access_write,
  input  logic [5:0]             access_index,
  input  logic [31:0]            access_wdata,
  output logic [31:0]            read_data,

  output logic [LANES-1:0]       enable_word,
  output logic                   enable_hold,
  input  logic [LANES-1:0]       lane_busy,

  input  logic [LANES-1:0]       event_pending,
  output logic [LANES-1:0]       event_accept,
  input  logic [LANES-1:0][29:0] event_verdict,
  input  logic [LANES-1:0][31:0] event_position
);

  // ===========================================================================
  // Register map (word index = byte address / 4)
  // ===========================================================================
  localparam logic [31:0] BLOCK_ID         = 32'h4256_0001;
  localparam logic [5:0]  ID_INDEX         = 6'd0;
  localparam logic [5:0]  CONTROL_INDEX    = 6'd1;
  localparam logic [5:0]  STATUS_INDEX     = 6'd2;
  localparam logic [5:0]  VERDICT_INDEX    = 6'd4;
  localparam logic [5:0]  POSITION_INDEX   = 6'd5;
  localparam int          COUNTER_BASE     = 8;
  localparam int          COUNTER_STRIDE   = 4;

  // ===========================================================================
  // Event intake
  // ===========================================================================
  logic        intake_valid;
  logic [1:0]  intake_lane;
  logic [29:0] intake_verdict;
  logic [31:0] intake_position;
  logic [1:0]  pending_lane;
  logic [29:0] pending_verdict;
  logic [31:0] pending_position;

  // One event is taken per cycle, lowest lane first. The held data of the
  // core side is sampled only under the synchronized request of its lane.
  assign event_accept = event_pending & -event_pending;

  always_comb begin
    pending_lane     = '0;
    pending_verdict  = '0;
    pending_position = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_lane     |= 2'(lane) & {2{event_accept[lane]}};
      pending_verdict  |= event_verdict[lane] & {30{event_accept[lane]}};
      pending_position |= event_position[lane] & {32{event_accept[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      intake_valid <= 1'b0;
    else
      intake_valid <= |event_pending;
  end

  always_ff @(posedge clk) begin
    if (|event_pending) begin
      intake_lane     <= pending_lane;
      intake_verdict  <= pending_verdict;
      intake_position <= pending_position;
    end
  end

  // ===========================================================================
  // Verdict counters
  // ===========================================================================
  logic [1:0]                  intake_outcome;
  logic [2:0]                  intake_class;
  logic [LANES*48-1:0]         count_value;

  // Classes are pass, mismatch and reject (not verifiable or malformed).
  assign intake_outcome = intake_verdict[23:22];
  assign intake_class   = {intake_outcome[1], intake_outcome == 2'd1, intake_outcome == 2'd0};

  // A clear that meets an increment leaves 1, so no verdict is lost. Each
  // counter is a separate register, because Yosys infers a memory from an
  // unpacked array and renames its flip-flops by word.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      logic        increment;
      logic        clear;
      logic [15:0] count;

      assign increment = intake_valid & (intake_lane == 2'(lane)) & intake_class[kind];
      assign clear     = access_write & (access_index == 6'(COUNTER_BASE + COUNTER_STRIDE * lane + kind));

      always_ff @(posedge clk) begin
        if (reset)
          count <= '0;
        else if (clear)
          count <= {15'd0, increment};
        else if (increment & ~&count)
          count <= count + 16'd1;
      end

      assign count_value[(3 * lane + kind) * 16 +: 16] = count;
    end
  end

  // ===========================================================================
  // First mismatch
  // ===========================================================================
  logic        mismatch_valid;
  logic [31:0] mismatch_verdict;
  logic [31:0] mismatch_position;
  logic        mismatch_clear;
  logic        mismatch_record;

  // A new mismatch wins over a clear in the same cycle. The position register
  // is read-only and keeps its value through a clear.
  assign mismatch_clear  = access_write & (access_index == VERDICT_INDEX);
  assign mismatch_record = intake_valid & (intake_outcome != 2'd0) & (~mismatch_valid | mismatch_clear);

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_valid    <= 1'b0;
      mismatch_verdict  <= '0;
      mismatch_position <= '0;
    end else if (mismatch_record) begin
      mismatch_valid    <= 1'b1;
      mismatch_verdict  <= {intake_verdict[29:24], intake_lane, intake_verdict[23:0]};
      mismatch_position <= intake_position;
    end else if (mismatch_clear) begin
      mismatch_valid   <= 1'b0;
      mismatch_verdict <= '0;
    end
  end

  // ===========================================================================
  // Control
  // ===========================================================================
  logic [LANES-1:0] lane_enable;
  logic             control_write;

  assign control_write = access_write & (access_index == CONTROL_INDEX);

  always_ff @(posedge clk) begin
    if (reset)
      lane_enable <= '1;
    else if (control_write)
      lane_enable <= access_wdata[LANES-1:0];
  end

  // ===========================================================================
  // Lane enables to the core
  // ===========================================================================
  logic [1:0] reset_age;
  logic       hold_age;
  logic       word_load;

  // The enables cross as one word, which the core samples in every cycle in
  // which it does not see enable_hold. A write raises the hold, and the word
  // is loaded two cycles later, when the core has stopped sampling whatever
  // the phase of the clocks, and the hold falls with it. A reset loads the
  // word at its third edge, so that the core has the reset value long before
  // the release and no load after the release can meet the first write.
  assign word_load = reset ? reset_age[1] : enable_hold & hold_age & ~control_write;

  always_ff @(posedge clk) begin
    reset_age <= {reset_age[0], reset};
    hold_age  <= enable_hold;

    if (reset)
      enable_hold <= ~reset_age[1];
    else if (control_write)
      enable_hold <= 1'b1;
    else if (word_load)
      enable_hold <= 1'b0;

    if (word_load)
      enable_word <= lane_enable;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================
  always_comb begin
    read_data = '0;
    case (access_index)
      ID_INDEX:       read_data = BLOCK_ID;
      CONTROL_INDEX:  read_data[LANES-1:0] = lane_enable;
      STATUS_INDEX:   read_data = {23'd0, mismatch_valid, 4'd0, 4'(lane_busy)};
      VERDICT_INDEX:  read_data = mismatch_verdict;
      POSITION_INDEX: read_data = mismatch_position;
      default:        read_data = '0;
    endcase
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < 3; kind++)
        if (access_index == 6'(COUNTER_BASE + COUNTER_STRIDE * lane + kind))
          read_data = {16'd0, count_value[(3 * lane + kind) * 16 +: 16]};
  end

  // ===========================================================================
  // Handshake checks
  // ===========================================================================
  // Checks are judged only once the reset has been seen, because the
  // registers start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      accept_single : assert ($onehot0(event_accept) && ((event_accept & ~event_pending) == '0));
      word_held     : assert ($stable(enable_word) || ($past(enable_hold) && $past(hold_age)));
    end
  end

endmodule
