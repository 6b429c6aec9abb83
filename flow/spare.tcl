# ============================================================================
# spare.tcl  Spare cell groups in the routed layout of release 1.1
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]

# Release 1.1 holds SLVT cells, and the fast groups add more
foreach {corner kit_corner} {ss SS ff FF} {
    foreach file [list \
        $lib_dir/asap7sc7p5t_AO_SLVT_${kit_corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_SLVT_${kit_corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_SLVT_${kit_corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${kit_corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_SLVT_${kit_corner}_nldm_220123.lib] {
        read_liberty -corner $corner $file
        lappend ::corner_libraries($corner) $file
    }
}
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] modes.tcl]

set platform   $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set work_dir   $::env(WORK_DIR)
set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
file mkdir $report_dir $work_dir

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spare: no master $name"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set kit {}
set handle [open $::env(SPARE_KIT)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "slot\t*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "spare: unparsed kit line: $line"
    }
    lassign $fields slot standard fast inputs
    find_master $standard
    find_master $fast
    lappend kit [list $slot $standard $fast $inputs]
}
close $handle
puts "spare: [llength $kit] cells a group"

# ----------------------------------------------------------------------------
# Unloaded tie buffers
# ----------------------------------------------------------------------------
# Synthesis drove constant scan outputs through buffers on a shared tie
# net; since the chains took those ports, the buffers drive nothing. They
# leave with their tie cell once it has no other load.
set removed {}
set touched {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        continue
    }
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
        continue
    }
    lappend removed [list [$inst getName] $master [[$driver getMaster] getName] [$input_net getName]]
}
foreach entry $removed {
    lassign $entry name master tie_master net_name
    set inst [$block findInst $name]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
    }
}
set removed_names [lmap entry $removed {lindex $entry 0}]
foreach net_name [lsort -unique [lmap entry $removed {lindex $entry 3}]] {
    set net [$block findNet $net_name]
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_names [$tie getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    } else {
        dict set touched $net_name 1
    }
}
puts "spare: [llength $removed_names] unloaded tie cells removed: $removed_names"

# ----------------------------------------------------------------------------
# Timing of the start
# ----------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "spare: start, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

# Cells on paths within the fast groups' slack
set critical {}
foreach scene {ss} {
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $::env(SPARE_FAST_SLACK) -scenes $scene] {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && ![$inst isBlock]} {
                dict set critical [$inst getName] $inst
            }
        }
    }
}
puts "spare: [dict size $critical] cells on paths under $::env(SPARE_FAST_SLACK) ps of setup slack"

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set cells_file [open $work_dir/cells.tsv w]
set macros_file [open $work_dir/macros.tsv w]
puts $cells_file "cell\tx_um\ty_um"
puts $macros_file "macro\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts $macros_file [join [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
    } elseif {![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        puts $cells_file [join [concat [list [$inst getName]] [centre $inst]] "\t"]
    }
}
close $cells_file
close $macros_file
set critical_file [open $work_dir/critical.tsv w]
puts $critical_file "cell\tx_um\ty_um"
dict for {name inst} $critical {
    puts $critical_file [join [concat [list $name] [centre $inst]] "\t"]
}
close $critical_file

set core [$block getCoreArea]
exec $::env(PYTHON_EXE) $::env(SPARE_PLAN) $work_dir/cells.tsv $work_dir/macros.tsv $work_dir/critical.tsv \
    [um [$core xMin]],[um [$core yMin]],[um [$core xMax]],[um [$core yMax]] $report_dir/spare_groups.tsv \
    >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Fill out, start cells locked
# ----------------------------------------------------------------------------
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
puts "spare: [llength $fillers] fill cells out, [llength $locked] placed cells locked"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group's cells start at its place, and legalization then moves only
# them. Every input goes to its own group's tie net, and outputs stay open.
set added {}
set groups {}
set handle [open $report_dir/spare_groups.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] group kind region x y
    lappend groups [list $group $kind $region $x $y]
}
close $handle

foreach entry $groups {
    lassign $entry group kind region x y
    set ties [dict create]
    foreach level {high low} {
        set net [odb::dbNet_create $block ${group}_$level]
        if {$net eq "NULL"} {
            error "spare: net ${group}_$level could not be created"
        }
        dict set ties $level $net
        dict set touched [$net getName] 1
    }
    foreach slot $kit {
        lassign $slot name standard fast inputs
        set master [find_master [expr {$kind eq "fast" ? $fast : $standard}]]
        set inst [odb::dbInst_create $block $master ${group}_$name]
        if {$inst eq "NULL"} {
            error "spare: ${group}_$name could not be created"
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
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
puts "spare: [llength $groups] groups, [llength $added] spare cells"

foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Fill back
# ----------------------------------------------------------------------------
# Fill returns where no spare stands, under its own name. The gaps beside
# the spares take filler of every flavour, since a filler takes the
# implant of the cell on its left.
set spare_boxes {}
foreach entry $added {
    set box [[lindex $entry 0] getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fill {}
set kept 0
foreach entry $fillers {
    lassign $entry name master location orient
    set master_object [find_master $master]
    lassign $location x y
    set x2 [expr {$x + [$master_object getWidth]}]
    set y2 [expr {$y + [$master_object getHeight]}]
    set clash 0
    foreach box $spare_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x && $by1 < $y2 && $by2 > $y} {
            set clash 1
            break
        }
    }
    if {$clash} {
        lappend removed_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
}
puts "spare: $kept fill cells back, [llength $removed_fill] give way to spares"
filler_placement -prefix SPAREFILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spare: [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report_dir/spare_drc.rpt \
    -verbose 1
check_antennas -report_file $report_dir/spare_antenna.rpt

set tie_wire 0
foreach entry $groups {
    foreach level {high low} {
        set net [$block findNet [lindex $entry 0]_$level]
        if {[$net getWire] eq "NULL"} {
            error "spare: [$net getName] is not routed"
        }
        set tie_wire [expr {$tie_wire + [[$net getWire] getLength]}]
    }
}
puts [format "spare: %d tie nets, %.1f um of wire" [expr {2 * [llength $groups]}] [expr {$tie_wire / double($dbu)}]]
check_placement
check_port_buffers spare
report_port_registers spare

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set record [open $report_dir/spare_cells.tsv w]
puts $record "cell\tmaster\tgroup\tslot\tx_um\ty_um"
foreach entry $added {
    lassign $entry inst group slot
    lassign [$inst getLocation] x y
    puts $record [join [list [$inst getName] [[$inst getMaster] getName] $group $slot [um $x] [um $y]] "\t"]
}
close $record
set record [open $report_dir/spare_removed.txt w]
puts $record [join $removed_names "\n"]
close $record
# Start cells removed and spare flops, which the clock tree's item counts
# as added sinks: the names that the frozen table must list, and only those
set frozen_names $removed_names
foreach entry $added {
    lassign $entry inst group slot
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend frozen_names [$inst getName]
    }
}
set record [open $report_dir/spare_frozen.txt w]
puts $record [join $frozen_names "\n"]
close $record
set record [open $report_dir/spare_fill.txt w]
puts $record [join $removed_fill "\n"]
close $record
set record [open $report_dir/spare_nets.txt w]
puts $record [join [lsort [dict keys $touched]] "\n"]
close $record

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "spare: after, setup %.2f ps, hold %.2f ps (start %.2f, %.2f)" [sta::worst_slack -max] \
    [sta::worst_slack -min] $setup_before $hold_before]

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v

report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/spare_electrical.rpt
report_design_area
