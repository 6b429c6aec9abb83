# ============================================================================
# drt.tcl  Detailed routing, antennas, fill and the final views
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_guides $::env(IN_GUIDES)

set platform   $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals route on M2 to M7, since M8 and M9 carry only the supply mesh.
# M1 keeps the cells' pins and rails alone. Allowed on M1, the router ran
# short jogs across the A2 stub of AOI21x1 and OAI21x1, which widened the
# metal over the cell's via0 and broke V0.M1.AUX.3.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so the check is run for
# the record and a repair only follows a violation.
set antenna_violations [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -ratio_margin 10
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $report_dir/route_drc.rpt \
        -verbose 1
    check_antennas -report_file $report_dir/route_antenna.rpt
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF go out before extraction, which drops the router's
# patches from the database.
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

puts "route: setup at ss"
report_wns -max
report_tns -max
puts "route: hold"
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/route_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/route_hold_ff.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/route_electrical.rpt
report_design_area
