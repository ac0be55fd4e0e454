// -----------------------------------------------------------------------------
// end_ready_check.v : decoder with and without the end record's ready
// -----------------------------------------------------------------------------
module end_ready_check (
  input wire clk,
  input wire reset,
  input wire cancel,
  input wire start,
  input wire mismatch,
  input wire lengths_ready,
  input wire literal_ready,
  input wire distance_ready,
  input wire end_ready,
  input wire fault_ready
);

  wire [4:0] state_original;
  wire [4:0] state_mutant;
  wire [2:0] head_original;
  wire [2:0] head_mutant;
  wire [3:0] count_original;
  wire [3:0] count_mutant;
  wire [2:0] tail;
  wire [23:0] order;
  wire       at_end_original;
  wire       at_end_mutant;
  wire       at_done_original;
  wire       at_done_mutant;
  wire       at_end_align;
  wire       resolve_idle;
  wire       lengths_stage;
  wire       end_pending;
  wire       end_valid;

  end_ready_pair u_pair (
    .clk                                (clk),
    .reset                              (reset),
    .cancel                             (cancel),
    .start                              (start),
    .mismatch                           (mismatch),
    .decoded_lengths_ready              (lengths_ready),
    .decoded_literal_ready              (literal_ready),
    .decoded_distance_ready             (distance_ready),
    .decoded_end_ready_gold             (end_ready),
    .decoded_fault_ready                (fault_ready),
    .decoded_end_valid_gold             (end_valid),
    .state_gold                         (state_original),
    .state_gate                         (state_mutant),
    .event_head_gold                    (head_original),
    .event_head_gate                    (head_mutant),
    .event_count_gold                   (count_original),
    .event_count_gate                   (count_mutant),
    .\u_end_ready_state.at_end_gold        (at_end_original),
    .\u_end_ready_state.at_end_gate        (at_end_mutant),
    .\u_end_ready_state.at_done_gold       (at_done_original),
    .\u_end_ready_state.at_done_gate       (at_done_mutant),
    .\u_end_ready_state.at_end_align_gold  (at_end_align),
    .\u_end_ready_state.resolve_idle_gold  (resolve_idle),
    .event_tail_gold                       (tail),
    .event_order_gold                      (order),
    .lengths_stage_gold                    (lengths_stage),
    .end_pending_gold                      (end_pending)
  );

  // An end event (kind 3) among the queued events of the original
  reg       queued_end;
  reg [2:0] slot;
  integer   position;

  always @* begin
    queued_end = 1'b0;
    for (position = 0; position < 8; position = position + 1) begin
      slot = head_original + position;
      if (position < count_original && order[3 * slot +: 3] == 3'd3) begin
        queued_end = 1'b1;
      end
    end
  end

  // The copies part when the original takes the end event, and a reset or
  // a cancel of the decoder joins them again.
  reg diverged = 1'b0;

  always @(posedge clk) begin
    diverged <= !(reset || cancel) && (diverged || (end_valid && end_ready));
  end

  always @* begin
    // From the end event taken to the next cancel the comparator asserts no
    // ready and the lane starts no decode, which lane_end_taken.sby proves.
    if (diverged) begin
      assume (!lengths_ready && !literal_ready && !distance_ready && !end_ready && !fault_ready && !start);
    end

    // Strengthening invariants
    if (at_end_original || at_end_align) begin
      assert (resolve_idle && !lengths_stage);
    end
    if (end_pending) begin
      assert ((at_end_original || at_done_original) && resolve_idle && !lengths_stage);
    end
    assert (tail == head_original + count_original[2:0]);
    if (!end_pending) begin
      assert (!queued_end);
    end

    // The copies agree, apart from the end event and the state that it leaves
    if (!diverged) begin
      assert (state_original == state_mutant && head_original == head_mutant && count_original == count_mutant);
    end else begin
      assert (at_done_original && (at_end_mutant || at_done_mutant));
      assert (head_mutant + 3'd1 == head_original && count_mutant == count_original + 4'd1);
      assert (end_pending && resolve_idle && !lengths_stage);
    end
  end

endmodule
