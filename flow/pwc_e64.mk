# ============================================================================
# pwc_e64.mk  Layout settings of the 64-entry derivative
# ============================================================================
# Each setting's default in the stage scripts is the released behaviour.

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Synthesis maps to LVT and RVT, as pwc's. The layout adds SLVT, which the
# fast spare groups hold and timing repair may use on the longer tracker
# paths, within the 32% limit.
E64_SYNTH_CELL_VTS := LVT RVT
E64_CELL_VTS       := LVT RVT SLVT

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Set by the first synthesis at 64 entries (66,155 cells, 13,791 of them
# registers), which the floorplan stage measured at 9,259.3 um2 of cells and
# 10,113.3 um2 of memories. At 53% they need 36,552.1 um2, and
# flow/outline.py, by the specification's rule, gives a core of 2,786 sites
# by 900 rows and a die of 154.575 x 247.320 um (38,229.5 um2).
E64_CORE_WIDTH  := 150.444
E64_CORE_HEIGHT := 243.000

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------
# The paths within 50 ps of the clock after routing are not the placed ones.
# Read on the placement without spares (ideal clocks, worst +35.5 ps), the
# cells of the routed paths under 50 ps had placed slacks of 90 to 256 ps
# (run e64_1_4, sign-off extraction) and 49 to 286 ps (trial e64_r8, the
# flow's extraction). Groups made fast only near the placed paths under
# 50 ps (26 of 63) left 15 of the 29 cells of e64_1_4's path beyond reach,
# and adding the groups near that path (trial e64_r8) left 254 of 375 cells
# of the next build's paths beyond reach. A bound of 300 ps covers both
# builds' routed paths; on this placement it makes every group fast (all 63
# from 125 ps up), which puts a fast group within 25 um of every row.
E64_SPARE_PLAN_SLACK := 300

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------
# The scan_en tree, which case analysis holds in both modes, gets no slew in
# the stages' timing. The first sign-off run of the level read 0.385 ns
# against 0.32 on the nine pins of one net of it, as the grade's did, so the
# round counts and repairs the tree with scan_en free.
E64_ECO_SCAN_EN_ELECTRICAL := 1
