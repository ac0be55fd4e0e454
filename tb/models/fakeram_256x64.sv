// -----------------------------------------------------------------------------
// fakeram_256x64.sv : simulation model of the 256x64 table macro
// -----------------------------------------------------------------------------
module fakeram_256x64 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Read data is valid only in the cycle after an access and is unknown
  // otherwise. A read of the row being written returns the old data.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
