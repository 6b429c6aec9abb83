# ============================================================================
# place_gate.tcl  Constraints, memories and supplies of the placed design
# ============================================================================

read_db $::env(IN_DB)
source [file join [file dirname [info script]] .. flow libraries.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {good text} {
    if {$good} {
        puts "PASS $text"
        incr ::passed
    } else {
        puts "FAIL $text"
        incr ::failed
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# One mode's SDC. A constraint that matches nothing shows as a warning in
# this log, which make reads after the run.
read_sdc $::env(SDC_FILE)

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    }
}
verdict [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints in [file tail $::env(SDC_FILE)]"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 18}] "18 memories placed ([llength $macros] found)"

set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend illegal "$name turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            break
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict [expr {[llength $illegal] == 0}] "memories fixed, R0 or MX, on the manufacturing grid, inside the core and apart [lrange $illegal 0 3]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net that has wires.
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set bare {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend bare $name
    }
}
verdict [expr {[llength $open] == 0}] "every supply pin connected ([llength $open] open) [lrange $open 0 3]"
verdict [expr {[llength $bare] == 0}] "supply nets VDD and VSS have wires $bare"

puts "place_gate: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
