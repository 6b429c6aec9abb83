# ============================================================================
# synth.tcl  Synthesis of pwc for gatesyn at the slow corner
# ============================================================================
# Words: file list, platform folder, SDC, netlist, stages folder, report folder

lassign $argv file_list platform sdc netlist stages reports
set lib_dir $platform/lib/NLDM

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. The first file sets the units, so the cells come before
# the memories, whose views are in ns and pF.
# The speed grade adds SLVT through CELL_VTS; the first flavour gives the
# registers.
set vts {LVT RVT}
if {[info exists ::env(CELL_VTS)] && $::env(CELL_VTS) ne ""} {
    set vts $::env(CELL_VTS)
}
foreach vt $vts {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
    read_liberty $lib_dir/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
    read_lef $platform/lef/$memory.lef
}
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# One path or option a line, relative to the repository, with // comments.
set includes {}
set defines {}
set sources {}
set list_file [open $file_list r]
foreach line [split [read $list_file] "\n"] {
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes $folder
    } elseif {[regexp {^-I\s*(.+)$} $line -> folder]} {
        lappend includes $folder
    } elseif {[regexp {^\+define\+(.+?)\+?$} $line -> define]} {
        lappend defines $define
    } elseif {[string index $line 0] in {- +}} {
        error "file list option not understood: $line"
    } else {
        lappend sources $line
    }
}
close $list_file

set read_options {}
foreach folder $includes { lappend read_options -include $folder }
foreach define $defines  { lappend read_options -define $define }

# ----------------------------------------------------------------------------
# Register and polarity rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity, so the scan swap, the
# equivalence check and the RTL check see the registers of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top pwc {*}$read_options {*}$sources

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

file mkdir $stages $reports
# The speed grade asks for more effort (SYNTH_EFFORT = high).
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $stages

write_netlist $netlist
report_results         > $reports/synth_results.rpt
report_cell_usage      > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
