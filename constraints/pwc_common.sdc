# ============================================================================
# pwc_common.sdc  Electrical setting and exceptions shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Slice pipeline drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_256x34}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_256x34}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and leave through a two-flop synchronizer,
# so they carry no input delay. The bound of one core cycle keeps the
# assertion at the synchronizers and at the gated handshake outputs inside a
# cycle of the fastest clock.
set_max_delay $core_cycle -from [get_ports {rst_core_n rst_apb_n}]

# Assertion is asynchronous and release is synchronized, so no hold applies.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# ----------------------------------------------------------------------------
# clk_core and clk_apb crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a held word qualified by a
# synchronized toggle, or a synchronizer alone, so the word must settle within
# one core cycle, ahead of the toggle's second synchronizer stage.
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
