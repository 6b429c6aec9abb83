# ============================================================================
# libraries.tcl  Corners, Liberty and wire values for every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set memories {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup closes at SS, hold is also judged at FF. The memories have a single
# typical view, which serves both corners under the SDC's 10% derate.
define_corners ss ff

# Flavours the layout may use; the speed grade adds SLVT.
set ::cell_vts {LVT RVT}
if {[info exists ::env(CELL_VTS)] && $::env(CELL_VTS) ne ""} {
    set ::cell_vts $::env(CELL_VTS)
}

foreach {corner kit_corner} {ss SS ff FF} {
    set files {}
    foreach vt $::cell_vts {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach memory $memories {
        lappend files $lib_dir/$memory.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    set ::corner_libraries($corner) $files
}

# ----------------------------------------------------------------------------
# Cells the layout may add
# ----------------------------------------------------------------------------
# Scan flops enter only by the scan swap, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each flavour's implant needs fillers of its own flavour beside it.
set ::filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {"SLVT" in $::cell_vts} {
    lappend ::filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# Clock nets route on M4 and above, where M5 has well under half the
# platform's averaged clock resistance.
set_wire_rc -clock -layer M5
