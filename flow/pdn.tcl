# ============================================================================
# pdn.tcl  Power grid of pwc from rails to the M9 supply pins
# ============================================================================

read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 straps over the full height are the block's supply pins, so the drop is
# counted from them down through the M8 and M7 mesh to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails of the cell rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# A rail runs at most 5.4 um to the next M5 strap of its net. At the plan's
# 3 W/mm2 a row draws about 1.2 uA/um, which drops under 1 mV on the rail pair.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.7

# M6 crosses every M5 strap and keeps M5 segments to one 10.8 um tile.
# The speed grade halves the M6 and M8 pitches for its added current.
set m6_pitch 10.8
set m8_pitch 21.6
if {[info exists ::env(PDN_M6_PITCH)]} {
    set m6_pitch $::env(PDN_M6_PITCH)
}
if {[info exists ::env(PDN_M8_PITCH)]} {
    set m8_pitch $::env(PDN_M8_PITCH)
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.7

# The M7 to M9 mesh carries the whole block current, about 150 mA at 0.7 V.
# The widths are those that the kit's rules pass (0.544 um on M7, 1.6 um on
# M8 and M9), and M8 and M9 at 21.6 um meet every second M7 strap. Straps as
# long as the block need 1 um of spacing on M8 and M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $m8_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 5.4 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays put V6 cuts 34 nm apart where the rules want
# 45 nm, and its V8 arrays between the M8 and M9 straps fail the GDS wire
# check. Both connections get a cut pitch, V7 keeps the default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The memories' supply pins are horizontal M4 bars every 0.77 um. M5 straps
# at 2.16 um give a 16.72 um macro eight vias a bar for its 6 mA, and M6 of
# the core grid ties them in. The core straps stop 1 um from a memory, inside
# the 2 um halo of the rows, so the last rail beside it still reaches M5.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $memories} {
        lappend memories [$master getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
