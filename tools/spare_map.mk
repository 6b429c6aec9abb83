# ============================================================================
# spare_map.mk  Mapping of a metal-only change onto the spare kit
# ============================================================================

# Combinational cells' models, built from text by the mapping, so that a
# gate outside the kit (OR2x2, say) is rebuilt from kit gates
SPARE_MAP_LIBS = $(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_RVT_SS_nldm_*.lib.gz))

# A BUFx4 of the change is a repeater and has no model, so it stays as
# written, like a register.
# $(call run_spare_map,change module,netlist,log): the module's name is the
# file's
run_spare_map = $(SYNTH_TOOL) models $(addprefix --lib ,$(SPARE_MAP_LIBS)) -o $(2:.v=_models.v) > $(3) 2>&1 && \
    sed -i -e '/^module BUFx4_ASAP7_75t_R(/,/^endmodule/d' $(2:.v=_models.v) && \
    $(SYNTH_TOOL) tools/spare_map.tcl $(1) $(basename $(notdir $(1))) flow/spare_kit.tsv $(PLATFORM) \
    $(2:.v=_models.v) $(2) >> $(3) 2>&1
