// -----------------------------------------------------------------------------
// event_bridge.sv : one lane's crossings between core and register port
// -----------------------------------------------------------------------------
module event_bridge (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        csr_clk,
  input  logic        csr_reset,

  input  logic        busy_core,
  output logic        busy_csr,

  output logic        event_ready,
  input  logic        event_load,
  input  logic        event_take,
  input  logic [31:0] event_verdict,
  input  logic [31:0] event_position,

  output logic        event_pending,
  input  logic        event_accept,
  output logic [29:0] held_verdict,
  output logic [31:0] held_position
);

  // ===========================================================================
  // Lane busy
  // ===========================================================================
  logic busy_held;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      busy_held <= 1'b0;
    else
      busy_held <= busy_core;
  end

  sync_cell u_busy_sync (
    .clk      (csr_clk),
    .reset    (csr_reset),
    .data_in  (busy_held),
    .data_out (busy_csr)
  );

  // ===========================================================================
  // Verdict event, core side
  // ===========================================================================
  logic event_request;
  logic event_ack;
  logic ack_core;

  // The acknowledge synchronizer has no reset, so after a core reset
  // no request is raised until the true acknowledge is seen low. The minimum
  // core reset gives the register port time to drop it.
  sync_cell u_ack_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (event_ack),
    .data_out (ack_core)
  );

  assign event_ready = ~event_request & ~ack_core;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      event_request <= 1'b0;
    else if (event_take)
      event_request <= 1'b1;
    else if (ack_core)
      event_request <= 1'b0;
  end

  // The data is loaded when the verdict enters the port register, and the
  // request is raised when it leaves. Only the request is reset. The event
  // data keeps its value through a core reset because the register port may
  // be sampling it while the request is being cleared. The lane field is not
  // held, since the lane is known.
  always_ff @(posedge core_clk) begin
    if (event_load) begin
      held_verdict  <= {event_verdict[31:26], event_verdict[23:0]};
      held_position <= event_position;
    end
  end

  // ===========================================================================
  // Verdict event, register-port side
  // ===========================================================================
  logic request_csr;

  sync_cell u_request_sync (
    .clk      (csr_clk),
    .reset    (1'b0),
    .data_in  (event_request),
    .data_out (request_csr)
  );

  assign event_pending = request_csr & ~event_ack & ~csr_reset;

  // In a register-port reset the acknowledge follows the request, so events
  // are dropped uncounted and the lanes never wait on a port held in reset.
  always_ff @(posedge csr_clk) begin
    if (csr_reset)
      event_ack <= request_csr;
    else if (event_accept)
      event_ack <= 1'b1;
    else if (!request_csr)
      event_ack <= 1'b0;
  end

  // ===========================================================================
  // Handshake checks
  // ===========================================================================
  // Checks are judged only once the reset has been seen, because the
  // registers start from any state.
  logic csr_checks_armed = 1'b0;

  always_ff @(posedge csr_clk) begin
    if (csr_reset)
      csr_checks_armed <= 1'b1;
  end

  logic core_checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      core_checks_armed <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_checks_armed && !core_reset) begin
      request_held : assert (!$past(event_request & ~ack_core) || event_request);
      take_ready   : assert (!event_take || event_ready);
      load_ready   : assert (!event_load || event_ready);
    end
    if (core_checks_armed)
      data_held : assert (!$past(event_request)
                          || ($stable(held_verdict) && $stable(held_position)));
  end

  always @(posedge csr_clk) begin
    if (csr_checks_armed && !csr_reset)
      accept_pending : assert (!event_accept || event_pending);
  end

endmodule
