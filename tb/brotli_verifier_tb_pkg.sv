// -----------------------------------------------------------------------------
// brotli_verifier_tb_pkg.sv : shared state and models of the testbench
// -----------------------------------------------------------------------------
package brotli_verifier_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Interface rules
  // ---------------------------------------------------------------------------
  localparam int LANES               = 4;
  localparam int TAGS                = 64;
  localparam int MAX_DESCRIPTORS     = 4096;
  localparam int BUFFER_LINES        = 65536;
  localparam int MAX_LATENCY         = 200;
  localparam int FIRST_LOG_SLOT      = 3;
  localparam int LAST_SLOT           = 8;
  localparam int LOADED_CODE_CYCLES  = 64;
  localparam int RELOAD_CYCLES       = 6000;
  localparam int RELOAD_REQUESTS     = 24;
  localparam int CORE_RESET_CYCLES   = 256;
  localparam int CSR_RESET_CYCLES    = 8;
  localparam int ENABLE_DELAY_CYCLES = 16;
  localparam int RELEASE_TAKE_CYCLES = 4;
  localparam int ACK_MIN_CYCLES      = 2;
  localparam int STATUS_LAG_CYCLES   = 4;
  localparam int COUNTER_MAX         = 'hFFFF;

  // Register map
  localparam logic [7:0]  ADDR_ID                = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL           = 8'h04;
  localparam logic [7:0]  ADDR_STATUS            = 8'h08;
  localparam logic [7:0]  ADDR_MISMATCH_VERDICT  = 8'h10;
  localparam logic [7:0]  ADDR_MISMATCH_POSITION = 8'h14;
  localparam logic [7:0]  ADDR_COUNTER_BASE      = 8'h20;
  localparam logic [31:0] ID_VALUE               = 32'h4256_0001;
  localparam logic [3:0]  CONTROL_RESET          = 4'hF;

  // Counter keys: lane * 3 + class, then the first-mismatch record
  localparam int CLASS_PASS     = 0;
  localparam int CLASS_MISMATCH = 1;
  localparam int CLASS_REJECT   = 2;
  localparam int KEY_MISMATCH   = 3 * LANES;
  localparam int KEYS           = 3 * LANES + 1;

  // ---------------------------------------------------------------------------
  // Bench timing allowances
  // ---------------------------------------------------------------------------
  // Port flops see an asserted reset through the reset synchronizer and one
  // register stage, so outputs may still move for a few edges after the pin
  // falls. Transfers in that time are legal and are judged like any other.
  localparam int CORE_GRACE_CYCLES    = 4;
  localparam int CSR_GRACE_CYCLES     = 3;
  localparam int INITIAL_GRACE_CYCLES = 16;

  // A verdict is counted between COUNT_LEAD core cycles before it first shows
  // on verdict_data and COUNT_TRAIL csr cycles after it leaves. The trail
  // covers the two-flop synchronizer, the counter update and the acknowledge.
  localparam int COUNT_LEAD_CYCLES  = 4;
  localparam int COUNT_TRAIL_CYCLES = 8;

  // A lane has no data before its first job-buffer request, so it is known
  // to be waiting from shortly after its descriptor is taken until that
  // request leaves. Up to two requests merged before the wait began may
  // still be ahead of it at the port.
  localparam int REQUEST_LEAD_CYCLES = 32;
  localparam int REQUESTS_AHEAD      = 2;

  // Any meta-block gives its verdict within this allowance.
  localparam int BLOCK_ALLOWANCE_CYCLES  = 50000;
  localparam int SYMBOL_ALLOWANCE_CYCLES = 8;

  localparam int ACK_TIMEOUT_CYCLES = 64;
  localparam int MAX_ERRORS         = 10;

  // A verdict held on the port for this long must not be counted yet, and
  // once it leaves it must be counted within the csr cycles given. The bound
  // is generous against the synchronizer, the counter update and an event
  // handshake still in progress.
  localparam int HELD_VERDICT_CYCLES = 3000;
  localparam int COUNT_BOUND_CYCLES  = 20;

  // Descriptors are presented at each of these core cycles after a CONTROL
  // write begins, which spans its crossing and the 16 cycles after csr_ack.
  localparam int CROSSING_OFFSETS = 40;

  // core_rst_n falls at these points of the cycle before edge E, in percent
  // of the period.
  localparam int RESET_ENTRY_POINTS [5] = '{2, 26, 50, 74, 98};

  // Each long code may take two cycles more than a short one. The allowance
  // covers the rest of the difference from the meta-block of 8-bit codes,
  // which is its longer tree description and the long-code list rows written
  // during the header.
  localparam int LONG_CODE_CYCLES    = 2;
  localparam int LONG_CODE_ALLOWANCE = 512;

  // A held verdict is released at each step over the last cycles before the
  // verdict time of a meta-block with the same header. The span covers the
  // long codes of its last tree, its short body and the verdict's grant.
  localparam int FILL_STOP_SPAN = 128;
  localparam int FILL_STOP_STEP = 8;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string       test_name;
  string       case_name;
  int unsigned latency_min        = 1;
  int unsigned latency_max        = 40;
  int unsigned request_ready_pct  = 100;
  int unsigned verdict_ready_pct  = 100;
  int unsigned spurious_pct       = 0;
  int unsigned request_hold_max   = 0;
  int unsigned verdict_hold_max   = 0;
  int unsigned descriptor_gap_max = 0;
  bit          driver_enabled     = 0;
  longint      stall_limit_cycles = 100000;

  // ---------------------------------------------------------------------------
  // Clocks, resets and activity
  // ---------------------------------------------------------------------------
  longint core_period_ps = 1149;
  longint csr_period_ps  = 5000;

  typedef struct {
    longint from_ps;
    longint to_ps;
  } interval_t;

  localparam longint OPEN_END = 64'h3FFF_FFFF_FFFF_FFFF;

  interval_t core_resets[$];
  interval_t csr_resets[$];
  bit        core_started = 0;
  bit        core_active  = 0;
  bit        core_quiet   = 0;
  bit        csr_started  = 0;
  bit        csr_quiet    = 0;
  longint    last_progress_ps;
  longint    idle_since_ps;
  bit        verdict_on_port;
  int        verdicts_shown;
  int        buffer_open_count;
  int        buffer_open_peak;
  int        error_count;

  // ---------------------------------------------------------------------------
  // Case contents
  // ---------------------------------------------------------------------------
  int          desc_count;
  logic [63:0] desc_word     [MAX_DESCRIPTORS];
  logic [31:0] desc_expected [MAX_DESCRIPTORS];
  logic [31:0] desc_mask     [MAX_DESCRIPTORS];
  int unsigned desc_symbols  [MAX_DESCRIPTORS];
  int unsigned desc_reloads  [MAX_DESCRIPTORS];
  int unsigned desc_spilled  [MAX_DESCRIPTORS];
  int          desc_long     [MAX_DESCRIPTORS];
  longint      desc_position [MAX_DESCRIPTORS];
  int unsigned max_symbols;

  // ---------------------------------------------------------------------------
  // Presentations and verdict events
  // ---------------------------------------------------------------------------
  typedef struct {
    int         desc;
    longint     accept_ps;
    logic [3:0] lanes_possible;
    int         lowest_lane;
    int         rereads;
    int         stream_requests;
    longint     stream_first;
    longint     stream_top;
  } presentation_t;

  typedef struct {
    logic [31:0] word;
    longint      first_ps;
    longint      end_ps;
    bit          delivered;
  } verdict_event_t;

  typedef struct {
    logic [3:0] value;
    longint     from_ps;
    longint     to_ps;
  } control_change_t;

  presentation_t   presentations[$];
  int              pending[$];
  int              tag_owner [TAGS];
  int              outstanding_count;
  verdict_event_t  events[$];
  control_change_t control_changes[$];
  logic [3:0]      control_value = CONTROL_RESET;
  longint          clear_from_ps [KEYS];
  longint          clear_to_ps   [KEYS];
  longint          position_clear_ps;

  // Job-buffer requests taken at the port, in order
  typedef struct {
    longint at_ps;
    int     lane;
  } grant_t;

  grant_t grants[$];

  // Stream re-reads, per lane and meta-block
  int     lane_open         [LANES];
  int     lane_presentation [LANES];
  bit     lane_started      [LANES];
  bit     lane_behind       [LANES];
  longint lane_stream_last  [LANES];
  int     reread_count;
  int     reread_open_peak;
  bit     verdict_watch;

  // Throughput, per lane
  longint      lane_symbols  [LANES];
  longint      lane_first_ps [LANES];
  longint      lane_last_ps  [LANES];
  int          lane_blocks   [LANES];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0d ps: %s", now_ps(), message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count++;
    $display("ERROR at %0d ps: %s", now_ps(), message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic void info(input string message);
    $display("[%0d ns] %s", now_ps() / 1000, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------------
  function automatic void clear_state();
    presentations.delete();
    pending.delete();
    events.delete();
    grants.delete();
    control_changes.delete();
    core_resets.delete();
    csr_resets.delete();
    foreach (tag_owner[tag])
      tag_owner[tag] = -1;
    foreach (clear_from_ps[key]) begin
      clear_from_ps[key] = 0;
      clear_to_ps[key]   = 0;
    end
    foreach (lane_open[lane]) begin
      lane_open[lane]         = 0;
      lane_presentation[lane] = -1;
      lane_started[lane]      = 0;
      lane_behind[lane]       = 0;
      lane_stream_last[lane]  = -1;
    end
    reread_count     = 0;
    reread_open_peak = 0;
    verdict_watch    = 0;
    foreach (lane_symbols[lane]) begin
      lane_symbols[lane]  = 0;
      lane_first_ps[lane] = OPEN_END;
      lane_last_ps[lane]  = 0;
      lane_blocks[lane]   = 0;
    end
    control_changes.push_back('{value: CONTROL_RESET, from_ps: 0, to_ps: 0});
    control_value      = CONTROL_RESET;
    position_clear_ps  = 0;
    outstanding_count  = 0;
    verdicts_shown     = 0;
    verdict_on_port    = 0;
    buffer_open_count  = 0;
    buffer_open_peak   = 0;
    error_count        = 0;
    last_progress_ps   = 0;
    idle_since_ps      = 0;
  endfunction

  function automatic void load_descriptors(input string path);
    logic [159:0] raw [MAX_DESCRIPTORS];
    int           file;
    bit           ended;

    file = $fopen(path, "r");
    if (file == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(file);

    // Unwritten words keep all ones, so a list cut short has no end marker.
    foreach (raw[index])
      raw[index] = '1;
    $readmemh(path, raw);

    desc_count  = 0;
    max_symbols = 0;
    ended       = 0;
    for (int index = 0; index < MAX_DESCRIPTORS && !ended; index++) begin
      if (raw[index] == '0) begin
        ended = 1;
      end else if (raw[index] == '1) begin
        fatal($sformatf("%s ends after %0d descriptors without its zero word", path, desc_count));
        ended = 1;
      end else begin
        desc_word[index]     = raw[index][63:0];
        desc_expected[index] = raw[index][95:64];
        desc_mask[index]     = raw[index][127:96];
        desc_symbols[index]  = raw[index][159:128];
        if (desc_symbols[index] > max_symbols)
          max_symbols = desc_symbols[index];
        desc_count++;
      end
    end
    if (!ended)
      fatal($sformatf("%s holds more than %0d descriptors", path, MAX_DESCRIPTORS));
    if (desc_count == 0)
      fatal($sformatf("%s holds no descriptor", path));

    load_notes(path);
  endfunction

  // The generator's figures follow a descriptor as a comment of items
  // "name value", separated by commas. The reference model's reloads and
  // long codes of spilled trees are 0 where they are not given, and so are
  // the long codes. A mismatch position is -1 where it is not given.
  function automatic void load_notes(input string path);
    logic [159:0] word;
    string        text;
    string        item;
    string        name;
    int           file;
    int           index;
    int           start;
    int           space;
    longint       value;

    file  = $fopen(path, "r");
    index = 0;
    while (index < desc_count && $fgets(text, file) > 0) begin
      if (text.len() < 40 || text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", word) != 1)
        fatal($sformatf("%s: cannot read descriptor %0d", path, index));
      if (word[63:0] != desc_word[index])
        fatal($sformatf("%s: descriptor %0d reads %016h, expected %016h", path, index, word[63:0], desc_word[index]));
      desc_reloads[index]  = 0;
      desc_spilled[index]  = 0;
      desc_long[index]     = 0;
      desc_position[index] = -1;

      start = -1;
      for (int position = 40; position + 1 < text.len() && start < 0; position++)
        if (text.substr(position, position + 1) == "//")
          start = position + 2;
      while (start > 0 && start < text.len()) begin
        item = "";
        while (start < text.len() && text[start] != "," && text[start] != "\n") begin
          if (item.len() > 0 || text[start] != " ")
            item = {item, string'(text[start])};
          start++;
        end
        start++;
        if (item.len() == 0)
          continue;
        space = -1;
        for (int position = 0; position < item.len(); position++)
          if (item[position] == " ")
            space = position;
        if (space < 1)
          fatal($sformatf("%s: cannot read the note '%s' of descriptor %0d", path, item, index));
        name  = item.substr(0, space - 1);
        value = 0;
        for (int position = space + 1; position < item.len(); position++) begin
          if (item[position] < "0" || item[position] > "9")
            fatal($sformatf("%s: cannot read the note '%s' of descriptor %0d", path, item, index));
          value = 10 * value + longint'(item[position] - "0");
        end
        case (name)
          "reloads":                     desc_reloads[index]  = value;
          "long codes of spilled trees": desc_spilled[index]  = value;
          "long codes":                  desc_long[index]     = value;
          "mismatch position":           desc_position[index] = value;
          default: fatal($sformatf("%s: descriptor %0d has the unknown note '%s'", path, index, name));
        endcase
      end
      index++;
    end
    $fclose(file);
    if (index != desc_count)
      fatal($sformatf("%s: %0d of %0d descriptors read for their notes", path, index, desc_count));
  endfunction

  function automatic void queue_case();
    for (int index = 0; index < desc_count; index++)
      queue_descriptor(index, 0);
  endfunction

  function automatic void queue_descriptor(input int desc, input bit in_front);
    presentations.push_back('{desc: desc, accept_ps: 0, lanes_possible: '0, lowest_lane: -1, rereads: 0,
                                stream_requests: 0, stream_first: -1, stream_top: -1});
    if (in_front)
      pending.push_front(presentations.size() - 1);
    else
      pending.push_back(presentations.size() - 1);
  endfunction

  function automatic int lowest_lane_of(input logic [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        return lane;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane enables
  // ---------------------------------------------------------------------------
  // A change applies to descriptors accepted more than 16 core cycles after
  // its acknowledge. Before that, the old or the new value may apply.
  function automatic void enables_at(input longint at_ps, output logic [3:0] possible, output logic [3:0] certain);
    longint settled_ps;
    int     base;

    settled_ps = at_ps - (ENABLE_DELAY_CYCLES + 1) * core_period_ps;
    base       = 0;
    foreach (control_changes[index])
      if (control_changes[index].to_ps < settled_ps)
        base = index;
    possible = control_changes[base].value;
    certain  = control_changes[base].value;
    for (int index = base + 1; index < control_changes.size(); index++) begin
      if (control_changes[index].from_ps <= at_ps) begin
        possible |= control_changes[index].value;
        certain  &= control_changes[index].value;
      end
    end
  endfunction

  function automatic void note_control(input logic [3:0] value, input longint from_ps, input longint to_ps);
    control_value = value;
    control_changes.push_back('{value: value, from_ps: from_ps, to_ps: to_ps});
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors and verdicts
  // ---------------------------------------------------------------------------
  function automatic void note_accept(input int id);
    logic [3:0] possible;
    logic [3:0] certain;
    int         tag;
    longint     now;

    now = now_ps();
    tag = desc_word[presentations[id].desc][63:58];
    enables_at(now, possible, certain);
    if (possible == '0)
      fail($sformatf("descriptor %0d taken while every lane is disabled", presentations[id].desc));

    // Every lane is idle once nothing is outstanding at the port or the buffer.
    presentations[id].lowest_lane = -1;
    if (outstanding_count == 0 && !verdict_on_port && buffer_open_count == 0
        && now - idle_since_ps > 64 * core_period_ps && possible == certain)
      presentations[id].lowest_lane = lowest_lane_of(possible);

    presentations[id].accept_ps       = now;
    presentations[id].lanes_possible  = possible;
    presentations[id].rereads         = 0;
    presentations[id].stream_requests = 0;
    presentations[id].stream_first    = -1;
    presentations[id].stream_top      = -1;
    tag_owner[tag]                    = id;
    outstanding_count++;
    last_progress_ps = now;
    idle_since_ps    = OPEN_END;

    foreach (lane_presentation[lane]) begin
      if (possible[lane]) begin
        lane_presentation[lane] = (possible == (4'b1 << lane)) ? id : -1;
        lane_started[lane]      = 0;
        lane_behind[lane]       = 0;
        lane_stream_last[lane]  = -1;
      end
    end
  endfunction

  function automatic void note_verdict(input logic [31:0] word, input longint first_ps);
    int          tag;
    int          id;
    int          desc;
    int          lane;
    logic [31:0] mask;
    longint      now;

    now = now_ps();
    events.push_back('{word: word, first_ps: first_ps, end_ps: now, delivered: 1});
    last_progress_ps = now;

    tag  = word[31:26];
    lane = word[25:24];
    id   = tag_owner[tag];
    if (id < 0) begin
      fail($sformatf("verdict %08h has tag %0d, which no outstanding descriptor holds", word, tag));
      return;
    end

    desc = presentations[id].desc;
    mask = desc_mask[desc] & ~32'h0300_0000;
    if (((word ^ desc_expected[desc]) & mask) != 0)
      fail($sformatf("descriptor %0d (tag %0d): verdict %08h, expected %08h under mask %08h",
                     desc, tag, word, desc_expected[desc], mask));
    if (!presentations[id].lanes_possible[lane])
      fail($sformatf("descriptor %0d (tag %0d) decoded in lane %0d, enabled lanes %04b",
                     desc, tag, lane, presentations[id].lanes_possible));
    if (presentations[id].lowest_lane >= 0 && presentations[id].lowest_lane != lane)
      fail($sformatf("descriptor %0d (tag %0d) went to lane %0d with every lane idle, expected lane %0d",
                     desc, tag, lane, presentations[id].lowest_lane));

    check_rotation(lane, presentations[id].accept_ps);
    if (lane_presentation[lane] == id && lane_started[lane])
      check_rereads(id);
    if (verdict_watch)
      info($sformatf("descriptor %0d: verdict %0d cycles after it was taken, bound %0d", desc,
                     (now - presentations[id].accept_ps) / core_period_ps, verdict_limit(desc)));

    tag_owner[tag] = -1;
    outstanding_count--;
    if (outstanding_count == 0)
      idle_since_ps = now;

    lane_symbols[lane] += desc_symbols[desc];
    lane_blocks[lane]++;
    if (presentations[id].accept_ps < lane_first_ps[lane])
      lane_first_ps[lane] = presentations[id].accept_ps;
    lane_last_ps[lane] = now;
  endfunction

  // ---------------------------------------------------------------------------
  // Request merge
  // ---------------------------------------------------------------------------
  function automatic void note_grant(input int lane);
    grants.push_back('{at_ps: now_ps(), lane: lane});
  endfunction

  // Slots 0 to 2 carry the compressed stream and slots 3 to 8 the log. Only
  // a reload may request a stream line again. It starts with a rewind to the
  // tree's description and may end with a step back to the line of the stall,
  // so a request at or below the highest line so far that does not continue
  // the one before it starts a re-read. Re-reads are counted only where one
  // lane alone is enabled, from the lane's request of the start record on,
  // because requests of the meta-block before may still be granted after the
  // next descriptor is taken.
  function automatic void note_request(input int lane, input int slot, input longint line);
    int id;
    bit behind;

    if (slot > LAST_SLOT) begin
      fail($sformatf("lane %0d requests line %0h on slot %0d, beyond its nine", lane, line, slot));
      return;
    end

    id = lane_presentation[lane];
    if (id < 0)
      return;
    if (slot >= FIRST_LOG_SLOT) begin
      if (line == longint'(desc_word[presentations[id].desc][27:0]))
        lane_started[lane] = 1;
      return;
    end
    if (!lane_started[lane])
      return;

    presentations[id].stream_requests++;
    if (presentations[id].stream_first < 0)
      presentations[id].stream_first = line;
    behind = line <= presentations[id].stream_top;
    if (behind && !(lane_behind[lane] && line == lane_stream_last[lane] + 1)) begin
      presentations[id].rereads++;
      reread_count++;
      if (lane_open[lane] > reread_open_peak)
        reread_open_peak = lane_open[lane];
    end
    if (!behind)
      presentations[id].stream_top = line;
    lane_behind[lane]      = behind;
    lane_stream_last[lane] = line;
  endfunction

  // A meta-block with reloads re-reads its stream, at most twice per reload
  // and with at most 24 stream requests per reload beyond its forward read.
  function automatic void check_rereads(input int id);
    int          desc;
    int          extra;
    int unsigned reloads;

    desc    = presentations[id].desc;
    reloads = desc_reloads[desc];
    extra   = presentations[id].stream_requests;
    if (presentations[id].stream_first >= 0)
      extra -= int'(presentations[id].stream_top - presentations[id].stream_first + 1);
    if (reloads > 0)
      info($sformatf("descriptor %0d: %0d reloads, %0d stream re-reads, %0d stream requests beyond the forward read",
                     desc, reloads, presentations[id].rereads, extra));
    if ((reloads > 0) != (presentations[id].rereads > 0) || presentations[id].rereads > 2 * reloads)
      fail($sformatf("descriptor %0d: %0d stream re-reads for %0d reloads", desc, presentations[id].rereads, reloads));
    if (extra > RELOAD_REQUESTS * int'(reloads))
      fail($sformatf("descriptor %0d: %0d stream requests beyond the forward read for %0d reloads",
                     desc, extra, reloads));
  endfunction

  // The bench's allowance for any meta-block, plus the added cycles that the
  // interface allows for spilled trees while buf_req_ready is high.
  function automatic longint verdict_limit(input int desc);
    return BLOCK_ALLOWANCE_CYCLES + SYMBOL_ALLOWANCE_CYCLES * longint'(desc_symbols[desc])
           + LOADED_CODE_CYCLES * longint'(desc_spilled[desc]) + RELOAD_CYCLES * longint'(desc_reloads[desc]);
  endfunction

  // Requests are merged round-robin, so no other lane is granted twice while
  // a lane waits for its first request of a meta-block.
  function automatic void check_rotation(input int lane, input longint accept_ps);
    longint wait_ps;
    int     low;
    int     high;
    int     middle;
    int     ahead;
    int     count [LANES];

    wait_ps = accept_ps + REQUEST_LEAD_CYCLES * core_period_ps;
    low     = 0;
    high    = grants.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (grants[middle].at_ps <= accept_ps)
        low = middle + 1;
      else
        high = middle;
    end

    ahead = 0;
    foreach (count[other])
      count[other] = 0;
    for (int index = low; index < grants.size() && grants[index].lane != lane; index++) begin
      if (grants[index].at_ps > wait_ps) begin
        ahead++;
        if (ahead > REQUESTS_AHEAD)
          count[grants[index].lane]++;
        if (ahead > REQUESTS_AHEAD && count[grants[index].lane] == 2)
          fail($sformatf("lane %0d granted a second job-buffer request at %0d ps while lane %0d has waited for its first since %0d ps",
                         grants[index].lane, grants[index].at_ps, lane, wait_ps));
      end
    end
  endfunction

  // A verdict withdrawn by a core reset before it was taken.
  function automatic void note_lost_verdict(input logic [31:0] word, input longint first_ps, input longint last_ps);
    events.push_back('{word: word, first_ps: first_ps, end_ps: last_ps, delivered: 0});
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  function automatic void note_core_reset(input bit asserted);
    if (asserted) begin
      core_resets.push_back('{from_ps: now_ps(), to_ps: OPEN_END});
      core_active = 0;
    end else begin
      core_resets[core_resets.size() - 1].to_ps = now_ps();
      core_quiet       = 0;
      core_active      = 1;
      last_progress_ps = now_ps();
      if (buffer_open_count != 0)
        fail($sformatf("%0d job-buffer requests from before the core reset are still outstanding at its end",
                       buffer_open_count));
    end
  endfunction

  // Meta-blocks in flight are lost once the reset has reached the ports.
  function automatic void settle_core_reset();
    core_started = 1;
    core_quiet   = 1;
    foreach (tag_owner[tag]) begin
      if (tag_owner[tag] >= 0) begin
        queue_descriptor(presentations[tag_owner[tag]].desc, 1);
        tag_owner[tag] = -1;
      end
    end
    outstanding_count = 0;
    idle_since_ps     = now_ps();
    foreach (lane_presentation[lane])
      lane_presentation[lane] = -1;
  endfunction

  function automatic void note_csr_reset(input bit asserted);
    longint now;

    now = now_ps();
    if (asserted) begin
      csr_resets.push_back('{from_ps: now, to_ps: OPEN_END});
      foreach (clear_from_ps[key]) begin
        clear_from_ps[key] = now;
        clear_to_ps[key]   = now + CSR_GRACE_CYCLES * csr_period_ps;
      end
      position_clear_ps = now;
      note_control(CONTROL_RESET, now, now + CSR_GRACE_CYCLES * csr_period_ps);
    end else begin
      csr_resets[csr_resets.size() - 1].to_ps = now;
      csr_quiet = 0;
    end
  endfunction

  function automatic void settle_csr_reset();
    csr_started = 1;
    csr_quiet   = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------
  function automatic int key_of(input logic [31:0] word);
    int class_index;
    case (word[23:22])
      2'd0:    class_index = CLASS_PASS;
      2'd1:    class_index = CLASS_MISMATCH;
      default: class_index = CLASS_REJECT;
    endcase
    return 3 * word[25:24] + class_index;
  endfunction

  function automatic longint event_early(input int index);
    return events[index].first_ps - COUNT_LEAD_CYCLES * core_period_ps;
  endfunction

  // An event that meets a register-port reset is held until the reset ends.
  function automatic longint event_late(input int index);
    longint late;
    longint early;

    early = event_early(index);
    late  = events[index].end_ps + COUNT_TRAIL_CYCLES * csr_period_ps;
    foreach (csr_resets[reset]) begin
      if (csr_resets[reset].from_ps <= late && csr_resets[reset].to_ps >= early) begin
        if (csr_resets[reset].to_ps == OPEN_END)
          late = OPEN_END;
        else if (csr_resets[reset].to_ps + COUNT_TRAIL_CYCLES * csr_period_ps > late)
          late = csr_resets[reset].to_ps + COUNT_TRAIL_CYCLES * csr_period_ps;
      end
    end
    return late;
  endfunction

  // A verdict withdrawn by a core reset, or crossing when one began, may be
  // counted once or not at all. So may a verdict that leaves while the
  // register port is in reset, because the core does not wait for it.
  function automatic bit event_may_drop(input int index);
    if (!events[index].delivered)
      return 1;
    foreach (core_resets[reset])
      if (event_early(index) <= core_resets[reset].from_ps + CORE_GRACE_CYCLES * core_period_ps
          && event_late(index) >= core_resets[reset].from_ps)
        return 1;
    foreach (csr_resets[reset])
      if (event_early(index) <= csr_resets[reset].to_ps + CSR_GRACE_CYCLES * csr_period_ps
          && event_late(index) >= csr_resets[reset].from_ps)
        return 1;
    return 0;
  endfunction

  function automatic void counter_bounds(input int key, input longint from_ps, input longint to_ps,
                                         output int low, output int high);
    low  = 0;
    high = 0;
    foreach (events[index]) begin
      if (key_of(events[index].word) == key) begin
        if (event_late(index) >= clear_from_ps[key] && event_early(index) <= to_ps)
          high++;
        if (event_early(index) > clear_to_ps[key] && event_late(index) < from_ps && !event_may_drop(index))
          low++;
      end
    end
    if (low > COUNTER_MAX)
      low = COUNTER_MAX;
    if (high > COUNTER_MAX)
      high = COUNTER_MAX;
  endfunction

  function automatic bit is_possible_mismatch(input int index, input longint since_ps, input longint to_ps);
    return events[index].word[23:22] != 0 && event_late(index) >= since_ps && event_early(index) <= to_ps;
  endfunction

  function automatic bit is_certain_mismatch(input int index, input longint from_ps);
    return events[index].word[23:22] != 0 && event_early(index) > clear_to_ps[KEY_MISMATCH]
           && event_late(index) < from_ps && !event_may_drop(index);
  endfunction

  function automatic void check_mismatch_verdict(input logic [31:0] value, input longint from_ps, input longint to_ps);
    bit any_certain;
    bit found;
    bit preceded;

    any_certain = 0;
    foreach (events[index])
      if (is_certain_mismatch(index, from_ps))
        any_certain = 1;

    if (value == '0) begin
      if (any_certain)
        fail("MISMATCH_VERDICT reads 0 after a verdict that is not a pass");
      return;
    end

    // The value must be a verdict that can have been the first one recorded.
    found = 0;
    foreach (events[index]) begin
      if (!found && is_possible_mismatch(index, clear_from_ps[KEY_MISMATCH], to_ps) && events[index].word == value) begin
        preceded = 0;
        foreach (events[other])
          if (is_certain_mismatch(other, from_ps) && event_late(other) < event_early(index))
            preceded = 1;
        if (!preceded)
          found = 1;
      end
    end
    if (!found)
      fail($sformatf("MISMATCH_VERDICT reads %08h, which is not the first verdict other than a pass since it was cleared",
                     value));
  endfunction

  function automatic void check_status(input logic [31:0] value, input longint from_ps, input longint to_ps);
    bit any_certain;
    bit any_possible;

    if ((value & ~32'h0000_010F) != 0)
      fail($sformatf("STATUS reads %08h, with undefined bits set", value));

    any_certain  = 0;
    any_possible = 0;
    foreach (events[index]) begin
      if (is_certain_mismatch(index, from_ps))
        any_certain = 1;
      if (is_possible_mismatch(index, clear_from_ps[KEY_MISMATCH], to_ps))
        any_possible = 1;
    end
    if (any_certain && !value[8])
      fail("STATUS first-mismatch valid is 0 after a verdict that is not a pass");
    if (!any_possible && value[8])
      fail("STATUS first-mismatch valid is 1 with no verdict other than a pass since the clear");

    // A lane may stay busy until its last job-buffer response has returned.
    if (idle_since_ps + MAX_LATENCY * core_period_ps + (STATUS_LAG_CYCLES + 2) * csr_period_ps < from_ps
        && value[3:0] != 0)
      fail($sformatf("STATUS shows lanes %04b busy with no meta-block outstanding", value[3:0]));
  endfunction

  function automatic void check_position(input logic [31:0] value, input longint to_ps);
    bit any_possible;

    any_possible = 0;
    foreach (events[index])
      if (is_possible_mismatch(index, position_clear_ps, to_ps))
        any_possible = 1;
    if (!any_possible && value != 0)
      fail($sformatf("MISMATCH_POSITION reads %08h with no verdict other than a pass since the reset", value));
  endfunction

  function automatic void check_read(input logic [7:0] address, input logic [31:0] value,
                                     input longint from_ps, input longint to_ps);
    logic [7:0] word_address;
    int         key;
    int         low;
    int         high;

    word_address = {address[7:2], 2'b00};
    if (word_address == ADDR_ID) begin
      if (value != ID_VALUE)
        fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    end else if (word_address == ADDR_CONTROL) begin
      if (value != {28'd0, control_value})
        fail($sformatf("CONTROL reads %08h, expected %08h", value, {28'd0, control_value}));
    end else if (word_address == ADDR_STATUS) begin
      check_status(value, from_ps, to_ps);
    end else if (word_address == ADDR_MISMATCH_VERDICT) begin
      check_mismatch_verdict(value, from_ps, to_ps);
    end else if (word_address == ADDR_MISMATCH_POSITION) begin
      check_position(value, to_ps);
    end else if (word_address >= ADDR_COUNTER_BASE && word_address < ADDR_COUNTER_BASE + 16 * LANES
                 && word_address[3:0] < 4'hC) begin
      key = 3 * ((word_address - ADDR_COUNTER_BASE) >> 4) + word_address[3:2];
      counter_bounds(key, from_ps, to_ps, low, high);
      if (value > high || value < low)
        fail($sformatf("counter at %02h reads %0d, expected %0d to %0d", word_address, value, low, high));
    end else if (value != 0) begin
      fail($sformatf("unlisted address %02h reads %08h, expected 0", address, value));
    end
  endfunction

  // A lane-enable write may apply as soon as the request is raised.
  function automatic void note_write_start(input logic [7:0] address, input logic [31:0] data, input longint from_ps);
    if ({address[7:2], 2'b00} == ADDR_CONTROL)
      control_changes.push_back('{value: data[3:0], from_ps: from_ps, to_ps: OPEN_END});
  endfunction

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data,
                                     input longint from_ps, input longint to_ps);
    logic [7:0] word_address;
    int         key;

    word_address = {address[7:2], 2'b00};
    if (word_address == ADDR_CONTROL) begin
      control_value = data[3:0];
      control_changes.push_back('{value: data[3:0], from_ps: from_ps, to_ps: to_ps});
    end else if (word_address == ADDR_MISMATCH_VERDICT) begin
      clear_from_ps[KEY_MISMATCH] = from_ps;
      clear_to_ps[KEY_MISMATCH]   = to_ps;
    end else if (word_address >= ADDR_COUNTER_BASE && word_address < ADDR_COUNTER_BASE + 16 * LANES
                 && word_address[3:0] < 4'hC) begin
      key = 3 * ((word_address - ADDR_COUNTER_BASE) >> 4) + word_address[3:2];
      clear_from_ps[key] = from_ps;
      clear_to_ps[key]   = to_ps;
    end
  endfunction

  function automatic logic [7:0] counter_address(input int lane, input int class_index);
    return ADDR_COUNTER_BASE + 8'(16 * lane + 4 * class_index);
  endfunction

endpackage
