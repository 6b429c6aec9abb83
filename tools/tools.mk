# ============================================================================
# tools.mk  Command lines of synthesis, layout and equivalence tools
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQ_TOOL    := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synth,netlist,stages folder,report folder,log)
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(RTL_LIST) $(PLATFORM) $(SDC_FUNC) $(1) $(2) $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,script,log): one stage, with its files in the environment
run_layout = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# $(call run_layout_check,script,log): a check that reads a stage's database
run_layout_check = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1
