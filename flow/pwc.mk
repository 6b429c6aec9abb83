# ============================================================================
# pwc.mk  Layout settings of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Synthesis maps to LVT and RVT. The layout adds SLVT, which the fast spare
# groups hold and timing repair may use, within the 32% limit.
PWC_SYNTH_CELL_VTS := LVT RVT
PWC_CELL_VTS       := LVT RVT SLVT

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------
# The groups near placed paths under 300 ps of setup slack hold the fast
# cells. The paths within 50 ps of the clock after routing are not the
# placed ones: on the derivative their cells had up to 286 ps of placed
# slack, so a bound of 50 ps left some of them beyond reach of a fast group.
PWC_SPARE_PLAN_SLACK := 300

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------
# The scan_en tree, which case analysis holds in both modes, gets no slew in
# the stages' timing, so the round counts and repairs it with scan_en free.
PWC_ECO_SCAN_EN_ELECTRICAL := 1
