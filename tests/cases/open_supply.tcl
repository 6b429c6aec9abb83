# ============================================================================
# open_supply.tcl  Placed design with one memory's VDD pin left open
# ============================================================================

read_db $::env(IN_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        puts "opened the supply of [$inst getName]"
        break
    }
}

write_db $::env(OUT_DB)
