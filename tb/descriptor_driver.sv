// -----------------------------------------------------------------------------
// descriptor_driver.sv : presents the case's descriptors in order
// -----------------------------------------------------------------------------
module descriptor_driver
  import brotli_verifier_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  timeunit 1ns;
  timeprecision 1ps;

  int shown;
  int gap;
  bit was_in_reset;
  bit first_after_reset;
  int release_edges;
  bit watch_release;

  // A probe is presented in every cycle, also during a core reset, until it
  // is withdrawn. It is counted when taken but is no presentation.
  bit          probe_active;
  logic [63:0] probe_word;
  int          probe_taken;

  initial begin
    probe_active      = 0;
    probe_word        = '0;
    probe_taken       = 0;
    desc_valid        = 1'b0;
    desc_data         = '0;
    shown             = -1;
    gap               = 0;
    was_in_reset      = 1;
    first_after_reset = 0;
    watch_release     = 0;
  end

  // ---------------------------------------------------------------------------
  // Handshake, sampled on the rising edge
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    logic [3:0] possible;
    logic [3:0] certain;

    if (watch_release)
      release_edges++;

    if (probe_active && desc_valid && desc_ready)
      probe_taken++;

    if (shown >= 0 && desc_valid && desc_ready) begin
      note_accept(shown);
      shown = -1;
      gap   = $urandom_range(descriptor_gap_max);
      watch_release = 0;
    end

    // Taken within four cycles of the first cycle after the reset ends.
    if (watch_release && release_edges >= RELEASE_TAKE_CYCLES) begin
      enables_at(now_ps(), possible, certain);
      if (certain != 0)
        fail($sformatf("descriptor presented in the first cycle after the core reset not taken within %0d cycles",
                       RELEASE_TAKE_CYCLES));
      watch_release = 0;
    end

    if (!core_rst_n) begin
      was_in_reset = 1;
    end else if (was_in_reset) begin
      was_in_reset      = 0;
      first_after_reset = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Presentation, driven on the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge core_clk) begin
    int id;
    int tag;

    if (!core_rst_n || probe_active) begin
      // The sender is reset with the block, so an untaken descriptor is withdrawn.
      if (shown >= 0)
        pending.push_front(shown);
      shown         = -1;
      desc_valid    = probe_active;
      desc_data     = probe_active ? probe_word : desc_data;
      watch_release = 0;
    end else if (shown < 0) begin
      desc_valid = 1'b0;
      if (gap > 0 && !first_after_reset)
        gap--;
      else if (driver_enabled && core_active && pending.size() > 0) begin
        id  = pending[0];
        tag = desc_word[presentations[id].desc][63:58];
        if (tag_owner[tag] < 0) begin
          void'(pending.pop_front());
          shown      = id;
          desc_valid = 1'b1;
          desc_data  = desc_word[presentations[id].desc];
          if (first_after_reset) begin
            watch_release = 1;
            release_edges = 0;
          end
        end
      end
      first_after_reset = 0;
    end
  end

endmodule
