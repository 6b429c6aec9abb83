# ============================================================================
# scan_stitch.tcl  Scan chains by location after global placement
# ============================================================================

set block [ord::get_db_block]

# The speed grade also removes the buffers that synthesis put between the
# tie net and the scan outputs (REMOVE_PORT_BUFFERS = 1).
set remove_port_buffers [expr {[info exists ::env(REMOVE_PORT_BUFFERS)] && $::env(REMOVE_PORT_BUFFERS)}]

# A tie net without loads loses its tie cells.
proc remove_unloaded_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend ties [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }

    # Spare flops of a level with its groups designed in stay tied
    if {[string match spare_g* [$inst getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch -- $port {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_apb  { lappend apb_flops  [list $inst $x $y] }
        default  { error "scan flop [$inst getName] has no clock port" }
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Columns 10 um wide, walked south to north and back, give short links.
proc serpentine {flops} {
    set band [ord::microns_to_dbu 10.0]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $band}]
        set along [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Chains 0 to 6 hold clk_core flops in equal parts, chain 7 the clk_apb flops.
set core_order [serpentine $core_flops]
set chains {}
set core_count [llength $core_order]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $core_count / 7}]
    set last  [expr {($chain + 1) * $core_count / 7 - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $apb_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set chain_index 0
foreach chain $chains {
    if {[llength $chain] < 2} {
        error "scan chain $chain_index has [llength $chain] flops"
    }

    # A chain that ends on a synchronizer would shift out a metastable stage.
    set tail [lindex $chain end]
    if {[string match -nocase *sync* [$tail getName]]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match -nocase *sync* [[lindex $chain $index] getName]]} {
                set moved [lindex $chain $index]
                set chain [lreplace $chain $index $index]
                lappend chain $moved
                break
            }
        }
    }

    set previous [port_net "scan_in\[$chain_index\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        set tie ""
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $old_net
            if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            } elseif {$tie ne "" && $remove_port_buffers && [string match BUF* [[$tie getMaster] getName]]} {
                # Synthesis drives a constant output through a buffer on the
                # shared tie net, which drives nothing once the chain takes
                # the port. The tie goes with its last load.
                set tie_net [[$tie findITerm A] getNet]
                odb::dbInst_destroy $tie
                remove_unloaded_tie $tie_net
            }
        }
    }
    $out_port connect $previous

    puts "scan chain $chain_index: [llength $chain] flops"
    incr chain_index
}
