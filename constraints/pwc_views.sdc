# ============================================================================
# pwc_views.sdc  Functional constraints for the block's timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Functional mode without input drive
# ----------------------------------------------------------------------------
# The views leave the inputs' driving cell out, since write_timing_model
# counts it into every arc and the top drives the ports with its own cells.
# set_driving_cell is silenced while the functional file is read, so that
# those constraints stay in one place.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] pwc_func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
