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

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------
# At 832 ps sign-off read two setup misses on the routed layout, fill_valid
# to u_flush.port_data_q[32] (-3.4 ps) and wb_ready to
# u_tracker.free_onehot_q[34] (-2.7 ps), where the round's own timing read
# +5.4 and +4.8 ps (runs/grade_1g2.rst, section 8). The round read the
# constraints before extracting the wires, so the register pin from which
# the input budgets count was picked on unextracted arrivals, 12 ps earlier
# than the pin that sign-off picks. Read again after extraction, the round
# reads -2.4 and -3.0 ps.
GRADE_ECO_REREAD_FUNC_SDC := 1

# The port_data_q ends carry up to three hold buffers at their D pin (up to
# 103 ps at SS) for the fill_data branch, which kept 35 ps of hold at FF.
# Ends under this setup slack, in ps, lose the buffers that their hold can
# spare.
GRADE_ECO_UNPAD_SLACK := 12

# free_onehot_q[34] misses through 13 SLVT stages from wb_ready, which the
# repair could not shorten, and has 180 ps on its own paths out and 86 ps of
# hold. Register ends that keep less than 5 ps get this buffer ahead of
# their clock pin where both allow it.
GRADE_ECO_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_L

# The scan_en tree, which case analysis holds in both modes, gets no slew in
# the stages' timing; sign-off read 0.367 ns against 0.32 on the nine pins of
# one INVx1 net of it. The round counts and repairs the tree with scan_en
# free.
GRADE_ECO_SCAN_EN_ELECTRICAL := 1
