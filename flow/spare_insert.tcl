# ============================================================================
# spare_insert.tcl  Spare groups fixed in the floorplan before placement
# ============================================================================

read_db $::env(IN_DB)

set platform $::env(PLATFORM_DIR)
set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDefUnits]

# The fast groups' SLVT cells, where the level's flavours leave them out
if {[$db findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spare_insert: no master $name"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Kit and plan
# ----------------------------------------------------------------------------
set kit {}
set handle [open $::env(SPARE_KIT)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "slot\t*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "spare_insert: unparsed kit line: $line"
    }
    lassign $fields slot standard fast inputs
    find_master $standard
    find_master $fast
    lappend kit [list $slot $standard $fast $inputs]
}
close $handle

set groups {}
set handle [open $::env(SPARE_GROUPS)]
gets $handle
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        error "spare_insert: unparsed plan line: $line"
    }
    lappend groups $fields
}
close $handle
if {[llength $groups] == 0} {
    error "spare_insert: the plan holds no group"
}

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------
# The other cells are not placed yet, so the legalizer would land them
# first. Each group is packed here instead, along the row nearest its place,
# past taps, macros and keep-outs.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set site_width [lindex [lindex $rows 0] 4]

# First free x at or after x for a cell of the width in the row
proc free_x {row x width} {
    lassign $row y low high orient site top
    set x [expr {$low + int(ceil(double($x - $low) / $site)) * $site}]
    while {$x + $width <= $high} {
        set clash ""
        foreach box $::obstacles {
            lassign $box x1 y1 x2 y2
            if {$x1 < $x + $width && $x2 > $x && $y1 < $top && $y2 > $y} {
                set clash $x2
                break
            }
        }
        if {$clash eq ""} {
            return $x
        }
        set x [expr {$low + int(ceil(double($clash - $low) / $site)) * $site}]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input goes to the group's own tie net, and outputs stay open. Cells
# and tie nets are dont_touch, because repair would otherwise give each tied
# pin a tie cell of its own.
set added {}
set tie_nets {}
foreach entry $groups {
    lassign $entry group kind region x y
    set ties [dict create]
    foreach level {high low} {
        set net [odb::dbNet_create $block ${group}_$level]
        if {$net eq "NULL"} {
            error "spare_insert: net ${group}_$level could not be created"
        }
        dict set ties $level $net
        lappend tie_nets $net
    }

    # Half the group in the row at the place, half in the row above
    set masters {}
    set width 0
    foreach slot $kit {
        set master [find_master [expr {$kind eq "fast" ? [lindex $slot 2] : [lindex $slot 1]}]]
        lappend masters $master
        incr width [$master getWidth]
    }
    set place_x [expr {round($x * $dbu)}]
    set place_y [expr {round($y * $dbu)}]
    set nearest ""
    foreach row $rows {
        if {[lindex $row 1] > $place_x || [lindex $row 2] < $place_x} {
            continue
        }
        if {$nearest eq "" || abs([lindex $row 0] - $place_y) < abs([lindex $nearest 0] - $place_y)} {
            set nearest $row
        }
    }
    if {$nearest eq ""} {
        error "spare_insert: no row runs through $group's place ($x, $y)"
    }
    set pair [list $nearest]
    foreach row $rows {
        if {[lindex $row 0] == [lindex $nearest 5] && [lindex $row 1] <= $place_x && [lindex $row 2] >= $place_x} {
            lappend pair $row
            break
        }
    }
    if {[llength $pair] != 2} {
        error "spare_insert: $group at ($x, $y) has no pair of rows"
    }
    set half [expr {$width / 2}]
    set row_index 0
    set cursor [expr {$place_x - $half / 2}]
    set filled 0

    foreach slot $kit master $masters {
        lassign $slot name standard fast inputs
        if {$row_index == 0 && $filled >= $half} {
            set row_index 1
            set cursor [expr {$place_x - $half / 2}]
        }
        set row [lindex $pair $row_index]
        set cell_x [free_x $row $cursor [$master getWidth]]
        if {$cell_x eq ""} {
            error "spare_insert: no room for ${group}_$name in the row at [expr {[lindex $row 0] / double($dbu)}] um"
        }
        set inst [odb::dbInst_create $block $master ${group}_$name]
        if {$inst eq "NULL"} {
            error "spare_insert: ${group}_$name could not be created"
        }
        $inst setOrient [lindex $row 3]
        $inst setLocation $cell_x [lindex $row 0]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set cursor [$box xMax]
        incr filled [$master getWidth]
        lappend added [list $inst $group $name]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$inputs eq "none"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect [dict get $ties [expr {[string match TIEHI* [$master getName]] ? "high" : "low"}]]
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [dict get $ties $inputs]
            }
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch true
}
foreach entry $added {
    [lindex $entry 0] setDoNotTouch true
}
puts "spare_insert: [llength $groups] groups, [llength $added] spare cells"
global_connect

set record [open $::env(REPORT_DIR)/spare_cells.tsv w]
puts $record "cell\tmaster\tgroup\tslot\tx_um\ty_um"
foreach entry $added {
    lassign $entry inst group slot
    lassign [$inst getLocation] x y
    puts $record [join [list [$inst getName] [[$inst getMaster] getName] $group $slot \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]] "\t"]
}
close $record

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
