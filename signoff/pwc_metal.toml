# ============================================================================
# pwc_metal.toml  Sign-off configuration of release 1.3.1
# ============================================================================

include = ["signoff/pwc.limits.toml", "signoff/pwc.common.toml"]
name    = "pwc_metal"
design  = "build/metal/src/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwc_shift.sdc"]

[files]
synth = "build/metal/pwc/1_synth.v"
def   = "build/metal/pwc/9_metal.def"
gds   = "build/metal/pwc/9_metal.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.3 layout
# ----------------------------------------------------------------------------
# A metal-only change: the same cells in the same places, fill included, and
# the supply layers above the signal routing (M7) as they were. The two used
# spare flops are the clock tree's new sinks.
[frozen]
start  = "build/spare/pwc/8_spare.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = ["spare_g51_flop_a", "spare_g46_flop_a"]
reason = "The two spare flops hold CTRL.PROBE_FIRST's APB and core copies, and their clock pins moved from the tie net to the leaves of the registers they sit with, so the tree has two more sinks. No cell was added, moved, resized or removed."

# ----------------------------------------------------------------------------
# Crossing of the new pair
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["spare_g51_flop_a"]
reason = "CTRL.PROBE_FIRST's APB copy changes only at an APB write and is loaded in clk_core with CTRL and AGE when the configuration toggle arrives"

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------
# The cases of the release 1.1 review run as a bench of their own, since the
# design's bench has the twelve runs that the design check allows.
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/metal/src/model/pwc_ref_pkg.sv", "build/metal/src/tb/pwc_tb.sv"]
inc      = ["build/metal/src/tb"]
plusargs = ["+test=review +seed=1"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Worst flush command time with a probe hit on every probe and PROBE_FIRST at
# 0, against the specification's bound (section 8)
[[goal]]
figure = "bench_command_flush_cycles"
max    = 8936
