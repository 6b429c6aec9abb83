# ============================================================================
# Makefile  Build and checks of the partial-write coalescer
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
THREADS    := 4
PYTHON_EXE ?= python3
BUILD      := build
PLATFORM   := $(BUILD)/platform/asap7
RESULTS    := $(BUILD)/pwc
REPORTS    := $(RESULTS)/reports
LOGS       := $(RESULTS)/logs
STAMPS     := $(BUILD)/stamps

RTL_LIST  ?= rtl/pwc.f
SDC_FUNC  := constraints/pwc_func.sdc
SDC_SHIFT := constraints/pwc_shift.sdc
SDC_FILES  = $(sort $(SDC_FUNC) $(SDC_SHIFT) constraints/pwc_func.sdc constraints/pwc_shift.sdc constraints/pwc_common.sdc)

# A level's own settings file, which every stage depends on (empty for the
# released levels)
LEVEL_SETTINGS ?=

RTL_SOURCES = $(shell sed -e 's://.*$$::' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]' | grep .)

export PLATFORM_DIR := $(PLATFORM)

.PHONY: all synth floorplan place cts grt route final gds eco image picture congestion check check-selftest clean
.PHONY: check-scan check-xprop check-slvt check-utilization check-targets check-own
.PHONY: check-own-selftest equivalence equivalence-selftest place-gate ci ci-signoff ci-eco ci-spare ci-metal ci-grade ci-early handoff model signoff
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the stamps of its inputs, and a stamp is rewritten only
# when the file's content changes, so an edit that leaves the bytes alone or a
# stage that rebuilds the same netlist starts nothing after it.
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
$(PLATFORM)/.ready: $(call stamp,flow/tech_setup.sh)
	bash flow/tech_setup.sh $(PLATFORM)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(RESULTS)/1_synth.v

# A level whose layout may use more flavours than its synthesis names the
# synthesis flavours in SYNTH_CELL_VTS.
$(RESULTS)/1_synth.v: $(call stamp,$(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(SDC_FILES) $(LEVEL_SETTINGS)) $(PLATFORM)/.ready
	@mkdir -p $(LOGS) $(REPORTS)
	$(if $(SYNTH_CELL_VTS),CELL_VTS="$(SYNTH_CELL_VTS)") $(call run_synth,$@,$(RESULTS)/synth_stages,$(REPORTS),$(LOGS)/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
floorplan: $(RESULTS)/2_3_pdn.odb

LAYOUT_SCRIPTS := flow/libraries.tcl flow/modes.tcl
PORT_SCRIPTS   := flow/port_buffers.tcl flow/port_registers.tcl

$(RESULTS)/2_1_floorplan.odb: $(call stamp,$(RESULTS)/1_synth.v flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS)) $(PLATFORM)/.ready
	@mkdir -p $(LOGS)
	NETLIST=$(RESULTS)/1_synth.v SDC_FILE=$(SDC_FUNC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(call run_layout,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb $(call stamp,flow/scan_swap.tcl $(LEVEL_SETTINGS))
	IN_DB=$< OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(call run_layout,flow/scan_swap.tcl,$(LOGS)/2_2_scan.log)

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan.odb $(call stamp,flow/pdn.tcl $(LEVEL_SETTINGS))
	IN_DB=$< OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(call run_layout,flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(RESULTS)/3_place.odb

# A level with its spare groups designed in places from the floorplan that
# holds them (PLACE_START, below).
PLACE_START ?= $(RESULTS)/2_3_pdn.odb

$(RESULTS)/3_place.odb: $(PLACE_START) $(call stamp,flow/place.tcl flow/scan_stitch.tcl $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) \
	    $(call run_layout,flow/place.tcl,$(LOGS)/3_place.log)

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,flow/cts.tcl $(CTS_TREE_SCRIPT) $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) \
	    CTS_TREE_SCRIPT=$(CTS_TREE_SCRIPT) $(call run_layout,flow/cts.tcl,$(LOGS)/4_cts.log)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,flow/grt.tcl $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_GUIDES=$(@:.odb=.guide) \
	    REPORT_DIR=$(REPORTS) $(call run_layout,flow/grt.tcl,$(LOGS)/5_1_grt.log)

# Detailed routing is the one step that gets eight threads.
route final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: private THREADS := 8
$(RESULTS)/6_final.odb: $(RESULTS)/5_1_grt.odb $(call stamp,flow/drt.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< IN_GUIDES=$(<:.odb=.guide) SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    REPORT_DIR=$(REPORTS) $(call run_layout,flow/drt.tcl,$(LOGS)/5_2_route.log)

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
gds: $(RESULTS)/6_final.gds

$(RESULTS)/%.gds: $(RESULTS)/%.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM) $(<:.odb=.def) $@ > $(LOGS)/$*.gds.log 2>&1

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------
eco: $(RESULTS)/7_eco.gds

$(RESULTS)/7_eco.odb: private THREADS := 8
$(RESULTS)/7_eco.odb: $(RESULTS)/6_final.odb $(call stamp,flow/eco.tcl $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) \
	    $(call run_layout,flow/eco.tcl,$(LOGS)/7_eco.log)

image: $(RESULTS)/3_place.png

# Floorplan pictures of the final layout for the documents, small and large
picture: runs/pwc_layout.png runs/pwc_layout_large.png

runs/pwc_layout.png: $(RESULTS)/7_eco.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(<:.odb=.def) $@ 380 > $(LOGS)/picture.log 2>&1

runs/pwc_layout_large.png: $(RESULTS)/7_eco.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(<:.odb=.def) $@ 1000 > $(LOGS)/picture_large.log 2>&1

# Release 1.1 with the cells of its ECO marked
.PHONY: picture-eco
picture-eco: runs/pwc_eco_layout.png

runs/pwc_eco_layout.png: $(BUILD)/eco/pwc/7_eco.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(<:.odb=.def) $@ 1000 $(BUILD)/eco/pwc/reports/eco_function_cells.tsv \
	    > $(BUILD)/eco/pwc/logs/picture.log 2>&1

$(RESULTS)/%.png: $(RESULTS)/%.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(<:.odb=.def) $@ 1000 > $(LOGS)/$*.image.log 2>&1

# Global-route congestion of the final layout, read from its database
congestion: runs/pwc_congestion.png

$(REPORTS)/congestion_grid.csv: private THREADS := 1
$(REPORTS)/congestion_grid.csv: $(RESULTS)/7_eco.odb flow/congestion_grid.tcl
	IN_DB=$< OUT_TABLE=$@ $(call run_layout,flow/congestion_grid.tcl,$(LOGS)/congestion_grid.log)

runs/pwc_congestion.png: $(REPORTS)/congestion_grid.csv flow/congestion_image.py
	$(PYTHON_EXE) flow/congestion_image.py $< $@ 1000 > $(LOGS)/congestion.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views come from the signed-off database as it stands, and this target
# never rebuilds the layout. Each corner and mode gets a session of its own
# with only that corner's libraries loaded. Both modes of a corner write
# the same SPEF, and the first session also the abstract and netlists. Each
# session also records the worst slack of every path group in the reports,
# which the read-back below must meet.
VIEWS        := $(RESULTS)/views
HANDOFF_DB   := $(RESULTS)/7_eco.odb
HANDOFF_DEF  := $(RESULTS)/7_eco.def
HANDOFF_GDS  := $(RESULTS)/7_eco.gds
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEWS_SDC    := constraints/pwc_views.sdc
MODE_SDC_PREFIX := constraints/pwc_
VIEW_FILES   := pwc.gds pwc.lef pwc.v pwc_pg.v \
                $(foreach corner,$(VIEW_CORNERS),pwc_$(corner).spef \
                    $(foreach mode,$(VIEW_MODES),pwc_$(mode)_$(corner).lib pwc_$(mode)_$(corner).sdc))
VIEW_SLACK    = $(REPORTS)/handoff_slack

handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: the signed-off database $(HANDOFF_DB) is missing (make eco)"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: the GDS $(HANDOFF_GDS) is missing (make eco)"; exit 1; }
	@test ! $(HANDOFF_DB) -nt $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) is older than its database (make eco)"; exit 1; }
	@test -d $(PLATFORM)/lib/NLDM || { echo "handoff: the platform copy $(PLATFORM) is missing (make synth)"; exit 1; }
	@for sdc in $(VIEWS_SDC) $(SDC_FILES); do \
	    test -f $$sdc || { echo "handoff: the constraints $$sdc are missing"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	rm -f $(VIEW_SLACK)_*.tsv
	@mkdir -p $(VIEWS) $(LOGS) $(REPORTS)
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        views="OUT_SPEF=$(VIEWS)/pwc_$$corner.spef OUT_SDC=$(VIEWS)/pwc_$${mode}_$$corner.sdc"; \
	        views="$$views OUT_LIB=$(VIEWS)/pwc_$${mode}_$$corner.lib OUT_SLACK=$(VIEW_SLACK)_$${mode}_$$corner.tsv"; \
	        if [ $$mode-$$corner = func-ss ]; then \
	            views="$$views OUT_LEF=$(VIEWS)/pwc.lef OUT_NETLIST=$(VIEWS)/pwc.v OUT_POWER_NETLIST=$(VIEWS)/pwc_pg.v"; \
	        fi; \
	        echo "handoff: $$mode at $$corner"; \
	        env IN_DB=$(HANDOFF_DB) CORNER=$$corner MODE=$$mode SDC_FILE=$(VIEWS_SDC) $$views \
	            $(call run_layout,flow/handoff.tcl,$(LOGS)/handoff_$${mode}_$$corner.log) \
	            || { tail -n 4 $(LOGS)/handoff_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cp $(HANDOFF_GDS) $(VIEWS)/pwc.gds
	@for view in $(VIEW_FILES); do \
	    test -s $(VIEWS)/$$view || { echo "handoff: $(VIEWS)/$$view was not written"; exit 1; }; \
	done
	@echo "handoff: $(words $(VIEW_FILES)) views in $(VIEWS)"

# The written views read back in fresh sessions. The netlist, each corner's
# SPEF and each mode's SDC must give the writer's worst slack of every path
# group, in the writer's own timer, and a constraint that matches nothing
# fails. The netlist with supply pins must hold the other's instances and
# connections with every supply pin on VDD or VSS.
.PHONY: views-readback views-readback-selftest
VIEWS_READBACK = $(OWN)/views_readback
VIEW_LEFS      = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                     fakeram_256x64 fakeregfile_64x64 fakeram7_256x34,$(PLATFORM)/lef/$(lef).lef)

views-readback:
	@mkdir -p $(VIEWS_READBACK)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        log=$(VIEWS_READBACK)/slack_$${mode}_$$corner.log; \
	        NETLIST=$(VIEWS)/pwc.v SPEF=$(VIEWS)/pwc_$$corner.spef SDC_FILE=$(VIEWS)/pwc_$${mode}_$$corner.sdc \
	            WRITTEN=$(VIEW_SLACK)_$${mode}_$$corner.tsv CORNER=$$corner MODE=$$mode \
	            $(call run_layout_check,flow/views_readback.tcl,$$log) || status=1; \
	        grep "^views_readback\|^PASS\|^FAIL" $$log || tail -n 3 $$log; \
	        if grep -E "$(SDC_UNMATCHED)" $$log; then status=1; fi; \
	        grep -q "^views_readback: [1-9][0-9]* passed, 0 failed" $$log || status=1; \
	    done; \
	done; \
	$(PYTHON_EXE) checks/power_netlist.py $(VIEWS)/pwc_pg.v $(VIEWS)/pwc.v $(VIEW_LEFS) \
	    > $(VIEWS_READBACK)/power_netlist.log 2>&1 || status=1; \
	grep -v "^FIGURE" $(VIEWS_READBACK)/power_netlist.log; \
	exit $$status

# Each read-back on a copy made to break it: an SDC whose clk_core period is
# 10 ps shorter, and netlists with one input pin on another net and one VDD
# pin on VSS.
VIEWS_READBACK_TEST = $(VIEWS_READBACK)/selftest

views-readback-selftest:
	@mkdir -p $(VIEWS_READBACK_TEST)
	test -f $(VIEW_SLACK)_func_ss.tsv || { echo "views-readback-selftest: run make handoff first"; exit 1; }
	$(PYTHON_EXE) tests/cases/views_edit.py period $(VIEWS)/pwc_func_ss.sdc $(VIEWS_READBACK_TEST)/short_period.sdc
	! NETLIST=$(VIEWS)/pwc.v SPEF=$(VIEWS)/pwc_ss.spef SDC_FILE=$(VIEWS_READBACK_TEST)/short_period.sdc \
	    WRITTEN=$(VIEW_SLACK)_func_ss.tsv CORNER=ss MODE=func \
	    $(call run_layout_check,flow/views_readback.tcl,$(VIEWS_READBACK_TEST)/short_period.log)
	grep -q "^FAIL clk_core  *setup .* difference  *-[0-9]*\.[0-9]* ps" $(VIEWS_READBACK_TEST)/short_period.log
	$(PYTHON_EXE) tests/cases/views_edit.py pin $(VIEWS)/pwc_pg.v $(VIEWS_READBACK_TEST)/moved_pin_pg.v
	! $(PYTHON_EXE) checks/power_netlist.py $(VIEWS_READBACK_TEST)/moved_pin_pg.v $(VIEWS)/pwc.v $(VIEW_LEFS) \
	    > $(VIEWS_READBACK_TEST)/moved_pin.log 2>&1
	grep -q "^FAIL every signal pin on the same net in both (1 differ)" $(VIEWS_READBACK_TEST)/moved_pin.log
	grep -q "^power_netlist: 10 passed, 1 failed" $(VIEWS_READBACK_TEST)/moved_pin.log
	$(PYTHON_EXE) tests/cases/views_edit.py supply $(VIEWS)/pwc_pg.v $(VIEWS_READBACK_TEST)/vdd_on_vss_pg.v
	! $(PYTHON_EXE) checks/power_netlist.py $(VIEWS_READBACK_TEST)/vdd_on_vss_pg.v $(VIEWS)/pwc.v $(VIEW_LEFS) \
	    > $(VIEWS_READBACK_TEST)/vdd_on_vss.log 2>&1
	grep -q "^FAIL power pins on VDD and ground pins on VSS (1 elsewhere)" $(VIEWS_READBACK_TEST)/vdd_on_vss.log
	grep -q "^power_netlist: 10 passed, 1 failed" $(VIEWS_READBACK_TEST)/vdd_on_vss.log
	@echo "views-readback-selftest: the read-backs failed on their bad inputs"

# ----------------------------------------------------------------------------
# Pin order and port timing of the views
# ----------------------------------------------------------------------------
.PHONY: check-pin-order port-timing model-timing port-timing-selftest

# The abstract's pins against the slice's pin order
check-pin-order:
	$(PYTHON_EXE) checks/pin_order.py $(VIEWS)/pwc.lef

# Worst slack of each interface on the routed block with the views' SPEF, in
# the timer that sign-off runs, so that the figures read as sign-off's.
PORT_TIMING  = $(OWN)/port_timing

port-timing:
	@mkdir -p $(PORT_TIMING)
	@status=0; \
	for corner in ss ff; do \
	    for mode in $(VIEW_MODES); do \
	        log=$(PORT_TIMING)/block_$${mode}_$$corner.log; \
	        IN_DEF=$(HANDOFF_DEF) SPEF=$(VIEWS)/pwc_$$corner.spef CORNER=$$corner MODE=$$mode \
	            SDC_FILE=$(MODE_SDC_PREFIX)$$mode.sdc OUT_TABLE=$(PORT_TIMING)/block_$${mode}_$$corner.tsv \
	            openroad -no_splash -no_init -threads $(THREADS) -exit flow/port_timing.tcl > $$log 2>&1 || status=1; \
	        grep "^port_timing\|^PASS\|^FAIL" $$log || tail -n 3 $$log; \
	        grep -q "^port_timing: [0-9]* passed" $$log || status=1; \
	    done; \
	done; \
	exit $$status

# Each timing model against the block, port by port and both counted from
# the clock port's edge, in the layout tool that reads the model at the top.
# Every port and every arc of the model gets a row, so only failures and the
# range of the differences are shown here.
model-timing:
	@mkdir -p $(PORT_TIMING)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        block=$(PORT_TIMING)/edge_block_$${mode}_$$corner; \
	        model=$(PORT_TIMING)/edge_model_$${mode}_$$corner; \
	        IN_DEF=$(HANDOFF_DEF) SPEF=$(VIEWS)/pwc_$$corner.spef CORNER=$$corner MODE=$$mode CLOCK_REFERENCE=edge \
	            ROWS=port SDC_FILE=$(VIEWS_SDC) OUT_TABLE=$$block.tsv \
	            $(call run_layout_check,flow/port_timing.tcl,$$block.log) || status=1; \
	        grep -q "^port_timing: [1-9][0-9]* passed, 0 failed" $$block.log || { tail -n 3 $$block.log; status=1; }; \
	        MODEL=$(VIEWS)/pwc_$${mode}_$$corner.lib ABSTRACT=$(VIEWS)/pwc.lef CORNER=$$corner MODE=$$mode \
	            CLOCK_REFERENCE=edge ROWS=port SDC_FILE=$(VIEWS_SDC) OUT_TABLE=$$model.tsv AGAINST=$$block.tsv \
	            $(call run_layout_check,flow/port_timing.tcl,$$model.log) || status=1; \
	        grep "^port_timing\|^FAIL" $$model.log || tail -n 3 $$model.log; \
	        grep -q "^port_timing: [1-9][0-9]* passed, 0 failed" $$model.log || status=1; \
	    done; \
	done; \
	exit $$status

# The report and the comparison on inputs made to break them: a budget that
# the probe response cannot meet, a model whose probe_rsp_valid is fast, and
# a block table that lacks the rows of wr_valid, holds a port that the model
# lacks and has a line without slack.
PORT_TIMING_TEST = $(PORT_TIMING)/selftest

port-timing-selftest:
	@mkdir -p $(PORT_TIMING_TEST)
	! IN_DEF=$(HANDOFF_DEF) SPEF=$(VIEWS)/pwc_ss.spef CORNER=ss MODE=func SDC_FILE=tests/cases/tight_budgets.sdc \
	    OUT_TABLE=$(PORT_TIMING_TEST)/tight.tsv \
	    openroad -no_splash -no_init -threads $(THREADS) -exit flow/port_timing.tcl > $(PORT_TIMING_TEST)/tight.log 2>&1
	grep -q "^FAIL probe_response  *output_setup  *-[0-9.]* ps" $(PORT_TIMING_TEST)/tight.log
	grep -q "^port_timing: 27 passed, 1 failed" $(PORT_TIMING_TEST)/tight.log
	test -f $(PORT_TIMING)/edge_block_func_ss.tsv || { echo "port-timing-selftest: run make model-timing first"; exit 1; }
	$(PYTHON_EXE) tests/cases/lib_edit.py $(VIEWS)/pwc_func_ss.lib $(PORT_TIMING_TEST)/fast_model.lib probe_rsp_valid
	! MODEL=$(PORT_TIMING_TEST)/fast_model.lib ABSTRACT=$(VIEWS)/pwc.lef CORNER=ss MODE=func CLOCK_REFERENCE=edge \
	    ROWS=port SDC_FILE=$(VIEWS_SDC) OUT_TABLE=$(PORT_TIMING_TEST)/fast_model.tsv \
	    AGAINST=$(PORT_TIMING)/edge_block_func_ss.tsv \
	    $(call run_layout_check,flow/port_timing.tcl,$(PORT_TIMING_TEST)/fast_model.log)
	grep -q "^FAIL probe_rsp_valid  *output_setup  *clk_core .* model minus block  *+[1-9][0-9]*\.[0-9] ps" $(PORT_TIMING_TEST)/fast_model.log
	grep -q "^port_timing: [0-9]* passed, 3 failed" $(PORT_TIMING_TEST)/fast_model.log
	$(PYTHON_EXE) tests/cases/views_edit.py table $(PORT_TIMING)/edge_block_func_ss.tsv $(PORT_TIMING_TEST)/broken_block.tsv
	! MODEL=$(VIEWS)/pwc_func_ss.lib ABSTRACT=$(VIEWS)/pwc.lef CORNER=ss MODE=func CLOCK_REFERENCE=edge \
	    ROWS=port SDC_FILE=$(VIEWS_SDC) OUT_TABLE=$(PORT_TIMING_TEST)/broken_block_model.tsv \
	    AGAINST=$(PORT_TIMING_TEST)/broken_block.tsv \
	    $(call run_layout_check,flow/port_timing.tcl,$(PORT_TIMING_TEST)/broken_block.log)
	grep -q "^FAIL unparsed line in .*broken_block.tsv: wr_ready.output_setup.clk_core$$" $(PORT_TIMING_TEST)/broken_block.log
	grep -q "^FAIL port wr_valid is missing from the block's table" $(PORT_TIMING_TEST)/broken_block.log
	grep -q "^FAIL port spare_valid of the block is missing from the model" $(PORT_TIMING_TEST)/broken_block.log
	grep -q "^FAIL spare_valid  *input_hold  *clk_core  *model none  block -50.0 ps  timed on one side only" \
	    $(PORT_TIMING_TEST)/broken_block.log
	grep -q "^port_timing: [0-9]* passed, 7 failed" $(PORT_TIMING_TEST)/broken_block.log
	@echo "port-timing-selftest: the report and the comparison failed on their bad inputs"

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	sh model/run.sh

# ----------------------------------------------------------------------------
# Run records, outside CI
# ----------------------------------------------------------------------------
.PHONY: workload-figures workload-figures-selftest clock-report

# Workload run with the bank monitor bound in: stream rates, probe and flush
# latencies, and every bank edge of the partly covered stream by its use.
WORKLOAD_DIR := $(BUILD)/workload
SEQ_MODELS    = $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

workload-figures: private THREADS := 2
workload-figures: $(PLATFORM)/.ready
	@mkdir -p $(WORKLOAD_DIR)
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f tb/pwc_monitor.f +test=workload +seed=1,$(WORKLOAD_DIR)/sim.log)
	@grep "^NOTE stream\|^NOTE flush\|^FIGURE\|^MONITOR\|^BENCH" $(WORKLOAD_DIR)/sim.log
	@grep -q "^BENCH PASS" $(WORKLOAD_DIR)/sim.log
	@grep -q "^MONITOR bank sum" $(WORKLOAD_DIR)/sim.log
	@! grep -q "^MONITOR ERROR" $(WORKLOAD_DIR)/sim.log

# The monitor must flag a staging bank whose enable never rises.
workload-figures-selftest: private THREADS := 2
workload-figures-selftest: $(PLATFORM)/.ready
	@mkdir -p $(WORKLOAD_DIR)/selftest
	sed -e 's/bank_ce\[bank\] = 1.b1;/bank_ce[bank] = 0;/' rtl/pwc_staging.sv > $(WORKLOAD_DIR)/selftest/pwc_staging.sv
	! cmp -s rtl/pwc_staging.sv $(WORKLOAD_DIR)/selftest/pwc_staging.sv
	sed -e 's:^rtl/pwc_staging.sv$$:$(WORKLOAD_DIR)/selftest/pwc_staging.sv:' rtl/pwc.f > $(WORKLOAD_DIR)/selftest/pwc.f
	sed -e 's:^-f rtl/pwc.f$$:-f $(WORKLOAD_DIR)/selftest/pwc.f:' tb/pwc_tb.f > $(WORKLOAD_DIR)/selftest/pwc_tb.f
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(WORKLOAD_DIR)/selftest/pwc_tb.f tb/pwc_bank_monitor.sv +test=workload +seed=1,$(WORKLOAD_DIR)/selftest/sim.log)
	grep "^MONITOR ERROR" $(WORKLOAD_DIR)/selftest/sim.log

# Every run with the clock gate checkers bound in, and the checkers on a copy
# of the RTL whose bank 0 gate is held open
GATE_DIR := $(BUILD)/gate_checks
GATE_RUNS = smoke workload probe flush tracker_full backpressure meta apb reset_core reset_apb reset_both random

.PHONY: gate-checks gate-checks-selftest
gate-checks: private THREADS := 1
gate-checks: $(PLATFORM)/.ready
	@mkdir -p $(GATE_DIR)
	@status=0; \
	for run in $(GATE_RUNS); do \
	    $(call run_sim,pwc_tb,$(SEQ_MODELS),-f tb/pwc_gates.f +test=$$run +seed=1 +gate_checks,$(GATE_DIR)/$$run.log); \
	    verdict=$$(grep "^BENCH" $(GATE_DIR)/$$run.log | tail -n 1); \
	    echo "gate-checks $$run: $${verdict:-no verdict}"; \
	    case "$$verdict" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

gate-checks-selftest: private THREADS := 1
gate-checks-selftest: $(PLATFORM)/.ready
	@mkdir -p $(GATE_DIR)/selftest
	sed -e "s/\.enable      (bank_ce\[0\]),/.enable      (1'b1),/" rtl/pwc_staging.sv > $(GATE_DIR)/selftest/pwc_staging.sv
	! cmp -s rtl/pwc_staging.sv $(GATE_DIR)/selftest/pwc_staging.sv
	sed -e 's:^rtl/pwc_staging.sv$$:$(GATE_DIR)/selftest/pwc_staging.sv:' rtl/pwc.f > $(GATE_DIR)/selftest/pwc.f
	sed -e 's:^-f rtl/pwc.f$$:-f $(GATE_DIR)/selftest/pwc.f:' tb/pwc_tb.f > $(GATE_DIR)/selftest/pwc_tb.f
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(GATE_DIR)/selftest/pwc_tb.f tb/pwc_gate_monitor.sv +test=smoke +seed=1 +gate_checks,$(GATE_DIR)/selftest/smoke.log)
	grep -q "^BENCH FAIL.*bank 0 clock" $(GATE_DIR)/selftest/smoke.log
	@echo "gate-checks-selftest: the checkers failed on a bank 0 gate held open"

# Levels, buffers and arrivals of the clk_core tree of the final layout, with
# the parasitics of the last whole sign-off run
CLOCK_SPEF ?= $(BUILD)/signoff/pwc/parasitics

clock-report: $(RESULTS)/7_eco.odb
	@test -s $(CLOCK_SPEF)/SS.spef && test -s $(CLOCK_SPEF)/FF.spef \
	    || { echo "clock-report: no SPEF in $(CLOCK_SPEF)"; exit 1; }
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SPEF_SS=$(CLOCK_SPEF)/SS.spef SPEF_FF=$(CLOCK_SPEF)/FF.spef \
	    $(call run_layout_check,flow/clock_tree_report.tcl,$(LOGS)/clock_tree_report.log)
	@grep "^clock_tree\|^  level" $(LOGS)/clock_tree_report.log

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------
# rtl/, tb/ and the reference model stay as released. The patches in eco/
# apply to a copy, and the copy's file lists name the copy.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(sort $(wildcard rtl/* tb/* model/pwc_ref_pkg.sv model/macros/*)) design.json $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.ready $(ECO_SRC)/design_1g2.json

$(ECO_SRC)/.ready: $(call stamp,$(ECO_INPUTS))
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/model
	cp -r rtl tb $(ECO_SRC)/
	cp -r model/pwc_ref_pkg.sv model/macros $(ECO_SRC)/model/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: $$patch"; \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/pwc.f
	sed -i -e 's#^+incdir+tb#+incdir+$(ECO_SRC)/tb#' -e 's#^-f rtl/#-f $(ECO_SRC)/rtl/#' \
	    -e 's#^-f tb/#-f $(ECO_SRC)/tb/#' -e 's#^\(model\|tb\)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/*.f
	sed -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' -e 's#"model/pwc_ref_pkg.sv"#"$(ECO_SRC)/model/pwc_ref_pkg.sv"#' \
	    -e 's#^\(  *\)"tb"#\1"$(ECO_SRC)/tb"#' design.json > $(ECO_SRC)/design.json
	touch $@

# The 1.2 GHz grade's description: release 1.1 with clk_core at 832 ps, the
# nearest period at or below 833.3 ps that the bench's 1 ps steps represent
$(ECO_SRC)/design_1g2.json: $(ECO_SRC)/.ready Makefile
	sed -e 's#"period_ns": 1.0,#"period_ns": 0.832,#; s#"target_ns": 1.0$$#"target_ns": 0.832#' \
	    -e 's#"constraints/pwc_func.sdc"#"constraints/pwc_1g2_func.sdc"#' $(ECO_SRC)/design.json > $@
	test $$(grep -c '0\.832\b\|pwc_1g2_func' $@) -eq 3

# Each bench against the other release's design. Both must fail in exactly
# the cases whose outcome release 1.1 changes. ECO_CROSS_RTL may name the
# file list of a netlist, which the release 1.0 bench then runs against.
ECO_CROSS      := $(BUILD)/eco_bench/cross
ECO_CROSS_RTL  ?= $(ECO_SRC)/rtl/pwc.f
ECO_CROSS_RUNS := smoke workload probe flush tracker_full backpressure meta apb reset_core reset_apb reset_both random
ECO_CROSS_LOGS := $(foreach bench,released_bench patched_bench,$(patsubst %,$(ECO_CROSS)/$(bench)/%.log,$(ECO_CROSS_RUNS)))

# Expected failures as run:case. On the release 1.0 design the patched bench
# also sees a command block wait behind probe hits in the sweep.
ECO_CROSS_RELEASED_FAILS := flush:flush_command_behind_probe_hits
ECO_CROSS_PATCHED_FAILS  := flush:flush_command_behind_probe_hits reset_core:reset_core_sweep_done

.PHONY: eco-bench-cross
eco-bench-cross: eco-sources $(PLATFORM)/.ready
	rm -rf $(ECO_CROSS)
	@mkdir -p $(ECO_CROSS)/released_bench $(ECO_CROSS)/patched_bench
	sed -e 's#^-f rtl/pwc.f$$#-f $(ECO_CROSS_RTL)#' tb/pwc_tb.f > $(ECO_CROSS)/released_bench/pwc_tb.f
	sed -e 's#^-f $(ECO_SRC)/rtl/pwc.f$$#-f rtl/pwc.f#' $(ECO_SRC)/tb/pwc_tb.f > $(ECO_CROSS)/patched_bench/pwc_tb.f
	grep -qx -- "-f $(ECO_CROSS_RTL)" $(ECO_CROSS)/released_bench/pwc_tb.f
	grep -qx -- "-f rtl/pwc.f" $(ECO_CROSS)/patched_bench/pwc_tb.f
	$(MAKE) --no-print-directory -j 4 $(ECO_CROSS_LOGS)
	@status=0; \
	for bench in released_bench patched_bench; do \
	    if [ $$bench = released_bench ]; then expected="$(ECO_CROSS_RELEASED_FAILS)"; else expected="$(ECO_CROSS_PATCHED_FAILS)"; fi; \
	    failed=""; \
	    for run in $(ECO_CROSS_RUNS); do \
	        log=$(ECO_CROSS)/$$bench/$$run.log; \
	        if ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
	            echo "eco-bench-cross: $$log ends without BENCH PASS or FAIL"; status=1; continue; \
	        fi; \
	        cases=$$(sed -n 's/^ERROR \([^ ]*\) cycle .*/\1/p' $$log | sort -u); \
	        if grep -q "^BENCH FAIL" $$log && [ -z "$$cases" ]; then cases=unnamed; fi; \
	        for name in $$cases; do failed="$$failed $$run:$$name"; done; \
	    done; \
	    echo "eco-bench-cross: $$bench failed in:$${failed:- nothing}"; \
	    if [ "$$(echo $$failed | tr ' ' '\n' | sort)" != "$$(echo $$expected | tr ' ' '\n' | sort)" ]; then \
	        echo "eco-bench-cross: $$bench should fail in: $$expected"; status=1; \
	    fi; \
	done; \
	exit $$status

$(ECO_CROSS)/%.log: private THREADS := 1
$(ECO_CROSS)/%.log:
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(@D)/pwc_tb.f +test=$(notdir $*) +seed=1,$@)

# ----------------------------------------------------------------------------
# Release 1.1 layout: functional ECO on the release 1.0 database
# ----------------------------------------------------------------------------
# The patched RTL is synthesized as before, only to give the gates of the
# change and the netlist that equivalence compares with. The routed layout
# of release 1.0 takes the patch, and nothing else of it is placed again.
ECO_RESULTS := $(ECO)/pwc
ECO_LOGS    := $(ECO_RESULTS)/logs
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_PATCH   := $(ECO)/patch

.PHONY: eco-synth eco-patch eco-layout
eco-synth: $(ECO_RESULTS)/1_synth.v
eco-patch: $(ECO_PATCH)/patch.tcl
eco-layout: $(ECO_RESULTS)/7_eco.gds

# The patched RTL by content, so that a change of the bench alone starts
# no synthesis
ECO_RTL := $(addprefix $(ECO_SRC)/,rtl/pwc.f $(shell sed -e 's://.*$$::' rtl/pwc.f | grep -v '^[[:space:]]*[-+]' | grep .))

$(ECO_RTL): $(ECO_SRC)/.ready
	@test -f $@

$(ECO_RESULTS)/1_synth.v: RTL_LIST := $(ECO_SRC)/rtl/pwc.f
$(ECO_RESULTS)/1_synth.v: $(call stamp,$(ECO_RTL) tools/synth.tcl $(SDC_FILES)) $(PLATFORM)/.ready
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call run_synth,$@,$(ECO_RESULTS)/synth_stages,$(ECO_REPORTS),$(ECO_LOGS)/1_synth.log)

$(ECO_PATCH)/patch.tcl: $(RESULTS)/7_eco.odb $(ECO_RESULTS)/1_synth.v $(call stamp,flow/eco_patch.py)
	@mkdir -p $(ECO_PATCH)
	$(PYTHON_EXE) flow/eco_patch.py $(PLATFORM)/lib/NLDM $(RESULTS)/7_eco.v $(ECO_RESULTS)/1_synth.v $(ECO_PATCH) \
	    > $(ECO_PATCH)/patch.log 2>&1 || { tail -n 5 $(ECO_PATCH)/patch.log; exit 1; }
	@grep "^eco_patch" $(ECO_PATCH)/patch.log

$(ECO_RESULTS)/7_eco.odb: private THREADS := 8
$(ECO_RESULTS)/7_eco.odb: $(RESULTS)/7_eco.odb $(ECO_PATCH)/patch.tcl \
    $(call stamp,flow/eco_function.tcl $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES))
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	IN_DB=$< PATCH_TCL=$(ECO_PATCH)/patch.tcl SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ \
	    OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(ECO_REPORTS) $(call run_layout,flow/eco_function.tcl,$(ECO_LOGS)/7_eco.log)

$(ECO_RESULTS)/7_eco.gds: $(ECO_RESULTS)/7_eco.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM) $(<:.odb=.def) $@ > $(ECO_LOGS)/7_eco.gds.log 2>&1

# ----------------------------------------------------------------------------
# Release 1.3: spare cells in release 1.1's layout
# ----------------------------------------------------------------------------
# The groups go into release 1.1's routed database, whose cells keep their
# places. Groups within reach of a path under this setup slack (ps) at SS
# hold the fast cells.
SPARE         := $(BUILD)/spare
SPARE_RESULTS := $(SPARE)/pwc
SPARE_LOGS    := $(SPARE_RESULTS)/logs
SPARE_REPORTS := $(SPARE_RESULTS)/reports
SPARE_FAST_SLACK := 50

.PHONY: spare-layout
spare-layout: $(SPARE_RESULTS)/8_spare.gds

$(SPARE_RESULTS)/8_spare.odb: private THREADS := 8
$(SPARE_RESULTS)/8_spare.odb: $(ECO_RESULTS)/7_eco.odb \
    $(call stamp,flow/spare.tcl flow/spare_plan.py flow/spare_kit.tsv $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES))
	@mkdir -p $(SPARE_LOGS) $(SPARE_REPORTS)
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(SPARE_REPORTS) \
	    WORK_DIR=$(SPARE_RESULTS)/plan SPARE_KIT=flow/spare_kit.tsv SPARE_PLAN=flow/spare_plan.py \
	    SPARE_FAST_SLACK=$(SPARE_FAST_SLACK) PYTHON_EXE=$(PYTHON_EXE) \
	    $(call run_layout,flow/spare.tcl,$(SPARE_LOGS)/8_spare.log)

$(SPARE_RESULTS)/8_spare.gds: $(SPARE_RESULTS)/8_spare.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM) $(<:.odb=.def) $@ > $(SPARE_LOGS)/8_spare.gds.log 2>&1

# Release 1.3's views, sign-off and own scripts. The pin comparison reads
# release 1.1's abstract, which is built first where it is missing.
SPARE_VIEW_VARS = VIEWS=$(SPARE_RESULTS)/views HANDOFF_DB=$(SPARE_RESULTS)/8_spare.odb \
                  HANDOFF_DEF=$(SPARE_RESULTS)/8_spare.def HANDOFF_GDS=$(SPARE_RESULTS)/8_spare.gds \
                  LOGS=$(SPARE_LOGS) REPORTS=$(SPARE_REPORTS) OWN=$(SPARE)/own
SPARE_NETLIST   = $(SPARE)/own/netlist/8_spare.v

.PHONY: signoff-spare judge-spare handoff-spare check-own-spare check-spare-pins clock-report-spare picture-spare
.PHONY: check-frozen-names-spare check-frozen-names-spare-selftest
signoff-spare: spare-layout
	$(MAKE) --no-print-directory handoff $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory judge-spare

judge-spare:
	signoff run signoff/pwc_spare.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/pwc_spare
	$(MAKE) --no-print-directory -j 1 check-own-spare
	$(MAKE) --no-print-directory -j 1 check-pin-order port-timing model-timing views-readback $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory -j 1 check-spare-pins clock-report-spare picture-spare

# The hand-off: views from the signed-off layout, each read back, the
# timing models against the block, the pin order and the abstract's pins
# against release 1.1's, and the list of spares for a later change
handoff-spare: spare-layout
	$(MAKE) --no-print-directory handoff $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory check-pin-order model-timing views-readback $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory check-spare-pins
	$(MAKE) --no-print-directory runs/spare_list.tsv

check-spare-pins: eco-layout
	test -f $(ECO_RESULTS)/views/pwc.lef || $(MAKE) --no-print-directory handoff $(ECO_VIEW_VARS)
	$(PYTHON_EXE) checks/lef_pins.py $(SPARE_RESULTS)/views/pwc.lef $(ECO_RESULTS)/views/pwc.lef

$(SPARE_NETLIST): $(SPARE_RESULTS)/8_spare.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ OUT_FUNCTIONAL=$(@:.v=.functional.v) \
	    $(call run_layout_check,checks/write_netlist.tcl,$(@:.v=.log))

# The frozen table's exceptions against the stage's record
check-frozen-names-spare: $(SPARE_RESULTS)/8_spare.odb
	$(PYTHON_EXE) checks/frozen_names.py signoff/pwc_spare.toml $(SPARE_REPORTS)/spare_frozen.txt

check-frozen-names-spare-selftest: $(SPARE_RESULTS)/8_spare.odb
	@mkdir -p $(SELFTEST)
	sed -e "s/'spare_g\*_flop_\*',/'spare_g*_latch_*',/" signoff/pwc_spare.toml > $(SELFTEST)/pwc_spare_pattern.toml
	! cmp -s signoff/pwc_spare.toml $(SELFTEST)/pwc_spare_pattern.toml
	! $(PYTHON_EXE) checks/frozen_names.py $(SELFTEST)/pwc_spare_pattern.toml $(SPARE_REPORTS)/spare_frozen.txt \
	    > $(SELFTEST)/frozen_names_spare.log 2>&1
	grep -q "^FAIL spare_g00_flop_a changed in the ECO but is not listed" $(SELFTEST)/frozen_names_spare.log
	grep -q "^FAIL spare_g\*_latch_\* is listed but did not change in the ECO" $(SELFTEST)/frozen_names_spare.log
	@echo "check-frozen-names-spare-selftest: the check failed on a pattern that matches no spare flop"

# Reach and count on the spare layout
SPARE_DEF  ?= $(SPARE_RESULTS)/8_spare.def
SPARE_TEST := $(SPARE)/own/selftest

.PHONY: check-spare-reach check-spare-count check-spare-selftest
check-spare-reach: $(SPARE_DEF) $(PLATFORM)/.ready
	$(PYTHON_EXE) checks/spare_reach.py $(SPARE_DEF) $(CELL_LEFS)

check-spare-count: $(SPARE_DEF)
	$(PYTHON_EXE) checks/spare_count.py $(SPARE_DEF)

# Each spare check on a copy of the spare layout made to break it, and the
# reach check on release 1.1, which has no group
check-spare-selftest: $(SPARE_DEF) $(SPARE_NETLIST) $(ECO_RESULTS)/7_eco.odb $(PLATFORM)/.ready
	@mkdir -p $(SPARE_TEST)
	$(PYTHON_EXE) tests/cases/spare_edit.py group $(SPARE_DEF) $(SPARE_TEST)/group.def
	! $(PYTHON_EXE) checks/spare_reach.py $(SPARE_TEST)/group.def $(CELL_LEFS) > $(SPARE_TEST)/reach.log 2>&1
	grep -q "^FAIL spare reach [0-9.]* um, limit 25 um" $(SPARE_TEST)/reach.log
	! $(PYTHON_EXE) checks/spare_reach.py $(ECO_RESULTS)/7_eco.def $(CELL_LEFS) > $(SPARE_TEST)/reach_none.log 2>&1
	grep -q "^FAIL spare reach: no complete spare group" $(SPARE_TEST)/reach_none.log
	$(PYTHON_EXE) tests/cases/spare_edit.py slot $(SPARE_DEF) $(SPARE_TEST)/slot.def
	! $(PYTHON_EXE) checks/spare_count.py $(SPARE_TEST)/slot.def > $(SPARE_TEST)/count.log 2>&1
	grep -q "^FAIL group g[0-9]* (.*): missing nor2" $(SPARE_TEST)/count.log
	! $(PYTHON_EXE) checks/spare_count.py $(SPARE_TEST)/missing.def > $(SPARE_TEST)/count_missing.log 2>&1
	grep -q "^FAIL .* cannot be read" $(SPARE_TEST)/count_missing.log
	$(PYTHON_EXE) tests/cases/spare_edit.py clock $(SPARE_NETLIST) $(SPARE_TEST)/clock.v
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SPARE_TEST)/clock.v SCAN_DIR=$(SPARE_TEST)/scan_clock \
	    OWN=$(SPARE)/own > $(SPARE_TEST)/clock.log 2>&1
	grep -q "^FAIL spare flop spare_g[0-9]*_flop_[ab]: CLK on .*, not tied low" $(SPARE_TEST)/clock.log
	@echo "check-spare-selftest: each spare check failed on its bad input"

# The release 1.0 scripts on the spare layout, with release 1.1's RTL and
# synthesis, and the spares' own checks. The chain check lists the tied
# spare flops apart.
check-own-spare: spare-layout check-frozen-names-spare check-frozen-names-spare-selftest
	$(MAKE) --no-print-directory check-spare-reach check-spare-count check-spare-selftest
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SPARE_NETLIST) SCAN_DIR=$(SPARE)/own/scan OWN=$(SPARE)/own
	$(MAKE) --no-print-directory check-xprop OWN=$(SPARE)/own XPROP_RTL="$(filter %.sv,$(ECO_RTL))"
	$(MAKE) --no-print-directory check-slvt SLVT_DEF=$(SPARE_RESULTS)/8_spare.def
	$(PYTHON_EXE) checks/utilization.py final $(SPARE_RESULTS)/8_spare.def $(CELL_LEFS)
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(SPARE_RESULTS)/8_spare.def TARGETS_NETLIST=$(ECO_RESULTS)/1_synth.v

clock-report-spare: $(SPARE_RESULTS)/8_spare.odb
	@test -s $(BUILD)/signoff/pwc_spare/parasitics/SS.spef && test -s $(BUILD)/signoff/pwc_spare/parasitics/FF.spef \
	    || { echo "clock-report-spare: no SPEF of release 1.3's sign-off run"; exit 1; }
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SPEF_SS=$(BUILD)/signoff/pwc_spare/parasitics/SS.spef \
	    SPEF_FF=$(BUILD)/signoff/pwc_spare/parasitics/FF.spef \
	    $(call run_layout_check,flow/clock_tree_report.tcl,$(SPARE_LOGS)/clock_tree_report.log)
	@grep "^clock_tree\|^  level" $(SPARE_LOGS)/clock_tree_report.log

runs/spare_list.tsv: $(SPARE_RESULTS)/8_spare.odb flow/spare_list.py
	$(PYTHON_EXE) flow/spare_list.py $(SPARE_REPORTS)/spare_cells.tsv $(SPARE_REPORTS)/spare_groups.tsv $@

# Layout of release 1.3 with its spare groups marked
picture-spare: runs/pwc_spare_layout.png

runs/pwc_spare_layout.png: $(SPARE_RESULTS)/8_spare.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(SPARE_RESULTS)/8_spare.def $@ 1000 $(SPARE_REPORTS)/spare_cells.tsv \
	    > $(SPARE_LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Metal-only change on the spare layout
# ----------------------------------------------------------------------------
# A gate-level change in tests/cases/spare_change_NAME.v with its binding to
# the layout's nets, mapped onto the spare kit and made on a scratch copy of
# release 1.3's database. The exercise makes two changes and judges each
# with the sign-off command on a scratch configuration; one sign-off run at
# a time.
include tools/spare_map.mk

SPARE_BASE     := $(SPARE_RESULTS)/8_spare.odb
SPARE_EXERCISE := $(BUILD)/spare_exercise
CHANGE         ?= neutral

.PHONY: spare-change spare-exercise
.PRECIOUS: $(SPARE_EXERCISE)/%/change.v $(SPARE_EXERCISE)/%/9_metal.odb

spare-change: $(SPARE_EXERCISE)/$(CHANGE)/9_metal.gds

$(SPARE_EXERCISE)/%/change.v: tests/cases/spare_change_%.v $(call stamp,tools/spare_map.tcl flow/spare_kit.tsv) \
    $(PLATFORM)/.ready
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run_spare_map,$<,$@,$(@D)/logs/map.log)

$(SPARE_EXERCISE)/%/9_metal.odb: $(SPARE_BASE) $(SPARE_EXERCISE)/%/change.v \
    $(call stamp,tests/cases/spare_change_%.bind flow/metal_change.tcl flow/metal_change.py $(LAYOUT_SCRIPTS) $(SDC_FILES))
	IN_DB=$< CHANGE_NAME=$* CHANGE_NETLIST=$(@D)/change.v CHANGE_BINDING=tests/cases/spare_change_$*.bind \
	    CELL_VTS="LVT RVT SLVT" SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    REPORT_DIR=$(@D)/reports $(call run_layout,flow/metal_change.tcl,$(@D)/logs/9_metal.log)
	@grep "^metal_change" $(@D)/logs/9_metal.log

$(SPARE_EXERCISE)/%/9_metal.gds: $(SPARE_EXERCISE)/%/9_metal.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM) $(<:.odb=.def) $@ > $(<D)/logs/9_metal.gds.log 2>&1

# The OR replay changes the function, so equiv and rtl judge only the
# neutral pairs.
SPARE_EXERCISE_CHECKS := frozen,routing,drc,lvs,slack,electrical

spare-exercise: $(SPARE_EXERCISE)/neutral/9_metal.gds $(SPARE_EXERCISE)/or/9_metal.gds eco-sources $(ECO_RESULTS)/1_synth.v
	signoff run tests/cases/spare_exercise.toml -D change=neutral \
	    --only $(SPARE_EXERCISE_CHECKS),equiv,rtl --out $(BUILD)/signoff/spare_exercise_neutral
	signoff run tests/cases/spare_exercise.toml -D change=or \
	    --only $(SPARE_EXERCISE_CHECKS) --out $(BUILD)/signoff/spare_exercise_or

# A used spare flop in the chains: the register case's netlist through the
# chain check. Every chain must shift, the used flop on one of them, since a
# spare flop on no chain with a pin not tied low fails the check, and one
# spare flop fewer listed apart than in release 1.3.
SPARE_FLOP_NETLIST := $(SPARE_EXERCISE)/flop/netlist/9_metal.v

.PHONY: spare-flop-shift spare-guards
spare-flop-shift: $(SPARE_FLOP_NETLIST)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$< SCAN_DIR=$(SPARE_EXERCISE)/flop/scan OWN=$(SPARE)/own \
	    > $(SPARE_EXERCISE)/flop/scan.log 2>&1 || { cat $(SPARE_EXERCISE)/flop/scan.log; exit 1; }
	@grep "^PASS\|^FAIL\|^FIGURE\|^scan_shift" $(SPARE_EXERCISE)/flop/scan.log
	@grep -q "^scan_shift: 8 passed, 0 failed" $(SPARE_EXERCISE)/flop/scan.log
	@grep -q "^FIGURE scan_spare_flops 109$$" $(SPARE_EXERCISE)/flop/scan.log
	@grep "^metal_change: spare_g[0-9]*_flop_[ab] on " $(SPARE_EXERCISE)/flop/logs/9_metal.log

$(SPARE_FLOP_NETLIST): $(SPARE_EXERCISE)/flop/9_metal.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ $(call run_layout_check,checks/write_netlist.tcl,$(@:.v=.log))

# The stage's guards, each seen to stop it on a bad input: a binding that
# names no net; the neutral change made again on its own result; a used
# flop whose clock input is a data net; and one cell moved by a site ahead
# of the last guard, the fault that METAL_CHANGE_FAULT puts in.
METAL_TEST := $(SPARE_EXERCISE)/selftest

# $(call metal_change_try,database,change,binding,case[,fault cell])
metal_change_try = IN_DB=$(1) CHANGE_NAME=$(2) CHANGE_NETLIST=$(SPARE_EXERCISE)/$(2)/change.v CHANGE_BINDING=$(3) \
    CELL_VTS="LVT RVT SLVT" SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) METAL_CHANGE_FAULT=$(5) \
    OUT_DB=$(METAL_TEST)/$(4)/9_metal.odb OUT_DEF=$(METAL_TEST)/$(4)/9_metal.def REPORT_DIR=$(METAL_TEST)/$(4)/reports \
    $(call run_layout,flow/metal_change.tcl,$(METAL_TEST)/$(4).log)

spare-guards: $(SPARE_BASE) $(SPARE_EXERCISE)/neutral/9_metal.odb $(SPARE_EXERCISE)/flop/change.v
	@mkdir -p $(addprefix $(METAL_TEST)/,net again clock moved)
	sed -e 's/_027568_/_no_such_net_/' tests/cases/spare_change_neutral.bind > $(METAL_TEST)/net.bind
	! cmp -s tests/cases/spare_change_neutral.bind $(METAL_TEST)/net.bind
	! $(call metal_change_try,$(SPARE_BASE),neutral,$(METAL_TEST)/net.bind,net)
	grep -q "metal_change: no net _no_such_net_ for input port_band_in" $(METAL_TEST)/net.log
	! $(call metal_change_try,$(SPARE_EXERCISE)/neutral/9_metal.odb,neutral,tests/cases/spare_change_neutral.bind,again)
	grep -q "metal_change: net metal_neutral_[0-9]* exists already" $(METAL_TEST)/again.log
	sed -e 's/clknet_leaf_135_clk_core/_018538_/' tests/cases/spare_change_flop.bind > $(METAL_TEST)/clock.bind
	! cmp -s tests/cases/spare_change_flop.bind $(METAL_TEST)/clock.bind
	! $(call metal_change_try,$(SPARE_BASE),flop,$(METAL_TEST)/clock.bind,clock)
	grep -q "metal_change: spare flop spare_g[0-9]*_flop_[ab] is on no clock tree leaf" $(METAL_TEST)/clock.log
	! $(call metal_change_try,$(SPARE_BASE),neutral,tests/cases/spare_change_neutral.bind,moved,_085720_)
	grep -q "metal_change: cells differ from the start: .*_085720_ changed" $(METAL_TEST)/moved.log
	@test ! -e $(METAL_TEST)/moved/9_metal.odb
	@echo "spare-guards: the stage stopped on each of its 4 bad inputs"

# ----------------------------------------------------------------------------
# Release 1.3.1: CTRL.PROBE_FIRST as a metal-only change on release 1.3
# ----------------------------------------------------------------------------
# Release 1.1's sources with one more patch each for the RTL, the bench and
# the reference model, from eco/probe_first. rtl/ and release 1.1's patches
# stay as they are.
METAL          := $(BUILD)/metal
METAL_SRC      := $(METAL)/src
METAL_RESULTS  := $(METAL)/pwc
METAL_LOGS     := $(METAL_RESULTS)/logs
METAL_REPORTS  := $(METAL_RESULTS)/reports
METAL_PATCHES  := $(sort $(wildcard eco/probe_first/*.patch))

.PHONY: metal-sources metal-synth
metal-sources: $(METAL_SRC)/.ready

$(METAL_SRC)/.ready: $(call stamp,$(ECO_INPUTS) $(METAL_PATCHES))
	rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)/model
	cp -r rtl tb $(METAL_SRC)/
	cp -r model/pwc_ref_pkg.sv model/macros $(METAL_SRC)/model/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    echo "metal-sources: $$patch"; \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's#^rtl/#$(METAL_SRC)/rtl/#' $(METAL_SRC)/rtl/pwc.f
	sed -i -e 's#^+incdir+tb#+incdir+$(METAL_SRC)/tb#' -e 's#^-f rtl/#-f $(METAL_SRC)/rtl/#' \
	    -e 's#^-f tb/#-f $(METAL_SRC)/tb/#' -e 's#^\(model\|tb\)/#$(METAL_SRC)/\1/#' $(METAL_SRC)/tb/*.f
	sed -e 's#"\(rtl\|tb\)/#"$(METAL_SRC)/\1/#' -e 's#"model/pwc_ref_pkg.sv"#"$(METAL_SRC)/model/pwc_ref_pkg.sv"#' \
	    -e 's#^\(  *\)"tb"#\1"$(METAL_SRC)/tb"#' design.json > $(METAL_SRC)/design.json
	touch $@

# The patched RTL, synthesized only to give the netlist that equivalence
# compares the metal-only netlist with
METAL_RTL := $(addprefix $(METAL_SRC)/,rtl/pwc.f $(shell sed -e 's://.*$$::' rtl/pwc.f | grep -v '^[[:space:]]*[-+]' | grep .))

$(METAL_RTL): $(METAL_SRC)/.ready
	@test -f $@

metal-synth: $(METAL_RESULTS)/1_synth.v

$(METAL_RESULTS)/1_synth.v: RTL_LIST := $(METAL_SRC)/rtl/pwc.f
$(METAL_RESULTS)/1_synth.v: $(call stamp,$(METAL_RTL) tools/synth.tcl $(SDC_FILES)) $(PLATFORM)/.ready
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(call run_synth,$@,$(METAL_RESULTS)/synth_stages,$(METAL_REPORTS),$(METAL_LOGS)/1_synth.log)

# The change on release 1.3's final database: the cones of rtl.patch, mapped
# onto the kit's types and made in spares, metal and vias only
METAL_CHANGE := eco/probe_first/probe_first

.PHONY: metal-layout
.PRECIOUS: $(METAL_RESULTS)/change.v
metal-layout: $(METAL_RESULTS)/9_metal.gds

$(METAL_RESULTS)/change.v: $(call stamp,$(METAL_CHANGE).v tools/spare_map.tcl tools/spare_map.mk flow/spare_kit.tsv) \
    $(PLATFORM)/.ready
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(call run_spare_map,$(METAL_CHANGE).v,$@,$(METAL_LOGS)/map.log)

$(METAL_RESULTS)/9_metal.odb: private THREADS := 8
$(METAL_RESULTS)/9_metal.odb: $(SPARE_BASE) $(METAL_RESULTS)/change.v \
    $(call stamp,$(METAL_CHANGE).bind flow/metal_change.tcl flow/metal_change.py $(LAYOUT_SCRIPTS) $(SDC_FILES))
	IN_DB=$< CHANGE_NAME=probe_first CHANGE_NETLIST=$(METAL_RESULTS)/change.v CHANGE_BINDING=$(METAL_CHANGE).bind \
	    CELL_VTS="LVT RVT SLVT" SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    REPORT_DIR=$(METAL_REPORTS) PYTHON_EXE=$(PYTHON_EXE) $(call run_layout,flow/metal_change.tcl,$(METAL_LOGS)/9_metal.log)
	@grep "^metal_change" $(METAL_LOGS)/9_metal.log

$(METAL_RESULTS)/9_metal.gds: $(METAL_RESULTS)/9_metal.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM) $(<:.odb=.def) $@ > $(METAL_LOGS)/9_metal.gds.log 2>&1

# The leaf guard of design review finding M1, seen to stop the stage: each
# used flop moved to the leaf of the nearest scan flop off its named leaf,
# as a rule of the nearest register would place it
METAL_SELFTEST := $(METAL)/selftest

.PHONY: metal-leaf-guard
metal-leaf-guard: $(SPARE_BASE) $(METAL_RESULTS)/change.v
	@mkdir -p $(METAL_SELFTEST)/leaf
	! IN_DB=$(SPARE_BASE) CHANGE_NAME=probe_first CHANGE_NETLIST=$(METAL_RESULTS)/change.v \
	    CHANGE_BINDING=$(METAL_CHANGE).bind CELL_VTS="LVT RVT SLVT" SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    METAL_CHANGE_LEAF_FAULT=1 OUT_DB=$(METAL_SELFTEST)/leaf/9_metal.odb OUT_DEF=$(METAL_SELFTEST)/leaf/9_metal.def \
	    REPORT_DIR=$(METAL_SELFTEST)/leaf/reports PYTHON_EXE=$(PYTHON_EXE) \
	    $(call run_layout,flow/metal_change.tcl,$(METAL_SELFTEST)/leaf.log)
	@grep "metal_change: self-test fault" $(METAL_SELFTEST)/leaf.log
	grep -q "metal_change: spare flop spare_g[0-9]*_flop_[ab] ends on .*, not on its named leaf" $(METAL_SELFTEST)/leaf.log
	@test ! -e $(METAL_SELFTEST)/leaf/9_metal.odb
	@echo "metal-leaf-guard: the stage stopped on a used flop moved to a foreign leaf"

# Release 1.3.1's views, sign-off and own scripts. The pin comparison reads
# release 1.3's abstract, which is built first where it is missing.
METAL_VIEW_VARS = VIEWS=$(METAL_RESULTS)/views HANDOFF_DB=$(METAL_RESULTS)/9_metal.odb \
                  HANDOFF_DEF=$(METAL_RESULTS)/9_metal.def HANDOFF_GDS=$(METAL_RESULTS)/9_metal.gds \
                  LOGS=$(METAL_LOGS) REPORTS=$(METAL_REPORTS) OWN=$(METAL)/own
METAL_NETLIST   = $(METAL)/own/netlist/9_metal.v
METAL_SPARE_LIST := runs/spare_list_1_3_1.tsv

.PHONY: signoff-metal judge-metal handoff-metal check-own-metal check-metal-pins check-frozen-names-metal
.PHONY: check-spare-left check-metal-selftest
signoff-metal: metal-layout metal-synth metal-sources
	$(MAKE) --no-print-directory handoff $(METAL_VIEW_VARS)
	$(MAKE) --no-print-directory judge-metal

judge-metal:
	signoff run signoff/pwc_metal.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/pwc_metal
	$(MAKE) --no-print-directory -j 1 check-own-metal
	$(MAKE) --no-print-directory -j 1 check-pin-order port-timing model-timing views-readback $(METAL_VIEW_VARS)
	$(MAKE) --no-print-directory -j 1 check-metal-pins metal-paths mask-diff mask-diff-selftest picture-metal

# The hand-off: views from the signed-off layout, each read back, the
# timing models against the block, the pin order and the abstract's pins
# against release 1.3's, and the list of the spares left
handoff-metal: metal-layout
	$(MAKE) --no-print-directory handoff $(METAL_VIEW_VARS)
	$(MAKE) --no-print-directory check-pin-order model-timing views-readback $(METAL_VIEW_VARS)
	$(MAKE) --no-print-directory check-metal-pins
	$(MAKE) --no-print-directory $(METAL_SPARE_LIST)

check-metal-pins: spare-layout
	test -f $(SPARE_RESULTS)/views/pwc.lef || $(MAKE) --no-print-directory handoff $(SPARE_VIEW_VARS)
	$(PYTHON_EXE) checks/lef_pins.py $(METAL_RESULTS)/views/pwc.lef $(SPARE_RESULTS)/views/pwc.lef

$(METAL_SPARE_LIST): $(METAL_RESULTS)/9_metal.odb flow/spare_list.py
	$(PYTHON_EXE) flow/spare_list.py $(SPARE_REPORTS)/spare_cells.tsv $(SPARE_REPORTS)/spare_groups.tsv $@ \
	    --left $(METAL_REPORTS)/metal_spares_left.tsv --release 1.3.1

$(METAL_NETLIST): $(METAL_RESULTS)/9_metal.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ OUT_FUNCTIONAL=$(@:.v=.functional.v) \
	    $(call run_layout_check,checks/write_netlist.tcl,$(@:.v=.log))

# The frozen table's exceptions against the stage's record of new sinks
check-frozen-names-metal: $(METAL_RESULTS)/9_metal.odb
	$(PYTHON_EXE) checks/frozen_names.py signoff/pwc_metal.toml $(METAL_REPORTS)/metal_frozen.txt

# The free spares of the layout against the list of those left
check-spare-left: $(METAL_RESULTS)/9_metal.odb
	$(PYTHON_EXE) checks/spare_left.py $(METAL_RESULTS)/9_metal.def $(METAL_REPORTS)/metal_spares_left.tsv

# Release 1.3.1's own checks on inputs made to break them: a frozen table
# that names another spare flop, lists of those left with one spare missing
# and with a used one, and RTL whose core copy of PROBE_FIRST has no clear
check-metal-selftest: $(METAL_RESULTS)/9_metal.odb $(METAL)/own/cells.v metal-sources
	@mkdir -p $(METAL_SELFTEST)/rtl
	sed -e 's/"spare_g46_flop_a"/"spare_g46_flop_b"/' signoff/pwc_metal.toml > $(METAL_SELFTEST)/pwc_metal_flop.toml
	! $(PYTHON_EXE) checks/frozen_names.py $(METAL_SELFTEST)/pwc_metal_flop.toml $(METAL_REPORTS)/metal_frozen.txt \
	    > $(METAL_SELFTEST)/frozen_names.log 2>&1
	grep -q "^FAIL spare_g46_flop_a changed in the ECO but is not listed" $(METAL_SELFTEST)/frozen_names.log
	sed -e '/\tspare_g00_inv_a\t/d' $(METAL_REPORTS)/metal_spares_left.tsv > $(METAL_SELFTEST)/left_missing.tsv
	! $(PYTHON_EXE) checks/spare_left.py $(METAL_RESULTS)/9_metal.def $(METAL_SELFTEST)/left_missing.tsv \
	    > $(METAL_SELFTEST)/left_missing.log 2>&1
	grep -q "^FAIL every free spare listed (1 not: spare_g00_inv_a)" $(METAL_SELFTEST)/left_missing.log
	printf 'spare_g46\tflop_a\tspare_g46_flop_a\tSDFHx1_ASAP7_75t_R\n' | cat $(METAL_REPORTS)/metal_spares_left.tsv - \
	    > $(METAL_SELFTEST)/left_used.tsv
	! $(PYTHON_EXE) checks/spare_left.py $(METAL_RESULTS)/9_metal.def $(METAL_SELFTEST)/left_used.tsv \
	    > $(METAL_SELFTEST)/left_used.log 2>&1
	grep -q "^FAIL every listed spare free in the layout (1 not: spare_g46_flop_a)" $(METAL_SELFTEST)/left_used.log
	sed -e "/cfg_probe_first   <= 1'b0;/d" $(METAL_SRC)/rtl/pwc_cdc.sv > $(METAL_SELFTEST)/rtl/pwc_cdc.sv
	! cmp -s $(METAL_SRC)/rtl/pwc_cdc.sv $(METAL_SELFTEST)/rtl/pwc_cdc.sv
	! $(MAKE) --no-print-directory check-xprop OWN=$(METAL_SELFTEST)/xprop_build XPROP_DEFINES=+define+PROBE_FIRST \
	    XPROP_OUTPUTS=14 XPROP_RTL="$(patsubst $(METAL_SRC)/rtl/pwc_cdc.sv,$(METAL_SELFTEST)/rtl/pwc_cdc.sv,$(filter %.sv,$(METAL_RTL)))" \
	    > $(METAL_SELFTEST)/xprop.log 2>&1
	grep -q "^cfg_probe_first: [0-9]* samples, [1-9][0-9]* unknown" $(METAL_SELFTEST)/xprop_build/xprop/sim.log
	@echo "check-metal-selftest: each check failed on its bad input"

# The masks that the change alters, layer by layer from the GDS, for the
# mask order. A change on a layer other than metal, via or text fails. The
# GDS merge's DEF reader puts the placement blockages on 31/0, a number that
# the kit's map leaves free, so that layer is named here.
.PHONY: mask-diff mask-diff-selftest picture-metal
mask-diff: $(METAL_REPORTS)/metal_masks.tsv

$(METAL_REPORTS)/metal_masks.tsv: $(SPARE_RESULTS)/8_spare.gds $(METAL_RESULTS)/9_metal.gds flow/mask_diff.py
	$(PYTHON_EXE) flow/mask_diff.py --platform $(PLATFORM) --metal-only --name 31/0=PLACEMENT_BLK \
	    $(SPARE_RESULTS)/8_spare.gds $(METAL_RESULTS)/9_metal.gds $@ > $(METAL_LOGS)/mask_diff.log 2>&1 \
	    || { cat $(METAL_LOGS)/mask_diff.log; exit 1; }
	@cat $(METAL_LOGS)/mask_diff.log

# The comparison on copies made to break it: a shape on the active layer, a
# layer that the kit does not name, another top cell and a cut-off file
MASK_TEST := $(METAL)/mask_test
MASK_DIFF  = $(PYTHON_EXE) flow/mask_diff.py --platform $(PLATFORM) --metal-only --name 31/0=PLACEMENT_BLK \
             $(SPARE_RESULTS)/8_spare.gds

mask-diff-selftest: $(SPARE_RESULTS)/8_spare.gds $(METAL_RESULTS)/9_metal.gds
	@mkdir -p $(MASK_TEST)
	$(PYTHON_EXE) tests/cases/gds_add_shape.py $(METAL_RESULTS)/9_metal.gds $(MASK_TEST)/active_shape.gds 11/0
	! $(MASK_DIFF) $(MASK_TEST)/active_shape.gds $(MASK_TEST)/active_shape.tsv > $(MASK_TEST)/active_shape.log 2>&1
	grep -q "^FAIL mask_diff: Active (11/0, base) changes in a metal-only change" $(MASK_TEST)/active_shape.log
	$(PYTHON_EXE) tests/cases/gds_add_shape.py $(METAL_RESULTS)/9_metal.gds $(MASK_TEST)/unmapped_shape.gds 250/0
	! $(MASK_DIFF) $(MASK_TEST)/unmapped_shape.gds $(MASK_TEST)/unmapped_shape.tsv > $(MASK_TEST)/unmapped_shape.log 2>&1
	grep -q "^FAIL mask_diff: no name in the kit's layer map for 250/0" $(MASK_TEST)/unmapped_shape.log
	$(PYTHON_EXE) tests/cases/gds_rename_top.py $(METAL_RESULTS)/9_metal.gds $(MASK_TEST)/renamed_top.gds pwc_renamed
	! $(MASK_DIFF) $(MASK_TEST)/renamed_top.gds $(MASK_TEST)/renamed_top.tsv > $(MASK_TEST)/renamed_top.log 2>&1
	grep -q "^FAIL mask_diff: .* has no top cell pwc " $(MASK_TEST)/renamed_top.log
	head -c 1000000 $(METAL_RESULTS)/9_metal.gds > $(MASK_TEST)/truncated.gds
	! $(MASK_DIFF) $(MASK_TEST)/truncated.gds $(MASK_TEST)/truncated.tsv > $(MASK_TEST)/truncated.log 2>&1
	grep -q "^FAIL mask_diff: cannot read .*truncated.gds" $(MASK_TEST)/truncated.log
	@echo "mask-diff-selftest: mask_diff stopped on each of its 4 bad inputs"

# Layout of release 1.3.1 with the used spares and the change's wires
picture-metal: runs/pwc_metal_layout.png

runs/pwc_metal_layout.png: $(METAL_RESULTS)/9_metal.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(METAL_RESULTS)/9_metal.def $@ 1000 $(METAL_REPORTS)/metal_spares_used.tsv \
	    $(METAL_REPORTS)/metal_probe_first_nets.txt > $(METAL_LOGS)/picture.log 2>&1

# Setup and hold of every path through a used spare, with the sign-off
# run's parasitics, and the path along the repeated PROBE_FIRST net
METAL_SIGNOFF ?= $(BUILD)/signoff/pwc_metal

.PHONY: metal-paths
metal-paths: $(METAL_RESULTS)/9_metal.odb
	@test -s $(METAL_SIGNOFF)/parasitics/SS.spef && test -s $(METAL_SIGNOFF)/parasitics/FF.spef \
	    || { echo "metal-paths: no SPEF of release 1.3.1's sign-off run in $(METAL_SIGNOFF)"; exit 1; }
	IN_DB=$< CELL_VTS="LVT RVT SLVT" SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    SPEF_SS=$(METAL_SIGNOFF)/parasitics/SS.spef SPEF_FF=$(METAL_SIGNOFF)/parasitics/FF.spef \
	    USED_LIST=$(METAL_REPORTS)/metal_spares_used.tsv OUT_TABLE=$(METAL_REPORTS)/metal_paths.tsv \
	    TRACE_PIN=eco11_command_turn_102/A1 OUT_TRACE=$(METAL_REPORTS)/metal_trace \
	    $(call run_layout_check,flow/metal_paths.tcl,$(METAL_LOGS)/metal_paths.log)
	@grep "^metal_paths" $(METAL_LOGS)/metal_paths.log
	@! grep -q "untimed" $(METAL_REPORTS)/metal_paths.tsv || { echo "metal-paths: a used spare is on no timed path"; exit 1; }

$(METAL)/own/cells.v: checks/cell_models.py $(PLATFORM)/.ready
	@mkdir -p $(@D)
	$(PYTHON_EXE) checks/cell_models.py $(PLATFORM)/verilog/stdcell $@

# Release 1.0's scripts on the metal-only layout with release 1.3.1's RTL and
# synthesis. Every chain must shift with both used flops on it, and two
# spare flops fewer are listed apart than in release 1.3.
check-own-metal: metal-layout metal-leaf-guard check-frozen-names-metal check-spare-left check-metal-selftest
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(METAL_NETLIST) SCAN_DIR=$(METAL)/own/scan OWN=$(METAL)/own \
	    > $(METAL)/own/scan.log 2>&1 || { cat $(METAL)/own/scan.log; exit 1; }
	@grep "^PASS\|^FAIL\|^FIGURE\|^scan_shift" $(METAL)/own/scan.log
	@grep -q "^scan_shift: 8 passed, 0 failed" $(METAL)/own/scan.log
	@grep -q "^FIGURE scan_spare_flops 108$$" $(METAL)/own/scan.log
	$(MAKE) --no-print-directory check-xprop OWN=$(METAL)/own XPROP_RTL="$(filter %.sv,$(METAL_RTL))" \
	    XPROP_DEFINES=+define+PROBE_FIRST XPROP_OUTPUTS=14
	$(MAKE) --no-print-directory check-slvt SLVT_DEF=$(METAL_RESULTS)/9_metal.def
	$(PYTHON_EXE) checks/utilization.py final $(METAL_RESULTS)/9_metal.def $(CELL_LEFS)
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(METAL_RESULTS)/9_metal.def TARGETS_NETLIST=$(METAL_RESULTS)/1_synth.v

# ----------------------------------------------------------------------------
# Speed grade pwc_1g2
# ----------------------------------------------------------------------------
# Release 1.1's function closed at 832 ps (limit 833.3 ps) from synthesis, in
# release 1.1's outline and pins. The stages are release 1.0's scripts with
# the grade's settings, in a folder of its own.
include flow/pwc_1g2.mk

GRADE         := $(BUILD)/pwc_1g2
GRADE_LOGS    := $(GRADE)/logs
GRADE_REPORTS := $(GRADE)/reports
GRADE_ENV      = CELL_VTS="$(GRADE_CELL_VTS)" SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
                 MEMORY_LEAD_SS=$(GRADE_MEMORY_LEAD_SS) MEMORY_LEAD_FF=$(GRADE_MEMORY_LEAD_FF) \
                 PDN_M6_PITCH=$(GRADE_PDN_M6_PITCH) PDN_M8_PITCH=$(GRADE_PDN_M8_PITCH) \
                 REMOVE_PORT_BUFFERS=$(GRADE_REMOVE_PORT_BUFFERS) ECO_UNPAD_SLACK=$(GRADE_ECO_UNPAD_SLACK) \
                 ECO_REREAD_FUNC_SDC=$(GRADE_ECO_REREAD_FUNC_SDC) ECO_CLOCK_DELAY_CELL=$(GRADE_ECO_CLOCK_DELAY_CELL) \
                 ECO_SCAN_EN_ELECTRICAL=$(GRADE_ECO_SCAN_EN_ELECTRICAL)
GRADE_VARS     = RESULTS=$(GRADE) RTL_LIST=$(ECO_SRC)/rtl/pwc.f SDC_FUNC=constraints/pwc_1g2_func.sdc \
                 SDC_SHIFT=constraints/pwc_1g2_shift.sdc LEVEL_SETTINGS="flow/pwc_1g2.mk tools/tools.mk"

# $(call grade_make,targets): the release's targets on the grade's folder
grade_make = env $(GRADE_ENV) $(MAKE) --no-print-directory $(GRADE_VARS) $(1)

.PHONY: grade-synth grade-place grade-grt grade-layout
grade-synth: eco-sources
	$(call grade_make,$(GRADE)/1_synth.v)

grade-place: eco-sources
	$(call grade_make,$(GRADE)/3_place.odb)

grade-grt: eco-sources
	$(call grade_make,$(GRADE)/5_1_grt.odb)

grade-layout: eco-sources
	$(call grade_make,$(GRADE)/7_eco.gds)

# Setup survey of a routed layout at the grade's clock with a sign-off run's
# SPEF: slack histogram, misses by unit and path group, the 20 worst paths.
# The start of the grade was release 1.1's layout, timed by
#   signoff run signoff/pwc_1g2.toml -D layout=build/eco/pwc --only slack,electrical,clocks,ir,power \
#       --out build/signoff/g2_start
SURVEY_DEF  ?= $(GRADE)/7_eco.def
SURVEY_SPEF ?= $(BUILD)/signoff/pwc_1g2/parasitics/SS.spef
SURVEY_DIR  ?= $(GRADE)/survey

.PHONY: timing-survey
timing-survey:
	@mkdir -p $(SURVEY_DIR)
	PLATFORM_DIR=$(PLATFORM) IN_DEF=$(SURVEY_DEF) SPEF=$(SURVEY_SPEF) SDC_FILE=constraints/pwc_1g2_func.sdc \
	    OUT_DIR=$(SURVEY_DIR) openroad -no_splash -no_init -threads $(THREADS) -exit flow/timing_survey.tcl \
	    > $(SURVEY_DIR)/survey.log 2>&1 || { tail -n 5 $(SURVEY_DIR)/survey.log; exit 1; }
	@grep -v "^\[\|^Warning\|^$$" $(SURVEY_DIR)/survey.log

# The grade's benches in the simulator at two periods. At 833.3 ps, which the
# bench's 1 ps steps make 834 ps, rising clk_core and clk_apb edges meet
# every 4.18 us: this is the only run of that case, since the sign-off
# command's simulator loses a testbench assignment there (design review,
# finding 46). At 832 ps, the grade's clock, no rising edges meet, and the
# runs repeat the sign-off command's bench in the project's simulator. Every
# run, the review cases and the clock gate checkers must end in BENCH PASS at
# the period asked for. GRADE_BENCH_RTL may name another file list, which the
# self-test uses.
GRADE_BENCH         := $(GRADE)/bench
GRADE_BENCH_RUNS    := smoke workload probe flush tracker_full backpressure meta apb reset_core reset_apb reset_both random review
GRADE_BENCH_RTL     ?= $(ECO_SRC)/rtl/pwc.f
GRADE_BENCH_PERIODS ?= 0.8333 0.832
GRADE_BENCH_LOGS     = $(foreach period,$(GRADE_BENCH_PERIODS),$(patsubst %,$(GRADE_BENCH)/$(period)/%.log,$(GRADE_BENCH_RUNS) gates_smoke gates_meta))

.PHONY: grade-bench grade-bench-selftest
grade-bench: eco-sources $(PLATFORM)/.ready
	rm -rf $(GRADE_BENCH)
	@mkdir -p $(GRADE_BENCH) $(addprefix $(GRADE_BENCH)/,$(GRADE_BENCH_PERIODS))
	sed -e 's#^-f $(ECO_SRC)/rtl/pwc.f$$#-f $(GRADE_BENCH_RTL)#' $(ECO_SRC)/tb/pwc_tb.f > $(GRADE_BENCH)/pwc_tb.f
	grep -qx -- "-f $(GRADE_BENCH_RTL)" $(GRADE_BENCH)/pwc_tb.f
	sed -e 's#^-f $(ECO_SRC)/tb/pwc_tb.f$$#-f $(GRADE_BENCH)/pwc_tb.f#' $(ECO_SRC)/tb/pwc_gates.f > $(GRADE_BENCH)/pwc_gates.f
	grep -qx -- "-f $(GRADE_BENCH)/pwc_tb.f" $(GRADE_BENCH)/pwc_gates.f
	$(MAKE) --no-print-directory -j 8 $(GRADE_BENCH_LOGS)
	@status=0; \
	for period in $(GRADE_BENCH_PERIODS); do \
	    expected=$$(printf "%.3f" $$period); \
	    for run in $(GRADE_BENCH_RUNS) gates_smoke gates_meta; do \
	        log=$(GRADE_BENCH)/$$period/$$run.log; \
	        verdict=$$(grep "^BENCH" $$log | tail -n 1); \
	        printed=$$(sed -n 's/^RUN .*period_ns=\([0-9.]*\).*/\1/p' $$log | head -n 1); \
	        echo "grade-bench $$run at $${printed:-no} ns: $${verdict:-no verdict}"; \
	        case "$$verdict" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	        [ "$$printed" = "$$expected" ] || { echo "grade-bench $$run: period $${printed:-missing}, asked $$period"; status=1; }; \
	    done; \
	    cycles=$$(sed -n 's/^FIGURE command_flush_cycles \([0-9]*\)$$/\1/p' $(GRADE_BENCH)/$$period/flush.log); \
	    echo "grade-bench command flush at $$expected ns: $${cycles:-no figure} cycles, bound 8936"; \
	    [ -n "$$cycles" ] && [ "$$cycles" -le 8936 ] || status=1; \
	done; \
	exit $$status

$(GRADE_BENCH)/%.log: private THREADS := 1
$(GRADE_BENCH)/%.log:
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),$(call grade_bench_args,$(notdir $(*D)),$(notdir $*)),$@)

# $(call grade_bench_args,period,run): a netlist run with the clock gate
# checkers for gates_*, an RTL run otherwise
grade_bench_args = $(if $(filter gates_%,$(2)),-f $(GRADE_BENCH)/pwc_gates.f +test=$(2:gates_%=%) +seed=1 +gate_checks,-f $(GRADE_BENCH)/pwc_tb.f +test=$(2) +seed=1) +period_ns=$(1)

# On release 1.0's RTL the flush run must fail at both periods.
grade-bench-selftest:
	! $(MAKE) --no-print-directory grade-bench GRADE_BENCH=$(GRADE)/bench_selftest GRADE_BENCH_RTL=rtl/pwc.f \
	    > $(GRADE)/bench_selftest.log 2>&1
	test $$(grep -c "^grade-bench flush at 0.83[23] ns: BENCH FAIL" $(GRADE)/bench_selftest.log) -eq 2
	grep -q "^grade-bench flush at 0.833 ns: BENCH FAIL" $(GRADE)/bench_selftest.log
	@echo "grade-bench-selftest: the bench failed on release 1.0's RTL at both periods"

# The grade's views, sign-off and own scripts. The frozen check and the pin
# comparison read release 1.1's layout and abstract, which are built first
# where they are missing.
GRADE_VIEW_VARS = VIEWS=$(GRADE)/views HANDOFF_DB=$(GRADE)/7_eco.odb HANDOFF_DEF=$(GRADE)/7_eco.def \
                  HANDOFF_GDS=$(GRADE)/7_eco.gds LOGS=$(GRADE_LOGS) REPORTS=$(GRADE_REPORTS) OWN=$(GRADE)/own \
                  VIEWS_SDC=constraints/pwc_1g2_views.sdc MODE_SDC_PREFIX=constraints/pwc_1g2_
GRADE_CHECKS    = SCAN_NETLIST=$(GRADE)/own/netlist/7_eco.v SLVT_DEF=$(GRADE)/7_eco.def TARGETS_DEF=$(GRADE)/7_eco.def \
                  TARGETS_NETLIST=$(GRADE)/1_synth.v OWN=$(GRADE)/own XPROP_RTL="$(filter %.sv,$(ECO_RTL))" \
                  TARGETS_ARGS="$(ECO_SRC)/rtl/pwc.sv $(ECO_SRC)/rtl/pwc_staging.sv $(TARGETS_LIBS)"

.PHONY: signoff-grade judge-grade grade-views check-own-grade check-grade-pins clock-report-grade
signoff-grade: grade-layout eco-layout
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory judge-grade

judge-grade:
	signoff run signoff/pwc_1g2.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/pwc_1g2
	$(MAKE) --no-print-directory -j 1 check-own-grade
	$(call grade_make,check-pin-order $(GRADE_VIEW_VARS))
	$(call grade_make,port-timing $(GRADE_VIEW_VARS))
	$(call grade_make,model-timing $(GRADE_VIEW_VARS))
	$(call grade_make,views-readback $(GRADE_VIEW_VARS))
	$(MAKE) --no-print-directory -j 1 check-grade-pins clock-report-grade
	$(MAKE) --no-print-directory -j 1 grade-bench grade-bench-selftest
	$(MAKE) --no-print-directory -j 1 picture-grade

grade-views:
	$(call grade_make,handoff $(GRADE_VIEW_VARS))

# The grade's hand-off: its views from its signed-off layout, each read back,
# the timing models compared with the block port by port, the pin order, and
# the abstract's pins against release 1.1's
.PHONY: handoff-grade
handoff-grade: grade-layout eco-layout
	$(MAKE) --no-print-directory grade-views
	$(call grade_make,check-pin-order $(GRADE_VIEW_VARS))
	$(call grade_make,model-timing $(GRADE_VIEW_VARS))
	$(call grade_make,views-readback $(GRADE_VIEW_VARS))
	$(MAKE) --no-print-directory check-grade-pins

# Setup misses of each stage of the grade at SS, for the run record
.PHONY: grade-stage-misses
grade-stage-misses:
	@for stage in 3_place 4_cts 5_1_grt; do \
	    case $$stage in \
	        3_place) settings="PARASITICS=placement IDEAL_CLOCKS=1" ;; \
	        4_cts)   settings="PARASITICS=placement" ;; \
	        *)       settings="PARASITICS=global_routing IN_GUIDES=$(GRADE)/5_1_grt.guide" ;; \
	    esac; \
	    env $$settings IN_DB=$(GRADE)/$$stage.odb SDC_FILE=constraints/pwc_1g2_func.sdc \
	        SDC_SHIFT=constraints/pwc_1g2_shift.sdc CELL_VTS="$(GRADE_CELL_VTS)" \
	        $(call run_layout_check,flow/stage_misses.tcl,$(GRADE_LOGS)/misses_$$stage.log) || exit 1; \
	    grep "^stage_misses" $(GRADE_LOGS)/misses_$$stage.log || exit 1; \
	done

# Layout picture and IR drop map of the grade, the map from the last whole
# sign-off run of the grade
.PHONY: picture-grade
picture-grade: runs/pwc_1g2_layout.png runs/pwc_1g2_ir.png

runs/pwc_1g2_layout.png: $(GRADE)/7_eco.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(GRADE)/7_eco.def $@ 1000 > $(GRADE_LOGS)/picture.log 2>&1

runs/pwc_1g2_ir.png: $(BUILD)/signoff/pwc_1g2/ir/VDD.voltage.csv $(BUILD)/signoff/pwc_1g2/ir/VSS.voltage.csv flow/ir_image.py
	$(PYTHON_EXE) flow/ir_image.py $(GRADE)/7_eco.def $(wordlist 1,2,$^) $@ 1000 $(PLATFORM) > $(GRADE_LOGS)/ir_image.log 2>&1

check-own-grade:
	$(call grade_make,check-scan check-xprop check-slvt check-utilization check-targets $(GRADE_CHECKS))

# The grade's abstract against release 1.1's, pin by pin and shape by shape
check-grade-pins:
	test -f $(ECO_RESULTS)/views/pwc.lef || $(MAKE) --no-print-directory handoff $(ECO_VIEW_VARS)
	$(PYTHON_EXE) checks/lef_pins.py $(GRADE)/views/pwc.lef $(ECO_RESULTS)/views/pwc.lef

clock-report-grade:
	$(call grade_make,clock-report CLOCK_SPEF=$(BUILD)/signoff/pwc_1g2/parasitics LOGS=$(GRADE_LOGS) \
	    RESULTS=$(GRADE) SDC_FUNC=constraints/pwc_1g2_func.sdc)

# ----------------------------------------------------------------------------
# Derivative pwc_e64: 64 tracker entries (release 1.4)
# ----------------------------------------------------------------------------
# Release 1.3.1's function (release 1.0's RTL with release 1.1's and release
# 1.3.1's patches) with one more patch each from eco/e64, which set the
# default of ENTRIES to 64 and hold the bench's and model's constants for
# it. The level is built from synthesis with the stages of release 1.0 and
# its own settings, in a folder of its own.
include flow/pwc_e64.mk

E64_SRC     := $(BUILD)/e64/src
E64         := $(BUILD)/pwc_e64
E64_LOGS    := $(E64)/logs
E64_REPORTS := $(E64)/reports
E64_PATCHES := $(sort $(wildcard eco/e64/*.patch))

.PHONY: e64-sources
e64-sources: $(E64_SRC)/.ready

$(E64_SRC)/.ready: $(call stamp,$(ECO_INPUTS) $(METAL_PATCHES) $(E64_PATCHES))
	rm -rf $(E64_SRC)
	@mkdir -p $(E64_SRC)/model
	cp -r rtl tb $(E64_SRC)/
	cp -r model/pwc_ref_pkg.sv model/macros $(E64_SRC)/model/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(E64_PATCHES); do \
	    echo "e64-sources: $$patch"; \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(E64_SRC) < $$patch || exit 1; \
	done
	grep -qx "  parameter int ENTRIES = 64" $(E64_SRC)/rtl/pwc.sv
	sed -i -e 's#^rtl/#$(E64_SRC)/rtl/#' $(E64_SRC)/rtl/pwc.f
	sed -i -e 's#^+incdir+tb#+incdir+$(E64_SRC)/tb#' -e 's#^-f rtl/#-f $(E64_SRC)/rtl/#' \
	    -e 's#^-f tb/#-f $(E64_SRC)/tb/#' -e 's#^\(model\|tb\)/#$(E64_SRC)/\1/#' $(E64_SRC)/tb/*.f
	sed -e 's#"\(rtl\|tb\)/#"$(E64_SRC)/\1/#' -e 's#"model/pwc_ref_pkg.sv"#"$(E64_SRC)/model/pwc_ref_pkg.sv"#' \
	    -e 's#^\(  *\)"tb"#\1"$(E64_SRC)/tb"#' design.json > $(E64_SRC)/design.json
	touch $@

E64_RTL := $(addprefix $(E64_SRC)/,rtl/pwc.f $(shell sed -e 's://.*$$::' rtl/pwc.f | grep -v '^[[:space:]]*[-+]' | grep .))

$(E64_RTL): $(E64_SRC)/.ready
	@test -f $@

E64_ENV  = CELL_VTS="$(E64_CELL_VTS)" CORE_WIDTH=$(E64_CORE_WIDTH) CORE_HEIGHT=$(E64_CORE_HEIGHT) \
           ECO_SCAN_EN_ELECTRICAL=$(E64_ECO_SCAN_EN_ELECTRICAL)
E64_VARS = RESULTS=$(E64) RTL_LIST=$(E64_SRC)/rtl/pwc.f LEVEL_SETTINGS="flow/pwc_e64.mk tools/tools.mk" \
           PLACE_START=$(E64)/2_4_spare.odb SYNTH_CELL_VTS="$(E64_SYNTH_CELL_VTS)" \
           SPARE_PLAN_SLACK=$(E64_SPARE_PLAN_SLACK)

# Spare groups designed in: the level is placed without spares in plan/,
# release 1.3's planner sets the groups from that placement and its timing,
# and the groups are fixed in the floorplan before the placement proper.
SPARE_PLAN_SCRIPTS := flow/spare_groups.tcl flow/spare_plan.py

$(RESULTS)/plan/3_place.odb: $(RESULTS)/2_3_pdn.odb $(call stamp,flow/place.tcl flow/scan_stitch.tcl $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	@mkdir -p $(@D)/reports
	IN_DB=$< SDC_FILE=$(SDC_FUNC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(@D)/reports \
	    $(call run_layout,flow/place.tcl,$(LOGS)/plan_3_place.log)

# A group within reach of a cell on a placed path under SPARE_PLAN_SLACK of
# setup slack holds the fast cells; the level's settings give the bound.
SPARE_PLAN_SLACK ?= $(SPARE_FAST_SLACK)

$(RESULTS)/plan/spare_groups.tsv: $(RESULTS)/plan/3_place.odb $(call stamp,$(SPARE_PLAN_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) REPORT_DIR=$(@D)/reports WORK_DIR=$(@D)/work SPARE_FAST_SLACK=$(SPARE_PLAN_SLACK) \
	    SPARE_PLAN=flow/spare_plan.py PYTHON_EXE=$(PYTHON_EXE) OUT_GROUPS=$@ \
	    $(call run_layout,flow/spare_groups.tcl,$(LOGS)/plan_spare_groups.log)

$(RESULTS)/2_4_spare.odb: $(RESULTS)/2_3_pdn.odb $(RESULTS)/plan/spare_groups.tsv $(call stamp,flow/spare_insert.tcl flow/spare_kit.tsv $(LEVEL_SETTINGS))
	@mkdir -p $(REPORTS)
	IN_DB=$< SPARE_KIT=flow/spare_kit.tsv SPARE_GROUPS=$(RESULTS)/plan/spare_groups.tsv REPORT_DIR=$(REPORTS) \
	    OUT_DB=$@ OUT_DEF=$(@:.odb=.def) $(call run_layout,flow/spare_insert.tcl,$(LOGS)/2_4_spare.log)
	cp $(RESULTS)/plan/spare_groups.tsv $(REPORTS)/spare_groups.tsv

# $(call e64_make,targets): the release's targets on the derivative's folder
e64_make = env $(E64_ENV) $(MAKE) --no-print-directory $(E64_VARS) $(1)

.PHONY: e64-synth e64-floorplan e64-place e64-grt e64-layout
e64-synth: e64-sources
	$(call e64_make,$(E64)/1_synth.v)

e64-floorplan: e64-sources
	$(call e64_make,$(E64)/2_3_pdn.odb)

e64-place: e64-sources
	$(call e64_make,$(E64)/3_place.odb)

e64-grt: e64-sources
	$(call e64_make,$(E64)/5_1_grt.odb)

e64-layout: e64-sources
	$(call e64_make,$(E64)/7_eco.gds)

# Every run of the derivative's design description and the review run of its
# sign-off configuration, one thread each. Each must end in BENCH PASS, and
# the command figure must stay within the bound for 64 entries.
# E64_BENCH_RTL may name another file list, which the self-test uses.
E64_BENCH       ?= $(BUILD)/e64/bench
E64_BENCH_RTL   ?= $(E64_SRC)/rtl/pwc.f
E64_BENCH_EXTRA := +test=review +seed=1
E64_BOUND       := 11604

.PHONY: e64-bench e64-bench-selftest
e64-bench: e64-sources $(PLATFORM)/.ready
	rm -rf $(E64_BENCH)
	@mkdir -p $(E64_BENCH)
	sed -e 's#^-f $(E64_SRC)/rtl/pwc.f$$#-f $(E64_BENCH_RTL)#' $(E64_SRC)/tb/pwc_tb.f > $(E64_BENCH)/pwc_tb.f
	grep -qx -- "-f $(E64_BENCH_RTL)" $(E64_BENCH)/pwc_tb.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(E64_SRC)/design.json > $(E64_BENCH)/runs.txt
	echo "$(E64_BENCH_EXTRA)" >> $(E64_BENCH)/runs.txt
	sed -n 's/^+test=\([^ ]*\).*/\1/p' $(E64_BENCH)/runs.txt > $(E64_BENCH)/names.txt
	test $$(sort -u $(E64_BENCH)/names.txt | wc -l) -eq $$(wc -l < $(E64_BENCH)/runs.txt)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 4 \
	    $$(sed -e 's#^#$(E64_BENCH)/#' -e 's#$$#.log#' $(E64_BENCH)/names.txt)
	@status=0; \
	for run in $$(cat $(E64_BENCH)/names.txt); do \
	    log=$(E64_BENCH)/$$run.log; \
	    verdict=$$(grep "^BENCH" $$log | tail -n 1); \
	    cycles=$$(sed -n 's/^FIGURE cycles \([0-9]*\)$$/\1/p' $$log); \
	    echo "e64-bench $$run: $${verdict:-no verdict}, $${cycles:-no} cycles"; \
	    [ "$$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log || status=1; \
	done; \
	grep "^FIGURE" $(E64_BENCH)/workload.log | grep -v "^FIGURE cycles"; \
	command=$$(sed -n 's/^FIGURE command_flush_cycles \([0-9]*\)$$/\1/p' $(E64_BENCH)/flush.log); \
	echo "e64-bench command flush: $${command:-no figure} cycles, bound $(E64_BOUND)"; \
	[ -n "$$command" ] && [ "$$command" -le $(E64_BOUND) ] || status=1; \
	exit $$status

$(E64_BENCH)/%.log: private THREADS := 1
$(E64_BENCH)/%.log:
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(@D)/pwc_tb.f $$(grep -m 1 '^+test=$*\( \|$$\)' $(@D)/runs.txt),$@)

# On release 1.3.1's design, 35 entries, the runs that hold the cases of 64
# entries must fail.
E64_BENCH_SELFTEST := $(BUILD)/e64/bench_selftest

e64-bench-selftest: metal-sources
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) e64-bench E64_BENCH=$(E64_BENCH_SELFTEST) \
	    E64_BENCH_RTL=$(METAL_SRC)/rtl/pwc.f > $(E64_BENCH_SELFTEST).log 2>&1
	grep -q "^e64-bench tracker_full: BENCH FAIL" $(E64_BENCH_SELFTEST).log
	grep -q "^e64-bench probe: BENCH FAIL" $(E64_BENCH_SELFTEST).log
	grep -q "^e64-bench flush: BENCH FAIL" $(E64_BENCH_SELFTEST).log
	@echo "e64-bench-selftest: the bench failed on release 1.3.1's design in tracker_full, probe and flush"

# Placed timing at SS of the derivative's tracker path classes, with scan
# flops, clock gates, OCV and uncertainty, ideal clocks, for the run record.
# The placement without spares is read as well.
.PHONY: e64-path-classes
e64-path-classes: e64-place
	@for stage in plan/3_place 3_place; do \
	    table=$(E64_REPORTS)/classes_$$(echo $$stage | tr / _).tsv; \
	    env $(E64_ENV) IN_DB=$(E64)/$$stage.odb PARASITICS=placement IDEAL_CLOCKS=1 SDC_FILE=$(SDC_FUNC) OUT_TABLE=$$table \
	        $(call run_layout_check,flow/path_classes.tcl,$(E64_LOGS)/classes_$$(echo $$stage | tr / _).log) || exit 1; \
	    echo "e64-path-classes: $$stage"; grep "^path_classes" $(E64_LOGS)/classes_$$(echo $$stage | tr / _).log || exit 1; \
	done

# The same classes on the routed layout with the sign-off run's SPEF and
# propagated clocks
.PHONY: e64-path-classes-routed
e64-path-classes-routed: $(E64)/7_eco.odb
	@test -s $(E64_SIGNOFF)/parasitics/SS.spef || { echo "e64-path-classes-routed: no SPEF of the sign-off run"; exit 1; }
	env $(E64_ENV) IN_DB=$< PARASITICS=spef SPEF_SS=$(E64_SIGNOFF)/parasitics/SS.spef SDC_FILE=$(SDC_FUNC) \
	    SDC_SHIFT=$(SDC_SHIFT) OUT_TABLE=$(E64_REPORTS)/classes_7_eco.tsv \
	    $(call run_layout_check,flow/path_classes.tcl,$(E64_LOGS)/classes_7_eco.log)
	@grep "^path_classes" $(E64_LOGS)/classes_7_eco.log

# The derivative's views, sign-off and own scripts
E64_VIEW_VARS = VIEWS=$(E64)/views HANDOFF_DB=$(E64)/7_eco.odb HANDOFF_DEF=$(E64)/7_eco.def \
                HANDOFF_GDS=$(E64)/7_eco.gds LOGS=$(E64_LOGS) REPORTS=$(E64_REPORTS) OWN=$(E64)/own
E64_SIGNOFF   = $(BUILD)/signoff/pwc_e64
E64_NETLIST   = $(E64)/own/netlist/7_eco.v
E64_CHECKS    = SCAN_NETLIST=$(E64_NETLIST) SCAN_DIR=$(E64)/own/scan SLVT_DEF=$(E64)/7_eco.def \
                TARGETS_DEF=$(E64)/7_eco.def TARGETS_NETLIST=$(E64)/1_synth.v OWN=$(E64)/own \
                XPROP_RTL="$(filter %.sv,$(E64_RTL))" XPROP_DEFINES=+define+PROBE_FIRST XPROP_OUTPUTS=14 \
                TARGETS_ARGS="$(E64_SRC)/rtl/pwc.sv $(E64_SRC)/rtl/pwc_staging.sv $(TARGETS_LIBS)"

.PHONY: signoff-e64 judge-e64 e64-views handoff-e64 check-own-e64 clock-report-e64 e64-critical e64-lib-compare
.PHONY: picture-e64 ci-e64 ci-early-e64 e64-selftest
signoff-e64: e64-layout
	$(MAKE) --no-print-directory e64-views
	$(MAKE) --no-print-directory judge-e64

judge-e64:
	signoff run signoff/pwc_e64.toml -j $(SIGNOFF_CORES) --record --out $(E64_SIGNOFF)
	$(MAKE) --no-print-directory -j 1 check-own-e64
	$(call e64_make,check-pin-order port-timing model-timing views-readback $(E64_VIEW_VARS))
	$(MAKE) --no-print-directory -j 1 clock-report-e64 e64-path-classes-routed e64-critical e64-lib-compare e64-selftest
	$(MAKE) --no-print-directory -j 1 e64-bench e64-bench-selftest picture-e64

e64-views:
	$(call e64_make,handoff $(E64_VIEW_VARS))

# The hand-off: the views from the signed-off layout, each read back, the
# timing models against the block and against pwc's port by port, the pin
# order, and the list of spares
handoff-e64: e64-layout
	$(MAKE) --no-print-directory e64-views
	$(call e64_make,check-pin-order model-timing views-readback $(E64_VIEW_VARS))
	$(MAKE) --no-print-directory e64-lib-compare runs/spare_list_e64.tsv

# pwc's views, built first where they are missing
$(VIEWS)/pwc.lef:
	$(MAKE) --no-print-directory handoff

e64-lib-compare: $(VIEWS)/pwc.lef
	$(PYTHON_EXE) flow/lib_compare.py $(VIEWS) $(E64)/views $(E64_REPORTS)/lib_compare.tsv

runs/spare_list_e64.tsv: $(E64)/7_eco.odb flow/spare_list.py
	$(PYTHON_EXE) flow/spare_list.py $(E64_REPORTS)/spare_cells.tsv $(E64_REPORTS)/spare_groups.tsv $@ --release 1.4

# Release 1.0's scripts on the derivative's layout with its own RTL and
# synthesis: floorplan and placement checks against its own outline, scan
# shift, four-state reset, SLVT, utilization at every stage, targets, and
# the spare groups' reach and count
check-own-e64:
	$(call e64_make,check check-scan check-xprop check-slvt check-utilization check-targets $(E64_CHECKS))
	$(MAKE) --no-print-directory check-spare-reach check-spare-count SPARE_DEF=$(E64)/7_eco.def

clock-report-e64:
	$(call e64_make,clock-report CLOCK_SPEF=$(E64_SIGNOFF)/parasitics LOGS=$(E64_LOGS) RESULTS=$(E64))

# Every cell on a path within 50 ps of the clock at SS, with the sign-off
# run's parasitics, against the fast groups
e64-critical: $(E64)/7_eco.odb
	@test -s $(E64_SIGNOFF)/parasitics/SS.spef || { echo "e64-critical: no SPEF of the sign-off run in $(E64_SIGNOFF)"; exit 1; }
	env $(E64_ENV) IN_DB=$< SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SPEF_SS=$(E64_SIGNOFF)/parasitics/SS.spef \
	    SLACK_PS=$(SPARE_FAST_SLACK) OUT_TABLE=$(E64_REPORTS)/critical_cells.tsv \
	    $(call run_layout_check,flow/critical_cells.tcl,$(E64_LOGS)/critical_cells.log)
	@grep "^critical_cells" $(E64_LOGS)/critical_cells.log
	$(PYTHON_EXE) checks/spare_reach.py $(E64)/7_eco.def $(CELL_LEFS) --critical $(E64_REPORTS)/critical_cells.tsv

# The derivative's own scripts on inputs made to break them: a floorplan log
# without the measure, a timing model with one port renamed, and a table of
# cells near the clock with one cell moved 40 um east of the die. Every
# group is fast and every point of the core lies within reach of one, so
# only a place off the core can stand beyond reach
E64_TEST := $(E64)/own/selftest

.PHONY: e64-selftest
e64-selftest: $(E64)/7_eco.odb $(VIEWS)/pwc.lef
	@mkdir -p $(E64_TEST)/views
	grep -v "^floorplan:" $(E64_LOGS)/2_1_floorplan.log > $(E64_TEST)/floorplan.log
	! $(PYTHON_EXE) flow/outline.py $(E64_TEST)/floorplan.log > $(E64_TEST)/outline.log 2>&1
	grep -q "^FAIL outline: .* holds 0 floorplan measures, not one" $(E64_TEST)/outline.log
	cp $(E64)/views/pwc_*.lib $(E64_TEST)/views/
	sed -i -e 's/pin("wb_ready")/pin("wb_ready_renamed")/' $(E64_TEST)/views/pwc_func_ss.lib
	! $(PYTHON_EXE) flow/lib_compare.py $(VIEWS) $(E64_TEST)/views $(E64_TEST)/lib_compare.tsv > $(E64_TEST)/lib_compare.log 2>&1
	grep -q "^FAIL func at ss: 635 and 635 ports, .* 2 ports in one only" $(E64_TEST)/lib_compare.log
	awk -F'\t' 'NR == 2 { $$3 = "195.000"; $$4 = "3.000" } { print }' OFS='\t' $(E64_REPORTS)/critical_cells.tsv \
	    > $(E64_TEST)/critical_far.tsv
	! $(PYTHON_EXE) checks/spare_reach.py $(E64)/7_eco.def $(CELL_LEFS) --critical $(E64_TEST)/critical_far.tsv \
	    > $(E64_TEST)/critical_far.log 2>&1
	grep -q "^beyond reach: .* at (195.00, 3.00)" $(E64_TEST)/critical_far.log
	@echo "e64-selftest: each script failed on its bad input"

# Layout of the derivative with the tracker's cells marked
picture-e64: runs/pwc_e64_layout.png

runs/pwc_e64_layout.png: $(E64)/7_eco.odb flow/layout_image.py
	awk 'BEGIN { print "cell" } /^ *- u_tracker\./ { gsub(/\\/, "", $$2); print $$2 }' $(E64)/7_eco.def \
	    > $(E64_REPORTS)/tracker_cells.tsv
	$(PYTHON_EXE) flow/layout_image.py $(PLATFORM) $(E64)/7_eco.def $@ 1000 $(E64_REPORTS)/tracker_cells.tsv \
	    > $(E64_LOGS)/picture.log 2>&1

# The derivative's patched RTL against its description and its bench, and
# its constraints and taps on its placement
ci-e64: e64-sources
	signoff run signoff/pwc_e64.toml --only lock,design,bench --out $(BUILD)/signoff/ci_e64

ci-early-e64: e64-place
	signoff run signoff/pwc_e64.toml --early $(E64)/3_place.def --out $(BUILD)/signoff/ci_early_e64

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.0's layout and views first. Then two lanes, each running one
# sign-off at a time on SIGNOFF_LANE_CORES cores. Lane A judges releases
# 1.0, 1.1, 1.3 and 1.3.1. Lane B builds the other levels' layouts and
# views, the derivative's first, and then judges release 1.4, whose run took
# 87 min on 12 cores (run e64_1_4), and the grade. The
# derivative's run peaked at 21.1 GB on 8 cores (run e64_so1) and 26.1 GB
# on 12 (run e64_1_4), release 1.3.1's at 23 GB on 7 (run metal_1_3_1), so
# two runs on 6 cores each stay within the machine's 47 GB. Lane A waits for
# lane B's layouts before its second level. Every run records its figures in
# runs/signoff.csv, and each level's own scripts follow its run.
FINAL_CHECKS   = SCAN_NETLIST=$(OWN)/netlist/7_eco.v SLVT_DEF=$(RESULTS)/7_eco.def TARGETS_DEF=$(RESULTS)/7_eco.def
SIGNOFF_CORES ?= 15
SIGNOFF_LANE_CORES := 6
SIGNOFF_LEVELS     := pwc pwc_eco pwc_spare pwc_metal pwc_1g2 pwc_e64
LAYOUTS_DONE       := $(BUILD)/signoff/layouts.done

.PHONY: signoff-lanes signoff-lane-a signoff-lane-b signoff-layouts judge-pwc
signoff: eco handoff
	@mkdir -p $(dir $(LAYOUTS_DONE))
	rm -f $(LAYOUTS_DONE) $(LAYOUTS_DONE).failed
	$(MAKE) --no-print-directory -j 2 signoff-lanes SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)
	@for level in $(SIGNOFF_LEVELS); do \
	    grep -q "^$$level," runs/signoff.csv || { echo "signoff: runs/signoff.csv has no row of $$level"; exit 1; }; \
	done

signoff-lanes: signoff-lane-a signoff-lane-b

signoff-lane-a:
	$(MAKE) --no-print-directory judge-pwc
	@until [ -f $(LAYOUTS_DONE) ]; do \
	    [ ! -f $(LAYOUTS_DONE).failed ] || { echo "signoff-lane-a: lane B's layouts failed"; exit 1; }; \
	    sleep 20; \
	done
	$(MAKE) --no-print-directory judge-eco
	$(MAKE) --no-print-directory judge-spare
	$(MAKE) --no-print-directory judge-metal

signoff-lane-b:
	$(MAKE) --no-print-directory signoff-layouts || { touch $(LAYOUTS_DONE).failed; exit 1; }
	touch $(LAYOUTS_DONE)
	$(MAKE) --no-print-directory judge-e64
	$(MAKE) --no-print-directory judge-grade

# The other levels' layouts and views, one make at a time
signoff-layouts:
	$(MAKE) --no-print-directory -j 1 e64-layout
	$(MAKE) --no-print-directory -j 1 e64-views
	$(MAKE) --no-print-directory -j 1 eco-layout
	$(MAKE) --no-print-directory -j 1 handoff $(ECO_VIEW_VARS)
	$(MAKE) --no-print-directory -j 1 spare-layout
	$(MAKE) --no-print-directory -j 1 handoff $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory -j 1 metal-layout metal-synth metal-sources
	$(MAKE) --no-print-directory -j 1 handoff $(METAL_VIEW_VARS)
	$(MAKE) --no-print-directory -j 1 grade-layout
	$(MAKE) --no-print-directory -j 1 grade-views

judge-pwc:
	signoff run signoff/pwc.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/pwc
	$(MAKE) --no-print-directory -j 1 check-own $(FINAL_CHECKS)
	$(MAKE) --no-print-directory -j 1 check-pin-order port-timing model-timing views-readback clock-report
	$(MAKE) --no-print-directory -j 1 check-selftest check-own-selftest port-timing-selftest views-readback-selftest
	$(MAKE) --no-print-directory -j 1 gate-checks gate-checks-selftest

# Release 1.1: the ECO on the database just built, its views, the sign-off
# command on its own configuration and the own scripts on its layout. The
# view targets take the ECO's folders in place of the release's, and no
# stage of release 1.0 runs again.
ECO_VIEW_VARS = VIEWS=$(ECO_RESULTS)/views HANDOFF_DB=$(ECO_RESULTS)/7_eco.odb HANDOFF_DEF=$(ECO_RESULTS)/7_eco.def \
                HANDOFF_GDS=$(ECO_RESULTS)/7_eco.gds LOGS=$(ECO_LOGS) REPORTS=$(ECO_REPORTS) OWN=$(ECO)/own

.PHONY: signoff-eco judge-eco check-own-eco clock-report-eco
signoff-eco: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_VIEW_VARS)
	$(MAKE) --no-print-directory judge-eco

judge-eco:
	signoff run signoff/pwc_eco.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/pwc_eco
	$(MAKE) --no-print-directory -j 1 check-own-eco
	$(MAKE) --no-print-directory -j 1 check-pin-order port-timing model-timing views-readback $(ECO_VIEW_VARS)
	$(MAKE) --no-print-directory -j 1 clock-report-eco

clock-report-eco: $(ECO_RESULTS)/7_eco.odb
	@test -s $(BUILD)/signoff/pwc_eco/parasitics/SS.spef && test -s $(BUILD)/signoff/pwc_eco/parasitics/FF.spef \
	    || { echo "clock-report-eco: no SPEF of the ECO's sign-off run"; exit 1; }
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SPEF_SS=$(BUILD)/signoff/pwc_eco/parasitics/SS.spef \
	    SPEF_FF=$(BUILD)/signoff/pwc_eco/parasitics/FF.spef \
	    $(call run_layout_check,flow/clock_tree_report.tcl,$(ECO_LOGS)/clock_tree_report.log)
	@grep "^clock_tree\|^  level" $(ECO_LOGS)/clock_tree_report.log

$(ECO)/own/netlist/7_eco.v: $(ECO_RESULTS)/7_eco.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ OUT_FUNCTIONAL=$(@:.v=.functional.v) \
	    $(call run_layout_check,checks/write_netlist.tcl,$(@:.v=.log))

# The frozen table's exceptions against the ECO's record, and against a
# copy of the configuration with one name dropped
.PHONY: check-frozen-names check-frozen-names-selftest
check-frozen-names: $(ECO_RESULTS)/7_eco.odb
	$(PYTHON_EXE) checks/frozen_names.py signoff/pwc_eco.toml $(ECO_REPORTS)/eco_function_frozen.txt

check-frozen-names-selftest: $(ECO_RESULTS)/7_eco.odb
	@mkdir -p $(SELFTEST)
	grep -v 'u_tracker.command_turn_q' signoff/pwc_eco.toml > $(SELFTEST)/pwc_eco_short.toml
	! $(PYTHON_EXE) checks/frozen_names.py $(SELFTEST)/pwc_eco_short.toml $(ECO_REPORTS)/eco_function_frozen.txt \
	    > $(SELFTEST)/frozen_names.log 2>&1
	grep -q "^FAIL u_tracker.command_turn_q.* is not listed" $(SELFTEST)/frozen_names.log
	@echo "check-frozen-names-selftest: the check failed on a list without the turn register"

# The release 1.0 scripts on the ECO layout. Utilization is taken of the
# final layout only, since the ECO has no placement stage of its own.
check-own-eco: eco-layout check-frozen-names check-frozen-names-selftest
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO)/own/netlist/7_eco.v SCAN_DIR=$(ECO)/own/scan
	$(MAKE) --no-print-directory check-xprop OWN=$(ECO)/own XPROP_RTL="$(filter %.sv,$(ECO_RTL))"
	$(MAKE) --no-print-directory check-slvt SLVT_DEF=$(ECO_RESULTS)/7_eco.def
	$(PYTHON_EXE) checks/utilization.py final $(ECO_RESULTS)/7_eco.def $(CELL_LEFS)
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(ECO_RESULTS)/7_eco.def TARGETS_NETLIST=$(ECO_RESULTS)/1_synth.v

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
check: $(RESULTS)/1_synth.v $(RESULTS)/3_place.odb
	python3 checks/no_withdrawn_shape.py $(RESULTS)/1_synth.v \
	    $(RESULTS)/2_1_floorplan.def $(RESULTS)/3_place.def $(RESULTS)/3_place.odb
	IN_DB=$(RESULTS)/2_1_floorplan.odb STAGE=floorplan \
	    $(call run_layout_check,checks/floorplan_check.tcl,$(LOGS)/floorplan_check.log) \
	    || { grep -h "FAIL\|rror" $(LOGS)/floorplan_check.log; exit 1; }
	IN_DB=$(RESULTS)/3_place.odb STAGE=place \
	    $(call run_layout_check,checks/floorplan_check.tcl,$(LOGS)/place_check.log) \
	    || { grep -h "FAIL\|rror" $(LOGS)/place_check.log; exit 1; }
	@tail -n 1 $(LOGS)/floorplan_check.log $(LOGS)/place_check.log

# Each check must fail on an input made to break it.
SELFTEST := $(BUILD)/selftest

check-selftest: $(RESULTS)/3_place.odb
	@mkdir -p $(SELFTEST)
	! python3 checks/no_withdrawn_shape.py tests/cases/withdrawn_shape.v tests/cases/withdrawn_shape.def \
	    > $(SELFTEST)/no_withdrawn_shape.log 2>&1
	test `grep -c "^FAIL .*fakeram_256x128" $(SELFTEST)/no_withdrawn_shape.log` -eq 2
	! python3 checks/no_withdrawn_shape.py $(SELFTEST)/missing.v > $(SELFTEST)/no_withdrawn_missing.log 2>&1
	IN_DB=$(RESULTS)/3_place.odb OUT_DB=$(SELFTEST)/broken_floorplan.odb \
	    $(call run_layout_check,tests/cases/broken_floorplan.tcl,$(SELFTEST)/broken_floorplan.log)
	! IN_DB=$(SELFTEST)/broken_floorplan.odb STAGE=place \
	    $(call run_layout_check,checks/floorplan_check.tcl,$(SELFTEST)/floorplan_check.log)
	grep -q "^FAIL memories R0 or MX only" $(SELFTEST)/floorplan_check.log
	grep -q "^FAIL west pins in the slice's order" $(SELFTEST)/floorplan_check.log
	@echo "check-selftest: each check failed on its bad input"

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------
# The checks that the sign-off command does not make. Each prints FIGURE
# lines and a last line 'NAME: N passed, M failed', and exits 1 on a miss.
OWN        := $(BUILD)/own
CELL_LEFS   = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach memory,fakeram_256x64 fakeregfile_64x64 fakeram7_256x34,$(PLATFORM)/lef/$(memory).lef)
MACRO_MODELS := $(wildcard model/macros/*.v)

# The scripts share a DEF reader, and no byte code lands in the checkout
export PYTHONDONTWRITEBYTECODE := 1

# Netlists of layout databases; the functional copy has no scan outputs
$(OWN)/netlist/%.v: $(RESULTS)/%.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ OUT_FUNCTIONAL=$(@:.v=.functional.v) \
	    $(call run_layout_check,checks/write_netlist.tcl,$(@:.v=.log))

# Run-time copy of the kit's cell models, in every flavour
$(OWN)/cells.v: checks/cell_models.py $(PLATFORM)/.ready
	@mkdir -p $(@D)
	$(PYTHON_EXE) checks/cell_models.py $(PLATFORM)/verilog/stdcell $@

# Scan shift through every chain, on the final netlist once it is built
SCAN_NETLIST ?= $(OWN)/netlist/$(if $(wildcard $(RESULTS)/6_final.odb),6_final,3_place).v
SCAN_DIR      = $(OWN)/scan/$(notdir $(basename $(SCAN_NETLIST)))

check-scan: $(SCAN_NETLIST) $(OWN)/cells.v
	@mkdir -p $(SCAN_DIR)
	$(PYTHON_EXE) checks/scan_shift.py prepare $(SCAN_NETLIST) $(SCAN_DIR) > $(SCAN_DIR).log 2>&1 \
	    || { cat $(SCAN_DIR).log; exit 1; }
	-$(call run_gate_sim,scan_shift_tb,$(OWN)/cells.v,$(MACRO_MODELS) $(SCAN_NETLIST) checks/scan_shift_tb.sv +seed=1,$(SCAN_DIR)/chains.args,$(SCAN_DIR)/sim.log)
	$(PYTHON_EXE) checks/scan_shift.py judge $(SCAN_DIR)/sim.log $(SCAN_DIR)

# Control outputs known after each reset, on the RTL in four states. Release
# 1.3.1 adds CTRL's read data and the core copy of PROBE_FIRST with its turn.
XPROP_RTL     ?= $(RTL_SOURCES)
XPROP_DEFINES ?=
XPROP_OUTPUTS ?= 11

check-xprop: $(OWN)/cells.v
	@mkdir -p $(OWN)/xprop
	-$(call run_sim,xprop_tb,$(OWN)/cells.v,$(XPROP_DEFINES) $(XPROP_RTL) $(MACRO_MODELS) checks/xprop_tb.sv,$(OWN)/xprop/sim.log)
	@grep -v "warning" $(OWN)/xprop/sim.log | tail -n $$(( $(XPROP_OUTPUTS) + 5 ))
	@grep -q "^xprop: $(XPROP_OUTPUTS) passed, 0 failed" $(OWN)/xprop/sim.log

# SLVT share and utilization of a layout
SLVT_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(RESULTS)/3_place.def)

check-slvt: $(SLVT_DEF)
	$(PYTHON_EXE) checks/slvt_share.py $(SLVT_DEF) --units

check-utilization: $(RESULTS)/3_place.odb
	$(PYTHON_EXE) checks/utilization.py floorplan $(RESULTS)/2_1_floorplan.def $(CELL_LEFS)
	$(PYTHON_EXE) checks/utilization.py place $(RESULTS)/3_place.def $(CELL_LEFS)
	$(if $(wildcard $(RESULTS)/6_final.def),$(PYTHON_EXE) checks/utilization.py final $(RESULTS)/6_final.def $(CELL_LEFS),@echo "utilization: final layout not built yet")

# Targets that the sign-off command does not measure. The netlist is read
# with the slow corner of the cells and memories, for pin directions and
# storage.
TARGETS_DEF     ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(RESULTS)/3_place.def)
TARGETS_NETLIST ?= $(RESULTS)/1_synth.v
TARGETS_LIBS     = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)) \
                   $(foreach memory,fakeram_256x64 fakeregfile_64x64 fakeram7_256x34,$(PLATFORM)/lib/NLDM/$(memory).lib)
TARGETS_ARGS     = rtl/pwc.sv rtl/pwc_staging.sv $(TARGETS_LIBS)

check-targets: $(TARGETS_DEF) $(TARGETS_NETLIST) $(PLATFORM)/.ready
	$(PYTHON_EXE) checks/targets.py $(TARGETS_DEF) $(TARGETS_NETLIST) $(TARGETS_ARGS)

check-own: check-scan check-xprop check-slvt check-utilization check-targets

# The placed design against its constraints in both modes, its memories and
# its supplies. A constraint that matches nothing fails as well.
GATE_DB ?= $(RESULTS)/3_place.odb

place-gate:
	@mkdir -p $(OWN)/gate
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    mode=$$(basename $$sdc .sdc); \
	    IN_DB=$(GATE_DB) SDC_FILE=$$sdc $(call run_layout_check,checks/place_gate.tcl,$(OWN)/gate/$$mode.log); \
	    status=$$?; \
	    grep "^PASS\|^FAIL" $(OWN)/gate/$$mode.log; \
	    if grep -E "$(SDC_UNMATCHED)" $(OWN)/gate/$$mode.log; then \
	        echo "FAIL a constraint of $$sdc matches nothing"; status=1; \
	    fi; \
	    grep -q "^place_gate:" $(OWN)/gate/$$mode.log || { tail -n 3 $(OWN)/gate/$$mode.log; status=1; }; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Own scripts on bad inputs
# ----------------------------------------------------------------------------
# Each bad input is made at test time from a good file, and each run must
# fail with the line that names the fault.
OWN_TEST := $(OWN)/selftest

check-own-selftest: $(OWN)/netlist/3_place.v $(OWN)/cells.v $(RESULTS)/3_place.odb
	@mkdir -p $(OWN_TEST)
	$(PYTHON_EXE) tests/cases/scan_edit.py enable $(OWN)/netlist/3_place.v $(OWN_TEST)/scan_enable.v
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(OWN_TEST)/scan_enable.v > $(OWN_TEST)/scan_enable.log 2>&1
	grep -q "^FAIL scan chain .*: [0-9]* flops, [0-9]* of" $(OWN_TEST)/scan_enable.log
	$(PYTHON_EXE) tests/cases/scan_edit.py link $(OWN)/netlist/3_place.v $(OWN_TEST)/scan_link.v
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(OWN_TEST)/scan_link.v > $(OWN_TEST)/scan_link.log 2>&1
	grep -q "^FAIL chain [0-7] ends after" $(OWN_TEST)/scan_link.log
	! $(PYTHON_EXE) checks/scan_shift.py prepare $(OWN_TEST)/missing.v $(OWN_TEST)/missing > $(OWN_TEST)/scan_missing.log 2>&1
	@mkdir -p $(OWN_TEST)/rtl
	sed -e "s/^\(\s*assign rst_n_out = \).*;/\1 1'b1;/" rtl/pwc_reset_sync.sv > $(OWN_TEST)/rtl/pwc_reset_sync.sv
	! $(MAKE) --no-print-directory check-xprop OWN=$(OWN_TEST)/xprop_build \
	    XPROP_RTL="$(patsubst rtl/pwc_reset_sync.sv,$(OWN_TEST)/rtl/pwc_reset_sync.sv,$(RTL_SOURCES))" \
	    > $(OWN_TEST)/xprop.log 2>&1
	grep -q "^wr_ready: [0-9]* samples, [1-9][0-9]* unknown" $(OWN_TEST)/xprop_build/xprop/sim.log
	$(PYTHON_EXE) tests/cases/def_edit.py slvt $(RESULTS)/3_place.def $(OWN_TEST)/slvt.def
	! $(PYTHON_EXE) checks/slvt_share.py $(OWN_TEST)/slvt.def > $(OWN_TEST)/slvt.log 2>&1
	grep -q "^FAIL SLVT" $(OWN_TEST)/slvt.log
	$(PYTHON_EXE) tests/cases/def_edit.py shrink $(RESULTS)/2_1_floorplan.def $(OWN_TEST)/shrink.def
	! $(PYTHON_EXE) checks/utilization.py floorplan $(OWN_TEST)/shrink.def $(CELL_LEFS) > $(OWN_TEST)/utilization.log 2>&1
	grep -q "^FAIL utilization at floorplan" $(OWN_TEST)/utilization.log
	$(PYTHON_EXE) tests/cases/def_edit.py outline $(RESULTS)/3_place.def $(OWN_TEST)/outline.def
	! $(PYTHON_EXE) checks/targets.py $(OWN_TEST)/outline.def $(RESULTS)/1_synth.v $(TARGETS_ARGS) \
	    > $(OWN_TEST)/targets.log 2>&1
	grep -q "^FAIL outline" $(OWN_TEST)/targets.log
	grep -q "^FAIL no fakeram_256x128" $(OWN_TEST)/targets.log
	$(PYTHON_EXE) tests/cases/netlist_edit.py $(RESULTS)/1_synth.v $(OWN_TEST)/staging_cut.v
	! $(PYTHON_EXE) checks/targets.py $(RESULTS)/3_place.def $(OWN_TEST)/staging_cut.v $(TARGETS_ARGS) \
	    > $(OWN_TEST)/staging_cut.log 2>&1
	grep -q "^FAIL u_staging.bank2_hi.u_macro: 64 read bits, 1 miss their own write data \[63\], 1 miss p1_row_q" \
	    $(OWN_TEST)/staging_cut.log
	! grep -q "^FIGURE staging_latency_cycles" $(OWN_TEST)/staging_cut.log
	! $(PYTHON_EXE) checks/targets.py $(RESULTS)/3_place.def $(OWN_TEST)/missing.v $(TARGETS_ARGS) \
	    > $(OWN_TEST)/staging_missing.log 2>&1
	grep -q "^FAIL staging latency: .* cannot be read" $(OWN_TEST)/staging_missing.log
	! $(MAKE) --no-print-directory place-gate SDC_FUNC=tests/cases/loose_constraints.sdc OWN=$(OWN_TEST)/loose \
	    > $(OWN_TEST)/gate_loose.log 2>&1
	grep -q "^FAIL [1-9][0-9]* unconstrained endpoints" $(OWN_TEST)/gate_loose.log
	grep -q "^FAIL a constraint of tests/cases/loose_constraints.sdc matches nothing" $(OWN_TEST)/gate_loose.log
	IN_DB=$(RESULTS)/3_place.odb OUT_DB=$(OWN_TEST)/turned.odb \
	    $(call run_layout_check,tests/cases/broken_floorplan.tcl,$(OWN_TEST)/turned.log)
	! $(MAKE) --no-print-directory place-gate GATE_DB=$(OWN_TEST)/turned.odb OWN=$(OWN_TEST)/turned > $(OWN_TEST)/gate_turned.log 2>&1
	grep -q "^FAIL memories .*turned R90" $(OWN_TEST)/gate_turned.log
	IN_DB=$(RESULTS)/3_place.odb OUT_DB=$(OWN_TEST)/open_supply.odb \
	    $(call run_layout_check,tests/cases/open_supply.tcl,$(OWN_TEST)/open_supply.log)
	! $(MAKE) --no-print-directory place-gate GATE_DB=$(OWN_TEST)/open_supply.odb OWN=$(OWN_TEST)/open > $(OWN_TEST)/gate_open.log 2>&1
	grep -q "^FAIL every supply pin connected (1 open)" $(OWN_TEST)/gate_open.log
	IN_DB=$(RESULTS)/3_place.odb OUT_LEF=$(OWN_TEST)/placed.lef \
	    $(call run_layout_check,tests/cases/placed_abstract.tcl,$(OWN_TEST)/placed_abstract.log)
	$(PYTHON_EXE) checks/pin_order.py $(OWN_TEST)/placed.lef > $(OWN_TEST)/pin_order_good.log 2>&1
	$(PYTHON_EXE) tests/cases/lef_swap.py $(OWN_TEST)/placed.lef $(OWN_TEST)/swapped.lef
	! $(PYTHON_EXE) checks/pin_order.py $(OWN_TEST)/swapped.lef > $(OWN_TEST)/pin_order.log 2>&1
	grep -q "^FAIL lanes 0 to 15 each in one group" $(OWN_TEST)/pin_order.log
	grep -q "^FAIL west pins in the slice's order, 530 of 532 in place" $(OWN_TEST)/pin_order.log
	! $(PYTHON_EXE) checks/pin_order.py $(OWN_TEST)/missing.lef > $(OWN_TEST)/pin_order_missing.log 2>&1
	grep -q "^FAIL .* cannot be read" $(OWN_TEST)/pin_order_missing.log
	@echo "check-own-selftest: each own script failed on its bad input"

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# The checker runs in the folder's real path with its inputs one folder
# below: the reference in ref/, the netlist in net/ and the synthesis stages
# that guide it in stages/.
EQ_DIR := $(OWN)/eq

equivalence: $(OWN)/netlist/3_place.v $(RESULTS)/1_synth.v $(EQ_JOB)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	cp $(OWN)/netlist/3_place.functional.v $(EQ_DIR)/net/pwc.v
	cp -r $(RESULTS)/synth_stages $(EQ_DIR)/stages
	$(call run_eq_ref,$(EQ_DIR)/ref/ref.v,$(EQ_DIR)/ref.log)
	$(call write_eq_job,$(EQ_DIR))
	@start=$$(date +%s); \
	$(call run_eq,$(EQ_DIR),$(EQ_DIR)/proof.log); status=$$?; \
	echo "FIGURE equivalence_seconds $$(( $$(date +%s) - start ))"; \
	tail -n 1 $(EQ_DIR)/proof.log; \
	exit $$status

# The same job on a netlist with one inverter made a buffer must not pass,
# which shows that the constants and options leave the proof something to do.
equivalence-selftest: equivalence
	rm -rf $(EQ_DIR)_bad
	cp -r $(EQ_DIR) $(EQ_DIR)_bad
	$(PYTHON_EXE) tests/cases/swap_inverter.py $(EQ_DIR)/net/pwc.v $(EQ_DIR)_bad/net/pwc.v
	@status=0; $(call run_eq,$(EQ_DIR)_bad,$(EQ_DIR)_bad/proof.log) || status=$$?; \
	tail -n 1 $(EQ_DIR)_bad/proof.log; \
	[ $$status -eq 1 ]

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs, whatever the ones before it gave, and the last line counts
# them. Steps that need the placed design fail with it.
CI_LOG := $(BUILD)/ci

# Mutants run since the testbench passed, and coverage since RTL freeze.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

CI_STEPS := ci-signoff ci-eco ci-spare ci-metal ci-grade ci-e64 place place-gate equivalence equivalence-selftest ci-early \
            ci-early-e64 check check-scan check-selftest check-own-selftest

ci-signoff:
	signoff run signoff/pwc.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci

# Release 1.1's patched RTL against its design description and its benches
ci-eco: eco-sources
	signoff run signoff/pwc_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco

# Release 1.3's description, which is release 1.1's; its benches are
# release 1.1's, which ci-eco runs
ci-spare: eco-sources
	signoff run signoff/pwc_spare.toml --only lock,design --out $(BUILD)/signoff/ci_spare

# Release 1.3.1's patched RTL against its description and its bench
ci-metal: metal-sources
	signoff run signoff/pwc_metal.toml --only lock,design,bench --out $(BUILD)/signoff/ci_metal

# The 1.2 GHz grade's description and benches at its period
ci-grade: eco-sources
	signoff run signoff/pwc_1g2.toml --only lock,design,bench --out $(BUILD)/signoff/ci_grade

ci-early: $(RESULTS)/3_place.odb
	signoff run signoff/pwc.toml --early $(RESULTS)/3_place.def

ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	        tail -n 25 $(CI_LOG)/$$step.log | sed "s/^/    /"; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "ci: $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(RESULTS) $(STAMPS)
