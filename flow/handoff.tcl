# ============================================================================
# handoff.tcl  Integration views at one corner and mode
# ============================================================================

read_db $::env(IN_DB)

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set mode     $::env(MODE)
set block    [ord::get_db_block]
set top      [$block getName]

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
# The session holds a single corner. With several loaded, every view took the
# slow corner's clock-to-output, which hides hold misses at the top. The
# memories have a typical view only, which every corner reads.
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} {
    error "handoff: CORNER is $corner, not one of [dict keys $kit_corners]"
}
if {$mode ni {func shift}} {
    error "handoff: MODE is $mode, not func or shift"
}
set kit_corner [dict get $kit_corners $corner]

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
set rules $platform/rcx_patterns.rules
foreach file [concat $libraries [list $rules $::env(SDC_FILE)]] {
    if {![file exists $file]} {
        error "handoff: input $file is missing"
    }
}

# A cell without a view of this corner would drop its paths from the model.
define_corners $corner
foreach file $libraries {
    read_liberty -corner $corner $file
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        dict set masters [$master getName] 1
    }
}
set viewless {}
foreach name [dict keys $masters] {
    if {[get_lib_cells -quiet */$name] eq ""} {
        lappend viewless $name
    }
}
if {[llength $viewless] > 0} {
    error "handoff: no $corner view of [lrange $viewless 0 4]"
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# The logic netlist leaves out fill, decap and tap cells. The one with
# supply pins keeps them, for LVS and power at the top.
if {[info exists ::env(OUT_NETLIST)]} {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(OUT_NETLIST)
    write_verilog -include_pwr_gnd $::env(OUT_POWER_NETLIST)
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance. The SPEF keeps the couplings, and the timer
# reads it back, since the extraction reaches the timer only that way.
set_extraction_rules_file $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# ----------------------------------------------------------------------------
# Constraints and timing model
# ----------------------------------------------------------------------------
# Constraints follow extraction, so that the port budgets meet the tree's
# extracted arrivals.
set ::views_mode $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(OUT_SDC)

# The model counts a driving cell into every arc, so none may reach it.
set written [open $::env(OUT_SDC)]
set driven [regexp -line {^\s*set_driving_cell} [read $written]]
close $written
if {$driven} {
    error "handoff: $::env(OUT_SDC) sets a driving cell, which the timing model would count twice"
}

# Worst slack of each path group, which the views must give again when they
# are read back
puts "handoff: $mode at $corner"
set slack_table [open $::env(OUT_SLACK) w]
foreach path_end [sta::find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set check [dict get {max setup min hold} [$path_end min_max]]
    set group [$path_end path_group_name]
    set slack [expr {[$path_end slack] * 1e12}]
    puts $slack_table [format "%s\t%s\t%.3f" $group $check $slack]
    puts [format "handoff: worst %-5s slack %9.3f ps in %s" $check $slack $group]
}
close $slack_table

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(OUT_LIB)
