# ============================================================================
# cts.tcl  Clock trees, memory clock lead and timing repair
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Memory clock lead
# ----------------------------------------------------------------------------
# The memories' inputs need 50 ps of hold at every corner, and a tree lead
# of 50 ps at SS shrinks to about half at FF. Each memory clock pin, behind
# its bank's clock gate or straight on clk_core, gets a latency 100 ps
# under the registers' for the tree builder, which builds it as skew and
# then removes it. That gives 40 ps or more at FF.
set lead_at_ss   100
set lead_least   35.0
if {[info exists ::env(MEMORY_LEAD_SS)]} {
    set lead_at_ss $::env(MEMORY_LEAD_SS)
}
if {[info exists ::env(MEMORY_LEAD_FF)]} {
    set lead_least $::env(MEMORY_LEAD_FF)
}
set memory_pins  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend memory_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $memory_pins] != 22} {
    error "expected 22 memory clock pins, found [llength $memory_pins]"
}
set_clock_latency -$lead_at_ss [get_pins $memory_pins]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Low-Vt buffers, no inverters. Clock nets route on M4 to M7 (set at the
# floorplan), and timing takes them at M5's resistance. The upper half of
# the tree gets the builder's double-spacing rule. Gated branches are
# balanced against the free ones within the skew limit.
source $::env(CTS_TREE_SCRIPT)

source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.rpt

# ----------------------------------------------------------------------------
# Lead check
# ----------------------------------------------------------------------------
# Mean early arrival over the clk_core registers, memories aside
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock == 1"] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc check_leads {pins least label} {
    set mean [register_mean]
    set short 0
    foreach pin $pins {
        set lead [expr {$mean - [get_property [get_pins $pin] arrival_min_rise]}]
        puts [format "cts: lead %s %5.1f ps at FF  %s" $label $lead $pin]
        if {$lead < $least} {
            incr short
        }
    }
    return $short
}

set short [check_leads $memory_pins $lead_least "after tree"]
if {$short > 0} {
    error "$short memory clock pins lead the registers by less than $lead_least ps at FF"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at SS, then hold at both corners. The memories' 50 ps hold comes
# from their Liberty, and the margin covers the step from estimates to
# extracted wires.
set port_registers [hold_port_registers]
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
release_port_registers $port_registers
check_placement
check_port_buffers cts
report_port_registers cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

puts "cts: setup at ss"
report_wns -max
report_tns -max
puts "cts: hold"
report_worst_slack -min
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Memory lead after repair
set short [check_leads $memory_pins $lead_least "after repair"]
if {$short > 0} {
    error "$short memory clock pins lead the registers by less than $lead_least ps at FF after repair"
}

# Registers on port paths against the mean arrival, late at SS and early at FF
set port_cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" {wr_* fill_* wb_* probe_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" {wr_* fill_* wb_* probe_*}] -startpoints_only -only_cells]]
set port_clock_pins {}
foreach cell $port_cells {
    if {[get_full_name $cell] eq ""} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        lappend port_clock_pins $pin
    }
}
set register_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock == 1"]
foreach {property label} {arrival_max_rise ss arrival_min_rise ff} {
    set sum 0.0
    set count 0
    foreach pin $register_pins {
        set sum [expr {$sum + [get_property $pin $property]}]
        incr count
    }
    set corner_mean [expr {$sum / $count}]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_clock_pins {
        set offset [expr {[get_property $pin $property] - $corner_mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "cts: %d port registers at %s: mean %.1f ps, worst offset %.1f ps at %s" \
        [llength $port_clock_pins] $label $corner_mean $worst $worst_pin]
    if {abs($worst) > 30.0} {
        error "a port register lies over 30 ps from the mean arrival at $label"
    }
}

# scan_en reaches every scan flop and clock gate through its own tree of
# buffers and inverter pairs, which placement's electrical repair built and
# no clock net shares.
proc scan_enable_tree {net depth inverted} {
    set loads 0
    set fanout 0
    set widest 0
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
            lassign [scan_enable_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}] $flip] more wide deep
            incr loads $more
            set widest [expr {max($widest, $wide)}]
            set deepest [expr {max($deepest, $deep)}]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
            incr loads
        } else {
            error "scan_en tree reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
        }
    }
    return [list $loads [expr {max($widest, $fanout)}] $deepest]
}
lassign [scan_enable_tree [[$block findBTerm scan_en] getNet] 0 0] loads widest deepest
puts "cts: scan_en tree reaches $loads enable pins, fanout at most $widest, $deepest buffers deep"

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/cts_hold_ff.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/cts_electrical.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
