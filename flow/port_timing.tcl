# ============================================================================
# port_timing.tcl  Worst slack of each interface at its ports
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)

set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner] || $mode ni {func shift}} {
    error "port_timing: CORNER $corner or MODE $mode is unknown"
}
set kit_corner [dict get $kit_corners $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Either the routed block with its parasitics at this corner, or its timing
# model, placed in a wrapper whose ports carry the block's names.
if {[info exists ::env(MODEL)]} {
    set design model
    foreach file [list $::env(MODEL) $::env(ABSTRACT)] {
        if {![file exists $file]} {
            error "port_timing: $file is missing"
        }
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(ABSTRACT)
    read_liberty $::env(MODEL)

    set directions {}
    set bits {}
    set master [[ord::get_db] findMaster pwc]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
            dict lappend bits $name $bit
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set wrapper [file rootname $::env(OUT_TABLE)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module pwc_top ([join [dict keys $directions] {, }]);"
    set connections {}
    set width 0
    dict for {name direction} $directions {
        set range ""
        incr width
        if {[dict exists $bits $name]} {
            set indices [dict get $bits $name]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            incr width [expr {[llength $indices] - 1}]
        }
        puts $file "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $file "  pwc u_pwc ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design pwc_top

    # Every pin of the model must meet a port of the wrapper
    set ports [llength [get_ports *]]
    if {$ports != $width} {
        error "port_timing: the wrapper has $ports ports for the model's $width pins"
    }
} else {
    # The block comes as DEF, which either timer reads.
    set design block
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $::env(IN_DEF)
    set lib_dir $platform/lib/NLDM
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        lappend libraries \
            $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
        lappend libraries $lib_dir/$memory.lib
    }
    foreach file [concat $libraries [list $::env(SPEF)]] {
        if {![file exists $file]} {
            error "port_timing: $file is missing"
        }
    }
    define_corners $corner
    foreach file $libraries {
        read_liberty -corner $corner $file
    }
    read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Budgets count from the mean register clock arrival, as sign-off counts
# them, or from the clock port's edge. Only the edge serves the model, whose
# arcs hold the tree's delay, so a block run that is compared with the model
# takes the edge as well.
set reference mean
if {[info exists ::env(CLOCK_REFERENCE)]} {
    set reference $::env(CLOCK_REFERENCE)
}
if {$reference ni {mean edge} || ($design eq "model" && $reference ne "edge")} {
    error "port_timing: CLOCK_REFERENCE $reference does not serve the $design"
}
set ::views_mode $mode
set ::clock_tree_built [expr {$reference eq "mean"}]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Rows hold the worst path of each interface, for the budget report, or of
# each port, for the model comparison.
set rows_by interface
if {[info exists ::env(ROWS)]} {
    set rows_by $::env(ROWS)
}
if {$rows_by ni {interface port} || ([info exists ::env(AGAINST)] && $rows_by ne "port")} {
    error "port_timing: ROWS $rows_by does not serve this run, and a comparison takes port"
}

# Inputs and outputs of each interface. Scan is timed in shift mode, where
# the functional interfaces only see the tester, and the resets are timed
# against their bounds in functional mode.
if {$mode eq "func"} {
    set interfaces {
        write          {{wr_valid wr_addr[*] wr_data[*] wr_mask[*]} {wr_ready}}
        fill           {{fill_valid fill_data[*] fill_last} {fill_ready}}
        fill_request   {{fill_req_ready} {fill_req_valid fill_req_addr[*] fill_req_kind}}
        writeback      {{wb_ready} {wb_valid wb_addr[*] wb_kind wb_code[*] wb_data[*] wb_last}}
        probe          {{probe_valid probe_addr[*]} {probe_ready}}
        probe_response {{} {probe_rsp_valid probe_rsp_hit}}
        apb            {{apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}}
    }
} else {
    set interfaces {
        scan           {{scan_in[*]} {scan_out[*]}}
    }
}

# Worst path end of a search, as slack in ps, start and end, or empty
proc worst {args} {
    set found {}
    foreach path_end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $found
}

set rows {}
if {$rows_by eq "interface"} {
    dict for {interface ports} $interfaces {
        lassign $ports inputs outputs
        if {[llength $inputs]} {
            set pins [get_ports $inputs]
            lappend rows [list $interface input_setup  [worst -from $pins -path_delay max]]
            lappend rows [list $interface input_hold   [worst -from $pins -path_delay min]]
        }
        if {[llength $outputs]} {
            set pins [get_ports $outputs]
            lappend rows [list $interface output_setup [worst -from [all_clocks] -to $pins -path_delay max]]
            lappend rows [list $interface output_hold  [worst -from [all_clocks] -to $pins -path_delay min]]
        }
    }

    # Reset assertion has a bound of its own and no hold.
    if {$mode eq "func"} {
        set resets [get_ports {rst_core_n rst_apb_n}]
        set handshakes [get_ports {wr_ready fill_ready probe_ready fill_req_valid wb_valid probe_rsp_valid apb_pready}]
        lappend rows [list reset to_registers  [worst -from $resets -to [all_clocks] -path_delay max]]
        lappend rows [list reset to_handshakes [worst -from $resets -to $handshakes -path_delay max]]
    }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A row is one port and one clock, as an arc of the model is: setup and hold
# of an input against each clock that captures its paths, and of an output
# against each clock that launches them. Paths from an input straight to an
# output get rows of their own, and are then cut from the others.
if {$rows_by eq "port"} {
    set path_limit 10000
    set path_ends [sta::find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay min_max \
        -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]
    if {[llength $path_ends] >= $path_limit} {
        error "port_timing: $path_limit or more paths from input to output ports, more than the search keeps"
    }
    set through {}
    foreach path_end $path_ends {
        set pair [get_full_name [get_property $path_end startpoint]]->[get_full_name [get_property $path_end endpoint]]
        set check [dict get {max through_setup min through_hold} [$path_end min_max]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $through $pair,$check] || $slack < [dict get $through $pair,$check]} {
            dict set through $pair,$check $slack
        }
    }
    dict for {key slack} $through {
        lappend rows [concat [split $key ,] - $slack]
    }
    set_false_path -from [all_inputs] -to [all_outputs]

    set clock_of_port {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_port [get_full_name $source] [get_name $clock]
        }
    }

    # The block's supply ports carry no timing, and the model has none.
    set supply_ports {}
    if {$design eq "block"} {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_ports [$bterm getName]
            }
        }
    }

    # A port that no clock times still gets a row, so that it is compared.
    foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
        set object [get_ports $port]
        if {$port in $supply_ports} {
            continue
        }
        if {[dict exists $clock_of_port $port]} {
            lappend rows [list $port clock [dict get $clock_of_port $port] none]
            continue
        }
        set timed 0
        foreach clock [all_clocks] {
            if {[get_property $object direction] eq "input"} {
                set checks [list input_setup max input_hold min]
                set search [list -from $object -to $clock]
            } else {
                set checks [list output_setup max output_hold min]
                set search [list -from $clock -to $object]
            }
            foreach {check delay} $checks {
                set found [worst {*}$search -path_delay $delay]
                if {$found ne ""} {
                    lappend rows [list $port $check [get_name $clock] [lindex $found 0]]
                    set timed 1
                }
            }
        }
        if {!$timed} {
            lappend rows [list $port untimed - none]
        }
    }

    # Each arc of the model must meet a row. An arc that the constraints
    # leave untimed, such as a reset's hold, gets a row without slack.
    if {$design eq "model"} {
        set arc_rows {
            setup          {to   input_setup}
            hold           {to   input_hold}
            {Reg Clk to Q} {to   {output_setup output_hold}}
            combinational  {pair {through_setup through_hold}}
            period         {from clock}
            width          {from clock}
        }
        set keys {}
        foreach row $rows {
            dict set keys [join [lrange $row 0 2] ,] 1
        }
        set arcs 0
        foreach edge [get_timing_edges -of_objects [get_cells u_pwc]] {
            set role [$edge role]
            if {![dict exists $arc_rows $role]} {
                error "port_timing: the model has a $role arc, which no row takes"
            }
            lassign [dict get $arc_rows $role] side checks
            set from [string range [get_full_name [$edge from_pin]] [string length u_pwc/] end]
            set to   [string range [get_full_name [$edge to_pin]] [string length u_pwc/] end]
            set port [dict get [list from $from to $to pair $from->$to] $side]
            set clock -
            if {$side eq "to" || $role in {period width}} {
                if {![dict exists $clock_of_port $from]} {
                    error "port_timing: the model's $role arc to $to starts at $from, which no clock enters"
                }
                set clock [dict get $clock_of_port $from]
            }
            foreach check $checks {
                if {![dict exists $keys $port,$check,$clock]} {
                    lappend rows [list $port $check $clock none]
                    dict set keys $port,$check,$clock 1
                }
            }
            incr arcs
        }
        puts "port_timing: $arcs arcs of the model, each on a row"
    }
}

# ----------------------------------------------------------------------------
# Report by interface
# ----------------------------------------------------------------------------
# A row that finds no path fails, and so does negative slack against the
# mean arrival. From the edge, slack only serves the model comparison,
# which runs by port.
set table [open $::env(OUT_TABLE) w]
set passed 0
set failed 0
set reference_name [expr {$reference eq "mean" ? "mean register clock arrival" : "clock port's edge"}]
puts "port_timing: $design, $mode at $corner, by $rows_by, budgets from the $reference_name"
if {$rows_by eq "interface"} {
    foreach row $rows {
        lassign $row interface check found
        if {$found eq ""} {
            puts "FAIL $interface $check: no timed path"
            incr failed
            continue
        }
        lassign $found slack from to
        puts $table [format "%s\t%s\t%.1f\t%s\t%s" $interface $check $slack $from $to]
        set ok [expr {$slack >= 0 || $reference eq "edge"}]
        puts [format "%s %-15s %-14s %8.1f ps  %s to %s" [expr {$ok ? "PASS" : "FAIL"}] $interface $check $slack $from $to]
        puts [format "FIGURE port_slack_%s_%s_%s_%s_ps %.1f" $interface $check $mode $corner $slack]
        incr [expr {$ok ? "passed" : "failed"}]
    }
    close $table
    puts "port_timing: $passed passed, $failed failed"
    if {$failed > 0} {
        exit 1
    }
    exit
}

# ----------------------------------------------------------------------------
# Report and comparison by port
# ----------------------------------------------------------------------------
# A row without a path is untimed. A comparison fails on a port that one
# side lacks, on a row that only one side times, and on a difference beyond
# the tolerance. A row that one side lacks counts as untimed there.
#
# A model row may differ from the block by 2 ps either way. The model holds
# the block's delays without derate, and the parent's 5% cell derate on the
# instance restores them, as the mode's constraints do here. What is left
# comes from interpolating the model's tables at the parent's slew and load,
# up to 1.0 ps on release 1.0. The model writer also times two inputs of one
# gate that come from one port as switching together, which shortens the
# gate's early delay. On release 1.5 this makes the fill_valid hold row 4.6
# ps more conservative than the block at SS, and the row fails.
set tolerance 2.0

set slacks {}
set ports {}
foreach row $rows {
    lassign $row port check clock slack
    if {$slack eq "none"} {
        puts $table [format "%s\t%s\t%s\tnone" $port $check $clock]
    } else {
        puts $table [format "%s\t%s\t%s\t%.3f" $port $check $clock $slack]
    }
    dict set slacks $port,$check,$clock $slack
    if {$check ni {through_setup through_hold}} {
        dict set ports $port 1
    }
}
close $table

set untimed 0
if {![info exists ::env(AGAINST)]} {
    dict for {key slack} $slacks {
        lassign [split $key ,] port check clock
        if {$slack eq "none"} {
            puts [format "UNTIMED %-28s %-14s %-8s" $port $check $clock]
            incr untimed
        } else {
            puts [format "PASS %-28s %-14s %-8s %8.1f ps" $port $check $clock $slack]
            incr passed
        }
    }
    puts "port_timing: $passed passed, $failed failed, $untimed untimed"
    exit
}

# The block's table
set against {}
set block_ports {}
set file [open $::env(AGAINST)]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    lassign $fields port check clock slack
    if {[llength $fields] != 4 || !([string is double -strict $slack] || $slack eq "none")} {
        puts "FAIL unparsed line in $::env(AGAINST): $line"
        incr failed
        continue
    }
    dict set against $port,$check,$clock $slack
    if {$check ni {through_setup through_hold}} {
        dict set block_ports $port 1
    }
}
close $file

foreach port [lsort -dictionary [dict keys [dict merge $ports $block_ports]]] {
    if {![dict exists $block_ports $port]} {
        puts "FAIL port $port is missing from the block's table"
        incr failed
    } elseif {![dict exists $ports $port]} {
        puts "FAIL port $port of the block is missing from the model"
        incr failed
    }
}

set differences {}
foreach key [dict keys [dict merge $slacks $against]] {
    lassign [split $key ,] port check clock
    set slack       [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "none"}]
    set block_slack [expr {[dict exists $against $key] ? [dict get $against $key] : "none"}]
    set line [format "%-28s %-14s %-8s" $port $check $clock]
    if {$slack eq "none" && $block_slack eq "none"} {
        puts "UNTIMED $line"
        incr untimed
    } elseif {$slack eq "none" || $block_slack eq "none"} {
        set shown [lmap value [list $slack $block_slack] {expr {$value eq "none" ? "none" : [format "%.1f ps" $value]}}]
        puts "FAIL $line  model [lindex $shown 0]  block [lindex $shown 1]  timed on one side only"
        incr failed
    } else {
        set difference [expr {$slack - $block_slack}]
        lappend differences [list $difference $port $check $clock]
        set ok [expr {abs($difference) <= $tolerance}]
        puts [format "%s %s %8.1f ps  block %8.1f ps  model minus block %+6.1f ps" \
            [expr {$ok ? "PASS" : "FAIL"}] $line $slack $block_slack $difference]
        incr [expr {$ok ? "passed" : "failed"}]
    }
}

if {[llength $differences]} {
    set sorted [lsort -real -index 0 $differences]
    lassign [lindex $sorted 0] low low_port low_check low_clock
    lassign [lindex $sorted end] high high_port high_check high_clock
    puts [format "port_timing: model minus block from %+.1f ps (%s %s %s) to %+.1f ps (%s %s %s) over %d rows, tolerance %.1f ps" \
        $low $low_port $low_check $low_clock $high $high_port $high_check $high_clock [llength $differences] $tolerance]
    puts [format "FIGURE model_minus_block_min_%s_%s_ps %.1f" $mode $corner $low]
    puts [format "FIGURE model_minus_block_max_%s_%s_ps %.1f" $mode $corner $high]
}
puts "port_timing: $passed passed, $failed failed, $untimed untimed"
if {$failed > 0} {
    exit 1
}
