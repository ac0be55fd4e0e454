// -----------------------------------------------------------------------------
// scan_shift_tb.sv : random shift through every scan chain
// -----------------------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS = 8;
  localparam realtime PERIOD = 10.0;

  logic         core_clk;
  logic         csr_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         desc_ready;
  logic         verdict_valid;
  logic [31:0]  verdict_data;
  logic         buf_req_valid;
  logic [39:0]  buf_req_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  // Functional inputs are held at 0 and both resets inactive, since shift
  // mode takes every scan flop's data from its scan input.
  brotli_verifier dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (64'd0),
    .verdict_valid (verdict_valid),
    .verdict_ready (1'b0),
    .verdict_data  (verdict_data),
    .buf_req_valid (buf_req_valid),
    .buf_req_ready (1'b0),
    .buf_req_data  (buf_req_data),
    .buf_rsp_valid (1'b0),
    .buf_rsp_tag   (6'd0),
    .buf_rsp_data  (256'd0),
    .csr_clk       (csr_clk),
    .csr_rst_n     (1'b1),
    .csr_req       (1'b0),
    .csr_ack       (csr_ack),
    .csr_write     (1'b0),
    .csr_addr      (8'd0),
    .csr_wdata     (32'd0),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks run in phase at the shift period.
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  assign csr_clk = core_clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // At each falling edge scan_out is sampled and a new random bit is put on
  // every scan_in. Bit k put in therefore appears in the sample k + L for a
  // chain of L flops.
  int    cycles = 0;
  int    seed   = 1;
  string path   = "scan_shift.txt";
  bit    in_bits  [CHAINS][];
  bit    out_bits [CHAINS][];

  initial begin
    int handle;
    int unused;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("scan_shift: no +cycles given");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("out=%s", path));
    unused = $urandom(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_bits[chain]  = new[cycles];
      out_bits[chain] = new[cycles];
    end
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
        in_bits[chain][cycle]  = 1'($urandom);
        scan_in[chain]         = in_bits[chain][cycle];
      end
    end

    handle = $fopen(path, "w");
    if (handle == 0) begin
      $display("scan_shift: cannot write %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(handle, "chain %0d in ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $fwrite(handle, "%0b", in_bits[chain][cycle]);
      $fwrite(handle, " out ");
      for (int cycle = 0; cycle < cycles; cycle++) $fwrite(handle, "%0b", out_bits[chain][cycle]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
    $display("scan_shift: %0d cycles written to %s", cycles, path);
    $finish;
  end

endmodule
