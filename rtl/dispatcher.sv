// -----------------------------------------------------------------------------
// dispatcher.sv : descriptor dispatch and verdict merge
// -----------------------------------------------------------------------------
module dispatcher #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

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
  output logic [LANES-1:0]       event_take
);

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  logic             desc_accept;
  logic             desc_held;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] start_pick;
  logic             start_taken;

  assign desc_accept = desc_valid & desc_ready;
  assign lane_free   = start_ready & lane_enable & ~start_valid;
  assign start_pick  = lane_free & -lane_free;
  assign start_taken = |(start_valid & start_ready);

  // desc_valid is seen only at the port registers, so desc_ready falls for a
  // cycle after every transfer and rises again once the held descriptor has
  // gone to its lane.
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready  <= 1'b0;
      desc_held   <= 1'b0;
      start_valid <= '0;
    end else begin
      desc_ready <= ~desc_accept & ~(desc_held & ~start_taken) & |lane_free;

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

  always_ff @(posedge clk) begin
    if (desc_accept)
      start_descriptor <= desc_data;
  end

  // ===========================================================================
  // Verdicts
  // ===========================================================================
  logic [LANES-1:0] verdict_grant;
  logic [LANES-1:0] verdict_turn;
  logic [LANES-1:0] verdict_candidates;
  logic [LANES-1:0] verdict_upper;
  logic [LANES-1:0] verdict_pick;
  logic             verdict_open;
  logic [31:0]      granted_verdict;

  // A lane is granted only while the verdict register is empty and its own
  // event bridge is free, so both take the verdict in the same cycle.
  assign verdict_candidates = lane_verdict_valid & event_ready;
  assign verdict_upper      = verdict_candidates & verdict_turn;
  assign verdict_pick       = |verdict_upper ? (verdict_upper & -verdict_upper)
                                             : (verdict_candidates & -verdict_candidates);
  assign verdict_open       = ~verdict_valid & ~|verdict_grant;
  assign lane_verdict_ready = verdict_grant;
  assign event_take         = verdict_grant & lane_verdict_valid;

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
    end else begin
      verdict_grant <= verdict_open ? verdict_pick : '0;
      if (verdict_open & |verdict_pick)
        verdict_turn <= ~(verdict_pick | (verdict_pick - 1'b1));

      verdict_valid <= |event_take | (verdict_valid & ~verdict_ready);
      if (|event_take)
        verdict_data <= granted_verdict;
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
    end
  end

endmodule
