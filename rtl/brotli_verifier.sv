// -----------------------------------------------------------------------------
// brotli_verifier.sv : verify decoder top with lanes and port registers
// -----------------------------------------------------------------------------
module brotli_verifier #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [31:0]  verdict_data,

  output logic         buf_req_valid,
  input  logic         buf_req_ready,
  output logic [39:0]  buf_req_data,
  input  logic         buf_rsp_valid,
  input  logic [5:0]   buf_rsp_tag,
  input  logic [255:0] buf_rsp_data,

  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_reset_sync;
  logic core_reset;
  logic csr_reset;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset_sync)
  );

  reset_sync u_csr_reset_sync (
    .clk        (csr_clk),
    .reset_n_in (csr_rst_n),
    .reset_out  (csr_reset)
  );

  // The top's core units take one registered copy, as each lane does, so
  // that every unit leaves reset in the same cycle. Keep stops synthesis
  // from merging it with the lanes' copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic [LANES-1:0]        start_valid;
  logic [LANES-1:0]        start_ready;
  logic [63:0]             start_descriptor;
  logic [LANES-1:0]        lane_verdict_valid;
  logic [LANES-1:0]        lane_verdict_ready;
  logic [LANES-1:0][31:0]  lane_verdict_data;
  logic [LANES-1:0][31:0]  lane_verdict_position;
  logic [LANES-1:0]        request_valid;
  logic [LANES-1:0]        request_ready;
  logic [LANES-1:0][3:0]   request_slot;
  logic [LANES-1:0][33:0]  request_line;
  logic [LANES-1:0]        response_valid;
  logic [3:0]              response_slot [LANES];
  logic [255:0]            response_data [LANES];
  logic [LANES-1:0]        lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    verifier_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (core_clk),
      .reset_in         (core_reset_sync),
      .scan_en          (scan_en),
      .start_valid      (start_valid[lane]),
      .start_ready      (start_ready[lane]),
      .start_descriptor (start_descriptor),
      .verdict_valid    (lane_verdict_valid[lane]),
      .verdict_ready    (lane_verdict_ready[lane]),
      .verdict_data     (lane_verdict_data[lane]),
      .verdict_position (lane_verdict_position[lane]),
      .request_valid    (request_valid[lane]),
      .request_ready    (request_ready[lane]),
      .request_slot     (request_slot[lane]),
      .request_line     (request_line[lane]),
      .response_valid   (response_valid[lane]),
      .response_slot    (response_slot[lane]),
      .response_data    (response_data[lane]),
      .busy             (lane_busy[lane])
    );
  end

  // ===========================================================================
  // Dispatch and verdict merge
  // ===========================================================================
  logic [LANES-1:0] lane_enable_core;
  logic [LANES-1:0] event_ready;
  logic [LANES-1:0] event_load;
  logic [LANES-1:0] event_take;

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk                (core_clk),
    .reset              (core_reset),
    .reset_early        (core_reset_sync),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .verdict_valid      (verdict_valid),
    .verdict_ready      (verdict_ready),
    .verdict_data       (verdict_data),
    .lane_enable        (lane_enable_core),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_descriptor   (start_descriptor),
    .lane_verdict_valid (lane_verdict_valid),
    .lane_verdict_ready (lane_verdict_ready),
    .lane_verdict_data  (lane_verdict_data),
    .event_ready        (event_ready),
    .event_load         (event_load),
    .event_take         (event_take)
  );

  // ===========================================================================
  // Job-buffer port
  // ===========================================================================
  read_arbiter #(
    .LANES (LANES)
  ) u_read_arbiter (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .buf_req_valid  (buf_req_valid),
    .buf_req_ready  (buf_req_ready),
    .buf_req_data   (buf_req_data),
    .buf_rsp_valid  (buf_rsp_valid),
    .buf_rsp_tag    (buf_rsp_tag),
    .buf_rsp_data   (buf_rsp_data),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_slot   (request_slot),
    .request_line   (request_line),
    .response_valid (response_valid),
    .response_slot  (response_slot),
    .response_data  (response_data)
  );

  // ===========================================================================
  // Clock-domain crossings
  // ===========================================================================
  logic [LANES-1:0]       enable_word;
  logic                   enable_hold;
  logic                   enable_hold_core;
  logic [LANES-1:0]       lane_busy_csr;
  logic [LANES-1:0]       event_pending;
  logic [LANES-1:0]       event_accept;
  logic [LANES-1:0][29:0] held_verdict;
  logic [LANES-1:0][31:0] held_position;

  // The lane enables cross as one word, sampled while the register file does
  // not hold it. The core side has no reset, so it keeps following the
  // register port through a core reset and is valid in the first cycle after.
  sync_cell u_enable_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (enable_hold),
    .data_out (enable_hold_core)
  );

  always_ff @(posedge core_clk) begin
    if (!enable_hold_core)
      lane_enable_core <= enable_word;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bridge
    event_bridge u_event_bridge (
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .csr_clk        (csr_clk),
      .csr_reset      (csr_reset),
      .busy_core      (lane_busy[lane]),
      .busy_csr       (lane_busy_csr[lane]),
      .event_ready    (event_ready[lane]),
      .event_load     (event_load[lane]),
      .event_take     (event_take[lane]),
      .event_verdict  (lane_verdict_data[lane]),
      .event_position (lane_verdict_position[lane]),
      .event_pending  (event_pending[lane]),
      .event_accept   (event_accept[lane]),
      .held_verdict   (held_verdict[lane]),
      .held_position  (held_position[lane])
    );
  end

  // ===========================================================================
  // Register port
  // ===========================================================================
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  register_port u_register_port (
    .clk          (csr_clk),
    .reset        (csr_reset),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk            (csr_clk),
    .reset          (csr_reset),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .enable_word    (enable_word),
    .enable_hold    (enable_hold),
    .lane_busy      (lane_busy_csr),
    .event_pending  (event_pending),
    .event_accept   (event_accept),
    .event_verdict  (held_verdict),
    .event_position (held_position)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // The chains are stitched after synthesis, which connects scan_in and
  // drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
