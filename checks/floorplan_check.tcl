# ============================================================================
# floorplan_check.tcl  Floorplan, pin, layer and scan targets of a stage
# ============================================================================

read_db $::env(IN_DB)
set stage $::env(STAGE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {ok message} {
    if {$ok} {
        incr ::passed
        puts "PASS $message"
    } else {
        incr ::failed
        puts "FAIL $message"
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc overlaps {a b} {
    expr {[$a xMin] < [lindex $b 2] && [$a xMax] > [lindex $b 0] && [$a yMin] < [lindex $b 3] && [$a yMax] > [lindex $b 1]}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - 1.6) <= 0.01}] [format "outline height over width %.3f, target 1.6" $aspect]
verdict [expr {$die_height > $die_width}] "long edge on the west"

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    verdict [expr {abs($utilization - 53.0) <= 0.5}] [format "utilization at floorplan %.2f%%, target 53%%" $utilization]
} else {
    puts [format "INFO utilization at %s %.2f%% (cells %.0f um2, memories %.0f um2)" $stage $utilization $cell_area $macro_area]
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
set expected {fakeram_256x64 12 fakeregfile_64x64 4 fakeram7_256x34 2}
set counts {}
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
}
verdict [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] "memories by master: $counts"

set bad_orient {}
set loose {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict [expr {[llength $bad_orient] == 0}] "memories R0 or MX only [lrange $bad_orient 0 3]"
verdict [expr {[llength $loose] == 0}] "memories fixed [lrange $loose 0 3]"
verdict [expr {[llength $outside] == 0}] "memories inside the core [lrange $outside 0 3]"

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------
# Each memory and 2 um around it lie under hard placement blockages, and no
# standard cell stands there.
set halo [expr {round(2.0 * $dbu)}]
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Covered when every corner region of the halo box lies in some blockage
proc covered {box blockages} {
    lassign $box x1 y1 x2 y2
    set step [expr {round(0.5 * $::dbu)}]
    for {set x $x1} {$x <= $x2} {incr x $step} {
        for {set y $y1} {$y <= $y2} {incr y $step} {
            set inside 0
            foreach blockage $blockages {
                lassign $blockage bx1 by1 bx2 by2
                if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

set uncovered {}
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set kept [list \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    lappend halo_boxes $kept
    if {![covered $kept $hard]} {
        lappend uncovered [$inst getName]
    }
}
verdict [expr {[llength $uncovered] == 0}] "keep-out of 2 um round every memory [lrange $uncovered 0 3]"

set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach kept $halo_boxes {
        if {[overlaps $box $kept]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "no cell in a memory's keep-out ([llength $intruders] found) [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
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
    for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} { lappend west_pins "wr_data\[$bit\]" }
    lappend west_pins "wr_mask\[$lane\]"
    for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} { lappend west_pins "fill_data\[$bit\]" }
    for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} { lappend west_pins "wb_data\[$bit\]" }
}

set south_pins {scan_en scan_mode clk_core clk_apb rst_core_n rst_apb_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
for {set bit 0} {$bit < 12} {incr bit} { lappend south_pins "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]" }

set sides {}
set west_found {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
        lappend west_found [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$layer ni {M4 M6}} {
            lappend wrong_layer "$name $layer"
        }
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side north
    }
    dict lappend sides $side $name
}
verdict [expr {[llength $unplaced] == 0}] "every port has a pin [lrange $unplaced 0 3]"
verdict [expr {![dict exists $sides north] && ![dict exists $sides east]}] "no pin on the north or east edge"
set west_names [expr {[dict exists $sides west] ? [dict get $sides west] : {}}]
set south_names [expr {[dict exists $sides south] ? [dict get $sides south] : {}}]
verdict [expr {[lsort $west_names] eq [lsort $west_pins]}] "west edge holds exactly the [llength $west_pins] slice pins ([llength $west_names] found)"
verdict [expr {[lsort $south_names] eq [lsort $south_pins]}] "south edge holds APB, scan, clocks and resets ([llength $south_names] found)"
verdict [expr {[llength $wrong_layer] == 0}] "west pins on M4 and M6 [lrange $wrong_layer 0 3]"

set north_to_south {}
foreach entry [lsort -integer -decreasing -index 1 $west_found] {
    lappend north_to_south [lindex $entry 0]
}
verdict [expr {$north_to_south eq $west_pins}] "west pins in the slice's order, lane 0 north and lane 15 south"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {[$block getMinRoutingLayer] >= 1 && $highest eq "M7"}] "signal routing $lowest to $highest, within M1 to M7"

# The grid comes after the floorplan
if {$stage ne "floorplan"} {
    set signal_high {}
    set supply_layers {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    dict set supply_layers $layer 1
                } elseif {$layer in {M8 M9}} {
                    lappend signal_high [$net getName]
                }
            }
        }
    }
    verdict [expr {[llength $signal_high] == 0}] "M8 and M9 carry supply only [lrange $signal_high 0 3]"
    verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [dict exists $supply_layers M7]}] "supply mesh on M7 to M9"

    set supply_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    dict set supply_pins [$bterm getName] [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    verdict [expr {[dict exists $supply_pins VDD M9] && [dict exists $supply_pins VSS M9] && [llength [dict keys [dict get $supply_pins VDD]]] == 1}] "supply pins on M9 only: $supply_pins"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Buffers and inverter pairs that repair puts on scan nets are looked through.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_through_buffers $out]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

if {$stage eq "place"} {
    set scan_flops {}
    set plain_flops {}
    set spare_flops {}
    set loose_spares {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]

        # Spare flops of groups designed in stay off the chains, every input
        # on their group's tie-low net
        if {[string match SDFH* $name] && [regexp {^(spare_g\d\d)_flop_} [$inst getName] -> group]} {
            lappend spare_flops $inst
            foreach pin {D SI SE CLK} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
                    lappend loose_spares "[$inst getName]/$pin"
                }
            }
        } elseif {[string match SDFH* $name]} {
            lappend scan_flops $inst
        } elseif {[regexp {^DFF} $name] && [$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
            lappend plain_flops [$inst getName]
        }
    }
    verdict [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
        "every flop without an asynchronous reset is a scan flop ([llength $scan_flops] scan, [llength $plain_flops] plain)"
    if {[llength $spare_flops] > 0} {
        verdict [expr {[llength $loose_spares] == 0}] \
            "spare flops tied low off the chains ([llength $spare_flops] flops) [lrange $loose_spares 0 2]"
    }

    set bad_enable {}
    foreach inst $scan_flops {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend bad_enable [$inst getName]
        }
    }
    verdict [expr {[llength $bad_enable] == 0}] "every scan enable comes from scan_en [lrange $bad_enable 0 2]"

    set visited 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set ended 0
        set fault ""
        while {$fault eq ""} {
            set next {}
            foreach load [loads_through_buffers $net] {
                if {[string match *dbBTerm* $load]} {
                    if {[$load getName] eq "scan_out\[$chain\]"} {
                        set ended 1
                    }
                } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                    lappend next [$load getInst]
                }
            }
            if {$ended && [llength $next] == 0} {
                break
            }
            if {[llength $next] != 1} {
                set fault "[llength $next] scan inputs after flop $length"
                break
            }
            set flop [lindex $next 0]
            dict set clocks [source_port [[$flop findITerm CLK] getNet]] 1
            incr length
            if {$length > [llength $scan_flops]} {
                set fault "loops"
                break
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set fault "flop [$flop getName] drives nothing"
            }
        }
        set clock_list [dict keys $clocks]
        set wanted [expr {$chain == 7 ? "clk_apb" : "clk_core"}]
        verdict [expr {$fault eq "" && $clock_list eq $wanted}] "scan chain $chain: $length flops on $clock_list $fault"
        incr visited $length
    }
    verdict [expr {$visited == [llength $scan_flops]}] "chains hold every scan flop once ($visited of [llength $scan_flops])"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "floorplan_check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
