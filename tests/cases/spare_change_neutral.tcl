# ============================================================================
# spare_change_neutral.tcl  Candidate nets of the neutral exercise
# ============================================================================
# Lists two-pin signal nets whose driver and sink both lie in one region,
# with the setup slack at SS through the sink. The nets of
# spare_change_neutral.bind were picked from this list on the spare layout.

read_db $::env(IN_DB)
source flow/libraries.tcl
source flow/modes.tcl
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Boxes in um: x from, x to, y from, y to
set regions {
    port_band        {2   21   10  220}
    staging_channel  {42  54   10  98}
    metadata_channel {120 132  32  198}
    register_corner  {75  140  2   29}
}
set per_region 25

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc inside {place box} {
    lassign $place x y
    lassign $box x1 x2 y1 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
foreach {region box} $regions {
    set found 0
    foreach net [$block getNets] {
        if {$found >= $per_region} {
            break
        }
        set name [$net getName]
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
            || [regexp {clk|scan|spare_|tie|metal_} $name]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 2} {
            continue
        }
        set driver ""
        set sink ""
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set sink $iterm
            }
        }
        if {$driver eq "" || $sink eq "" || [[$sink getMTerm] getName] in {SI SE CLK}} {
            continue
        }
        set sink_cell [$sink getInst]
        if {[[$sink_cell getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        if {![inside [centre_um [$driver getInst]] $box] || ![inside [centre_um $sink_cell] $box]} {
            continue
        }
        set pin "[$sink_cell getName]/[[$sink getMTerm] getName]"
        set ends [find_timing_paths -path_delay max -through [get_pins $pin] -group_path_count 1 \
            -endpoint_path_count 1 -scenes ss]
        if {[llength $ends] == 0} {
            continue
        }
        set slack [sta::format_time [[lindex $ends 0] slack] 3]
        if {$slack < 300} {
            continue
        }
        incr found
        puts [format "candidate %-17s %-12s %-60s %8.1f ps  driver %s  sink %s" $region $name $pin $slack \
            [centre_um [$driver getInst]] [centre_um $sink_cell]]
    }
}
