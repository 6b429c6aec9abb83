# ============================================================================
# eco.tcl  Timing and electrical repair round on the routed design
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] modes.tcl]

set platform   $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set block      [ord::get_db_block]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed wires are extracted here. Sign-off's SPEF files reach only the
# functional scenes, and shift then read 1334 false hold misses. This
# extraction came within 6 ps of sign-off's slack at SS and FF.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "eco: before, setup %.2f ps, hold %.2f ps, %d electrical violations" \
    $setup_before $hold_before $electrical_before]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/eco_electrical_before.rpt

# The round edits only a design that misses. Repair on a clean one pads
# ends that already meet hold, and every edit costs a reroute.
set misses [expr {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0}]

if {$misses} {
    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    # Fillers leave room for the new cells. Every cell that stands now is
    # locked, so legalisation moves only the new and resized ones.
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 5

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved lose their wires and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $before] cells before, [dict size $touched] nets to route again"
    global_route -end_incremental -allow_congestion

    # ------------------------------------------------------------------------
    # Route and fill
    # ------------------------------------------------------------------------
    # M1 stays free of signal wire, as in the first route
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $report_dir/eco_drc.rpt \
        -verbose 1
    check_antennas -report_file $report_dir/eco_antenna.rpt

    filler_placement $::filler_cells
    global_connect
    check_placement
} else {
    puts "eco: setup, hold and electrical limits are met, so the layout stays as routed"
}
check_port_buffers eco
report_port_registers eco

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
if {$misses} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

puts [format "eco: after, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_wns -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/eco_hold_ff.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/eco_electrical.rpt
report_design_area
