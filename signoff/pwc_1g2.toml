# ============================================================================
# pwc_1g2.toml  Sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = ["signoff/pwc_1g2.limits.toml", "signoff/pwc.common.toml"]
name    = "pwc_1g2"
design  = "build/eco/src/design_1g2.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The grade's own flow writes build/pwc_1g2. The start timing of the grade
# sets layout to release 1.1's folder (make grade-start).
[vars]
layout = "build/pwc_1g2"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/7_eco.def"
gds   = "$layout/7_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pwc_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwc_1g2_shift.sdc"]

# ----------------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------------
# The grade takes release 1.1's place in the slice floorplan.
[frozen]
start  = "build/eco/pwc/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The grade drops into the slice floorplan of release 1.1, so its ports, pin shapes, pin order and outline stay as released. Placement and the clock tree are the grade's own."

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "pwc_tb"
files    = ["build/eco/src/model/pwc_ref_pkg.sv", "build/eco/src/tb/pwc_tb.sv"]
inc      = ["build/eco/src/tb"]
plusargs = ["+test=review +seed=1"]

# ----------------------------------------------------------------------------
# Goals of release 1.1
# ----------------------------------------------------------------------------
# Worst flush command time with a probe hit on every probe, against the
# specification's bound (section 8)
[[goal]]
figure = "bench_command_flush_cycles"
max    = 8936
