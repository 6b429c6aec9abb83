# ============================================================================
# pwc_1g2.mk  Layout settings of the 1.2 GHz grade
# ============================================================================
# Each setting's default in the stage scripts is the released behaviour.

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# SLVT joins the flavours from synthesis on. Registers and clock buffers
# stay LVT, the first flavour.
GRADE_CELL_VTS := LVT RVT SLVT

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Memory clock lead set by hold at FF, where the memories' 50 ps hold binds.
# At SS the lead then costs the staging read about 60 ps, not 125 as in
# release 1.1, and gives the write paths into the memories that time back.
GRADE_MEMORY_LEAD_SS := 60
GRADE_MEMORY_LEAD_FF := 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M6 and M8 at half the released pitch for the 20% added current. M9, the
# supply pins, stays as released.
GRADE_PDN_M6_PITCH := 5.4
GRADE_PDN_M8_PITCH := 10.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The scan outputs' buffers from the tie net go with the tie once the chains
# take the ports.
GRADE_REMOVE_PORT_BUFFERS := 1
