// ============================================================================
// pwc_tb.f  Files of the top-level testbench
// ============================================================================
+incdir+tb
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/macros/fakeram_256x64.v
model/macros/fakeram7_256x34.v
model/macros/fakeregfile_64x64.v
-f rtl/pwc.f
model/pwc_ref_pkg.sv
tb/pwc_tb.sv
