// ============================================================================
// withdrawn_shape.v  Netlist that still instantiates the withdrawn memory
// ============================================================================

module withdrawn_shape (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wd,
  output wire [127:0] rd
);
  fakeram_256x128 u_staging_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .rd_out(rd)
  );
endmodule
