// ============================================================================
// pwc_gate_monitor.sv  Clock gate checkers bound into cells and macros
// ============================================================================

// The checkers bind to the kit's ICG cell and to the staging macro, whose
// instance names are the same in the RTL, in the flattened RTL and in both
// netlists. The bench sets the idle flags from its ports and model.

// ============================================================================
// Unit and bank gates
// ============================================================================

// The bench sets idle for the coming edge in the middle of the clock cycle
module pwc_gate_cell_monitor (
  input wire GCLK
);

  import pwc_gate_pkg::*;

  int    gate = -1;
  string name;

  initial begin
    name = $sformatf("%m");
    gate = gate_of(name);
    if (gate >= 0)
      gate_attached[gate]++;
  end

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      gate_edges[gate]++;
      if (armed && idle[gate])
        report($sformatf("gated clock of %s has an edge while its unit is idle", gate_path(gate)));
    end
  end

endmodule

// ============================================================================
// Staging data macros
// ============================================================================

// A bank is idle on an edge where it takes no access, and every access of
// a bank enables both of its data macros.
module pwc_gate_macro_monitor (
  input wire clk,
  input wire ce_in
);

  import pwc_gate_pkg::*;

  int    bank = -1;
  string name;

  initial begin
    name = $sformatf("%m");
    bank = bank_of(name);
    if (bank >= 0)
      macro_attached[bank]++;
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      macro_edges[bank]++;
      if (armed && ce_in !== 1'b1)
        report($sformatf("bank %0d clock has an edge with ce_in %b at %s", bank, ce_in, plain(name)));
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind ICGx1_ASAP7_75t_R pwc_gate_cell_monitor u_gate_monitor (
  .GCLK (GCLK)
);

bind fakeram_256x64 pwc_gate_macro_monitor u_gate_monitor (
  .clk   (clk),
  .ce_in (ce_in)
);
