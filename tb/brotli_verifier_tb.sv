// -----------------------------------------------------------------------------
// brotli_verifier_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------
module brotli_verifier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import brotli_verifier_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------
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
  // Bench components
  // ---------------------------------------------------------------------------
  job_buffer_model u_buffer (
    .core_clk      (core_clk),
    .buf_req_valid (buf_req_valid),
    .buf_req_ready (buf_req_ready),
    .buf_req_data  (buf_req_data),
    .buf_rsp_valid (buf_rsp_valid),
    .buf_rsp_tag   (buf_rsp_tag),
    .buf_rsp_data  (buf_rsp_data)
  );

  descriptor_driver u_driver (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  verdict_checker u_checker (
    .core_clk      (core_clk),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data)
  );

  register_host u_host (
    .csr_clk   (csr_clk),
    .csr_rst_n (csr_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  interface_checker u_rules (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_ready    (desc_ready),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .buf_req_valid (buf_req_valid),
    .buf_req_ready (buf_req_ready),
    .buf_req_data  (buf_req_data),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  task automatic delay(input longint delay_ps);
    #(real'(delay_ps) / 1000.0);
  endtask

  real    period_ns;
  int     seed;
  longint core_high_ps;
  longint csr_offset_ps;

  // The register-port clock starts at an odd offset so that the two clocks
  // drift through every phase.
  task automatic start_clocks();
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps   = core_period_ps / 2;
    csr_period_ps  = 5000;
    csr_offset_ps  = 1370 + $urandom_range(2000);
    fork
      forever begin
        delay(core_period_ps - core_high_ps);
        core_clk = 1'b1;
        delay(core_high_ps);
        core_clk = 1'b0;
      end
      begin
        delay(csr_offset_ps);
        forever begin
          delay(csr_period_ps / 2);
          csr_clk = 1'b1;
          delay(csr_period_ps - csr_period_ps / 2);
          csr_clk = 1'b0;
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both resets are asserted and released at random points of their clock's
  // cycle. A pulse lasts its cycle count in time, plus a small random part.
  task automatic core_reset_pulse(input int cycles);
    longint release_ps;

    release_ps = now_ps() + cycles * core_period_ps + $urandom_range(50, 400) * core_period_ps / 1000;
    core_rst_n = 1'b0;
    note_core_reset(1);
    repeat (CORE_GRACE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    settle_core_reset();
    delay(release_ps - now_ps());
    core_rst_n = 1'b1;
    note_core_reset(0);
  endtask

  task automatic csr_reset_pulse(input int cycles);
    longint release_ps;

    release_ps = now_ps() + cycles * csr_period_ps + $urandom_range(50, 400) * csr_period_ps / 1000;
    csr_rst_n = 1'b0;
    note_csr_reset(1);
    repeat (CSR_GRACE_CYCLES) @(posedge csr_clk);
    @(negedge csr_clk);
    settle_csr_reset();
    delay(release_ps - now_ps());
    csr_rst_n = 1'b1;
    note_csr_reset(0);
  endtask

  // Both pins are low from time zero, so registers start in whatever state
  // the simulator gives them. The register-port count starts at its clock's
  // first edge.
  task automatic initial_reset(input bit minimum);
    longint core_release_ps;
    longint csr_release_ps;

    core_release_ps = (CORE_RESET_CYCLES + (minimum ? 0 : $urandom_range(200))) * core_period_ps
                    + $urandom_range(50, 400) * core_period_ps / 1000;
    csr_release_ps  = csr_offset_ps + (CSR_RESET_CYCLES + (minimum ? 0 : $urandom_range(20))) * csr_period_ps
                    + $urandom_range(50, 400) * csr_period_ps / 1000;
    note_core_reset(1);
    note_csr_reset(1);
    fork
      begin
        repeat (INITIAL_GRACE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        settle_core_reset();
        delay(core_release_ps - now_ps());
        core_rst_n = 1'b1;
        note_core_reset(0);
      end
      begin
        repeat (CSR_RESET_CYCLES - 2) @(posedge csr_clk);
        @(negedge csr_clk);
        settle_csr_reset();
        delay(csr_release_ps - now_ps());
        csr_rst_n = 1'b1;
        note_csr_reset(0);
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  bit traffic_done;

  task automatic load_case(input string name);
    if ($value$plusargs("case=%s", case_name))
      name = case_name;
    case_name = name;
    load_descriptors({"tests/cases/", name, ".desc"});
    u_buffer.load({"tests/cases/", name, ".mem"});
    stall_limit_cycles = 0;
    for (int index = 0; index < desc_count; index++)
      if (verdict_limit(index) > stall_limit_cycles)
        stall_limit_cycles = verdict_limit(index);
    info($sformatf("case %s: %0d descriptors, longest %0d symbols", name, desc_count, max_symbols));
  endtask

  task automatic wait_done();
    do
      @(posedge core_clk);
    while (pending.size() > 0 || u_driver.shown >= 0 || outstanding_count > 0 || verdict_on_port);
  endtask

  // Long enough for every count to land and for lane busy to clear.
  task automatic wait_settled();
    wait_done();
    do
      @(posedge core_clk);
    while (buffer_open_count > 0);
    repeat (MAX_LATENCY) @(posedge core_clk);
    repeat (COUNT_TRAIL_CYCLES + STATUS_LAG_CYCLES + 4) @(posedge csr_clk);
  endtask

  task automatic run_passes(input int passes);
    for (int pass = 0; pass < passes; pass++)
      queue_case();
    driver_enabled = 1;
    wait_done();
  endtask

  task automatic wait_verdicts(input int count);
    int target;

    target = verdicts_shown + count;
    while (verdicts_shown < target)
      @(posedge core_clk);
  endtask

  // Random register traffic until the main sequence sets traffic_done.
  task automatic register_traffic(input bit change_enables);
    logic [31:0] value;
    int          choice;
    int          lane;

    while (!traffic_done) begin
      choice = $urandom_range(99);
      lane   = $urandom_range(LANES - 1);
      if (choice < 35)
        u_host.read(counter_address(lane, $urandom_range(2)), value);
      else if (choice < 45)
        u_host.read(ADDR_STATUS, value);
      else if (choice < 55)
        u_host.read(ADDR_MISMATCH_VERDICT, value);
      else if (choice < 65)
        u_host.write(counter_address(lane, $urandom_range(2)), $urandom());
      else if (choice < 70)
        u_host.write(ADDR_MISMATCH_VERDICT, $urandom());
      else if (change_enables && choice < 80)
        u_host.write(ADDR_CONTROL, 32'($urandom_range(1, 15)));
      else if (change_enables && choice < 82) begin
        // Every lane off for a while: no descriptor may be taken.
        u_host.write(ADDR_CONTROL, 32'h0);
        repeat ($urandom_range(40, 120)) @(posedge csr_clk);
        u_host.read(ADDR_CONTROL, value);
        u_host.write(ADDR_CONTROL, 32'($urandom_range(1, 15)));
      end else
        u_host.read(ADDR_CONTROL, value);
      repeat ($urandom_range(10)) @(posedge csr_clk);
    end
  endtask

  // Each lane in turn decodes alone the case's meta-blocks of at most
  // symbol_limit symbols, so that every directed stream reaches every lane.
  task automatic run_each_lane(input int unsigned symbol_limit);
    for (int lane = 0; lane < LANES; lane++) begin
      u_host.write(ADDR_CONTROL, 32'(1 << lane));
      repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
      for (int index = 0; index < desc_count; index++)
        if (desc_symbols[index] <= symbol_limit)
          queue_descriptor(index, 0);
      driver_enabled = 1;
      wait_done();
    end
    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});
  endtask

  task automatic run_with_register_traffic(input int passes, input bit change_enables);
    traffic_done = 0;
    fork
      begin
        run_passes(passes);
        traffic_done = 1;
      end
      register_traffic(change_enables);
    join
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  task automatic check_register_map();
    logic [31:0] value;
    logic [7:0]  unlisted [10] = '{8'h0C, 8'h18, 8'h1C, 8'h2C, 8'h3C, 8'h4C, 8'h5C, 8'h60, 8'h80, 8'hFC};

    u_host.check_all();

    // Unlisted addresses and byte offsets
    foreach (unlisted[index]) begin
      u_host.read(unlisted[index], value);
      u_host.write(unlisted[index], 32'hFFFF_FFFF);
    end
    u_host.read(8'h03, value);
    u_host.read(8'h27, value);

    // Read-only registers ignore writes
    u_host.write(ADDR_ID, 32'h0);
    u_host.write(ADDR_STATUS, 32'hFFFF_FFFF);
    u_host.write(ADDR_MISMATCH_POSITION, 32'hFFFF_FFFF);

    // Lane enables, also through a byte offset
    u_host.write(ADDR_CONTROL, 32'h5);
    u_host.read(ADDR_CONTROL, value);
    u_host.write(ADDR_CONTROL | 8'h2, 32'hA);
    u_host.read(ADDR_CONTROL | 8'h1, value);
    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});

    u_host.check_all();
  endtask

  // ---------------------------------------------------------------------------
  // Throughput
  // ---------------------------------------------------------------------------
  // Each lane's decoded symbols over its cycles from its first descriptor to
  // its last verdict. A lane that decoded nothing counts as zero unless only
  // the lanes that decoded are judged.
  function automatic real lowest_lane_rate(input bit decoding_only, output longint first_ps, output longint last_ps);
    real    rate;
    real    lowest;
    longint cycles;

    lowest   = 1.0e9;
    first_ps = OPEN_END;
    last_ps  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_blocks[lane] == 0) begin
        rate = 0.0;
        info($sformatf("lane %0d decoded no meta-block", lane));
      end else begin
        cycles = (lane_last_ps[lane] - lane_first_ps[lane]) / core_period_ps;
        rate   = real'(lane_symbols[lane]) / real'(cycles);
        info($sformatf("lane %0d: %0d meta-blocks, %0d symbols in %0d cycles, %.4f symbols per cycle",
                       lane, lane_blocks[lane], lane_symbols[lane], cycles, rate));
        if (lane_first_ps[lane] < first_ps)
          first_ps = lane_first_ps[lane];
        if (lane_last_ps[lane] > last_ps)
          last_ps = lane_last_ps[lane];
      end
      if (rate < lowest && (lane_blocks[lane] > 0 || !decoding_only))
        lowest = rate;
    end
    if (last_ps == 0)
      fail("no lane decoded a meta-block");
    return lowest;
  endfunction

  task automatic report_throughput();
    real    lowest;
    longint first_ps;
    longint last_ps;

    lowest = lowest_lane_rate(0, first_ps, last_ps);
    $display("FIGURE lane_symbols_per_cycle %.4f", lowest);
    $display("FIGURE cycles %0d", (last_ps - first_ps) / core_period_ps);
    $display("FIGURE workload_start_ns %0d", first_ps / 1000);
    $display("FIGURE workload_end_ns %0d", last_ps / 1000);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_normal(input string default_case, input int passes);
    initial_reset(0);
    load_case(default_case);
    u_host.check_all();
    run_passes(passes);
    wait_settled();
    u_host.check_all();
  endtask

  // Random back-pressure, late and spurious responses on the smoke case, then
  // long ready holds on the fault case.
  task automatic run_stress();
    run_normal("smoke", 2);

    latency_min        = 1;
    latency_max        = 60;
    request_ready_pct  = 100;
    verdict_ready_pct  = 100;
    spurious_pct       = 0;
    descriptor_gap_max = 0;
    request_hold_max   = 12;
    verdict_hold_max   = 1000;
    load_case("faults");
    run_passes(1);
    wait_settled();
    u_host.check_all();
  endtask

  task automatic run_review();
    initial_reset(0);
    load_case("review");
    u_host.check_all();
    run_passes(1);

    // The single-lane passes leave out the 22,600-literal meta-block, for run time.
    run_each_lane(10000);
    wait_settled();
    u_host.check_all();
  endtask

  task automatic run_workload();
    initial_reset(0);
    load_case("workload");
    run_passes(1);
    report_throughput();
    wait_settled();
    u_host.check_all();
  endtask

  task automatic run_faults();
    initial_reset(0);
    load_case("faults");
    run_with_register_traffic(1, 0);
    run_each_lane(max_symbols);
    wait_settled();
    u_host.check_all();
  endtask

  // Core reset with every tag outstanding at the longest buffer latency. The
  // reset is held long enough to read every register during it.
  task automatic run_core_reset();
    logic [31:0] value;
    int          open_before;

    initial_reset(0);
    load_case("review");
    u_host.write(ADDR_CONTROL, 32'hB);
    run_passes(1);
    wait_settled();
    u_host.check_all();

    latency_min = MAX_LATENCY;
    latency_max = MAX_LATENCY;
    queue_case();
    while (outstanding_count < 3)
      @(posedge core_clk);
    for (int step = 0; step < 16; step++) begin
      open_before = buffer_open_count;
      repeat (32) @(posedge core_clk);
      if (open_before != 0 && buffer_open_count == open_before)
        break;
    end
    info($sformatf("core reset with %0d meta-blocks and %0d job-buffer requests outstanding",
                   outstanding_count, buffer_open_count));

    fork
      core_reset_pulse(4 * CORE_RESET_CYCLES);
      begin
        @(negedge core_clk);
        u_host.check_all();
        if (core_active)
          fail("bench error: register reads outlasted the core reset");
      end
    join
    latency_min = 1;
    u_host.read(ADDR_CONTROL, value);
    u_host.check_all();

    wait_done();
    wait_settled();
    u_host.check_all();
  endtask

  // The register map and random traffic, then register-port resets in
  // mid-traffic with two lanes on the fault case: one at the minimum length
  // and one long enough for verdicts to leave while it is asserted.
  task automatic run_registers();
    logic [31:0] value;
    int          delivered;

    initial_reset(0);
    load_case("smoke");
    check_register_map();
    run_with_register_traffic(3, 1);
    wait_settled();
    u_host.check_all();

    latency_max        = MAX_LATENCY;
    descriptor_gap_max = 0;
    load_case("faults");
    u_host.write(ADDR_CONTROL, 32'h3);
    for (int pass = 0; pass < 3; pass++)
      queue_case();
    driver_enabled = 1;

    wait_verdicts(2);
    if (outstanding_count == 0)
      info("the first register-port reset found no meta-block outstanding");
    csr_reset_pulse(CSR_RESET_CYCLES);
    u_host.read(ADDR_CONTROL, value);
    u_host.check_all();

    wait_verdicts(2);
    delivered = events.size();
    csr_reset_pulse(16 * CSR_RESET_CYCLES);
    info($sformatf("%0d verdicts left during the long register-port reset", events.size() - delivered));
    u_host.read(ADDR_STATUS, value);
    u_host.check_all();

    wait_done();
    wait_settled();
    u_host.check_all();
  endtask

  // Resets at their minimum lengths at each csr_clk offset from a verdict
  // event: core alone, register port alone, then both. The shortest
  // meta-blocks of the case keep every lane busy.
  task automatic run_resets();
    logic [31:0] value;
    int          shortest[$];
    int          next;

    load_case("smoke");
    for (int index = 0; index < desc_count; index++)
      shortest.push_back(index);
    shortest.sort() with (desc_symbols[item]);
    if (shortest.size() > LANES)
      shortest = shortest[0:LANES - 1];

    queue_descriptor(shortest[0], 0);
    driver_enabled = 1;
    fork
      initial_reset(1);
      begin
        @(posedge csr_rst_n);
        u_host.read(ADDR_CONTROL, value);
      end
    join
    wait_settled();
    u_host.check_all();

    next = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        for (int count = 0; count < LANES; count++) begin
          queue_descriptor(shortest[next], 0);
          next = (next + 1) % shortest.size();
        end
        wait_verdicts(1);
        repeat (offset) @(posedge csr_clk);
        delay($urandom_range(100, 900) * csr_period_ps / 1000);
        fork
          if (kind != 1)
            core_reset_pulse(CORE_RESET_CYCLES);
          if (kind != 0) begin
            csr_reset_pulse(CSR_RESET_CYCLES);
            u_host.read(ADDR_CONTROL, value);
          end
        join
        wait_settled();
        u_host.check_all();
        u_host.clear_all();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spilled trees
  // ---------------------------------------------------------------------------
  // Each lane alone, where the re-reads of each meta-block are judged against
  // its reloads, then every lane at once. Lanes take the case in order, so
  // the first spilled long code of every lane after power-up is entry 4 of
  // its code-length row. A search for it that starts from a stale state
  // then gives another symbol.
  task automatic run_spill();
    initial_reset(0);
    load_case("spill");
    verdict_watch = 1;
    u_host.check_all();
    run_each_lane(max_symbols);
    run_passes(1);
    wait_settled();
    u_host.check_all();
  endtask

  // The long spilled meta-block in lane 3 alone, with every response at the
  // latency limit. The log then holds its slots while a long code of a
  // spilled tree stalls the loop, and some re-read must be requested while
  // the eight other slots of the lane are in flight.
  task automatic run_spill_slots();
    initial_reset(0);
    load_case("spill_rate");
    verdict_watch = 1;
    u_host.write(ADDR_CONTROL, 32'h8);
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    run_passes(1);
    info($sformatf("%0d stream re-reads, at most %0d other requests of the lane in flight at one",
                   reread_count, reread_open_peak));
    if (reread_open_peak < LAST_SLOT)
      fail("no stream re-read was requested with all other slots of its lane in flight");
    wait_settled();
    u_host.check_all();
  endtask

  // Both meta-blocks spill literal tree 5 with other code lengths, back to
  // back in each lane.
  task automatic run_spill_reload();
    initial_reset(0);
    load_case("spill_reload");
    verdict_watch = 1;
    run_each_lane(max_symbols);
    wait_settled();
    u_host.check_all();
  endtask

  // The rate of one spilled meta-block, measured as the workload's. Lane 0
  // decodes it alone, so that its re-reads are judged as well.
  task automatic run_spill_rate();
    longint first_ps;
    longint last_ps;
    real    rate;

    initial_reset(0);
    load_case("spill_rate");
    verdict_watch = 1;
    u_host.write(ADDR_CONTROL, 32'h1);
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    run_passes(1);
    rate = lowest_lane_rate(1, first_ps, last_ps);
    $display("FIGURE spill_symbols_per_cycle %.4f", rate);
    wait_settled();
    u_host.check_all();
  endtask

  // ---------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------
  initial begin
    longint limit_ns;

    core_clk   = 1'b0;
    csr_clk    = 1'b0;
    core_rst_n = 1'b0;
    csr_rst_n  = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.149;
    clear_state();
    start_clocks();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("limit_us=%d", limit_ns))
      limit_ns = 5000;
    limit_ns *= 1000;

    case (test_name)
      "stress": begin
        latency_min        = 1;
        latency_max        = MAX_LATENCY;
        request_ready_pct  = 50;
        verdict_ready_pct  = 30;
        spurious_pct       = 10;
        descriptor_gap_max = 20;
      end
      "faults", "tags": begin
        latency_max       = 120;
        request_ready_pct = 70;
        verdict_ready_pct = 60;
      end
      "workload", "spill_rate": begin
        latency_min = 8;
        latency_max = 64;
      end
      "spill_slots": begin
        latency_min = MAX_LATENCY;
        latency_max = MAX_LATENCY;
      end
      "registers": begin
        latency_max        = 80;
        verdict_ready_pct  = 80;
        descriptor_gap_max = 50;
      end
      "core_reset": begin
        latency_max       = MAX_LATENCY;
        verdict_ready_pct = 80;
      end
      default: begin
        latency_max        = 40;
        descriptor_gap_max = 4;
      end
    endcase

    // Settings may be overridden to reproduce a failure.
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("request_ready_pct=%d", request_ready_pct));
    void'($value$plusargs("verdict_ready_pct=%d", verdict_ready_pct));
    void'($value$plusargs("spurious_pct=%d", spurious_pct));
    void'($value$plusargs("request_hold_max=%d", request_hold_max));
    void'($value$plusargs("verdict_hold_max=%d", verdict_hold_max));
    if (latency_min < 1 || latency_max > MAX_LATENCY || latency_min > latency_max)
      fatal($sformatf("latency %0d to %0d is outside 1 to %0d cycles", latency_min, latency_max, MAX_LATENCY));

    fork
      begin
        delay(limit_ns * 1000);
        fatal($sformatf("watchdog: %s did not end within %0d us", test_name, limit_ns / 1000));
      end
    join_none

    info($sformatf("test %s, seed %0d, core_clk %0d ps, csr_clk %0d ps", test_name, seed, core_period_ps,
                   csr_period_ps));
    case (test_name)
      "smoke":        run_normal("smoke", 1);
      "workload":     run_workload();
      "stress":       run_stress();
      "faults":       run_faults();
      "review":       run_review();
      "tags":         run_normal("tags", 1);
      "registers":    run_registers();
      "core_reset":   run_core_reset();
      "resets":       run_resets();
      "spill":        run_spill();
      "spill_slots":  run_spill_slots();
      "spill_reload": run_spill_reload();
      "spill_rate":   run_spill_rate();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    info($sformatf("%0d verdicts, %0d register accesses, %0d job-buffer requests (peak %0d outstanding), %0d spurious responses, %0d stream re-reads",
                   events.size(), u_host.access_count, u_buffer.request_count, buffer_open_peak,
                   u_buffer.spurious_count, reread_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
