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

# The port budgets count from the register clock pin nearest the mean clock
# arrival, which the constraints pick as they are read: above, before the
# wires were extracted. A level may set ECO_REREAD_FUNC_SDC = 1 to read the
# functional constraints again here, so that the pin is picked on extracted
# wires, as sign-off picks it. The shift constraints stay as read.
if {[info exists ::env(ECO_REREAD_FUNC_SDC)] && $::env(ECO_REREAD_FUNC_SDC)} {
    read_sdc -mode func $::env(SDC_FILE)
    set_mode func
}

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

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Case analysis holds scan_en in both modes, so the timer gives its buffer
# tree no slew and the counts above miss it, while sign-off judges its slew.
# A level may set ECO_SCAN_EN_ELECTRICAL = 1: the tree's limits are then
# counted, and repaired, with scan_en free, and the case analysis of each
# mode is set again after.
proc scan_en_case {free} {
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        if {$free} {
            unset_case_analysis [get_ports scan_en]
        } else {
            set_case_analysis $value [get_ports scan_en]
        }
    }
}
set scan_en_repair 0
if {[info exists ::env(ECO_SCAN_EN_ELECTRICAL)] && $::env(ECO_SCAN_EN_ELECTRICAL)} {
    scan_en_case 1
    set scan_en_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/eco_scan_en_electrical_before.rpt
    scan_en_case 0
    puts "eco: $scan_en_violations electrical violations with scan_en free"
    set scan_en_repair [expr {$scan_en_violations > $electrical_before}]
}

# ----------------------------------------------------------------------------
# Hold buffers on setup-critical ends
# ----------------------------------------------------------------------------
# Hold repair pads an end at its D pin, which every branch into the end
# shares. Where the branch that needed the pad has gained hold slack since,
# the pad only costs the setup-critical branch. A level may set
# ECO_UNPAD_SLACK (ps, unset by default): each end with less setup slack
# than that loses the hold buffers of the chain at its D pin, nearest first,
# as long as its hold slack less the fastest delays of the buffers taken
# stays at least 10 ps, the hold margin of the earlier stages.
proc unpad_candidates {slack_limit floor} {
    set candidates {}
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max $slack_limit] {
        set end  [get_property $path endpoint]
        set hold [get_property $end slack_min]
        set pin  $end
        while 1 {
            set net    [get_nets -of_objects $pin]
            set loads  [get_pins -of_objects $net -filter "direction == input"]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1 || [llength $loads] != 1} {
                break
            }
            set buffer [get_cells -of_objects $driver]
            set name   [get_full_name $buffer]
            if {![string match hold* $name] || ![string match BUF* [get_property $buffer ref_name]]} {
                break
            }
            set input [get_pins -of_objects $buffer -filter "direction == input"]
            set delay [expr {min([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                                 [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
            if {$hold - $delay < $floor} {
                puts [format "eco: keep %s on %s, hold %.1f ps, buffer %.1f ps" $name [get_full_name $end] $hold $delay]
                break
            }
            set hold [expr {$hold - $delay}]
            lappend candidates [list $name [get_full_name $end] $delay]
            set pin $input
        }
    }
    return $candidates
}

set unpad {}
if {[info exists ::env(ECO_UNPAD_SLACK)] && $::env(ECO_UNPAD_SLACK) ne ""} {
    set unpad [unpad_candidates $::env(ECO_UNPAD_SLACK) 10.0]
    puts "eco: [llength $unpad] hold buffers to take off ends under $::env(ECO_UNPAD_SLACK) ps of setup slack"
}
# Where hold and the electrical limits are met, a round that takes hold
# buffers off runs no hold repair unless its own edits make a hold miss,
# since that repair would pad ends that meet.
set unpad_only [expr {([llength $unpad] > 0 || $scan_en_repair) && $hold_before >= 0 && $electrical_before == 0}]
set misses [expr {$misses || [llength $unpad] > 0 || $scan_en_repair}]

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
    set unpad_ends {}
    foreach candidate $unpad {
        lassign $candidate name end delay
        set setup [get_property [get_pins $end] slack_max]
        set hold  [get_property [get_pins $end] slack_min]
        if {[$block findInst $name] eq "NULL"} {
            error "eco: hold buffer $name is gone"
        }
        remove_buffers $name
        dict set unpad_ends $end 1
        puts [format "eco: took off %s at %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $end \
            $setup [get_property [get_pins $end] slack_max] $hold [get_property [get_pins $end] slack_min]]
    }
    # The scan_en tree gets a 20% margin on slew and load. Repaired to the
    # limit, six of its pins in the west port band read up to 2.7% over the
    # 320 ps limit with the sign-off extraction on pwc (run tput_r1).
    if {$scan_en_repair} {
        scan_en_case 1
        repair_design -slew_margin 20 -cap_margin 20
        scan_en_case 0
    }
    if {!$unpad_only} {
        repair_design
        repair_timing -setup -setup_margin 5
        repair_timing -hold -hold_margin 5
    } elseif {[sta::worst_slack -max] < 0} {
        # Setup misses left after the hold buffers came off: repair setup,
        # and hold only where that repair made a miss
        repair_timing -setup -setup_margin 5
        if {[sta::worst_slack -min] < 0} {
            repair_timing -hold -hold_margin 5
        }
    }

    # ------------------------------------------------------------------------
    # Clock delay on ends that repair could not mend
    # ------------------------------------------------------------------------
    # A level may name ECO_CLOCK_DELAY_CELL, a buffer of the clock tree's
    # flavour. A register end that still has less than the repair's 5 ps of
    # setup slack, whose own paths out and whose hold both have 40 ps or
    # more, gets that buffer ahead of its clock pin, so that it captures
    # later by the buffer's delay.
    if {[info exists ::env(ECO_CLOCK_DELAY_CELL)] && $::env(ECO_CLOCK_DELAY_CELL) ne ""} {
        set delay_cell [lindex [get_lib_cells */$::env(ECO_CLOCK_DELAY_CELL)] 0]
        foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max 5.0] {
            set end  [get_property $path endpoint]
            set reg  [get_cells -of_objects $end]
            set clk  [get_pins -quiet [get_full_name $reg]/CLK]
            set out  [find_timing_paths -from $reg -path_delay max]
            if {$clk eq "" || ![llength $out]} {
                puts "eco: no clock delay for [get_full_name $end], not a register with paths out"
                continue
            }
            set setup   [get_property $end slack_max]
            set hold    [get_property $end slack_min]
            set onward  [get_property [lindex $out 0] slack]
            if {$onward < 40.0 || $hold < 40.0} {
                puts [format "eco: no clock delay for %s, paths out %.1f ps, hold %.1f ps" [get_full_name $end] $onward $hold]
                continue
            }
            insert_buffer -buffer_cell $delay_cell -load_pins $clk -buffer_name eco_clock_delay -net_name eco_clock_delay
            set out [find_timing_paths -from $reg -path_delay max]
            puts [format "eco: clock delay at %s, setup %.1f to %.1f ps, paths out %.1f to %.1f ps, hold %.1f to %.1f ps" \
                [get_full_name $clk] $setup [get_property $end slack_max] $onward [get_property [lindex $out 0] slack] \
                $hold [get_property $end slack_min]]
        }
    }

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
    # The net that joins each unpadded end to its driver now
    foreach end [dict keys $unpad_ends] {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $end]]]
        dict set touched [$net getName] $net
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
if {[info exists ::env(ECO_SCAN_EN_ELECTRICAL)] && $::env(ECO_SCAN_EN_ELECTRICAL)} {
    scan_en_case 1
    puts "eco: after, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}] electrical violations with scan_en free"
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/eco_scan_en_electrical.rpt
    scan_en_case 0
}
report_wns -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/eco_hold_ff.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/eco_electrical.rpt
report_design_area
