# ============================================================================
# pwc_spare.toml  Sign-off configuration of release 1.3
# ============================================================================

include = ["signoff/pwc.limits.toml", "signoff/pwc.common.toml"]
name    = "pwc_spare"
design  = "build/eco/src/design.json"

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
synth = "build/eco/pwc/1_synth.v"
def   = "build/spare/pwc/8_spare.def"
gds   = "build/spare/pwc/8_spare.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.1 layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/pwc/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          '_086050_', '_086052_', '_086053_', '_086054_', '_086055_',
          '_086056_', '_086057_', '_086058_', '_086059_',
          'spare_g*_flop_*',
]
reason = "The listed tie cell and its eight buffers drove nothing since the scan chains took the scan outputs, and are removed. The spare flops have a clock pin, which the clock tree's item counts as an added sink, though it is tied low. Spare groups take the place of fill. No other start cell moved or was removed, and the ports, pins, outline and tree stay as released."

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------
# The cases of the release 1.1 review run as a bench of their own, since the
# design's bench has the twelve runs that the design check allows.
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/eco/src/model/pwc_ref_pkg.sv", "build/eco/src/tb/pwc_tb.sv"]
inc      = ["build/eco/src/tb"]
plusargs = ["+test=review +seed=1"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Worst flush command time with a probe hit on every probe, against the
# specification's bound (section 8)
[[goal]]
figure = "bench_command_flush_cycles"
max    = 8936
