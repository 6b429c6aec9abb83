# ============================================================================
# place.tcl  Timing-driven placement and repair of pwc
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] port_buffers.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets its own buffer next to the pin, between the slice's
# wire and the port registers. Timing repair once took three of them into
# the logic behind, so they are held dont_touch from here to the end.
buffer_ports -inputs -outputs
hold_port_buffers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A density of 0.6 leaves a third of each bin for the clock tree, hold
# buffers and timing repair.
global_placement -timing_driven -density 0.60

# Port registers go into the band before the chains are stitched, so that
# the chains follow them there.
source [file join [file dirname [info script]] port_registers.tcl]
report_port_registers "global placement"
set port_registers [place_port_registers]

source [file join [file dirname [info script]] scan_stitch.tcl]

# The chains reach the scan ports only now, and buffer_ports passes by
# inputs under case analysis, so each scan port gets its buffer here. A
# chain's last flop also drives logic, so the output's buffer drives the
# port alone.
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name scan_in_buffer -net_name scan_in_net
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports "scan_out\[$chain\]"] \
        -buffer_name scan_out_buffer -net_name scan_out_net
}
hold_port_buffers
hold_scan_out_buffers

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup only: hold waits for the clock tree, which moves every clock arrival.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_port_buffers place
release_port_registers $port_registers
report_port_registers place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

puts "place: setup at ss"
report_wns -max
report_tns -max
puts "place: hold at ff, ideal clocks"
report_worst_slack -min

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/place_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/place_hold_ff.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/place_electrical.rpt
report_design_area

# Cells of the function, without taps, fill and decap
set counted 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr counted
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr flavours $flavour
}
puts "place: $counted standard cells without taps, fill and decap"
dict for {flavour count} $flavours {
    puts [format "place: flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
