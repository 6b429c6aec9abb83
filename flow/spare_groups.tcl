# ============================================================================
# spare_groups.tcl  Spare group plan from a placement without spares
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC_FILE)

set report_dir $::env(REPORT_DIR)
set work_dir   $::env(WORK_DIR)
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
file mkdir $report_dir $work_dir

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Cells on paths near the clock
# ----------------------------------------------------------------------------
# Placement estimates with ideal clocks, as the placement stage reads them
estimate_parasitics -placement
puts [format "spare_groups: placed setup %.2f ps at SS" [sta::worst_slack -max]]

set critical {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::env(SPARE_FAST_SLACK) -scenes ss] {
    foreach pin [[$end path] pins] {
        set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![$inst isBlock]} {
            dict set critical [$inst getName] $inst
        }
    }
}
puts "spare_groups: [dict size $critical] cells on paths under $::env(SPARE_FAST_SLACK) ps of setup slack"

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The placement proper moves the cells, so the groups must reach every
# place a cell can take: points 1 um apart along every row, outside the
# keep-outs, stand in for the cells.
set macros_file [open $work_dir/macros.tsv w]
puts $macros_file "macro\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $macros_file [join [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
    }
}
close $macros_file

set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set step [expr {round(1.0 * $dbu)}]
set points 0
set cells_file [open $work_dir/cells.tsv w]
puts $cells_file "cell\tx_um\ty_um"
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set inside 0
        foreach keep_out $keep_outs {
            lassign $keep_out x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            puts $cells_file "row_point_$points\t[um $x]\t[um $y]"
            incr points
        }
    }
}
close $cells_file
puts "spare_groups: $points row points to reach"

set critical_file [open $report_dir/spare_critical_placed.tsv w]
puts $critical_file "cell\tx_um\ty_um"
foreach name [lsort [dict keys $critical]] {
    puts $critical_file [join [concat [list $name] [centre [dict get $critical $name]]] "\t"]
}
close $critical_file

set core [$block getCoreArea]
exec $::env(PYTHON_EXE) $::env(SPARE_PLAN) $work_dir/cells.tsv $work_dir/macros.tsv $report_dir/spare_critical_placed.tsv \
    [um [$core xMin]],[um [$core yMin]],[um [$core xMax]],[um [$core yMax]] $::env(OUT_GROUPS) \
    >@ stdout 2>@ stderr
