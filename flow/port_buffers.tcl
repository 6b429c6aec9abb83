# ============================================================================
# port_buffers.tcl  Hold and check the buffer behind each port
# ============================================================================

# scan_en and scan_mode are held by case analysis in both modes and never
# switch. The scan outputs are tied low until the chains are stitched, and
# get their buffers only then (hold_scan_out_buffers).
set ::unbuffered_ports {scan_en scan_mode scan_out*}
set ::unchecked_ports  {scan_en scan_mode}

# ----------------------------------------------------------------------------
# Ports and their nets
# ----------------------------------------------------------------------------
proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Inverters count as buffers, as they do at sign-off
proc is_buffer_inst {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_unbuffered_port {name {patterns ""}} {
    if {$patterns eq ""} {
        set patterns $::unbuffered_ports
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Marks every buffer that sits on a port net dont_touch, so that repair can
# neither absorb it into the logic behind it nor swap it for another cell.
# The mark lives in the database and holds through every later stage.
proc hold_port_buffers {} {
    set clock_ports [clock_port_names]
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports || [is_unbuffered_port $name]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_buffer_inst $inst] && ![$inst isDoNotTouch]} {
                set_dont_touch [get_cells [$inst getName]]
                incr held
            }
        }
    }
    puts "port buffers: $held buffers held dont_touch"
}

# The buffer that drives each stitched scan output alone
proc hold_scan_out_buffers {} {
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[is_buffer_inst $inst] && ![$inst isDoNotTouch]} {
                set_dont_touch [get_cells [$inst getName]]
                incr held
            }
        }
    }
    puts "port buffers: $held scan output buffers held dont_touch"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Each switching port must meet only buffers on its net, as sign-off asks.
# Clock ports feed their tree, and an unread input has nothing to buffer.
proc check_port_buffers {stage} {
    set clock_ports [clock_port_names]
    set checked 0
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getSigType] ni {SIGNAL CLOCK} || $name in $clock_ports
            || [is_unbuffered_port $name $::unchecked_ports] || $net eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        incr checked
        set others {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer_inst $inst]} {
                lappend others "[$inst getName] ([[$inst getMaster] getName])"
            }
        }
        if {[llength $others] > 0} {
            lappend bare $name
            puts "FAIL port $name meets [join [lsort -unique $others] {, }] with no buffer between"
        }
    }
    puts "$stage: [expr {$checked - [llength $bare]}] of $checked switching ports have their buffer"
    if {[llength $bare] > 0} {
        error "[llength $bare] ports lack their buffer after $stage: [join $bare {, }]"
    }
}
