// ============================================================================
// fakeregfile_64x64.v  Behavioural model of the 64x64 masked register file
// ============================================================================

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer    row;
  integer    bit_index;

  // Contents unknown at power-up
  initial begin
    for (row = 0; row < 64; row = row + 1)
      mem[row] = {64{1'bx}};
    rdata_out = {64{1'bx}};
  end

  // Read port, old data when written at the same edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index] === 1'b1)
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        else if (wmask_in[bit_index] !== 1'b0)
          mem[waddr_in][bit_index] <= 1'bx;
      end
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 64; row = row + 1)
        mem[row] <= {64{1'bx}};
    end
  end

endmodule
