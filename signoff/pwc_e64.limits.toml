# ============================================================================
# pwc_e64.limits.toml  Sign-off limits of the coalescer's 64-entry derivative
# ============================================================================

kind = "block"
kit  = "asap7"

# Planned synthesized size at 64 entries; sign-off allows half as much again
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Active macro power at 1.0 GHz
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 2.0, fakeram7_256x34 = 3.0 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name      = "clk_apb"
modes     = ["func"]
period_ns = 10.0

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Write intake, fill, fill request and writeback
[[timing.port]]
name      = ["wr_*", "fill_*", "wb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.45]

# Probe and probe response
[[timing.port]]
name      = ["probe_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Tester timing in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Slice pipeline drive and load, every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Goals from the sustained workload run
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_interleaved_beats_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_same_bank_beats_per_kcycle"
min    = 500

[[goal]]
figure = "bench_probe_latency_cycles"
max    = 4

[[goal]]
figure = "bench_flush_latency_cycles"
max    = 48

# ----------------------------------------------------------------------------
# Outline, fixed by this level's first synthesis
# ----------------------------------------------------------------------------
# Die 154.575 um wide by 247.320 um tall (38,229.5 um2), 1.6:1 with the long
# edge west, from the 53% starting utilization of the first synthesis.

[[goal]]
figure = "die_area_um2"
min    = 38225
max    = 38235
