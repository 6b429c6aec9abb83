# ============================================================================
# pwc_1g2_func.sdc  Functional mode constraints of the 1.2 GHz grade
# ============================================================================

# The grade runs clk_core at 833.3 ps, and every bound counted in core
# cycles follows it. The rest is the released block's constraints.
set ::pwc_core_cycle 833.3
source [file join [file dirname [info script]] pwc_func.sdc]
