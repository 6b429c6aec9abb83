# ============================================================================
# pwc_1g2.limits.toml  Sign-off limits of the coalescer's 1.2 GHz speed grade
# ============================================================================

kind = "block"
kit  = "asap7"

# Ceiling of twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Active macro power at 1.2 GHz: the specification's figures at 1.0 GHz
# (4, 2 and 3 mW) scaled with the clock
[power]
macro_mw = { fakeram_256x64 = 4.8, fakeregfile_64x64 = 2.4, fakeram7_256x34 = 3.6 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# 1.2 GHz: 833.3 ps at most
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8333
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

# The slice's port delays are those of the 1.0 GHz block, in ps.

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
# Outline of the released block
# ----------------------------------------------------------------------------
# The grade drops into the same slice floorplan: die 144.281 um wide by
# 230.850 um tall (33,307.3 um2), 1.6:1 with the long edge west.

[[goal]]
figure = "die_area_um2"
min    = 33300
max    = 33310
