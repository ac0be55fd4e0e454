// -----------------------------------------------------------------------------
// verdict_checker.sv : takes verdicts and holds the progress watchdog
// -----------------------------------------------------------------------------
module verdict_checker
  import brotli_verifier_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        verdict_valid,
  output logic        verdict_ready,
  input  logic [31:0] verdict_data
);

  timeunit 1ns;
  timeprecision 1ps;

  bit          shown;
  logic [31:0] shown_word;
  longint      shown_first_ps;
  longint      shown_last_ps;
  int          ready_hold;

  initial begin
    verdict_ready = 1'b0;
    shown         = 0;
    ready_hold    = 0;
  end

  // ---------------------------------------------------------------------------
  // Verdicts, sampled on the rising edge
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    longint now;

    now = now_ps();
    if (!core_started) begin
      shown = 0;
    end else begin
      // A verdict withdrawn without a handshake is lost to a core reset. The
      // interface checker reports it at any other time.
      if (shown && !verdict_valid) begin
        if (!core_active)
          note_lost_verdict(shown_word, shown_first_ps, shown_last_ps);
        shown = 0;
      end

      if (verdict_valid && !core_quiet) begin
        if (!shown || verdict_data != shown_word) begin
          shown          = 1;
          shown_word     = verdict_data;
          shown_first_ps = now - core_period_ps;
          verdicts_shown++;
        end
        shown_last_ps = now;
        if (verdict_ready) begin
          note_verdict(verdict_data, shown_first_ps);
          shown = 0;
        end
      end
    end
    verdict_on_port = shown;

    // Progress watchdog
    if (core_active && (outstanding_count > 0 || (driver_enabled && pending.size() > 0))
        && now - last_progress_ps > stall_limit_cycles * core_period_ps)
      fatal($sformatf("watchdog: no descriptor taken and no verdict for %0d core cycles, %0d outstanding, %0d waiting",
                      stall_limit_cycles, outstanding_count, pending.size()));

    // Verdict watchdog
    if (core_active && verdict_watch)
      foreach (tag_owner[tag])
        if (tag_owner[tag] >= 0 && now - presentations[tag_owner[tag]].accept_ps
                                   > verdict_limit(presentations[tag_owner[tag]].desc) * core_period_ps)
          fatal($sformatf("watchdog: descriptor %0d (tag %0d) has no verdict %0d cycles after it was taken",
                          presentations[tag_owner[tag]].desc, tag, verdict_limit(presentations[tag_owner[tag]].desc)));
  end

  // ---------------------------------------------------------------------------
  // Back-pressure, driven on the falling edge
  // ---------------------------------------------------------------------------
  // With a hold set, ready is low for a random stretch, then high for one cycle.
  always @(negedge core_clk) begin
    if (verdict_hold_max == 0) begin
      verdict_ready = core_started && ($urandom_range(99) < verdict_ready_pct);
    end else if (ready_hold > 0) begin
      verdict_ready = 1'b0;
      ready_hold--;
    end else begin
      verdict_ready = core_started;
      ready_hold    = $urandom_range(1, verdict_hold_max);
    end
  end

endmodule
