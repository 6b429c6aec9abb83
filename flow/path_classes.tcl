# ============================================================================
# path_classes.tcl  Worst setup slack at SS of the tracker's path classes
# ============================================================================
# The derivative's single-cycle paths at risk, each read apart: the end
# registers of each class, and for wb_ready the paths from that input to the
# tracker. Placed databases take placement estimates with ideal clocks, a
# database with guides global-route estimates, and a database with a SPEF
# that SPEF with propagated clocks. Scan flops, clock gates, OCV and the
# uncertainty are those of the database and its constraints. A class whose
# pattern matches no register fails the script.

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
    read_sdc $::env(SDC_FILE)
} else {
    source [file join [file dirname [info script]] modes.tcl]
}

switch -- $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { read_guides $::env(IN_GUIDES); estimate_parasitics -global_routing }
    spef           { read_spef -corner ss $::env(SPEF_SS) }
    default        { error "path_classes: PARASITICS is $::env(PARASITICS)" }
}

# Class, end registers (instance name patterns), start (port or "")
set classes {
    write_lookup    {u_tracker.i2_hit_q*}                                      ""
    probe_lookup    {u_tracker.p1_match_q* u_tracker.p1_queue_q*}              ""
    lowest_free     {u_tracker.free_onehot_q* u_tracker.free_any_q*}           ""
    oldest_select   {u_tracker.sel_onehot_q* u_tracker.sel_valid_q* u_tracker.flushing_q* u_tracker.command_turn_q*} ""
    capacity_count  {u_tracker.collecting_count_q* u_tracker.capacity_q*}      ""
    wb_ready_free   {u_tracker.*}                                              wb_ready
}

set out [open $::env(OUT_TABLE) w]
puts $out "class\tregisters\tworst_setup_ps\tstart\tend"
set failed 0
foreach {class patterns start} $classes {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set d [get_pins -quiet -of_objects $cell -filter "direction == input"]
            foreach pin $d {
                if {[get_property $pin is_clock] || [string match */CLK [get_full_name $pin]]} {
                    continue
                }
                lappend pins $pin
            }
        }
    }
    set registers [llength [get_cells -quiet $patterns]]
    if {$registers == 0} {
        puts "path_classes: FAIL class $class matches no register"
        set failed 1
        continue
    }
    if {$start eq ""} {
        set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -from [get_ports $start] -to $pins -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts "path_classes: FAIL class $class has no timed path"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    # The kit's libraries and the constraints count time in ps.
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    puts $out [join [list $class $registers [format %.1f $slack] $from $to] "\t"]
    puts [format "path_classes: %-15s %5d registers, worst setup %7.1f ps, %s -> %s" $class $registers $slack $from $to]
}
close $out
if {$failed} {
    error "path_classes: a class could not be read"
}
