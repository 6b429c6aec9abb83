# ============================================================================
# pwc_shift.sdc  Scan shift mode constraints of the coalescer
# ============================================================================

set constraint_dir [file dirname [info script]]

# The common bounds count in functional core cycles.
set core_cycle 1000
if {[info exists ::pwc_core_cycle]} {
    set core_cycle $::pwc_core_cycle
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Shift holds the chains in shift and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraint_dir pwc_common.sdc]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb  [at_mean_arrival clk_apb]

# Chain 7 holds the clk_apb registers, with the APB ports.
set apb_inputs  [get_ports -filter "direction == input"  {apb_* scan_in[7]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[7]}]
set core_inputs  [get_ports -filter "direction == input" {wr_* fill_* wb_* probe_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {wr_* fill_* wb_* probe_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set_input_delay  {*}$apb -max 3000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Resets from the tester
# ----------------------------------------------------------------------------
# scan_mode bypasses the reset synchronizers, so the tester drives both
# resets as it drives scan_in, and u_cdc.core_running_q takes rst_core_n
# through the bypass with no clocked path besides. The resets get the
# tester's input time on both clocks, and hold stays cut by the common file.
set resets [get_ports {rst_core_n rst_apb_n}]
set_input_delay {*}$core -max 3000 $resets
set_input_delay {*}$core -min 0    $resets
set_input_delay {*}$apb  -max 3000 -add_delay $resets
set_input_delay {*}$apb  -min 0    -add_delay $resets

# The common one core cycle bound now counts after the tester's input time.
set_max_delay [expr {3000 + $core_cycle}] -from $resets

# The reset gates each handshake output as it asserts. Its bound is the
# common one core cycle between the tester's input and output times.
set_max_delay [expr {6000 + $core_cycle}] -from $resets -to [concat $core_outputs $apb_outputs]
