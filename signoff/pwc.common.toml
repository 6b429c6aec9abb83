# ============================================================================
# pwc.common.toml  Sign-off settings that every level shares
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The specification's uncertainties hold for both clocks.
[[timing.clock]]
name           = "clk_apb"
modes          = ["func"]
uncertainty_ns = [0.008, 0.030]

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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB3 write data is 32 bits wide, and the widest register (AGE) takes bits 7 to 0"

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_apb_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb_reset.stage1", "u_apb_reset.stage2",
          "u_cdc.u_core_reset_apb.stage1", "u_cdc.u_core_reset_apb.stage2",
          "u_cdc.u_apb_reset_core.stage1", "u_cdc.u_apb_reset_core.stage2"]
reason = "each reset clears its own two-stage synchronizer and the other domain's asynchronously and leaves them synchronously"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_apb_n"]
reason = "the synchronizers' asynchronous clear reaches the unit reset registers and the crossing flops as a synchronous clear; a reset lasts at least three clk_apb cycles, so they settle before its synchronous release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_toggle_apb", "u_cdc.cmd_toggle_apb", "u_cdc.req_toggle_apb",
          "u_cdc.ack_toggle_core", "u_cdc.done_toggle_core"]
reason = "configuration, flush command and counter request toggles to clk_core, acknowledge and done toggles back to clk_apb, each held until answered"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.ctrl_q", "u_apb.age_q"]
reason = "CTRL and AGE change only at an APB write and are loaded in clk_core when the configuration toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snapshot"]
reason = "the counter snapshot is loaded in clk_core before the acknowledge toggle and read into prdata when that toggle arrives"

# ----------------------------------------------------------------------------
# Clock gate checkers
# ----------------------------------------------------------------------------
# The checkers are bound into every clock gate and staging data macro, which
# the design's own bench may not reach into, so they run as a bench of their
# own in the runs that exercise every bank and the metadata cache.
[[extra_bench]]
top      = "pwc_tb"
files    = ["model/pwc_ref_pkg.sv", "tb/pwc_tb.sv", "tb/pwc_gate_monitor.sv"]
inc      = ["tb"]
plusargs = ["+test=smoke +gate_checks", "+test=meta +gate_checks"]
