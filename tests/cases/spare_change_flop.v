// ============================================================================
// spare_change_flop.v  A register taken from the spares
// ============================================================================

// One scan flop between a port-band net and one of its sinks. The change is
// not function-neutral: it serves the chain check, which must find the used
// spare flop on a chain of its clock and the other spare flops tied.
module spare_change_flop (
  input  clk,
  input  port_band_in,
  output port_band_out
);

  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk), .D(port_band_in), .SE(), .SI(), .QN(port_band_out));

endmodule
