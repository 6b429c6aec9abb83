# ============================================================================
# loose_constraints.sdc  Clocks without port delays, one path to nowhere
# ============================================================================

create_clock -name clk_core -period 1000  [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]
set_clock_groups -asynchronous -group clk_core -group clk_apb

set_false_path -from [get_ports wr_strobe]
