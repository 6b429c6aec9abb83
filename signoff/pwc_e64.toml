# ============================================================================
# pwc_e64.toml  Sign-off configuration of the 64-entry derivative
# ============================================================================

include = ["signoff/pwc_e64.limits.toml", "signoff/pwc.common.toml"]
name    = "pwc_e64"
design  = "build/e64/src/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwc_shift.sdc"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The derivative's own flow writes build/pwc_e64, from synthesis on.
[vars]
layout = "build/pwc_e64"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/7_eco.def"
gds   = "$layout/7_eco.gds"

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------
# The cases of the release 1.1 review run as a bench of their own, since the
# design's bench has the twelve runs that the design check allows.
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/e64/src/model/pwc_ref_pkg.sv", "build/e64/src/tb/pwc_tb.sv"]
inc      = ["build/e64/src/tb"]
plusargs = ["+test=review +seed=1"]

# The sustained rates of the streams that the throughput mend restores, and
# the fill port's spacing, as a bench of their own for the same reason
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/e64/src/model/pwc_ref_pkg.sv", "build/e64/src/tb/pwc_tb.sv"]
inc      = ["build/e64/src/tb"]
plusargs = ["+test=rates +seed=1"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Worst flush command time with a probe hit on every probe and PROBE_FIRST at
# 0, against the specification's bound for 64 entries (N = 72)
[[goal]]
figure = "bench_command_flush_cycles"
max    = 11604
