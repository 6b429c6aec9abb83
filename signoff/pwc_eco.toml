# ============================================================================
# pwc_eco.toml  Sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/pwc.limits.toml", "signoff/pwc.common.toml"]
name    = "pwc_eco"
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
def   = "build/eco/pwc/7_eco.def"
gds   = "build/eco/pwc/7_eco.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
# The ECO starts from the final layout of release 1.0. The exceptions are the
# gates that drive nothing once the patch is in and the patch's registers,
# which are new sinks of the clk_core tree; make check-frozen-names holds this
# list equal to the ECO's record.
[frozen]
start  = "build/pwc/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          '_081287_', '_081286_', '_081285_', '_081284_',
          'rebuffer2240', '_081281_', '_081280_', '_081279_',
          '_081276_', '_081274_', '_081270_', '_081269_',
          '_081268_', 'rebuffer2666',
          'u_tracker.command_turn_q$_DFFE_PP_', 'u_flush.command_owed_q\[2\]$_DFFE_PP_',
          'u_flush.command_owed_q\[0\]$_DFFE_PP_', 'u_flush.command_owed_q\[1\]$_DFFE_PP_',
]
reason = "The listed gates drive nothing once the patch is in and are removed. The listed registers are the patch's turn and update count, new sinks of the clk_core tree. No other start cell moved or was removed, and the ports, pins, outline and tree stay as released."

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
# Goals of the change
# ----------------------------------------------------------------------------
# Worst flush command time with a probe hit on every probe, against the
# specification's bound (section 8)
[[goal]]
figure = "bench_command_flush_cycles"
max    = 8936

# The patch's size, as the frozen check counts it
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "nets_rerouted"
max    = 400
