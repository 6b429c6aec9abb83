# ============================================================================
# clock_tree_report.tcl  Levels, buffers and arrivals of the clk_core tree
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Walk from the port
# ----------------------------------------------------------------------------
# A level is one buffer or clock gate. A buffer that drives a single buffer
# and nothing else is counted as a delay link, since the tree builder uses
# such links only to delay a branch.
proc walk {net depth {gates 0}} {
    global level_cells level_outs sink_depth links link_depth sink_pins
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match BUF* $master]} {
            dict lappend level_cells $depth $master
            dict lappend level_outs $depth "[$inst getName]/Y"
            set out [[$inst findITerm Y] getNet]
            set next {}
            foreach load [$out getITerms] {
                if {![$load isOutputSignal]} {
                    lappend next $load
                }
            }
            if {[llength $loads] == 1 && [llength $next] == 1
                && [string match BUF* [[[[lindex $next 0] getInst] getMaster] getName]]} {
                incr links
                dict incr link_depth $depth
            }
            walk $out [expr {$depth + 1}] $gates
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            dict lappend level_cells $depth $master
            dict lappend level_outs $depth "[$inst getName]/GCLK"
            walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] [expr {$gates + 1}]
        } else {
            set kind register
            if {[[$inst getMaster] isBlock]} {
                set kind memory
            }
            dict lappend sink_depth $kind $depth
            dict lappend sink_pins "$kind $depth $gates" "[$inst getName]/$pin"
        }
    }
}

set level_cells {}
set level_outs  {}
set sink_depth  {}
set sink_pins   {}
set link_depth  {}
set links       0
walk [[$block findBTerm clk_core] getNet] 0

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "clock_tree: levels of clk_core"
foreach depth [lsort -integer [dict keys $level_cells]] {
    set masters {}
    foreach master [dict get $level_cells $depth] {
        dict incr masters [regsub {_ASAP7_75t_[LR]$} $master {}]
    }
    puts [format "  level %2d  %4d cells  %s" $depth [llength [dict get $level_cells $depth]] $masters]
}
foreach kind {register memory} {
    set depths {}
    foreach depth [dict get $sink_depth $kind] {
        dict incr depths $depth
    }
    set shown {}
    foreach depth [lsort -integer [dict keys $depths]] {
        lappend shown "$depth: [dict get $depths $depth]"
    }
    puts "clock_tree: $kind clock pins by depth  [join $shown {, }]"
}
puts "clock_tree: $links buffers drive a single buffer and nothing else"

# Arrivals at SS (late) and FF (early), registers and memories apart
foreach {property corner} {arrival_max_rise SS arrival_min_rise FF} {
    foreach kind {register memory} {
        set values {}
        foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock == 1"] {
            set memory [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
            if {($kind eq "memory") == $memory} {
                lappend values [get_property $pin $property]
            }
        }
        set values [lsort -real $values]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        puts [format "clock_tree: %-8s at %s  %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" \
            $kind $corner [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
    }
}

# Output of the root buffer, which carries the wire from the south pin
set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"] 0]
set root_out [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == output"]
puts [format "clock_tree: root %s output at SS %.1f ps" [get_full_name $root_out] [get_property $root_out arrival_max_rise]]

# Arrival at SS (late) at the outputs of each level, to show where the
# insertion delay builds up
foreach depth [lsort -integer [dict keys $level_outs]] {
    set values {}
    foreach name [dict get $level_outs $depth] {
        lappend values [get_property [get_pins $name] arrival_max_rise]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "clock_tree: level %2d outputs at SS  min %6.1f  mean %6.1f  max %6.1f ps" \
        $depth [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Delay links by the level of the linking buffer
set shown {}
foreach depth [lsort -integer [dict keys $link_depth]] {
    lappend shown "$depth: [dict get $link_depth $depth]"
}
puts "clock_tree: delay links by level  [join $shown {, }]"

# Sinks by kind, depth and number of clock gates above them, with their mean
# arrival at SS
foreach key [lsort -dictionary [dict keys $sink_pins]] {
    lassign $key kind depth gates
    set sum 0.0
    set pins [dict get $sink_pins $key]
    foreach name $pins {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    puts [format "clock_tree: %-8s depth %2d behind %d gates  %5d pins  mean at SS %6.1f ps" \
        $kind $depth $gates [llength $pins] [expr {$sum / [llength $pins]}]]
}
