# ============================================================================
# modes.tcl  Functional and shift modes for timing behind the tree
# ============================================================================

# The functional constraints time the corners of libraries.tcl. Shift gets
# scenes of its own at both corners, so that hold repair also sees the scan
# paths, which functional mode holds still by case analysis.
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
}

# Commands and reports that name no scene take functional mode.
set_mode func
