# ============================================================================
# pwc.toml  Sign-off configuration of the coalescer
# ============================================================================

include = ["signoff/pwc.limits.toml", "signoff/pwc.common.toml"]
design  = "build/src/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwc_shift.sdc"]

# The ECO round writes the layout that is signed off.
[files]
synth = "build/pwc/1_synth.v"
def   = "build/pwc/7_eco.def"
gds   = "build/pwc/7_eco.gds"

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------
# The cases of the release 1.1 review run as a bench of their own, since the
# design's bench has the twelve runs that the design check allows.
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/src/model/pwc_ref_pkg.sv", "build/src/tb/pwc_tb.sv"]
inc      = ["build/src/tb"]
plusargs = ["+test=review +seed=1"]

# The sustained rates of the streams that the throughput mend restores, and
# the fill port's spacing, as a bench of their own for the same reason
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/src/model/pwc_ref_pkg.sv", "build/src/tb/pwc_tb.sv"]
inc      = ["build/src/tb"]
plusargs = ["+test=rates +seed=1"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Worst flush command time with a probe hit on every probe and PROBE_FIRST at
# 0, against the specification's bound (section 8)
[[goal]]
figure = "bench_command_flush_cycles"
max    = 8936
