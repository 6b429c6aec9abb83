# ============================================================================
# write_netlist.tcl  Netlist of a layout database for simulation and proofs
# ============================================================================

read_db $::env(IN_DB)

set block [ord::get_db_block]

# Physical cells carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# ----------------------------------------------------------------------------
# Copy without the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out low and the chains drive it, so the proof leaves the
# ports out of both designs. Their nets stay as plain wires.
if {[info exists ::env(OUT_FUNCTIONAL)]} {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {$removed != 8} {
        error "expected 8 scan outputs, found $removed"
    }
    write_verilog -remove_cells $physical $::env(OUT_FUNCTIONAL)
}
