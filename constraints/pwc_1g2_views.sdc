# ============================================================================
# pwc_1g2_views.sdc  Timing view constraints of the 1.2 GHz grade
# ============================================================================

# The grade runs clk_core at 832 ps (1.202 GHz), the nearest period at or
# below the specification's 833.3 ps that the bench represents in 1 ps
# steps. Every bound counted in core cycles follows it; the rest is the
# released block's constraints.
set ::pwc_core_cycle 832
source [file join [file dirname [info script]] pwc_views.sdc]
