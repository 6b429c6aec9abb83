# ============================================================================
# broken_floorplan.tcl  Placed design with a turned memory and swapped pins
# ============================================================================

read_db $::env(IN_DB)
set block [ord::get_db_block]

# One staging memory turned by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# Lane 0 and lane 15 write data pins change places
set north [lindex [[lindex [[$block findBTerm "wr_data\[0\]"] getBPins] 0] getBoxes] 0]
set south [lindex [[lindex [[$block findBTerm "wr_data\[120\]"] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set north_y [expr {[$north yCenter] / double($dbu)}]
set south_y [expr {[$south yCenter] / double($dbu)}]
set north_layer [[$north getTechLayer] getName]
set south_layer [[$south getTechLayer] getName]
place_pin -pin_name "wr_data\[0\]"   -layer $north_layer -location [list 0 $south_y] -force_to_die_boundary
place_pin -pin_name "wr_data\[120\]" -layer $south_layer -location [list 0 $north_y] -force_to_die_boundary

write_db $::env(OUT_DB)
