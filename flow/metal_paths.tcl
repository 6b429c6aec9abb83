# ============================================================================
# metal_paths.tcl  Slack of the paths through a metal-only change
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
set used {}
set table [open $::env(USED_LIST) r]
gets $table header
while {[gets $table line] >= 0} {
    if {$line ne ""} {
        lappend used [lindex [split $line "\t"] 0]
    }
}
close $table
if {[llength $used] == 0} {
    error "metal_paths: $::env(USED_LIST) lists no used spare"
}

# ----------------------------------------------------------------------------
# Worst setup and hold through each output
# ----------------------------------------------------------------------------
proc worst {kind pin scene} {
    set paths [find_timing_paths -path_delay $kind -through [get_pins $pin] -scenes $scene]
    if {[llength $paths] == 0} {
        return untimed
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(OUT_TABLE) w]
puts $out "cell\tpin\tsetup_ss_func\thold_ff_func\tsetup_ss_shift\thold_ff_shift\thold_ss_func\tsetup_ff_func"
foreach cell $used {
    set pin ""
    foreach name {Y QN} {
        if {[llength [get_pins -quiet $cell/$name]] == 1} {
            set pin $cell/$name
        }
    }
    if {$pin eq ""} {
        error "metal_paths: $cell has no output pin Y or QN"
    }
    set row [list $cell $pin [worst max $pin ss] [worst min $pin ff] [worst max $pin shift_ss] [worst min $pin shift_ff] \
        [worst min $pin ss] [worst max $pin ff]]
    puts $out [join $row "\t"]
    puts "metal_paths: [join $row { }]"
}
close $out

# ----------------------------------------------------------------------------
# Buffered net
# ----------------------------------------------------------------------------
report_checks -path_delay max -through [get_pins $::env(TRACE_PIN)] -scenes ss -fields {slew capacitance fanout} \
    -digits 1 > $::env(OUT_TRACE)_ss.rpt
report_checks -path_delay min -through [get_pins $::env(TRACE_PIN)] -scenes ff -fields {slew capacitance fanout} \
    -digits 1 > $::env(OUT_TRACE)_ff.rpt
puts "metal_paths: [llength $used] used spares, trace through $::env(TRACE_PIN)"
