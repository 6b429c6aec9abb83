// ============================================================================
// fakeram_256x64.v  Behavioural model of the 256x64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    row;

  // Contents unknown at power-up
  initial begin
    for (row = 0; row < 256; row = row + 1)
      mem[row] = {64{1'bx}};
    rd_out = {64{1'bx}};
  end

  // A write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {64{1'bx}};
      end
    end
  end

endmodule
