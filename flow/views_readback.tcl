# ============================================================================
# views_readback.tcl  Slack of the written views against their writer
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)

set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner] || $mode ni {func shift}} {
    error "views_readback: CORNER $corner or MODE $mode is unknown"
}
set kit_corner [dict get $kit_corners $corner]

# ----------------------------------------------------------------------------
# Libraries of this corner
# ----------------------------------------------------------------------------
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
foreach file [concat $libraries [list $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) $::env(WRITTEN)]] {
    if {![file exists $file]} {
        error "views_readback: input $file is missing"
    }
}

define_corners $corner
foreach file $libraries {
    read_liberty -corner $corner $file
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Only what the parent gets: the netlist, this corner's SPEF and the mode's
# written constraints.
read_verilog $::env(NETLIST)
link_design pwc
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Slack against the writer
# ----------------------------------------------------------------------------
# The writer timed the database with the same parasitics, so each path
# group's worst slack must come back to within 0.1 ps, which covers the
# rounding of the written constraints and parasitics.
set tolerance 0.1

set failed 0
set written {}
set file [open $::env(WRITTEN)]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 3 || [lindex $fields 1] ni {setup hold} || ![string is double -strict [lindex $fields 2]]} {
        puts "FAIL unparsed line in $::env(WRITTEN): $line"
        incr failed
        continue
    }
    dict set written [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
}
close $file
if {[dict size $written] == 0} {
    puts "FAIL $::env(WRITTEN) holds no slack"
    incr failed
}

set read_back {}
foreach path_end [sta::find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set check [dict get {max setup min hold} [$path_end min_max]]
    dict set read_back [$path_end path_group_name] $check [expr {[$path_end slack] * 1e12}]
}

set passed 0
puts "views_readback: $mode at $corner, written views against the session that wrote them"
foreach group [lsort [dict keys [dict merge $written $read_back]]] {
    foreach check {setup hold} {
        set before [expr {[dict exists $written $group $check] ? [dict get $written $group $check] : "none"}]
        set after  [expr {[dict exists $read_back $group $check] ? [dict get $read_back $group $check] : "none"}]
        if {$before eq "none" && $after eq "none"} {
            continue
        }
        set line [format "%-13s %-5s" $group $check]
        if {$before eq "none" || $after eq "none"} {
            puts "FAIL $line  written $before  read back $after"
            incr failed
            continue
        }
        set difference [expr {$after - $before}]
        set ok [expr {abs($difference) <= $tolerance}]
        puts [format "%s %s  written %9.3f ps  read back %9.3f ps  difference %+.3f ps" \
            [expr {$ok ? "PASS" : "FAIL"}] $line $before $after $difference]
        puts [format "FIGURE views_readback_%s_%s_%s_%s_ps %.3f" [string map {" " _} $group] $check $mode $corner $after]
        incr [expr {$ok ? "passed" : "failed"}]
    }
}

puts "views_readback: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
