# ============================================================================
# pwc.toml  Sign-off configuration of the coalescer
# ============================================================================

include = ["signoff/pwc.limits.toml", "signoff/pwc.common.toml"]
design  = "design.json"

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
