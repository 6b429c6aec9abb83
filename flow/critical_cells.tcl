# ============================================================================
# critical_cells.tcl  Cells on setup paths near the clock at SS
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_spef -corner ss $::env(SPEF_SS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Functional mode at SS, every path group, one path an end
set ends 0
set critical {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $::env(SLACK_PS) -scenes ss] {
    incr ends
    foreach pin [[$end path] pins] {
        set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![$inst isBlock]} {
            dict set critical [$inst getName] $inst
        }
    }
}

set out [open $::env(OUT_TABLE) w]
puts $out "cell\tmaster\tx_um\ty_um"
foreach name [lsort [dict keys $critical]] {
    set box [[dict get $critical $name] getBBox]
    puts $out [join [list $name [[[dict get $critical $name] getMaster] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] "\t"]
}
close $out
puts [format "critical_cells: %d ends under %s ps of setup slack at SS, %d cells, worst %.1f ps" \
    $ends $::env(SLACK_PS) [dict size $critical] [sta::worst_slack -max]]
