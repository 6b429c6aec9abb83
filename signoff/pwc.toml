# ============================================================================
# pwc.toml  Sign-off configuration of the coalescer
# ============================================================================

include = "signoff/pwc.limits.toml"
design  = "design.json"

[files]
synth = "build/pwc/1_synth.v"
def   = "build/pwc/6_final.def"
gds   = "build/pwc/6_final.gds"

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
# Memories, with models written from their pins
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
