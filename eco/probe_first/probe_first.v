// ============================================================================
// probe_first.v  Gate-level change of CTRL.PROBE_FIRST
// ============================================================================

// The cones of rtl.patch on release 1.3's netlist. Each input is a net of
// that netlist, named in probe_first.bind, and each output moves the sink
// pins listed there. The registers are spare SDFHx1 cells (QN only) and the
// BUFx4 repeaters stay as written through mapping.
module probe_first (
  input  apb_leaf,
  input  core_leaf,

  // APB copy: ctrl_q[3], loaded like ctrl_q[2]
  input  apb_reset_n,
  input  ctrl_update,
  input  pwdata_3,

  // Read multiplexer, bit 3
  input  prdata_3_next,
  input  read_decide,
  input  read_ctrl,
  input  read_not_write,
  output prdata_3_d,

  // Core copy: cfg_probe_first, loaded like cfg_age_en
  input  cfg_update,
  input  cfg_reset_n,

  // Turn clear beside the tracker's reset
  input  tracker_reset_n,
  output turn_reset_n
);

  wire ctrl_3_n;
  wire ctrl_3_d;
  wire probe_first_n;
  wire probe_first_d;
  wire repeat_1;
  wire repeat_2;
  wire repeat_3;

  // APB copy, cleared through D while the APB side's reset register is set
  assign ctrl_3_d = (ctrl_update & pwdata_3 & apb_reset_n) | (~ctrl_3_n & ~ctrl_update);
  SDFHx1_ASAP7_75t_R u_ctrl_3 (.CLK(apb_leaf), .D(ctrl_3_d), .SE(), .SI(), .QN(ctrl_3_n));

  // CTRL reads return bit 3
  assign prdata_3_d = prdata_3_next | (read_decide & read_ctrl & read_not_write & ~ctrl_3_n);

  // Core copy, cleared through D with the other configuration copies
  assign probe_first_d = (cfg_update & cfg_reset_n & ~ctrl_3_n) | (~probe_first_n & ~cfg_update);
  SDFHx1_ASAP7_75t_R u_probe_first (.CLK(core_leaf), .D(probe_first_d), .SE(), .SI(), .QN(probe_first_n));

  // About 170 um to the tracker's turn register
  BUFx4_ASAP7_75t_R u_repeat_1 (.A(probe_first_n), .Y(repeat_1));
  BUFx4_ASAP7_75t_R u_repeat_2 (.A(repeat_1), .Y(repeat_2));
  BUFx4_ASAP7_75t_R u_repeat_3 (.A(repeat_2), .Y(repeat_3));

  // The turn's clear: reset_q or PROBE_FIRST
  assign turn_reset_n = tracker_reset_n & repeat_3;

endmodule
