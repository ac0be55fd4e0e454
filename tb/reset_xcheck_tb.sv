// -----------------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// -----------------------------------------------------------------------------
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.149;
  localparam realtime CSR_PERIOD  = 5.0;

  // Minimum reset lengths of the interface specification, in cycles of the
  // reset's own clock
  int core_reset_cycles = 256;
  int csr_reset_cycles  = 8;
  int run_cycles        = 500;

  logic         core_clk;
  logic         core_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         verdict_valid;
  logic         verdict_ready;
  logic [31:0]  verdict_data;
  logic         buf_req_valid;
  logic         buf_req_ready;
  logic [39:0]  buf_req_data;
  logic         buf_rsp_valid;
  logic [5:0]   buf_rsp_tag;
  logic [255:0] buf_rsp_data;
  logic         csr_clk;
  logic         csr_rst_n;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  brotli_verifier dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .buf_req_valid (buf_req_valid),
    .buf_req_ready (buf_req_ready),
    .buf_req_data  (buf_req_data),
    .buf_rsp_valid (buf_rsp_valid),
    .buf_rsp_tag   (buf_rsp_tag),
    .buf_rsp_data  (buf_rsp_data),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .csr_req       (csr_req),
    .csr_ack       (csr_ack),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    csr_clk = 1'b0;
    forever #(CSR_PERIOD / 2) csr_clk = ~csr_clk;
  end

  // ---------------------------------------------------------------------------
  // Idle inputs and both resets
  // ---------------------------------------------------------------------------
  logic core_checked;
  logic csr_checked;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("csr_reset_cycles=%d", csr_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    desc_valid    = 1'b0;
    desc_data     = '0;
    verdict_ready = 1'b0;
    buf_req_ready = 1'b0;
    buf_rsp_valid = 1'b0;
    buf_rsp_tag   = '0;
    buf_rsp_data  = '0;
    csr_req       = 1'b0;
    csr_write     = 1'b0;
    csr_addr      = '0;
    csr_wdata     = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    core_rst_n    = 1'b0;
    csr_rst_n     = 1'b0;
    core_checked  = 1'b0;
    csr_checked   = 1'b0;
  end

  // Each reset is released a quarter period after a rising edge of its own
  // clock, so that the release never races the edge in the simulator.
  initial begin
    repeat (core_reset_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_checked = 1'b1;
    core_rst_n   = 1'b1;
  end

  initial begin
    repeat (csr_reset_cycles) @(posedge csr_clk);
    #(CSR_PERIOD / 4);
    csr_checked = 1'b1;
    csr_rst_n   = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int core_cycles;
  int csr_cycles;
  int unknowns;

  task automatic report_unknown(input string name, input logic [7:0] value);
    if (unknowns < 20) begin
      $display("reset_xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end
    unknowns++;
  endtask

  // Outputs are sampled at the falling edge, half a period after they change.
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(desc_ready))    report_unknown("desc_ready", 8'(desc_ready));
      if ($isunknown(verdict_valid)) report_unknown("verdict_valid", 8'(verdict_valid));
      if ($isunknown(buf_req_valid)) report_unknown("buf_req_valid", 8'(buf_req_valid));
      if ($isunknown(scan_out))      report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge csr_clk) begin
    if (csr_checked) begin
      csr_cycles++;
      if ($isunknown(csr_ack)) report_unknown("csr_ack", 8'(csr_ack));
    end
  end

  initial begin
    wait (core_checked && csr_checked);
    repeat (run_cycles) @(posedge core_clk);
    $display("reset_xcheck: %0d core_clk and %0d csr_clk cycles checked, %0d unknown outputs",
             core_cycles, csr_cycles, unknowns);
    if (unknowns != 0 || core_cycles < run_cycles || csr_cycles == 0) begin
      $display("reset_xcheck: FAIL");
      $fatal(1);
    end
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
