# ============================================================================
# spare_map.tcl  Gate-level change mapped onto the spare kit
# ============================================================================
# Words: change module, top, kit table, platform folder, cell models, netlist

lassign $argv source top kit platform models netlist
set lib_dir $platform/lib/NLDM

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT at SS only: the layout stage matches each gate to a spare of the same
# function in any strength and flavour.
foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_RVT_SS_nldm_*.lib*]
}

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
# Every master that a group holds, in RVT, is allowed and nothing else.
set allowed {}
set kit_file [open $kit r]
foreach line [split [read $kit_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "slot\t*" $line]} {
        continue
    }
    lassign [split $line "\t"] slot standard fast inputs
    foreach master [list $standard $fast] {
        regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_R} master
        dict set allowed $master 1
    }
}
close $kit_file

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![dict exists $allowed $name]} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_port_buffer -none

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The change names library cells, and a cell that is set dont_use would stay
# as written. The cells' own models are read as text, so every gate is
# built anew from the kit. Registers must be written as SDFHx1 cells with SE
# and SI open, which have no model there and stay as written.
read_rtl -top $top -build_library work $source $models
synthesize -goal area

write_netlist -flat -noattr $netlist
report_cell_usage
