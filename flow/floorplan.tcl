# ============================================================================
# floorplan.tcl  Outline, macro placement, pins and taps of pwc
# ============================================================================

set platform $::env(PLATFORM_DIR)
set memories {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[info exists ::env(CELL_VTS)] && "SLVT" in $::env(CELL_VTS)} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design pwc
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells and the memories at 53%, in a
# rectangle 1.6 times as tall as wide whose long edge faces the slice.
set utilization 0.53
set aspect      1.6
set site_width  0.054
set row_height  0.270

# Margin between die and core, for the pins and their first wires
set margin 2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is fixed since RTL freeze. That netlist held 6,698.7 um2 of
# cells and 10,113.3 um2 of memories, which at 53% need a core of
# 31,721 um2. With the die 1.6 times as tall as wide and the margin on
# every side, the core is 2,593 sites by 839 rows. A level with its own
# outline (the derivative pwc_e64) passes its core in CORE_WIDTH and
# CORE_HEIGHT, derived from its own first synthesis by the same rule.
set core_width  140.022
set core_height 226.530
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
}
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
    set core_height $::env(CORE_HEIGHT)
}
foreach {value step what} [list $core_width $site_width sites $core_height $row_height rows] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "core of $value um is not a whole number of $what"
    }
}
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {round($die_height / $aspect * 1000) / 1000.0}]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
if {$core_ux > $die_width - 1.0} {
    error "core of $core_width um does not fit a die of $die_width um"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set filled [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% against %.0f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $filled}] [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Every memory has its pins on its west edge, so R0 and MX keep them facing
# the logic and on horizontal M4 tracks. The staging macros are flipped so
# that bit 0 lies north, in the order of the byte lanes.
#
# The pins stand 0.048 um apart, as the M4 tracks do, but a memory on the
# row grid leaves them between tracks and the router finds no access. The
# memory moves from its row by under half a track pitch to bring them on.
proc place_memory {inst x y orientation} {
    set step 0.054
    set x [expr {floor($x / $step + 1e-6) * $step}]
    set y [expr {round($y / 0.270) * 0.270}]

    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    break
                }
            }
            if {$pin_y ne ""} break
        }
        if {$pin_y ne ""} break
    }
    if {$pin_y eq ""} {
        error "[$master getName] has no M4 signal pin"
    }
    if {$orientation eq "MX"} {
        set pin_y [expr {[$master getHeight] / double($dbu) - $pin_y}]
    }
    set track_offset 0.012
    set track_pitch  0.048
    set track [expr {round(($y + $pin_y - $track_offset) / $track_pitch)}]
    set y [expr {round(($track * $track_pitch + $track_offset - $pin_y) * 1000) / 1000.0}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_by_name $found]
}

proc compare_by_name {a b} {
    string compare -nocase [$a getName] [$b getName]
}

# Bank number in an instance name, such as bank2_lo or g_bank[2]
proc bank_of {inst} {
    if {![regexp {bank\D{0,3}(\d)} [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
    }
    return $bank
}

set staging_low  {}
set staging_high {}
set codes        {}
foreach inst [instances_of $block fakeram_256x64] {
    set name [$inst getName]
    if {![string match -nocase *staging* $name]} {
        lappend codes $inst
    } elseif {[regexp -nocase {_lo\M|\mlo_|_low\M} $name]} {
        lappend staging_low $inst
    } elseif {[regexp -nocase {_hi\M|\mhi_|_high\M} $name]} {
        lappend staging_high $inst
    } else {
        error "staging macro $name names no half"
    }
}
set masks [instances_of $block fakeregfile_64x64]
set tags  [instances_of $block fakeram7_256x34]

foreach {group count} [list staging_low 4 staging_high 4 codes 4 masks 4 tags 2] {
    if {[llength [set $group]] != $count} {
        error "expected $count memories in $group, found [llength [set $group]]"
    }
}
set staging_low  [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $staging_low]
set staging_high [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $staging_high]
set masks        [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $masks]

set ram_width  16.72
set ram_height 42.0
set mask_width  8.36
set mask_height 28.0
set tag_width   8.93

# Stacked memories stand a whole number of rows apart
set ram_pitch [expr {ceil($ram_height / $row_height) * $row_height}]

# Port band of lane-sliced registers, then the pin channel of the first
# column, then the channel shared by the two columns, which holds the bank
# multiplexers and byte merge of that half.
set port_band      12.0
set column_channel 10.0
set shared_channel 14.0
set halo           2.0
set middle [expr {($core_ly + $core_uy) / 2}]

set column_a [expr {$core_lx + $port_band + $column_channel}]
set column_b [expr {$column_a + $ram_width + $shared_channel}]
set staging_east [expr {$column_b + $ram_width}]

# Mask row between the halves, under the staging columns
set mask_y     [expr {$middle - $mask_height / 2}]
set mask_pitch [expr {($staging_east - $column_a - $mask_width) / 3}]
foreach inst $masks {
    place_memory $inst [expr {$column_a + [bank_of $inst] * $mask_pitch}] $mask_y R0
}

# Low half north of the masks, high half south, two banks a column
set mask_y [expr {round($mask_y / $row_height) * $row_height}]
set low_y  [expr {$mask_y + ceil($mask_height / $row_height) * $row_height + 2 * $halo}]
set high_y [expr {$mask_y - 2 * $halo - 2 * $ram_pitch}]
if {$low_y + 2 * $ram_pitch > $core_uy - $halo || $high_y < $core_ly + $halo} {
    error "staging columns do not fit a core of $core_height um"
}
foreach half [list $staging_low $staging_high] base [list $low_y $high_y] {
    foreach inst $half {
        set bank [bank_of $inst]
        set x [expr {$bank < 2 ? $column_a : $column_b}]
        set y [expr {$bank % 2 == 0 ? $base + $ram_pitch : $base}]
        place_memory $inst $x $y MX
    }
}

# Metadata against the east edge: tags flush with the core, the code column
# west of them with a pin channel between.
set meta_channel 14.0
set tag_x  [expr {$core_ux - $tag_width}]
set code_x [expr {$tag_x - $meta_channel - $ram_width}]
if {$code_x < $staging_east + 2 * $column_channel} {
    error "metadata column meets the staging columns"
}
set code_y [expr {round(($middle - 2 * $ram_pitch) / $row_height) * $row_height}]
foreach inst $codes index {0 1 2 3} {
    place_memory $inst $code_x [expr {$code_y + (3 - $index) * $ram_pitch}] R0
}
set tag_y [expr {round(($middle - $ram_pitch) / $row_height) * $row_height}]
foreach inst $tags index {0 1} {
    place_memory $inst $tag_x [expr {$tag_y + (1 - $index) * $ram_pitch}] R0
}

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------
# Rows stop 2 um short of every memory. The gaps of the mask row are too
# narrow for a tapped row, so the whole row is one keep-out and its gaps
# carry only the mask pins' wires.
foreach inst [concat $staging_low $staging_high $codes $tags] {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {min([$box xMax] / double($dbu) + $halo, $core_ux)}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set first_mask [[lindex $masks 0] getBBox]
set last_mask  [[lindex $masks end] getBBox]
create_blockage -region [list \
    [expr {[$first_mask xMin] / double($dbu) - $halo}] [expr {[$first_mask yMin] / double($dbu) - $halo}] \
    [expr {[$last_mask xMax] / double($dbu) + $halo}]  [expr {[$last_mask yMax] / double($dbu) + $halo}]]

# Row pieces under 3 um, as in the gaps of the mask row, are dropped.
tapcell \
    -distance 25 \
    -row_min_width 3.0 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------
# Addresses and handshakes at the north end, then byte lanes 0 to 15 from
# north to south, alternating between M4 and M6.
set west_pins {wr_valid wr_ready}
for {set bit 30} {$bit >= 0} {incr bit -1} { lappend west_pins "wr_addr\[$bit\]" }
lappend west_pins fill_req_valid fill_req_ready
for {set bit 26} {$bit >= 0} {incr bit -1} { lappend west_pins "fill_req_addr\[$bit\]" }
lappend west_pins fill_req_kind fill_valid fill_ready fill_last wb_valid wb_ready
for {set bit 26} {$bit >= 0} {incr bit -1} { lappend west_pins "wb_addr\[$bit\]" }
lappend west_pins wb_kind
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend west_pins "wb_code\[$bit\]" }
lappend west_pins wb_last probe_valid probe_ready
for {set bit 26} {$bit >= 0} {incr bit -1} { lappend west_pins "probe_addr\[$bit\]" }
lappend west_pins probe_rsp_valid probe_rsp_hit

for {set lane 0} {$lane < 16} {incr lane} {
    set top [expr {8 * $lane + 7}]
    set bottom [expr {8 * $lane}]
    foreach bus {wr_data mask fill_data wb_data} {
        if {$bus eq "mask"} {
            lappend west_pins "wr_mask\[$lane\]"
            continue
        }
        for {set bit $top} {$bit >= $bottom} {incr bit -1} { lappend west_pins "$bus\[$bit\]" }
    }
}
if {[llength $west_pins] != 532} {
    error "west edge lists [llength $west_pins] pins, not 532"
}

set corner_space 3.0
set west_pitch [expr {($die_height - 2 * $corner_space) / ([llength $west_pins] - 1)}]
set index 0
foreach pin $west_pins {
    set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
    set y [expr {$die_height - $corner_space - $index * $west_pitch}]
    place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------
# Scan to the west, clocks and resets at the middle, where the clock trees
# start, and APB to the east, below the register unit.
proc place_south {pins from to} {
    set pitch [expr {[llength $pins] > 1 ? ($to - $from) / ([llength $pins] - 1) : 0}]
    set index 0
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list [expr {$from + $index * $pitch}] 0] -force_to_die_boundary
        incr index
    }
}

set scan_pins {scan_en scan_mode}
for {set bit 0} {$bit < 8} {incr bit} { lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
set clock_pins {rst_core_n clk_core clk_apb rst_apb_n}
set apb_pins {apb_psel apb_penable apb_pwrite}
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend apb_pins "apb_paddr\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend apb_pins "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]" }
lappend apb_pins apb_pready apb_pslverr

place_south $scan_pins  [expr {0.15 * $die_width}] [expr {0.40 * $die_width}]
place_south $clock_pins [expr {0.46 * $die_width}] [expr {0.54 * $die_width}]
place_south $apb_pins   [expr {0.58 * $die_width}] [expr {0.95 * $die_width}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M1 holds the cells' pins and rails, so signals start on M2. M8 and M9 are
# kept for the supply mesh. Clocks take M4 and up for their lower resistance.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
