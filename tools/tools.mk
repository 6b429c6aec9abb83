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

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
# Clock tree call, with options that only this tree builder has
CTS_TREE_SCRIPT := tools/cts_tree.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_TOOL := poppy

# $(call run_sim,top,cell models,sources and plusargs,log): four-state RTL run
run_sim = $(SIM_TOOL) sim --top $(1) --threads $(THREADS) -v $(2) $(3) > $(4) 2>&1

# $(call run_gate_sim,top,cell models,sources,plusarg file,log): netlist run
# from unknown state, without delays
run_gate_sim = $(SIM_TOOL) sim -nospecify --top $(1) --threads $(THREADS) -v $(2) $(3) -f $(4) > $(5) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The proof reads the slow corner of the cells the layout uses, SLVT among
# them since placement repair may take it, and the memories, at their real
# paths, since the checker refuses symbolic links.
EQ_LIBS = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
          $(foreach memory,fakeram_256x64 fakeregfile_64x64 fakeram7_256x34,$(PLATFORM)/lib/NLDM/$(memory).lib)
EQ_JOB := tools/eqcheck_job.yaml

# $(call run_eq_ref,reference,log): the RTL as reference, without scan outputs
run_eq_ref = $(SYNTH_TOOL) ref --top pwc $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
    --findings $(1).findings --threads $(THREADS) -o $(1) $(RTL_SOURCES) > $(2) 2>&1

# $(call write_eq_job,folder): job file from the template, libraries by real path
write_eq_job = sed -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|" \
    $(EQ_JOB) > $(1)/job.yaml

# $(call run_eq,folder,log): run in the real folder, with the inputs below it
run_eq = (cd "$$(realpath $(1))" && $(EQ_TOOL) --config job.yaml) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Messages read by make
# ----------------------------------------------------------------------------
# The layout tool's warnings for a constraint that matches nothing
SDC_UNMATCHED := STA-0363|STA-0364|STA-0366|STA-0367|STA-0471|STA-9730| not found\.

# ----------------------------------------------------------------------------
# Speed grade pwc_1g2
# ----------------------------------------------------------------------------
# Synthesis of the grade at its higher effort, which the estimate of the
# layout put 19 ps closer to 833.3 ps than the default (run grade_synth)
GRADE_SYNTH_EFFORT := high
