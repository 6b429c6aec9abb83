# ============================================================================
# metal_change.tcl  Metal-only change through spare cells
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] modes.tcl]

set platform   $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set change     $::env(CHANGE_NAME)
set block      [ord::get_db_block]
file mkdir $report_dir

proc fail {message} {
    error "metal_change: $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# A spare is free while every input is on its own group's tie nets and its
# output is open
proc spare_free {inst} {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
            return 0
        }
    }
    return 1
}

proc spare_cells {} {
    set spares {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_g\d+_(.+)$} $name -> slot] && ![string match tie_* $slot]} {
            lappend spares $inst
        }
    }
    return $spares
}

# Worst setup slack at SS of the paths through one pin, in ps
proc slack_through {pin_name} {
    set ends [find_timing_paths -path_delay max -through [get_pins $pin_name] -group_path_count 1 \
        -endpoint_path_count 1 -scenes ss]
    if {[llength $ends] == 0} {
        return "unconstrained"
    }
    return [format %.1f [sta::format_time [[lindex $ends 0] slack] 3]]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "metal_change: [dict size $start_cells] cells at the start"

# ----------------------------------------------------------------------------
# Spares and end points for the plan
# ----------------------------------------------------------------------------
set binding {}
set binding_file [open $::env(CHANGE_BINDING) r]
foreach line [split [read $binding_file] "\n"] {
    # Whitespace splits the words: instance names keep their backslashes
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] > 0} {
        lappend binding $words
    }
}
close $binding_file

set state_path $report_dir/metal_${change}_state.tsv
set state [open $state_path w]
set free_count 0
foreach inst [spare_cells] {
    regexp {^(spare_g\d+)_(.+)$} [$inst getName] -> group slot
    set free [spare_free $inst]
    incr free_count $free
    puts $state [join [list spare [$inst getName] [[$inst getMaster] getName] $group $slot {*}[centre_um $inst] $free] "\t"]
}
foreach line $binding {
    set kind [lindex $line 0]
    if {$kind eq "input"} {
        lassign $line kind port net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "no net $net_name for input $port"
        }
        set place {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set place [centre_um [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set place [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        }
        if {$place eq ""} {
            fail "net $net_name has no driver"
        }
        puts $state [join [list input $port $net_name {*}$place] "\t"]
    } elseif {$kind eq "output"} {
        foreach pin [lrange $line 2 end] {
            set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
            find_iterm [find_inst $instance] [string range $pin [expr {[string last / $pin] + 1}] end]
            puts $state [join [list output [lindex $line 1] $pin {*}[centre_um [find_inst $instance]]] "\t"]
        }
    }
}
close $state
puts "metal_change: $free_count spares free at the start"

set plan_path $report_dir/metal_${change}_plan.tsv
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
puts [exec $python [file join [file dirname [info script]] metal_change.py] $change $::env(CHANGE_NETLIST) \
    $::env(CHANGE_BINDING) $state_path $plan_path 2>@1]

set plan {}
set plan_file [open $plan_path r]
foreach line [split [read $plan_file] "\n"] {
    if {$line ne ""} {
        lappend plan [split $line "\t"]
    }
}
close $plan_file

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "metal_change: before, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set slack_before {}
foreach row $plan {
    if {[lindex $row 0] eq "move"} {
        lassign $row kind instance pin net port
        dict set slack_before $instance/$pin [slack_through $instance/$pin]
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Pins from the tie nets to the change's nets
# ----------------------------------------------------------------------------
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

set used {}
set flops {}
foreach row $plan {
    switch [lindex $row 0] {
        net {
            set name [lindex $row 1]
            if {[$block findNet $name] ne "NULL"} {
                fail "net $name exists already: a change of this name was made before"
            }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $row kind cell pin net_name
            set inst [find_inst $cell]
            if {![spare_free $inst] && ![dict exists $used $cell]} {
                fail "spare $cell is not free"
            }
            set iterm [find_iterm $inst $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                touch $old
                $iterm disconnect
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                fail "no net $net_name for $cell/$pin"
            }
            $iterm connect $net
            touch $net
            dict set used $cell 1
        }
        move {
            lassign $row kind instance pin net_name port
            set iterm [find_iterm [find_inst $instance] $pin]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                fail "$instance/$pin is on no net"
            }
            touch $old
            $iterm disconnect
            set net [$block findNet $net_name]
            $iterm connect $net
            touch $net
            puts "metal_change: $instance/$pin from [$old getName] to $net_name ($port)"
        }
        flop {
            lappend flops [find_inst [lindex $row 1]]
        }
        use {
            lassign $row kind cell master mapped mapped_master group outputs distance
            puts [format "metal_change: %-22s %-22s for %-6s %-22s cone %s" $cell $master $mapped $mapped_master $outputs]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan of a used spare flop
# ----------------------------------------------------------------------------
# It keeps the clock leaf that the change names, because a leaf behind
# another unit's gate would miss the loads of its own registers. It enters
# the chain ahead of the nearest scan flop on that leaf and takes the scan
# enable of the flop that it then follows.
proc leaf_registers {net} {
    set registers {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]
            && ![string match spare_* [$inst getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc chain_previous {inst} {
    set chain_in [[$inst findITerm SI] getNet]
    if {$chain_in eq "NULL"} {
        return ""
    }
    foreach iterm [$chain_in getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc gap {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set named_leaf {}
foreach inst $flops {
    set leaf [[find_iterm $inst CLK] getNet]
    set registers [leaf_registers $leaf]
    if {[llength $registers] == 0} {
        fail "spare flop [$inst getName] is on no clock tree leaf"
    }
    dict set named_leaf [$inst getName] [$leaf getName]
    set nearest ""
    set best 1e12
    foreach other $registers {
        set previous [chain_previous $other]
        if {$previous eq "" || [gap $inst $other] >= $best} {
            continue
        }
        set best [gap $inst $other]
        set nearest $other
        set follows $previous
    }
    if {$nearest eq ""} {
        fail "no scan flop on [$leaf getName] for [$inst getName]"
    }
    set chain_in [[$nearest findITerm SI] getNet]
    set enable   [[$follows findITerm SE] getNet]
    set own_out  [[$inst findITerm QN] getNet]
    if {$own_out eq "NULL"} {
        set own_out [odb::dbNet_create $block metal_${change}_[$inst getName]_scan]
        [$inst findITerm QN] connect $own_out
    }
    foreach pin {SE SI} {
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $chain_in
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect $own_out
    foreach net [list $leaf $enable $chain_in $own_out] {
        touch $net
    }
    puts "metal_change: [$inst getName] on [$leaf getName], in the chain ahead of [$nearest getName],\
        after [$follows getName], [format %.1f [expr {$best / 1000.0}]] um away"
}

# METAL_CHANGE_LEAF_FAULT=1 puts each used flop on the leaf of the nearest
# scan flop that is not on its named leaf, as a rule of the nearest register
# would, so that the leaf guard below is seen to stop the stage. A change
# leaves it unset.
if {[info exists ::env(METAL_CHANGE_LEAF_FAULT)] && $::env(METAL_CHANGE_LEAF_FAULT) ne ""} {
    foreach inst $flops {
        set foreign ""
        set best 1e12
        foreach other [$block getInsts] {
            if {![string match SDFH* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
                continue
            }
            set net [[$other findITerm CLK] getNet]
            if {$net eq "NULL" || [$net getName] eq [dict get $named_leaf [$inst getName]]
                || [gap $inst $other] >= $best} {
                continue
            }
            set best [gap $inst $other]
            set foreign $net
        }
        touch $foreign
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $foreign
        puts "metal_change: self-test fault, [$inst getName] moved to [$foreign getName]"
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_change: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report_dir/metal_${change}_drc.rpt \
    -verbose 1
check_antennas -report_file $report_dir/metal_${change}_antenna.rpt

# ----------------------------------------------------------------------------
# Leaves kept
# ----------------------------------------------------------------------------
dict for {name leaf} $named_leaf {
    set net [[find_iterm [find_inst $name] CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne $leaf} {
        fail "spare flop $name ends on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on its named leaf $leaf"
    }
}
puts "metal_change: [dict size $named_leaf] used flops on their named leaves"

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------
# METAL_CHANGE_FAULT names a cell that the self-test moves by one site here,
# so that the guard below is seen to stop the stage. A change leaves it unset.
if {[info exists ::env(METAL_CHANGE_FAULT)] && $::env(METAL_CHANGE_FAULT) ne ""} {
    set inst [find_inst $::env(METAL_CHANGE_FAULT)]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
    puts "metal_change: self-test fault, [$inst getName] moved by one site"
}
set changed {}
set end_count 0
foreach inst [$block getInsts] {
    incr end_count
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {$end_count != [dict size $start_cells] || [llength $changed] > 0} {
    fail "cells differ from the start: $end_count against [dict size $start_cells], [lrange $changed 0 9]"
}
puts "metal_change: $end_count cells, each with its start master, place and orientation"

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Used spares carry the change in the name of their output net, so the
# record holds every change made on this database so far.
set record [open $report_dir/metal_spares_used.tsv w]
set left   [open $report_dir/metal_spares_left.tsv w]
puts $record "cell\tmaster\tgroup\tslot\tchange\toutput_net"
puts $left   "group\tslot\tcell\tmaster"
set left_count 0
foreach inst [spare_cells] {
    regexp {^(spare_g\d+)_(.+)$} [$inst getName] -> group slot
    if {[spare_free $inst]} {
        puts $left [join [list $group $slot [$inst getName] [[$inst getMaster] getName]] "\t"]
        incr left_count
        continue
    }
    set output_net ""
    set used_by unknown
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output_net [[$iterm getNet] getName]
            regexp {^metal_(.+)_\d+$} $output_net -> used_by
        }
    }
    puts $record [join [list [$inst getName] [[$inst getMaster] getName] $group $slot $used_by $output_net] "\t"]
}
close $record
close $left
puts "metal_change: [dict size $used] spares used by $change, $left_count left"

# The used flops are the clock tree's new sinks, which the frozen check's
# exceptions must name
set record [open $report_dir/metal_frozen.txt w]
foreach name [lsort [dict keys $named_leaf]] {
    puts $record $name
}
close $record

set record [open $report_dir/metal_${change}_nets.txt w]
puts $record [join [lsort [dict keys $touched]] "\n"]
close $record

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "metal_change: after, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set record [open $report_dir/metal_${change}_slack.tsv w]
puts $record "pin\tbefore_ps\tafter_ps"
dict for {pin before} $slack_before {
    set after [slack_through $pin]
    puts $record "$pin\t$before\t$after"
    puts "metal_change: setup slack at SS through $pin, $before ps before, $after ps after"
}
close $record

report_checks -path_delay max -through [get_pins -of_objects [get_cells [dict keys $used]]] -scenes ss \
    -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/metal_${change}_setup_ss.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells [dict keys $used]]] -scenes ff \
    -group_path_count 10 > $report_dir/metal_${change}_hold_ff.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/metal_${change}_electrical.rpt
