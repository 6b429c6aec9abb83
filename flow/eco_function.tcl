# ============================================================================
# eco_function.tcl  Functional ECO of release 1.1 on the routed layout
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]

# SLVT twins for the Vt swaps at the end, in every scene
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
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
set db         [ord::get_db]
set block      [ord::get_db_block]
file mkdir $report_dir

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco_function: no master $name"
    }
    return $master
}

# The database keeps the brackets of a register's name escaped, as the
# netlist's escaped identifiers had them
proc odb_name {name} {
    return [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "eco_function: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_function: no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_function: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_cells [llength [$block getInsts]]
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
puts "eco_function: $start_cells cells at the start, [llength $fillers] of them fill"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch names the new cells, their connections and the gate inputs that
# move to new nets. Every net that gains or loses a pin is routed again.
set touched {}
set added {}
set labels {}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc eco_add_cell {name master kind label} {
    # A new register is a scan flop from the start
    if {$kind eq "register"} {
        if {![regexp {^DFFHQNx[123]_ASAP7_75t_(\w+)$} $master -> flavour]} {
            error "eco_function: register $name of $master has no scan twin"
        }
        set master SDFHx1_ASAP7_75t_$flavour
    }
    set name [odb_name $name]
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    if {$inst eq "NULL"} {
        error "eco_function: $name could not be created"
    }
    lappend ::added $inst
    dict set ::labels $name $label
}

proc eco_add_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} {
        error "eco_function: net $name could not be created"
    }
}

proc eco_connect {cell pin net_name} {
    set net [find_net $net_name]
    set iterm [find_iterm [find_inst $cell] $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_function: $cell/$pin is already connected"
    }
    $iterm connect $net
    touch $net
}

proc eco_reconnect {cell pin from to} {
    set iterm [find_iterm [find_inst $cell] $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $from} {
        error "eco_function: $cell/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect [find_net $to]
    touch $old
    touch [find_net $to]
}

# A gate that drives nothing after the patch leaves the layout
set removed_cells {}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                error "eco_function: $name still drives [$net getName]"
            }
            $iterm disconnect
            touch $net
        }
    }
    lappend ::removed_cells $name
    set ::locked [lsearch -all -inline -not -exact $::locked $inst]
    odb::dbInst_destroy $inst
}

source $::env(PATCH_TCL)
puts "eco_function: [llength $added] cells added, [llength $removed_cells] removed, [dict size $touched] nets touched\
    by the patch"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to on nets of
# eight pins or fewer, so that the turn's wide net pulls no mask gate away
# from its loads. New cells that connect only to new cells follow in later
# rounds. Legalization then moves only the new cells.
proc neighbours_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[lsearch -exact $::added $cell] >= 0 && ![dict exists $placed [$cell getName]]} {
                continue
            }
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set place [neighbours_mean $inst $placed]
        if {$place ne ""} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] $place
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "eco_function: no place found for [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Clock and scan of the new register
# ----------------------------------------------------------------------------
# It joins the clk_core leaf of the nearest register, takes that register's
# scan enable, and enters the chain just ahead of it.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc on_core_leaf {inst} {
    set clock [[$inst findITerm CLK] getNet]
    return [expr {$clock ne "NULL" && [string match clknet_leaf_*_clk_core [$clock getName]]}]
}

foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set nearest ""
    set best 1e12
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || ![on_core_leaf $other]} {
            continue
        }
        set scan_in [[$other findITerm SI] getNet]
        if {$scan_in eq "NULL"} {
            continue
        }
        set previous [$scan_in getITerms]
        set from_flop 0
        foreach iterm $previous {
            if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
                && [on_core_leaf [$iterm getInst]]} {
                set from_flop 1
            }
        }
        if {!$from_flop} {
            continue
        }
        set gap [distance $inst $other]
        if {$gap < $best} {
            set best $gap
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "eco_function: no scan register near [$inst getName]"
    }
    set leaf      [[$nearest findITerm CLK] getNet]
    set enable    [[$nearest findITerm SE] getNet]
    set chain_in  [[$nearest findITerm SI] getNet]
    set own_out   [[$inst findITerm QN] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $chain_in
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect $own_out
    foreach net [list $leaf $enable $chain_in $own_out] {
        touch $net
    }
    puts "eco_function: [$inst getName] on [$leaf getName], in the chain ahead of [$nearest getName],\
        [format %.1f [expr {$best / 1000.0}]] um away"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    puts [format "eco_function: %-40s %-22s %-13s moved %.2f um by legalization" [$inst getName] \
        [[$inst getMaster] getName] [dict get $labels [$inst getName]] \
        [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]]
}

# Fill returns where no new cell stands, under its own name
set kept 0
set removed_fill {}
foreach entry $fillers {
    lassign $entry name master location orient
    set master_object [find_master $master]
    lassign $location x y
    set x2 [expr {$x + [$master_object getWidth]}]
    set y2 [expr {$y + [$master_object getHeight]}]
    set clash 0
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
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
puts "eco_function: [llength $removed_fill] fill cells give way to new cells: $removed_fill"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_function: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report_dir/eco_function_drc.rpt \
    -verbose 1
check_antennas -report_file $report_dir/eco_function_antenna.rpt

filler_placement -prefix ECOFILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_port_buffers eco_function
report_port_registers eco_function

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------
set record [open $report_dir/eco_function_cells.tsv w]
puts $record "cell\tmaster\tlabel\tx_um\ty_um"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $record [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [dict get $labels [$inst getName]] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $record
set record [open $report_dir/eco_function_nets.txt w]
puts $record [join [lsort [dict keys $touched]] "\n"]
close $record
set record [open $report_dir/eco_function_fill.txt w]
puts $record [join $removed_fill "\n"]
close $record

# Start cells that the patch removed and registers it added: the names that
# the sign-off configuration's frozen table must list, and only those
set frozen_names $removed_cells
foreach inst $added {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend frozen_names [$inst getName]
    }
}
set record [open $report_dir/eco_function_frozen.txt w]
puts $record [join $frozen_names "\n"]
close $record

# ----------------------------------------------------------------------------
# Timing on extracted wires, and Vt swaps
# ----------------------------------------------------------------------------
# The masks add one gate to paths through the selection. Gates on the paths
# that then come within 10 ps of the clock take their SLVT twin, which has
# the same footprint and pins, so no wire changes. The 10 ps cover the
# difference between this extraction and the sign-off's.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "eco_function: before swaps, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set swapped {}
for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 10 -scenes ss]
    if {[llength $ends] == 0} {
        break
    }
    set changed 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            # Registers keep their Vt: a faster clock-to-output would eat the
            # hold slack of the scan paths that start at them
            if {[string match clk* [$inst getName]] || [string match *DF* $master] || [string match ICG* $master]
                || ![regexp {^(.+_ASAP7_75t)_[LR]$} $master -> base]} {
                continue
            }
            set twin [$db findMaster ${base}_SL]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            dict set swapped [$inst getName] $master
            incr changed
        }
    }
    puts [format "eco_function: swap round %d, %d cells to SLVT, setup %.2f ps" $round $changed [sta::worst_slack -max]]
    if {$changed == 0} {
        break
    }
}
set record [open $report_dir/eco_function_vt_swaps.tsv w]
puts $record "cell\tfrom\tto"
dict for {name master} $swapped {
    puts $record "$name\t$master\t[[[$block findInst $name] getMaster] getName]"
}
close $record
puts [format "eco_function: %d cells swapped to SLVT, setup %.2f ps, hold %.2f ps" [dict size $swapped] \
    [sta::worst_slack -max] [sta::worst_slack -min]]

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v

report_wns -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/eco_function_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/eco_function_hold_ff.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco11_*]] -scenes ss \
    -group_path_count 10 > $report_dir/eco_function_new_cells_ss.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/eco_function_electrical.rpt
report_design_area
