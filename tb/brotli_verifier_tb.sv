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

  // The simple-order case goes to each lane first. The pass count of the
  // simple-code sort has no reset, and only a lane's first sort after
  // power-up shows whether the count is cleared before it.
  task automatic run_review();
    initial_reset(0);
    load_case("simple_order");
    run_each_lane(max_symbols);

    load_case("review");
    u_host.check_all();
    run_passes(1);

    // The single-lane passes leave out the 22,600-literal meta-block, for run time.
    run_each_lane(10000);
    wait_settled();
    u_host.check_all();

    run_positions();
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

    check_fill_stop();
    wait_settled();
    u_host.check_all();
  endtask

  // Core reset with every tag outstanding at the longest buffer latency. The
  // reset is held long enough to read every register during it. Then the
  // reset's entry at several points of a cycle.
  task automatic run_core_reset();
    logic [31:0] value;
    int          open_before;
    int          order[$];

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

    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    by_symbols(order);
    foreach (RESET_ENTRY_POINTS[point])
      check_reset_entry(RESET_ENTRY_POINTS[point], order[0], order[1], order[2], order[3]);
    wait_settled();
    u_host.check_all();
  endtask

  // The register map and random traffic, then register-port resets in
  // mid-traffic with two lanes on the fault case: one at the minimum length
  // and one long enough for verdicts to leave while it is asserted. Then
  // lane-enable changes under a descriptor, and a verdict held on the port.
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

    load_case("enables");
    check_enable_change();
    check_held_verdict();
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
  // back in each lane. Then lane 3 alone reloads a spilled tree 600 stream
  // lines past its description.
  task automatic run_spill_reload();
    initial_reset(0);
    load_case("spill_reload");
    verdict_watch = 1;
    run_each_lane(max_symbols);
    wait_settled();
    u_host.check_all();

    load_case("far_reload");
    u_host.write(ADDR_CONTROL, 32'h8);
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    run_passes(1);
    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});
    wait_settled();
    u_host.check_all();
  endtask

  // The rate of one spilled meta-block, measured as the workload's. Lane 0
  // decodes it alone, so that its re-reads are judged as well. Then the
  // cost of long codes in lane 0.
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

    check_long_code_cost();
    wait_settled();
    u_host.check_all();
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor choice
  // ---------------------------------------------------------------------------
  // Descriptors of the loaded case in ascending order of their symbols.
  function automatic void by_symbols(output int order[$]);
    order.delete();
    for (int index = 0; index < desc_count; index++)
      order.push_back(index);
    order.sort() with (desc_symbols[item]);
  endfunction

  // The descriptor with the fewest symbols whose verdict is a pass, or is not.
  function automatic int shortest_of(input bit pass);
    int order[$];

    by_symbols(order);
    foreach (order[index])
      if ((desc_expected[order[index]][23:22] == 0) == pass)
        return order[index];
    fatal($sformatf("bench error: case %s has no %s verdict", case_name, pass ? "pass" : "other"));
    return 0;
  endfunction

  function automatic bit has_verdict(input int id);
    return presentations[id].accept_ps != 0 && tag_owner[desc_word[presentations[id].desc][63:58]] != id;
  endfunction

  function automatic longint verdict_left_ps(input int id);
    for (int index = events.size() - 1; index >= 0; index--)
      if (events[index].delivered && events[index].word[31:26] == desc_word[presentations[id].desc][63:58])
        return events[index].end_ps;
    return OPEN_END;
  endfunction

  // The delivered verdict of a presentation, from the events since first.
  function automatic logic [31:0] verdict_of(input int id, input int first);
    for (int index = events.size() - 1; index >= first; index--)
      if (events[index].delivered && events[index].word[31:26] == desc_word[presentations[id].desc][63:58])
        return events[index].word;
    return 'x;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane-enable change under a descriptor
  // ---------------------------------------------------------------------------
  // The lanes that may take a descriptor accepted at at_ps: under each
  // setting that may apply then, the lowest-numbered idle enabled lane.
  function automatic logic [3:0] lanes_by_setting(input longint at_ps, input logic [3:0] idle);
    logic [3:0] lanes;
    longint     settled_ps;
    int         base;

    settled_ps = at_ps - (ENABLE_DELAY_CYCLES + 1) * core_period_ps;
    base       = 0;
    foreach (control_changes[index])
      if (control_changes[index].to_ps < settled_ps)
        base = index;
    lanes = '0;
    for (int index = base; index < control_changes.size(); index++)
      if ((index == base || control_changes[index].from_ps <= at_ps) && (control_changes[index].value & idle) != 0)
        lanes[lowest_lane_of(control_changes[index].value & idle)] = 1'b1;
    return lanes;
  endfunction

  // A descriptor is presented offset core cycles after the write of
  // new_value begins. Once that write has settled, a descriptor that was
  // taken must give its verdict while new_value holds. The old value is
  // then written back, which lets an untaken descriptor in.
  task automatic enable_step(input logic [3:0] old_value, input logic [3:0] new_value, input int offset,
                             input int desc, input int busy_id, inout int taken);
    int          id;
    int          first;
    longint      limit_ps;
    logic [31:0] word;
    logic [3:0]  lanes;

    first = events.size();
    fork
      u_host.write(ADDR_CONTROL, {28'd0, new_value});
      begin
        @(posedge csr_req);
        repeat (offset) @(posedge core_clk);
        queue_descriptor(desc, 0);
        id = presentations.size() - 1;
      end
    join
    repeat (ENABLE_DELAY_CYCLES + 8) @(posedge core_clk);

    if (presentations[id].accept_ps != 0) begin
      taken++;
      limit_ps = presentations[id].accept_ps + verdict_limit(desc) * core_period_ps;
      while (!has_verdict(id) && now_ps() < limit_ps)
        @(posedge core_clk);
      if (!has_verdict(id))
        fail($sformatf("CONTROL %h to %h: descriptor %0d, presented %0d cycles after the write began and taken, has no verdict within %0d cycles while CONTROL is %h",
                       old_value, new_value, desc, offset, verdict_limit(desc), new_value));
    end

    u_host.write(ADDR_CONTROL, {28'd0, old_value});
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    limit_ps = now_ps() + verdict_limit(desc) * core_period_ps;
    while (!has_verdict(id) && now_ps() < limit_ps)
      @(posedge core_clk);
    if (!has_verdict(id)) begin
      fatal($sformatf("CONTROL %h to %h: descriptor %0d has no verdict %0d cycles after CONTROL returned to %h",
                      old_value, new_value, desc, verdict_limit(desc), old_value));
      return;
    end

    // Lane 1 counts as busy until its verdict has left, and as possibly idle
    // from 64 cycles before.
    word  = verdict_of(id, first);
    lanes = lanes_by_setting(presentations[id].accept_ps, 4'hF);
    if (busy_id >= 0) begin
      lanes = lanes_by_setting(presentations[id].accept_ps, 4'hD);
      if (has_verdict(busy_id) && verdict_left_ps(busy_id) < presentations[id].accept_ps + 64 * core_period_ps)
        lanes |= lanes_by_setting(presentations[id].accept_ps, 4'hF);
    end
    if (!lanes[word[25:24]])
      fail($sformatf("CONTROL %h to %h: descriptor %0d, presented %0d cycles after the write began, decoded by lane %0d, expected one of lanes %04b",
                     old_value, new_value, desc, offset, word[25:24], lanes));
  endtask

  // Every lane idle and enabled, CONTROL to 0. Then lane 1 busy on the
  // case's longest meta-block, CONTROL from 0xF to 0x2. The descriptor is
  // the case's shortest that passes.
  task automatic check_enable_change();
    int          order[$];
    int          probe;
    int          longest;
    int          id;
    int          taken;
    int          errors;

    latency_max        = 20;
    descriptor_gap_max = 0;
    by_symbols(order);
    probe   = shortest_of(1);
    longest = order[order.size() - 1];
    driver_enabled = 1;
    u_host.write(ADDR_CONTROL, 32'hF);
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);

    errors = error_count;
    taken  = 0;
    for (int offset = 0; offset < CROSSING_OFFSETS; offset++)
      enable_step(4'hF, 4'h0, offset, probe, -1, taken);
    info($sformatf("CONTROL F to 0 with every lane idle: %0d of %0d descriptors taken during the write, %0d errors",
                   taken, CROSSING_OFFSETS, error_count - errors));

    errors = error_count;
    taken  = 0;
    id     = -1;
    for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin
      // A probe that waits for lane 1 lets its meta-block end, which is
      // then started again.
      if (id < 0 || has_verdict(id)) begin
        wait_done();
        u_host.write(ADDR_CONTROL, 32'h2);
        repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
        queue_descriptor(longest, 0);
        id = presentations.size() - 1;
        while (presentations[id].accept_ps == 0)
          @(posedge core_clk);
        u_host.write(ADDR_CONTROL, 32'hF);
        repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
      end
      enable_step(4'hF, 4'h2, offset, probe, id, taken);
    end
    info($sformatf("CONTROL F to 2 with lane 1 busy: %0d of %0d descriptors taken during the write, %0d errors",
                   taken, CROSSING_OFFSETS, error_count - errors));
    wait_done();
  endtask

  // ---------------------------------------------------------------------------
  // Counting of a verdict held on the port
  // ---------------------------------------------------------------------------
  // Lane 0 alone, on the case's shortest meta-block whose verdict is not a
  // pass. The verdict waits on the port, and a core reset withdraws it. The
  // descriptor is then presented again and its verdict taken.
  task automatic check_held_verdict();
    logic [31:0] value;
    int          desc;
    int          class_index;
    int          shown;
    int          first;
    int          delivered;
    int          total;
    longint      left_ps;

    desc        = shortest_of(0);
    class_index = key_of(desc_expected[desc]) % 3;
    u_host.write(ADDR_CONTROL, 32'h1);
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    u_host.clear_all();
    first = events.size();

    verdict_ready_pct = 0;
    shown = verdicts_shown;
    queue_descriptor(desc, 0);
    driver_enabled = 1;
    while (verdicts_shown == shown)
      @(posedge core_clk);
    repeat (HELD_VERDICT_CYCLES) @(posedge core_clk);
    u_host.read(counter_address(0, class_index), value);
    if (value != 0)
      fail($sformatf("lane 0 counter at %02h reads %0d while its verdict has waited %0d cycles on verdict_valid",
                     counter_address(0, class_index), value, HELD_VERDICT_CYCLES));
    else
      info($sformatf("lane 0 counter at %02h reads 0 while its verdict waits", counter_address(0, class_index)));
    u_host.read(ADDR_MISMATCH_VERDICT, value);
    if (value != 0)
      fail($sformatf("MISMATCH_VERDICT reads %08h while the verdict waits on verdict_valid", value));

    core_reset_pulse(CORE_RESET_CYCLES);
    verdict_ready_pct = 100;
    wait_done();
    left_ps = events[events.size() - 1].end_ps;
    while (now_ps() < left_ps + COUNT_BOUND_CYCLES * csr_period_ps)
      @(posedge csr_clk);

    delivered = 0;
    for (int index = first; index < events.size(); index++)
      delivered += events[index].delivered;
    u_host.read(counter_address(0, class_index), value);
    if (value != 1)
      fail($sformatf("lane 0 counter at %02h reads %0d %0d csr cycles after its verdict left, expected 1",
                     counter_address(0, class_index), value, COUNT_BOUND_CYCLES));
    u_host.read(ADDR_MISMATCH_VERDICT, value);
    if (value != events[events.size() - 1].word)
      fail($sformatf("MISMATCH_VERDICT reads %08h after the verdict %08h left", value,
                     events[events.size() - 1].word));
    total = 0;
    for (int key = 0; key < KEY_MISMATCH; key++) begin
      u_host.read(counter_address(key / 3, key % 3), value);
      total += value;
    end
    if (total != delivered)
      fail($sformatf("the counters sum to %0d for %0d verdicts delivered since they were cleared", total, delivered));
    else
      info($sformatf("the counters sum to %0d for %0d verdicts delivered, one withdrawn by a core reset", total, delivered));

    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});
  endtask

  // ---------------------------------------------------------------------------
  // Core reset entry
  // ---------------------------------------------------------------------------
  // core_rst_n falls percent of the period after edge E - 1, with a verdict
  // held on the port, requests held at the job-buffer port and an idle lane.
  // A probe descriptor is presented from the falling edge after E. Edge E is
  // the last at which a descriptor can be taken, so desc_ready is sampled low
  // at every edge after it, and verdict_valid and buf_req_valid from edge
  // E + 2 on.
  task automatic check_reset_entry(input int percent, input int held, input int first_busy, input int second_busy,
                                   input int probe);
    longint release_ps;
    int     shown;
    int     taken;
    int     ready_edge;
    int     valid_edge;
    bit     verdict_before;
    bit     request_before;

    verdict_ready_pct = 0;
    shown = verdicts_shown;
    queue_descriptor(held, 0);
    driver_enabled = 1;
    while (verdicts_shown == shown)
      @(posedge core_clk);
    request_ready_pct = 0;
    queue_descriptor(first_busy, 0);
    queue_descriptor(second_busy, 0);
    while (pending.size() > 0 || u_driver.shown >= 0)
      @(posedge core_clk);
    driver_enabled = 0;
    repeat (REQUEST_LEAD_CYCLES) @(posedge core_clk);
    do
      @(posedge core_clk);
    while (!desc_ready);

    delay(percent * core_period_ps / 100);
    release_ps = now_ps() + CORE_RESET_CYCLES * core_period_ps + $urandom_range(50, 400) * core_period_ps / 1000;
    core_rst_n = 1'b0;
    note_core_reset(1);
    taken      = u_driver.probe_taken;
    ready_edge = 0;
    valid_edge = 0;
    fork
      begin
        repeat (CORE_GRACE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        settle_core_reset();
        delay(release_ps - 4 * core_period_ps - now_ps());
        u_driver.probe_active = 0;
        delay(release_ps - now_ps());
        core_rst_n = 1'b1;
        note_core_reset(0);
      end
      begin
        @(posedge core_clk);
        verdict_before        = verdict_valid;
        request_before        = buf_req_valid;
        u_driver.probe_word   = desc_word[probe];
        u_driver.probe_active = 1;
        for (int count = 1; ; count++) begin
          @(posedge core_clk);
          if (core_rst_n)
            break;
          if (desc_ready && ready_edge == 0)
            ready_edge = count;
          if ((verdict_valid || buf_req_valid) && count >= 2 && valid_edge == 0)
            valid_edge = count;
        end
      end
    join

    if (ready_edge != 0)
      fail($sformatf("core_rst_n fell %0d%% into the cycle before edge E: desc_ready high at edge E + %0d", percent,
                     ready_edge));
    if (u_driver.probe_taken != taken)
      fail($sformatf("core_rst_n fell %0d%% into the cycle before edge E: a descriptor presented after edge E was taken",
                     percent));
    if (valid_edge != 0)
      fail($sformatf("core_rst_n fell %0d%% into the cycle before edge E: verdict_valid or buf_req_valid high at edge E + %0d",
                     percent, valid_edge));
    if (ready_edge == 0 && valid_edge == 0 && u_driver.probe_taken == taken)
      info($sformatf("core_rst_n fell %0d%% into the cycle before edge E: desc_ready low after edge E, verdict_valid (%0d at E) and buf_req_valid (%0d at E) after edge E + 1",
                     percent, verdict_before, request_before));

    request_ready_pct = 100;
    verdict_ready_pct = 100;
    driver_enabled    = 1;
    wait_done();
  endtask

  // ---------------------------------------------------------------------------
  // Output positions
  // ---------------------------------------------------------------------------
  // Each descriptor of the case alone, after a clear of MISMATCH_VERDICT.
  // Where the case gives the position of a mismatch, MISMATCH_POSITION must
  // read it. Each lane has its own path to the register, so these
  // descriptors run in every lane in turn, and the others in lane 0.
  task automatic run_positions();
    logic [31:0] value;
    int          first;

    load_case("positions");
    driver_enabled = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      u_host.write(ADDR_CONTROL, 32'(1 << lane));
      repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
      for (int index = 0; index < desc_count; index++) begin
        if (desc_position[index] < 0 && lane > 0)
          continue;
        u_host.write(ADDR_MISMATCH_VERDICT, 32'h0);
        first = events.size();
        queue_descriptor(index, 0);
        wait_done();
        if (desc_position[index] < 0)
          continue;
        wait_settled();
        u_host.read(ADDR_MISMATCH_VERDICT, value);
        if (value != verdict_of(presentations.size() - 1, first))
          fail($sformatf("descriptor %0d, lane %0d: MISMATCH_VERDICT reads %08h, expected its verdict %08h", index,
                         lane, value, verdict_of(presentations.size() - 1, first)));
        u_host.read(ADDR_MISMATCH_POSITION, value);
        if (value != desc_position[index][31:0])
          fail($sformatf("descriptor %0d, lane %0d: MISMATCH_POSITION reads %0d, expected %0d", index, lane, value,
                         desc_position[index]));
        else
          info($sformatf("descriptor %0d, lane %0d: MISMATCH_POSITION reads %0d", index, lane, value));
      end
    end
    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});
  endtask

  // ---------------------------------------------------------------------------
  // Stop during a table fill
  // ---------------------------------------------------------------------------
  // Lane 0 alone, at a fixed latency and with every request taken. The start
  // record of descriptor 1 has the wrong type, and the lane goes on building
  // its tables until that verdict is presented. The verdict of descriptor 2
  // ahead of it is held on the port and released at each step of the span
  // before the verdict time of descriptor 0, which has the same header, so
  // that descriptor 1 stops at points of its last tree's long codes. Each
  // stop is followed by descriptor 2, whose first long code opens a mixed
  // prefix, and which must pass.
  task automatic check_fill_stop();
    longint verdict_cycles;
    longint release_cycles;
    int     shown;

    latency_min       = 4;
    latency_max       = 4;
    request_ready_pct = 100;
    verdict_ready_pct = 100;
    load_case("fill_stop");
    u_host.write(ADDR_CONTROL, 32'h1);
    repeat (ENABLE_DELAY_CYCLES + 2) @(posedge core_clk);
    driver_enabled = 1;

    queue_descriptor(0, 0);
    wait_done();
    verdict_cycles = (events[events.size() - 1].first_ps - presentations[presentations.size() - 1].accept_ps)
                   / core_period_ps;
    if (verdict_cycles <= FILL_STOP_SPAN)
      fatal($sformatf("bench error: descriptor 0 of fill_stop has its verdict after %0d cycles", verdict_cycles));

    for (release_cycles = verdict_cycles - FILL_STOP_SPAN; release_cycles < verdict_cycles; release_cycles += FILL_STOP_STEP) begin
      verdict_ready_pct = 0;
      shown = verdicts_shown;
      queue_descriptor(2, 0);
      while (verdicts_shown == shown)
        @(posedge core_clk);
      queue_descriptor(1, 0);
      while (presentations[presentations.size() - 1].accept_ps == 0)
        @(posedge core_clk);
      repeat (release_cycles) @(posedge core_clk);
      verdict_ready_pct = 100;
      wait_done();
    end
    queue_descriptor(2, 0);
    wait_done();
    info($sformatf("fill stop: verdicts released %0d to %0d cycles after descriptor 1 was taken",
                   verdict_cycles - FILL_STOP_SPAN, release_cycles - FILL_STOP_STEP));
    u_host.write(ADDR_CONTROL, {28'd0, CONTROL_RESET});
  endtask

  // ---------------------------------------------------------------------------
  // Cost of long codes
  // ---------------------------------------------------------------------------
  // Lane 0 alone, each meta-block of the case in turn with the same buffer
  // latency. The first has no long code, and each other may take at most two
  // cycles more for each of its long codes.
  task automatic check_long_code_cost();
    longint cycles [$];
    longint extra;
    longint bound;
    int     first;

    latency_min = 1;
    latency_max = 8;
    load_case("long_codes");
    if (desc_long[0] != 0)
      fatal("bench error: the first meta-block of long_codes has long codes");
    driver_enabled = 1;
    for (int index = 0; index < desc_count; index++) begin
      first = events.size();
      queue_descriptor(index, 0);
      wait_done();
      cycles.push_back((events[events.size() - 1].first_ps - presentations[presentations.size() - 1].accept_ps)
                       / core_period_ps);
      info($sformatf("descriptor %0d: %0d long codes, verdict %0d cycles after it was taken", index, desc_long[index],
                     cycles[index]));
    end
    for (int index = 1; index < desc_count; index++) begin
      extra = cycles[index] - cycles[0];
      bound = LONG_CODE_CYCLES * longint'(desc_long[index]) + LONG_CODE_ALLOWANCE;
      if (extra > bound)
        fail($sformatf("descriptor %0d: %0d cycles more than descriptor 0 for %0d long codes (%.2f each), bound %0d",
                       index, extra, desc_long[index], real'(extra) / real'(desc_long[index]), bound));
      else
        info($sformatf("descriptor %0d: %0d cycles more than descriptor 0 for %0d long codes (%.2f each), bound %0d",
                       index, extra, desc_long[index], real'(extra) / real'(desc_long[index]), bound));
    end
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
