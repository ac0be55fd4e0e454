// -----------------------------------------------------------------------------
// dispatcher.sv : descriptor dispatch and verdict merge
// -----------------------------------------------------------------------------
module dispatcher #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_early,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [63:0]            desc_data,

  output logic                   verdict_valid,
  input  logic                   verdict_ready,
  output logic [31:0]            verdict_data,

  input  logic [LANES-1:0]       lane_enable,
  output logic [LANES-1:0]       start_valid,
  input  logic [LANES-1:0]       start_ready,
  output logic [63:0]            start_descriptor,

  input  logic [LANES-1:0]       lane_verdict_valid,
  output logic [LANES-1:0]       lane_verdict_ready,
  input  logic [LANES-1:0][31:0] lane_verdict_data,

  input  logic [LANES-1:0]       event_ready,
  output logic [LANES-1:0]       event_load,
  output logic [LANES-1:0]       event_take
);

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  logic             desc_accept;
  logic             desc_held;
  logic             offer_open;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] offer_lanes;
  logic [LANES-1:0] offer_ready;
  logic [LANES-1:0] start_pick;
  logic             start_taken;

  assign desc_accept = desc_valid & desc_ready;
  assign offer_open  = ~desc_accept & ~(desc_held & ~start_taken);
  assign lane_free   = start_ready & lane_enable & ~start_valid;
  assign offer_ready = offer_lanes & start_ready;
  assign start_pick  = offer_ready & -offer_ready;
  assign start_taken = |(start_valid & start_ready);

  // desc_valid is seen only at the port registers, so desc_ready falls for a
  // cycle after every transfer and rises again once the held descriptor has
  // gone to its lane. desc_ready also falls on the reset synchronizer's own
  // output, one cycle ahead of the registered reset, so that no descriptor is
  // taken in the cycle in which the registered reset clears desc_held.
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready  <= 1'b0;
      desc_held   <= 1'b0;
      start_valid <= '0;
    end else begin
      desc_ready <= offer_open & |lane_free & ~reset_early;

      if (desc_accept)
        desc_held <= 1'b1;
      else if (start_taken)
        desc_held <= 1'b0;

      if (|start_valid)
        start_valid <= start_valid & ~start_ready;
      else if (desc_held)
        start_valid <= start_pick;
    end
  end

  // The lanes that raised desc_ready are kept until the descriptor taken on
  // it has started, and its lane is picked from them. The enables may change
  // in between, and a lane that they no longer name stays idle, so picking
  // from the current enables could leave the descriptor waiting.
  always_ff @(posedge clk) begin
    if (desc_accept)
      start_descriptor <= desc_data;
    if (offer_open)
      offer_lanes <= lane_free;
  end

  // ===========================================================================
  // Verdicts
  // ===========================================================================
  logic [LANES-1:0] verdict_grant;
  logic [LANES-1:0] verdict_turn;
  logic [LANES-1:0] verdict_candidates;
  logic [LANES-1:0] verdict_upper;
  logic [LANES-1:0] verdict_pick;
  logic [LANES-1:0] verdict_owner;
  logic             verdict_open;
  logic             verdict_leave;
  logic [31:0]      granted_verdict;

  // A lane is granted only while the verdict register is empty and its own
  // event bridge is idle. The bridge loads the verdict together with the
  // register but raises its event only when the verdict leaves, so a verdict
  // that waits at the port, or is lost there in a core reset, is not counted.
  assign verdict_candidates = lane_verdict_valid & event_ready;
  assign verdict_upper      = verdict_candidates & verdict_turn;
  assign verdict_pick       = |verdict_upper ? (verdict_upper & -verdict_upper)
                                             : (verdict_candidates & -verdict_candidates);
  assign verdict_open       = ~verdict_valid & ~|verdict_grant;
  assign verdict_leave      = verdict_valid & verdict_ready;
  assign lane_verdict_ready = verdict_grant;
  assign event_load         = verdict_grant & lane_verdict_valid;
  assign event_take         = verdict_owner & {LANES{verdict_leave}};

  always_comb begin
    granted_verdict = '0;
    for (int lane = 0; lane < LANES; lane++)
      granted_verdict |= lane_verdict_data[lane] & {32{verdict_grant[lane]}};
  end

  // verdict_ready goes straight to the port registers so that a verdict is
  // never presented twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_grant <= '0;
      verdict_turn  <= '1;
      verdict_valid <= 1'b0;
      verdict_data  <= '0;
      verdict_owner <= '0;
    end else begin
      verdict_grant <= verdict_open ? verdict_pick : '0;
      if (verdict_open & |verdict_pick)
        verdict_turn <= ~(verdict_pick | (verdict_pick - 1'b1));

      verdict_valid <= |event_load | (verdict_valid & ~verdict_ready);
      if (|event_load) begin
        verdict_data  <= granted_verdict;
        verdict_owner <= verdict_grant;
      end
    end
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
      verdict_held : assert (!$past(verdict_valid & ~verdict_ready)
                             || (verdict_valid && $stable(verdict_data)));
      grant_taken  : assert ((verdict_grant & ~lane_verdict_valid) == '0);
      start_held   : assert ((start_valid & ~start_ready) == '0);
      start_single : assert ($onehot0(start_valid) && $onehot0(verdict_grant));
      desc_single  : assert (!(desc_accept && desc_held));
      desc_offered : assert (!desc_ready || (offer_lanes != '0));
      held_offered : assert (!desc_held || (|start_valid) || (offer_ready != '0));
      take_owned   : assert (!verdict_valid || $onehot(verdict_owner));
    end
  end

endmodule
