# ============================================================================
# pwc_func.sdc  Functional mode constraints of the coalescer
# ============================================================================

set constraint_dir [file dirname [info script]]

# The speed grade's constraints set pwc_core_cycle before reading this file.
set core_cycle 1000
if {[info exists ::pwc_core_cycle]} {
    set core_cycle $::pwc_core_cycle
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period $core_cycle [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Scan is off in functional mode: the enables and the chain inputs are held
# low, which also selects the reset synchronizers' outputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $constraint_dir pwc_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb  [at_mean_arrival clk_apb]

# Write intake, fill, fill request and writeback
set slice_inputs  [get_ports -filter "direction == input"  {wr_* fill_* wb_*}]
set slice_outputs [get_ports -filter "direction == output" {wr_* fill_* wb_*}]
set_input_delay  {*}$core -max 400 $slice_inputs
set_input_delay  {*}$core -min 0   $slice_inputs
set_output_delay {*}$core -max 450 $slice_outputs
set_output_delay {*}$core -min 0   $slice_outputs

# Probe and probe response
set probe_inputs  [get_ports -filter "direction == input"  {probe_*}]
set probe_outputs [get_ports -filter "direction == output" {probe_*}]
set_input_delay  {*}$core -max 500 $probe_inputs
set_input_delay  {*}$core -min 0   $probe_inputs
set_output_delay {*}$core -max 500 $probe_outputs
set_output_delay {*}$core -min 0   $probe_outputs

# APB3 registers
set apb_inputs  [get_ports -filter "direction == input"  {apb_*}]
set apb_outputs [get_ports -filter "direction == output" {apb_*}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Reset to the handshake outputs
# ----------------------------------------------------------------------------
# Each handshake output is gated by its domain's reset as it asserts, a path
# from the reset pin straight to the port. Its bound is the common one core
# cycle, counted after the output's own budget.
set resets [get_ports {rst_core_n rst_apb_n}]
set_max_delay [expr {450 + $core_cycle}] -from $resets -to $slice_outputs
set_max_delay [expr {500 + $core_cycle}] -from $resets -to $probe_outputs
set_max_delay [expr {5000 + $core_cycle}] -from $resets -to $apb_outputs

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# Chain 7 holds the clk_apb registers, the others clk_core registers. The
# delays only place the ports on their clocks.
set_output_delay {*}$core 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb  0 [get_ports {scan_out[7]}]

# In functional mode scan_out only shows the last register of each chain, and
# the slice ignores it, so its paths are not timed.
set_false_path -to [get_ports {scan_out[*]}]
