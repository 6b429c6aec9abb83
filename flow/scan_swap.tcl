# ============================================================================
# scan_swap.tcl  Replace plain flops by SDFH scan flops
# ============================================================================

read_db $::env(IN_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable and the flops to swap
# ----------------------------------------------------------------------------
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "port scan_en has no net"
}

# Flops with an asynchronous reset stay plain, since no ASAP7 scan flop has
# one. Those are the reset synchronizers, which scan_mode bypasses instead.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        return [list SDFHx${size}_ASAP7_75t_$flavour QN]
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
        return [list SDFHx4_ASAP7_75t_$flavour Q]
    }
    return {}
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name in the libraries"
    }
    return $master
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The new flop takes the old one's name and place. SDFH has only QN, so a
# flop with Q gets an inverter behind it.
set swapped 0
set inverted 0
set inverter_master [find_master INVx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        continue
    }
    if {[string match -nocase *reset_sync* [$inst getName]]} {
        continue
    }
    lassign $twin twin_name output

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set result [[$inst findITerm $output] getNet]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [find_master $twin_name] $name]
    $flop setLocation $x $y
    $flop setPlacementStatus $status

    connect $flop CLK $clock
    connect $flop D   $data
    connect $flop SE  $scan_en
    if {$output eq "QN"} {
        if {$result ne "NULL"} {
            connect $flop QN $result
        }
    } else {
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        connect $flop QN $inverted_net
        set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
        $inverter setLocation $x $y
        $inverter setPlacementStatus $status
        connect $inverter A $inverted_net
        if {$result ne "NULL"} {
            connect $inverter Y $result
        }
        incr inverted
    }
    incr swapped
}
puts "scan swap: $swapped flops, $inverted of them with an inverter on Q"

# Scan inputs are joined into chains after global placement. Until then each
# SI is held by scan_en, which is 0 in functional mode, so no input floats.
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
        $si connect $scan_en
    }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
