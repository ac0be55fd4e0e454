// -----------------------------------------------------------------------------
// register_port.sv : four-phase request and acknowledge front end
// -----------------------------------------------------------------------------
module register_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  // ===========================================================================
  // Port registers
  // ===========================================================================
  logic request;
  logic write;

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= csr_req;
    write        <= csr_write;
    access_index <= csr_addr[7:2];
    access_wdata <= csr_wdata;
  end

  // ===========================================================================
  // Access
  // ===========================================================================
  logic done;
  logic access;

  assign access       = request & ~done;
  assign access_write = access & write;

  // csr_ack is qualified by csr_req ahead of its port register, so that it
  // falls in the cycle after the host drops the request.
  always_ff @(posedge clk) begin
    if (reset) begin
      done      <= 1'b0;
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      done    <= request;
      csr_ack <= done & csr_req;
      if (access)
        csr_rdata <= read_data;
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
      request_held  : assert (!$past(request & ~csr_ack) || request);
      request_after : assert (!$rose(request) || !csr_ack);
    end
  end

endmodule
