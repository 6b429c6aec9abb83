// ============================================================================
// pwc_sram_64x64m.sv  Wrapper of the 64x64 masked register file macro
// ============================================================================

module pwc_sram_64x64m (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
