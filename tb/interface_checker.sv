// -----------------------------------------------------------------------------
// interface_checker.sv : handshake, reset and unknown-value rules
// -----------------------------------------------------------------------------
module interface_checker
  import brotli_verifier_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        desc_ready,
  input  logic        verdict_valid,
  input  logic        verdict_ready,
  input  logic [31:0] verdict_data,
  input  logic        buf_req_valid,
  input  logic        buf_req_ready,
  input  logic [39:0] buf_req_data,
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Core clock ports
  // ---------------------------------------------------------------------------
  bit          verdict_held;
  logic [31:0] verdict_word;
  bit          request_held;
  logic [39:0] request_word;
  int          core_reset_seen;

  initial begin
    verdict_held    = 0;
    request_held    = 0;
    core_reset_seen = 0;
  end

  always @(posedge core_clk) begin
    bit reset_between;

    reset_between   = !core_rst_n || core_resets.size() != core_reset_seen;
    core_reset_seen = core_resets.size();

    if (core_started) begin
      if (core_quiet) begin
        if (desc_ready)
          fail("desc_ready is high during the core reset");
        if (verdict_valid)
          fail("verdict_valid is high during the core reset");
        if (buf_req_valid)
          fail("buf_req_valid is high during the core reset");
      end

      if ($isunknown({desc_ready, verdict_valid, buf_req_valid}))
        fail("a core control output is unknown after reset");
      if (verdict_valid && $isunknown(verdict_data))
        fail("verdict_data is unknown while verdict_valid is high");
      if (buf_req_valid && $isunknown(buf_req_data))
        fail("buf_req_data is unknown while buf_req_valid is high");

      // A valid that was not taken stays, with its data, until ready.
      if (!reset_between) begin
        if (verdict_held && !verdict_valid)
          fail($sformatf("verdict_valid dropped before verdict_ready, verdict %08h", verdict_word));
        else if (verdict_held && verdict_data != verdict_word)
          fail($sformatf("verdict_data changed from %08h to %08h before verdict_ready", verdict_word, verdict_data));
        if (request_held && !buf_req_valid)
          fail($sformatf("buf_req_valid dropped before buf_req_ready, request %010h", request_word));
        else if (request_held && buf_req_data != request_word)
          fail($sformatf("buf_req_data changed from %010h to %010h before buf_req_ready", request_word, buf_req_data));
      end
    end

    verdict_held = core_started && verdict_valid && !verdict_ready;
    verdict_word = verdict_data;
    request_held = core_started && buf_req_valid && !buf_req_ready;
    request_word = buf_req_data;
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  bit          ack_before;
  bit          req_before;
  logic [31:0] rdata_before;
  bit          reading;
  int          request_edges;
  int          release_edges;
  int          csr_reset_seen;

  initial begin
    ack_before     = 0;
    req_before     = 0;
    request_edges  = 0;
    release_edges  = 0;
    csr_reset_seen = 0;
  end

  always @(posedge csr_clk) begin
    if (!csr_started || !csr_rst_n || csr_resets.size() != csr_reset_seen) begin
      request_edges = 0;
      release_edges = 0;
      if (csr_quiet && csr_ack)
        fail("csr_ack is high during the register-port reset");
    end else begin
      if ($isunknown(csr_ack))
        fail("csr_ack is unknown after reset");

      if (csr_req && !csr_ack)
        request_edges++;

      // The acknowledge comes at least two cycles after the request is sampled.
      if (csr_ack && !ack_before) begin
        reading = !csr_write;
        if (!req_before)
          fail("csr_ack raised with no csr_req");
        else if (request_edges < ACK_MIN_CYCLES + 1)
          fail($sformatf("csr_ack raised %0d cycles after csr_req was sampled", request_edges - 1));
      end

      if (ack_before && !csr_ack && req_before)
        fail("csr_ack dropped while csr_req was high");

      if (csr_ack && !csr_req) begin
        if (++release_edges > 2)
          fail("csr_ack still high two cycles after csr_req dropped");
      end

      if (csr_ack && reading) begin
        if ($isunknown(csr_rdata))
          fail("csr_rdata is unknown while csr_ack is high");
        if (ack_before && csr_rdata != rdata_before)
          fail($sformatf("csr_rdata changed from %08h to %08h while csr_ack was high", rdata_before, csr_rdata));
      end

      if (!csr_ack) begin
        release_edges = 0;
        if (!csr_req)
          request_edges = 0;
      end
    end
    csr_reset_seen = csr_resets.size();
    ack_before     = csr_started && csr_rst_n && csr_ack;
    req_before     = csr_req;
    rdata_before   = csr_rdata;
  end

endmodule
