// -----------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronous release
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1_n;
  logic stage2_n;

  // No ASAP7 scan flop has an asynchronous reset, so the two stages are plain
  // flops with an asynchronous clear and stay out of the scan chains.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset_out = ~stage2_n;

endmodule
