# ============================================================================
# timing_survey.tcl  Setup slack survey of a routed layout at SS
# ============================================================================

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(IN_DEF)

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        read_liberty $file
    }
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
    read_liberty $lib_dir/$memory.lib
}

if {![file exists $::env(SPEF)]} {
    error "timing_survey: no SPEF at $::env(SPEF)"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set period [get_property [get_clocks clk_core] period]
puts [format "timing_survey: clk_core at %.1f ps, worst setup %.1f ps" $period [sta::worst_slack -max]]

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------
# Path group by what launches and what captures: port, memory or register
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {[string match fake* $master]} {
        return memory
    }
    return register
}

# One row per clk_core endpoint: unit, path group, slack
set unit_misses {}
set group_misses {}
set histogram {}
set bin 25.0
set table [open $out_dir/endpoints.tsv w]
puts $table "endpoint\tunit\tgroup\tslack_ps"
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set counted 0
foreach path $ends {
    set pin [get_full_name [get_property $path endpoint]]
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL} || [get_full_name $clock] ne "clk_core"} {
        continue
    }
    set slack [get_property $path slack]
    set unit top
    regexp {^(u_[a-z_]+)[./]} $pin -> unit
    if {[get_property [get_property $path endpoint] is_port]} {
        set unit port
    }
    set group "[pin_kind [get_property $path startpoint]] to [pin_kind [get_property $path endpoint]]"
    puts $table "$pin\t$unit\t$group\t[format %.1f $slack]"
    incr counted
    set low [expr {floor($slack / $bin) * $bin}]
    dict incr histogram $low
    if {$slack < 0} {
        dict incr unit_misses $unit
        dict incr group_misses $group
    }
}
close $table
if {$counted == 0} {
    error "timing_survey: no clk_core endpoint was timed"
}

puts "timing_survey: $counted clk_core endpoints, slack in $bin ps bins"
foreach low [lsort -real [dict keys $histogram]] {
    puts [format "  %7.0f to %7.0f ps  %6d" $low [expr {$low + $bin}] [dict get $histogram $low]]
}
puts "timing_survey: failing endpoints by unit"
dict for {unit count} $unit_misses {
    puts [format "  %-12s %6d" $unit $count]
}
puts "timing_survey: failing endpoints by path group"
dict for {group count} $group_misses {
    puts [format "  %-22s %6d" $group $count]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# The cell names carry the flavour (_L, _R, _SL), so the path reports show
# each stage's Vt.
report_checks -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/worst_paths.rpt

# Flavours of the cells on the 20 worst paths
set flavours {}
foreach path [sta::find_timing_paths -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
        if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
            dict incr flavours $flavour
        }
    }
}
puts "timing_survey: driving cells on the 20 worst paths by flavour"
dict for {flavour count} $flavours {
    puts [format "  %-3s %5d" $flavour $count]
}
