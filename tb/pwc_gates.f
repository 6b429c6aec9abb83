// ============================================================================
// pwc_gates.f  Testbench files with the clock gate checkers bound in
// ============================================================================
-f tb/pwc_tb.f
tb/pwc_gate_monitor.sv
