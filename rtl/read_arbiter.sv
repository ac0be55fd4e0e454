// -----------------------------------------------------------------------------
// read_arbiter.sv : job-buffer requests and response steering
// -----------------------------------------------------------------------------
module read_arbiter #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  output logic                    buf_req_valid,
  input  logic                    buf_req_ready,
  output logic [39:0]             buf_req_data,
  input  logic                    buf_rsp_valid,
  input  logic [5:0]              buf_rsp_tag,
  input  logic [255:0]            buf_rsp_data,

  input  logic [LANES-1:0]        request_valid,
  output logic [LANES-1:0]        request_ready,
  input  logic [LANES-1:0][3:0]   request_slot,
  input  logic [LANES-1:0][33:0]  request_line,

  output logic [LANES-1:0]        response_valid,
  output logic [3:0]              response_slot [LANES],
  output logic [255:0]            response_data [LANES]
);

  // ===========================================================================
  // Request holding registers
  // ===========================================================================
  // Each lane's request waits in a register of its own, so request_ready
  // comes from a flop and no path runs from one lane through the pick into
  // another lane across the macro field.
  logic [LANES-1:0]       held_valid;
  logic [LANES-1:0][37:0] held_request;
  logic [LANES-1:0]       held_load;

  assign request_ready = ~held_valid;
  assign held_load     = request_valid & request_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    always_ff @(posedge clk) begin
      if (held_load[lane])
        held_request[lane] <= {request_slot[lane], request_line[lane]};
    end
  end

  // ===========================================================================
  // Round-robin pick
  // ===========================================================================
  logic [LANES-1:0] turn;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] pick;
  logic             push;
  logic [39:0]      push_data;
  logic             skid_valid;

  assign upper = held_valid & turn;
  assign pick  = |upper ? (upper & -upper) : (held_valid & -held_valid);
  assign push  = |held_valid & ~skid_valid;

  always_comb begin
    push_data = '0;
    for (int lane = 0; lane < LANES; lane++)
      push_data |= {2'(lane), held_request[lane]} & {40{pick[lane]}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      turn       <= '1;
    end else begin
      held_valid <= (held_valid & ~(pick & {LANES{push}})) | held_load;
      if (push)
        turn <= ~(pick | (pick - 1'b1));
    end
  end

  // ===========================================================================
  // Request port
  // ===========================================================================
  logic        port_free;
  logic [39:0] skid_data;

  // buf_req_ready reaches only the port registers and the skid flag. The
  // pick waits on the skid register alone, so a request leaves in every
  // cycle while the job buffer stays ready.
  assign port_free = ~buf_req_valid | buf_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      buf_req_valid <= 1'b0;
      buf_req_data  <= '0;
      skid_valid    <= 1'b0;
    end else begin
      if (port_free)
        buf_req_valid <= skid_valid | push;
      if (port_free & (skid_valid | push))
        buf_req_data <= skid_valid ? skid_data : push_data;
      skid_valid <= ~port_free & (skid_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      skid_data <= push_data;
  end

  // ===========================================================================
  // Open tags
  // ===========================================================================
  // A tag is open from the cycle after its request leaves on the port until
  // its response arrives. Responses are passed on only for open tags, so a
  // stray tag is never taken for a request that still waits in a holding or
  // skid register, where the lane already counts it as outstanding.
  logic                   port_sent;
  logic [5:0]             port_sent_tag;
  logic [LANES*16-1:0]    tag_open;
  logic                   north_valid;
  logic [5:0]             north_tag;
  logic [255:0]           north_data;
  logic                   north_open;

  assign north_open = north_valid && ({1'b0, north_tag[5:4]} < 3'(LANES)) && tag_open[north_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_sent <= 1'b0;
      tag_open  <= '0;
    end else begin
      port_sent <= buf_req_valid & buf_req_ready;
      tag_open  <= (tag_open | ({{(LANES*16-1){1'b0}}, port_sent} << port_sent_tag))
                   & ~({{(LANES*16-1){1'b0}}, north_open} << north_tag);
    end
    port_sent_tag <= buf_req_data[39:34];
  end

  // ===========================================================================
  // Responses
  // ===========================================================================
  logic [LANES-1:0] lane_hit;

  always_ff @(posedge clk) begin
    if (reset)
      north_valid <= 1'b0;
    else
      north_valid <= buf_rsp_valid;
    north_tag  <= buf_rsp_tag;
    north_data <= buf_rsp_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_hit[lane] = north_open & (north_tag[5:4] == 2'(lane));
  end

  always_ff @(posedge clk) begin
    response_valid <= lane_hit;
  end

  // Each lane's line register is clocked only for its own responses. The
  // gate is held open in reset like every gate of the block.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_response
    logic         line_clk;
    logic [3:0]   line_slot;
    logic [255:0] line_data;

    clock_gate u_response_gate (
      .clk         (clk),
      .enable      (lane_hit[lane] | reset),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_slot <= north_tag[3:0];
      line_data <= north_data;
    end

    assign response_slot[lane] = line_slot;
    assign response_data[lane] = line_data;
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
      request_held : assert (!$past(buf_req_valid & ~buf_req_ready)
                             || (buf_req_valid && $stable(buf_req_data)));
      skid_behind  : assert (!skid_valid || buf_req_valid);
      pick_single  : assert ($onehot0(pick) && ((pick & ~held_valid) == '0));
      tag_reused   : assert (!port_sent || ({1'b0, port_sent_tag[5:4]} >= 3'(LANES)) || !tag_open[port_sent_tag]);
    end
  end

endmodule
