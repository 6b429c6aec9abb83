# ============================================================================
# handoff.tcl  Integration views of the block at one corner
# ============================================================================

read_db $::env(IN_DB)

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
set block    [ord::get_db_block]
set top      [$block getName]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
# The session holds a single corner. With several loaded, every view took the
# slow corner's clock-to-output, which hides hold misses at the top.
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} {
    error "handoff: CORNER is $corner, not one of [dict keys $kit_corners]"
}
set kit_corner [dict get $kit_corners $corner]
define_corners $corner

foreach vt {LVT RVT} {
    foreach file [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
        read_liberty -corner $corner $file
    }
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
    read_liberty -corner $corner $lib_dir/$memory.lib
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

# Fill and taps carry no logic, and the netlist goes without supply pins.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/$top.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints and timing model
# ----------------------------------------------------------------------------
# Constraints follow extraction, so that the port budgets meet the tree's
# extracted arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $out_dir/${top}_$corner.sdc

report_wns -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
