// -----------------------------------------------------------------------------
// job_buffer_model.sv : reordering job buffer with random latency
// -----------------------------------------------------------------------------
module job_buffer_model
  import brotli_verifier_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         buf_req_valid,
  output logic         buf_req_ready,
  input  logic [39:0]  buf_req_data,
  output logic         buf_rsp_valid,
  output logic [5:0]   buf_rsp_tag,
  output logic [255:0] buf_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCHEDULE_DEPTH = 512;

  logic [255:0] lines [BUFFER_LINES];

  bit          open_request [TAGS];
  logic [15:0] open_line    [TAGS];
  bit          slot_used    [SCHEDULE_DEPTH];
  logic [5:0]  slot_tag     [SCHEDULE_DEPTH];
  longint      edge_count;
  longint      request_count;
  longint      spurious_count;
  int          ready_hold;

  initial begin
    buf_req_ready  = 1'b0;
    buf_rsp_valid  = 1'b0;
    buf_rsp_tag    = '0;
    buf_rsp_data   = '0;
    edge_count     = 0;
    request_count  = 0;
    spurious_count = 0;
    ready_hold     = 0;
    foreach (open_request[tag])
      open_request[tag] = 0;
    foreach (slot_used[slot])
      slot_used[slot] = 0;
  end

  task automatic load(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(file);
    foreach (lines[line])
      lines[line] = '0;
    $readmemh(path, lines);
  endtask

  function automatic logic [255:0] random_line();
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = $urandom();
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Requests, sampled on the rising edge
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    int          tag;
    logic [33:0] line;
    int          due;
    int          start;
    int          span;
    bit          placed;

    edge_count++;

    if (core_active && buf_req_valid && buf_req_ready) begin
      tag  = buf_req_data[39:34];
      line = buf_req_data[33:0];
      request_count++;
      note_grant(tag >> 4);
      note_request(tag >> 4, tag & 15, longint'(line));
      lane_open[tag >> 4]++;
      if (open_request[tag])
        fail($sformatf("job-buffer request for line %0h reuses tag %0d while its request is outstanding", line, tag));
      if (line >= BUFFER_LINES)
        fail($sformatf("job-buffer request for line %0h, outside the buffer's %0d lines", line, BUFFER_LINES));

      // Any free cycle within the latency window, so responses reorder.
      span   = latency_max - latency_min + 1;
      start  = $urandom_range(span - 1);
      placed = 0;
      for (int step = 0; step < MAX_LATENCY && !placed; step++) begin
        due = edge_count + latency_min + ((step < span) ? (start + step) % span : step);
        if (due - edge_count <= MAX_LATENCY && !slot_used[due % SCHEDULE_DEPTH]) begin
          slot_used[due % SCHEDULE_DEPTH] = 1;
          slot_tag[due % SCHEDULE_DEPTH]  = tag;
          placed = 1;
        end
      end
      if (!placed)
        fatal("job-buffer model has no free response cycle within the latency limit");
      open_request[tag] = 1;
      open_line[tag]    = line[15:0];
      buffer_open_count++;
      if (buffer_open_count > buffer_open_peak)
        buffer_open_peak = buffer_open_count;
    end

    // The response driven for this edge has now been seen.
    if (slot_used[edge_count % SCHEDULE_DEPTH]) begin
      slot_used[edge_count % SCHEDULE_DEPTH] = 0;
      open_request[slot_tag[edge_count % SCHEDULE_DEPTH]] = 0;
      lane_open[slot_tag[edge_count % SCHEDULE_DEPTH] >> 4]--;
      buffer_open_count--;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and responses, driven on the falling edge
  // ---------------------------------------------------------------------------
  // A spurious response never names an outstanding tag or the tag of the
  // request on the port, which could be taken on the same edge.
  always @(negedge core_clk) begin
    int next_slot;
    int tag;

    // With a hold set, ready is low for a random stretch, then high for one cycle.
    if (request_hold_max == 0) begin
      buf_req_ready = core_active && ($urandom_range(99) < request_ready_pct);
    end else if (ready_hold > 0) begin
      buf_req_ready = 1'b0;
      ready_hold--;
    end else begin
      buf_req_ready = core_active;
      ready_hold    = $urandom_range(1, request_hold_max);
    end

    next_slot = (edge_count + 1) % SCHEDULE_DEPTH;
    if (slot_used[next_slot]) begin
      tag           = slot_tag[next_slot];
      buf_rsp_valid = 1'b1;
      buf_rsp_tag   = 6'(tag);
      buf_rsp_data  = lines[open_line[tag]];
    end else if (core_active && spurious_pct != 0 && $urandom_range(99) < spurious_pct) begin
      tag = $urandom_range(TAGS - 1);
      if (!open_request[tag] && !(buf_req_valid && buf_req_data[39:34] == 6'(tag))) begin
        buf_rsp_valid = 1'b1;
        buf_rsp_tag   = 6'(tag);
        buf_rsp_data  = random_line();
        spurious_count++;
      end else begin
        buf_rsp_valid = 1'b0;
      end
    end else begin
      buf_rsp_valid = 1'b0;
      buf_rsp_tag   = 6'($urandom_range(TAGS - 1));
      buf_rsp_data  = random_line();
    end
  end

endmodule
