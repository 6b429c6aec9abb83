# ============================================================================
# stage_misses.tcl  Setup misses of a stage's database at SS
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
# Before the tree the clocks are ideal (IDEAL_CLOCKS = 1).
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
    read_sdc $::env(SDC_FILE)
} else {
    source [file join [file dirname [info script]] modes.tcl]
}

# Placed stages take placement estimates, routed ones global-route
# estimates where guides exist.
if {$::env(PARASITICS) eq "global_routing"} {
    read_guides $::env(IN_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set misses 0
set worst 0.0
set total 0.0
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 0.0] {
    set slack [get_property $path slack]
    incr misses
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
}
puts [format "stage_misses: %s, %d setup endpoints miss at SS, worst %.1f ps, total %.1f ps" \
    [file tail $::env(IN_DB)] $misses $worst $total]
