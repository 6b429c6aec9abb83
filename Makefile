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
OWN        := $(BUILD)/own

SRC       := $(BUILD)/src
RTL_LIST  ?= $(SRC)/rtl/pwc.f
SDC_FUNC  := constraints/pwc_func.sdc
SDC_SHIFT := constraints/pwc_shift.sdc
SDC_FILES  = $(sort $(SDC_FUNC) $(SDC_SHIFT) constraints/pwc_func.sdc constraints/pwc_shift.sdc constraints/pwc_common.sdc)

# A level's own settings file, which every stage depends on. The block's
# settings are the defaults, and the derivative passes its own.
include flow/pwc.mk

LEVEL_SETTINGS   ?= flow/pwc.mk tools/tools.mk
SYNTH_CELL_VTS   ?= $(PWC_SYNTH_CELL_VTS)
SPARE_PLAN_SLACK ?= $(PWC_SPARE_PLAN_SLACK)
export CELL_VTS               ?= $(PWC_CELL_VTS)
export ECO_SCAN_EN_ELECTRICAL ?= $(PWC_ECO_SCAN_EN_ELECTRICAL)

# The RTL files of a list, named from release 1.0's list so that they are
# known before a patched copy exists
RTL_FILES   := $(shell sed -e 's://.*$$::' rtl/pwc.f | grep -v '^[[:space:]]*[-+]' | grep .)
RTL_SOURCES  = $(patsubst rtl/%,$(dir $(RTL_LIST))%,$(RTL_FILES))

export PLATFORM_DIR := $(PLATFORM)

.PHONY: all synth floorplan place cts grt route final gds eco image picture congestion check check-selftest clean
.PHONY: check-scan check-xprop check-slvt check-utilization check-targets check-own
.PHONY: check-own-selftest equivalence equivalence-selftest place-gate ci ci-signoff ci-early handoff model signoff sources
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
# Sources
# ----------------------------------------------------------------------------
# rtl/, tb/ and the reference model stay as release 1.0 froze them. The
# design is built from a copy with the patches of eco/ applied in release
# order: release 1.1's, release 1.3.1's probe order, release 1.5's
# throughput mend, release 1.6's stream mend and release 1.7's pass 2 mend.
# The copy's file lists and description name the copy.
SRC_INPUTS  := $(sort $(wildcard rtl/* tb/* model/pwc_ref_pkg.sv model/macros/*)) design.json
SRC_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/probe_first/*.patch)) \
               $(sort $(wildcard eco/throughput/*.patch)) $(sort $(wildcard eco/streams/*.patch)) \
               $(sort $(wildcard eco/pass2/*.patch))

# $(call patched_copy,folder,patches)
define patched_copy
	rm -rf $(1)
	@mkdir -p $(1)/model
	cp -r rtl tb $(1)/
	cp -r model/pwc_ref_pkg.sv model/macros $(1)/model/
	@for patch in $(2); do \
	    echo "sources: $$patch"; \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	sed -i -e 's#^rtl/#$(1)/rtl/#' $(1)/rtl/pwc.f
	sed -i -e 's#^+incdir+tb#+incdir+$(1)/tb#' -e 's#^-f rtl/#-f $(1)/rtl/#' \
	    -e 's#^-f tb/#-f $(1)/tb/#' -e 's#^\(model\|tb\)/#$(1)/\1/#' $(1)/tb/*.f
	sed -e 's#"\(rtl\|tb\)/#"$(1)/\1/#' -e 's#"model/pwc_ref_pkg.sv"#"$(1)/model/pwc_ref_pkg.sv"#' \
	    -e 's#^\(  *\)"tb"#\1"$(1)/tb"#' design.json > $(1)/design.json
endef

.PHONY: sources
sources: $(SRC)/.ready

$(SRC)/.ready: $(call stamp,$(SRC_INPUTS) $(SRC_PATCHES))
	$(call patched_copy,$(SRC),$(SRC_PATCHES))
	touch $@

$(SRC)/rtl/pwc.f $(addprefix $(SRC)/,$(RTL_FILES)): $(SRC)/.ready
	@test -f $@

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

# Spare groups designed in: the level is placed without spares in plan/,
# the planner sets the groups from that placement and its timing, and the
# groups are fixed in the floorplan before the placement proper.
SPARE_PLAN_SCRIPTS := flow/spare_groups.tcl flow/spare_plan.py

$(RESULTS)/plan/3_place.odb: $(RESULTS)/2_3_pdn.odb $(call stamp,flow/place.tcl flow/scan_stitch.tcl $(PORT_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	@mkdir -p $(@D)/reports
	IN_DB=$< SDC_FILE=$(SDC_FUNC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(@D)/reports \
	    $(call run_layout,flow/place.tcl,$(LOGS)/plan_3_place.log)

# A group within reach of a cell on a placed path under SPARE_PLAN_SLACK of
# setup slack holds the fast cells; the level's settings give the bound.
$(RESULTS)/plan/spare_groups.tsv: $(RESULTS)/plan/3_place.odb $(call stamp,$(SPARE_PLAN_SCRIPTS) $(LAYOUT_SCRIPTS) $(SDC_FILES) $(LEVEL_SETTINGS))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) REPORT_DIR=$(@D)/reports WORK_DIR=$(@D)/work SPARE_FAST_SLACK=$(SPARE_PLAN_SLACK) \
	    SPARE_PLAN=flow/spare_plan.py PYTHON_EXE=$(PYTHON_EXE) OUT_GROUPS=$@ \
	    $(call run_layout,flow/spare_groups.tcl,$(LOGS)/plan_spare_groups.log)

$(RESULTS)/2_4_spare.odb: $(RESULTS)/2_3_pdn.odb $(RESULTS)/plan/spare_groups.tsv $(call stamp,flow/spare_insert.tcl flow/spare_kit.tsv $(LEVEL_SETTINGS))
	@mkdir -p $(REPORTS)
	IN_DB=$< SPARE_KIT=flow/spare_kit.tsv SPARE_GROUPS=$(RESULTS)/plan/spare_groups.tsv REPORT_DIR=$(REPORTS) \
	    OUT_DB=$@ OUT_DEF=$(@:.odb=.def) $(call run_layout,flow/spare_insert.tcl,$(LOGS)/2_4_spare.log)
	cp $(RESULTS)/plan/spare_groups.tsv $(REPORTS)/spare_groups.tsv

PLACE_START ?= $(RESULTS)/2_4_spare.odb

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
# lacks and has a line without slack. The comparison's counts are taken over
# the rows that already fail on the good model (signoff/pending).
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
	good=$$(sed -n 's/^port_timing: [0-9]* passed, \([0-9]*\) failed.*/\1/p' $(PORT_TIMING)/edge_model_func_ss.log); \
	test -n "$$good" && grep -q "^port_timing: [0-9]* passed, $$((good + 3)) failed" $(PORT_TIMING_TEST)/fast_model.log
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
	good=$$(sed -n 's/^port_timing: [0-9]* passed, \([0-9]*\) failed.*/\1/p' $(PORT_TIMING)/edge_model_func_ss.log); \
	test -n "$$good" && grep -q "^port_timing: [0-9]* passed, $$((good + 7)) failed" $(PORT_TIMING_TEST)/broken_block.log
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
workload-figures: $(PLATFORM)/.ready $(SRC)/.ready
	@mkdir -p $(WORKLOAD_DIR)
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(SRC)/tb/pwc_monitor.f +test=workload +seed=1,$(WORKLOAD_DIR)/sim.log)
	@grep "^NOTE stream\|^NOTE flush\|^FIGURE\|^MONITOR\|^BENCH" $(WORKLOAD_DIR)/sim.log
	@grep -q "^BENCH PASS" $(WORKLOAD_DIR)/sim.log
	@grep -q "^MONITOR bank sum" $(WORKLOAD_DIR)/sim.log
	@! grep -q "^MONITOR ERROR" $(WORKLOAD_DIR)/sim.log

# The monitor must flag a staging bank whose enable never rises.
workload-figures-selftest: private THREADS := 2
workload-figures-selftest: $(PLATFORM)/.ready $(SRC)/.ready
	@mkdir -p $(WORKLOAD_DIR)/selftest
	sed -e 's/bank_ce\[bank\] = 1.b1;/bank_ce[bank] = 0;/' $(SRC)/rtl/pwc_staging.sv > $(WORKLOAD_DIR)/selftest/pwc_staging.sv
	! cmp -s $(SRC)/rtl/pwc_staging.sv $(WORKLOAD_DIR)/selftest/pwc_staging.sv
	sed -e 's:^$(SRC)/rtl/pwc_staging.sv$$:$(WORKLOAD_DIR)/selftest/pwc_staging.sv:' $(SRC)/rtl/pwc.f > $(WORKLOAD_DIR)/selftest/pwc.f
	sed -e 's:^-f $(SRC)/rtl/pwc.f$$:-f $(WORKLOAD_DIR)/selftest/pwc.f:' $(SRC)/tb/pwc_tb.f > $(WORKLOAD_DIR)/selftest/pwc_tb.f
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(WORKLOAD_DIR)/selftest/pwc_tb.f $(SRC)/tb/pwc_bank_monitor.sv +test=workload +seed=1,$(WORKLOAD_DIR)/selftest/sim.log)
	grep "^MONITOR ERROR" $(WORKLOAD_DIR)/selftest/sim.log

# Every run with the clock gate checkers bound in, and the checkers on a copy
# of the RTL whose bank 0 gate is held open
GATE_DIR := $(BUILD)/gate_checks
GATE_RUNS = smoke workload probe flush tracker_full backpressure meta apb reset_core reset_apb reset_both random

.PHONY: gate-checks gate-checks-selftest
gate-checks: private THREADS := 1
gate-checks: $(PLATFORM)/.ready $(SRC)/.ready
	@mkdir -p $(GATE_DIR)
	@status=0; \
	for run in $(GATE_RUNS); do \
	    $(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(SRC)/tb/pwc_gates.f +test=$$run +seed=1 +gate_checks,$(GATE_DIR)/$$run.log); \
	    verdict=$$(grep "^BENCH" $(GATE_DIR)/$$run.log | tail -n 1); \
	    echo "gate-checks $$run: $${verdict:-no verdict}"; \
	    case "$$verdict" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

gate-checks-selftest: private THREADS := 1
gate-checks-selftest: $(PLATFORM)/.ready $(SRC)/.ready
	@mkdir -p $(GATE_DIR)/selftest
	sed -e "s/\.enable      (bank_ce\[0\]),/.enable      (1'b1),/" $(SRC)/rtl/pwc_staging.sv > $(GATE_DIR)/selftest/pwc_staging.sv
	! cmp -s $(SRC)/rtl/pwc_staging.sv $(GATE_DIR)/selftest/pwc_staging.sv
	sed -e 's:^$(SRC)/rtl/pwc_staging.sv$$:$(GATE_DIR)/selftest/pwc_staging.sv:' $(SRC)/rtl/pwc.f > $(GATE_DIR)/selftest/pwc.f
	sed -e 's:^-f $(SRC)/rtl/pwc.f$$:-f $(GATE_DIR)/selftest/pwc.f:' $(SRC)/tb/pwc_tb.f > $(GATE_DIR)/selftest/pwc_tb.f
	grep -qx -- '-f $(GATE_DIR)/selftest/pwc.f' $(GATE_DIR)/selftest/pwc_tb.f
	-$(call run_sim,pwc_tb,$(SEQ_MODELS),-f $(GATE_DIR)/selftest/pwc_tb.f $(SRC)/tb/pwc_gate_monitor.sv +test=smoke +seed=1 +gate_checks,$(GATE_DIR)/selftest/smoke.log)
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
# Derivative pwc_e64: 64 tracker entries (release 1.4)
# ----------------------------------------------------------------------------
# The block's sources with one more patch each from eco/e64, which set the
# default of ENTRIES to 64 and hold the bench's and model's constants for
# it. The level is built from synthesis with the block's stages and its own
# settings, in a folder of its own.
include flow/pwc_e64.mk

E64_SRC     := $(BUILD)/e64/src
E64         := $(BUILD)/pwc_e64
E64_LOGS    := $(E64)/logs
E64_REPORTS := $(E64)/reports
E64_PATCHES := $(sort $(wildcard eco/e64/*.patch))

.PHONY: e64-sources
e64-sources: $(E64_SRC)/.ready

$(E64_SRC)/.ready: $(call stamp,$(SRC_INPUTS) $(SRC_PATCHES) $(E64_PATCHES))
	$(call patched_copy,$(E64_SRC),$(SRC_PATCHES) $(E64_PATCHES))
	grep -qx "  parameter int ENTRIES = 64" $(E64_SRC)/rtl/pwc.sv
	touch $@

E64_RTL := $(addprefix $(E64_SRC)/,rtl/pwc.f $(RTL_FILES))

$(E64_RTL): $(E64_SRC)/.ready
	@test -f $@

E64_ENV  = CELL_VTS="$(E64_CELL_VTS)" CORE_WIDTH=$(E64_CORE_WIDTH) CORE_HEIGHT=$(E64_CORE_HEIGHT) \
           ECO_SCAN_EN_ELECTRICAL=$(E64_ECO_SCAN_EN_ELECTRICAL)
E64_VARS = RESULTS=$(E64) RTL_LIST=$(E64_SRC)/rtl/pwc.f LEVEL_SETTINGS="flow/pwc_e64.mk tools/tools.mk" \
           PLACE_START=$(E64)/2_4_spare.odb SYNTH_CELL_VTS="$(E64_SYNTH_CELL_VTS)" \
           SPARE_PLAN_SLACK=$(E64_SPARE_PLAN_SLACK) UTILIZATION_ROW=utilization-e64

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

# Every run of the derivative's design description and the review and rates
# runs of its sign-off configuration, one thread each. Each must end in BENCH
# PASS, and the command figure must stay within the bound for 64 entries.
# E64_BENCH_RTL may name another file list, which the self-test uses.
E64_BENCH       ?= $(BUILD)/e64/bench
E64_BENCH_RTL   ?= $(E64_SRC)/rtl/pwc.f
E64_BENCH_EXTRA := review rates
E64_BOUND       := 11604

.PHONY: e64-bench e64-bench-selftest
e64-bench: e64-sources $(PLATFORM)/.ready
	rm -rf $(E64_BENCH)
	@mkdir -p $(E64_BENCH)
	sed -e 's#^-f $(E64_SRC)/rtl/pwc.f$$#-f $(E64_BENCH_RTL)#' $(E64_SRC)/tb/pwc_tb.f > $(E64_BENCH)/pwc_tb.f
	grep -qx -- "-f $(E64_BENCH_RTL)" $(E64_BENCH)/pwc_tb.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(E64_SRC)/design.json > $(E64_BENCH)/runs.txt
	for run in $(E64_BENCH_EXTRA); do echo "+test=$$run +seed=1"; done >> $(E64_BENCH)/runs.txt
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

# On the block's design, 35 entries, the runs that hold the cases of 64
# entries must fail.
E64_BENCH_SELFTEST := $(BUILD)/e64/bench_selftest

e64-bench-selftest: sources
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) e64-bench E64_BENCH=$(E64_BENCH_SELFTEST) \
	    E64_BENCH_RTL=$(SRC)/rtl/pwc.f > $(E64_BENCH_SELFTEST).log 2>&1
	grep -q "^e64-bench tracker_full: BENCH FAIL" $(E64_BENCH_SELFTEST).log
	grep -q "^e64-bench probe: BENCH FAIL" $(E64_BENCH_SELFTEST).log
	grep -q "^e64-bench flush: BENCH FAIL" $(E64_BENCH_SELFTEST).log
	@echo "e64-bench-selftest: the bench failed on the 35-entry design in tracker_full, probe and flush"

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
                XPROP_RTL="$(filter %.sv,$(E64_RTL))" \
                TARGETS_ARGS="$(E64_SRC)/rtl/pwc.sv $(E64_SRC)/rtl/pwc_staging.sv $(TARGETS_LIBS)"

.PHONY: signoff-e64 judge-e64 e64-views handoff-e64 check-own-e64 clock-report-e64 e64-critical e64-lib-compare
.PHONY: picture-e64 ci-e64 ci-early-e64 e64-selftest
signoff-e64: e64-layout
	$(MAKE) --no-print-directory e64-views
	$(MAKE) --no-print-directory judge-e64

# The model comparison and the block's scripts run last, and the
# utilization at floorplan, listed in signoff/pending, fails among the
# scripts. The target ends with the comparison's status once the scripts
# have run.
judge-e64:
	signoff run signoff/pwc_e64.toml -j $(SIGNOFF_CORES) --record --out $(E64_SIGNOFF)
	$(call e64_make,check-pin-order port-timing views-readback $(E64_VIEW_VARS))
	$(MAKE) --no-print-directory -j 1 clock-report-e64 e64-path-classes-routed e64-critical e64-lib-compare e64-selftest
	$(MAKE) --no-print-directory -j 1 e64-bench e64-bench-selftest picture-e64
	$(call e64_make,model-timing $(E64_VIEW_VARS)); status=$$?; \
	$(MAKE) --no-print-directory -j 1 check-own-e64 && exit $$status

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

# The block's scripts on the derivative's layout with its own RTL and
# synthesis: floorplan and placement checks against its own outline, scan
# shift, four-state reset, SLVT, utilization at every stage, targets, and
# the spare groups' reach and count. The checks that read the utilization
# at floorplan run last and both run, since it is listed in signoff/pending.
check-own-e64:
	$(MAKE) --no-print-directory check-spare-reach check-spare-count SPARE_DEF=$(E64)/7_eco.def
	$(call e64_make,check-scan check-xprop check-slvt check-targets $(E64_CHECKS))
	status=0; \
	$(call e64_make,check $(E64_CHECKS)) || status=1; \
	$(call e64_make,check-utilization $(E64_CHECKS)) || status=1; \
	exit $$status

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
# Spare groups
# ----------------------------------------------------------------------------
# Reach and count of the groups on a final layout. A group within reach of
# a cell on a path under SPARE_FAST_SLACK of setup slack at SS must be fast.
SPARE_FAST_SLACK := 50
SPARE_DEF        ?= $(RESULTS)/7_eco.def
SPARE_TEST       := $(OWN)/spare_selftest
PWC_SIGNOFF      := $(BUILD)/signoff/pwc

.PHONY: check-spare-reach check-spare-count check-spare-selftest pwc-critical
check-spare-reach: $(SPARE_DEF) $(PLATFORM)/.ready
	$(PYTHON_EXE) checks/spare_reach.py $(SPARE_DEF) $(CELL_LEFS)

check-spare-count: $(SPARE_DEF)
	$(PYTHON_EXE) checks/spare_count.py $(SPARE_DEF)

# Each spare check on a copy of the final layout made to break it, and the
# reach check on the placement without spares, which has no group
check-spare-selftest: $(RESULTS)/7_eco.odb $(OWN)/netlist/7_eco.v $(PLATFORM)/.ready
	@mkdir -p $(SPARE_TEST)
	$(PYTHON_EXE) tests/cases/spare_edit.py group $(RESULTS)/7_eco.def $(SPARE_TEST)/group.def
	! $(PYTHON_EXE) checks/spare_reach.py $(SPARE_TEST)/group.def $(CELL_LEFS) > $(SPARE_TEST)/reach.log 2>&1
	grep -q "^FAIL spare reach [0-9.]* um, limit 25 um" $(SPARE_TEST)/reach.log
	! $(PYTHON_EXE) checks/spare_reach.py $(RESULTS)/plan/3_place.def $(CELL_LEFS) > $(SPARE_TEST)/reach_none.log 2>&1
	grep -q "^FAIL spare reach: no complete spare group" $(SPARE_TEST)/reach_none.log
	$(PYTHON_EXE) tests/cases/spare_edit.py slot $(RESULTS)/7_eco.def $(SPARE_TEST)/slot.def
	! $(PYTHON_EXE) checks/spare_count.py $(SPARE_TEST)/slot.def > $(SPARE_TEST)/count.log 2>&1
	grep -q "^FAIL group g[0-9]* (.*): missing nor2" $(SPARE_TEST)/count.log
	! $(PYTHON_EXE) checks/spare_count.py $(SPARE_TEST)/missing.def > $(SPARE_TEST)/count_missing.log 2>&1
	grep -q "^FAIL .* cannot be read" $(SPARE_TEST)/count_missing.log
	$(PYTHON_EXE) tests/cases/spare_edit.py clock $(OWN)/netlist/7_eco.v $(SPARE_TEST)/clock.v
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SPARE_TEST)/clock.v SCAN_DIR=$(SPARE_TEST)/scan_clock \
	    > $(SPARE_TEST)/clock.log 2>&1
	grep -q "^FAIL spare flop spare_g[0-9]*_flop_[ab]: CLK on .*, not tied low" $(SPARE_TEST)/clock.log
	@echo "check-spare-selftest: each spare check failed on its bad input"

# Every cell on a path within 50 ps of the clock at SS, with the sign-off
# run's parasitics, against the fast groups
pwc-critical: $(RESULTS)/7_eco.odb
	@test -s $(PWC_SIGNOFF)/parasitics/SS.spef || { echo "pwc-critical: no SPEF of the sign-off run in $(PWC_SIGNOFF)"; exit 1; }
	IN_DB=$< SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SPEF_SS=$(PWC_SIGNOFF)/parasitics/SS.spef \
	    SLACK_PS=$(SPARE_FAST_SLACK) OUT_TABLE=$(REPORTS)/critical_cells.tsv \
	    $(call run_layout_check,flow/critical_cells.tcl,$(LOGS)/critical_cells.log)
	@grep "^critical_cells" $(LOGS)/critical_cells.log
	$(PYTHON_EXE) checks/spare_reach.py $(RESULTS)/7_eco.def $(CELL_LEFS) --critical $(REPORTS)/critical_cells.tsv

runs/spare_list.tsv: $(RESULTS)/7_eco.odb flow/spare_list.py
	$(PYTHON_EXE) flow/spare_list.py $(REPORTS)/spare_cells.tsv $(REPORTS)/spare_groups.tsv $@ --release 1.7

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The platform copy and both levels' sources first, which both lanes read.
# Then two lanes, each building one level's layout and views and then
# running its sign-off on SIGNOFF_LANE_CORES cores: lane A the block, lane B
# the derivative, whose own scripts wait for the block's views. A lane that
# fails does not stop the other. Two sign-off
# runs on 6 cores each peaked at 31 GB together (run signoff_1_4), within
# the machine's 47 GB. Every run records its figures in runs/signoff.csv,
# and each level's own scripts follow its run. Releases 1.0 to 1.3.1 and
# the grade pwc_1g2 keep their own flows at the commit that the README
# names.
FINAL_CHECKS   = SCAN_NETLIST=$(OWN)/netlist/7_eco.v SLVT_DEF=$(RESULTS)/7_eco.def TARGETS_DEF=$(RESULTS)/7_eco.def
SIGNOFF_CORES ?= 15
SIGNOFF_LANE_CORES := 7
SIGNOFF_LEVELS     := pwc pwc_e64
PWC_VIEWS_DONE     := $(BUILD)/signoff/pwc_views.done

.PHONY: signoff-lanes signoff-lane-a signoff-lane-b judge-pwc
signoff:
	@mkdir -p $(dir $(PWC_VIEWS_DONE))
	rm -f $(PWC_VIEWS_DONE) $(PWC_VIEWS_DONE).failed
	$(MAKE) --no-print-directory -j 1 $(PLATFORM)/.ready sources e64-sources
	$(MAKE) --no-print-directory -k -j 2 signoff-lanes SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)
	@for level in $(SIGNOFF_LEVELS); do \
	    grep -q "^$$level," runs/signoff.csv || { echo "signoff: runs/signoff.csv has no row of $$level"; exit 1; }; \
	done

signoff-lanes: signoff-lane-a signoff-lane-b

signoff-lane-a:
	$(MAKE) --no-print-directory -j 1 eco && $(MAKE) --no-print-directory -j 1 handoff \
	    || { touch $(PWC_VIEWS_DONE).failed; exit 1; }
	touch $(PWC_VIEWS_DONE)
	$(MAKE) --no-print-directory judge-pwc

signoff-lane-b:
	$(MAKE) --no-print-directory -j 1 e64-layout
	$(MAKE) --no-print-directory -j 1 e64-views
	@until [ -f $(PWC_VIEWS_DONE) ]; do \
	    [ ! -f $(PWC_VIEWS_DONE).failed ] || { echo "signoff-lane-b: lane A's layout failed"; exit 1; }; \
	    sleep 20; \
	done
	$(MAKE) --no-print-directory judge-e64

# The utilization script and the model comparison run last, since the
# utilization at floorplan is listed in signoff/pending and fails. Both run,
# the self-test of the port timing still runs after them, and the target
# then ends with their status.
judge-pwc:
	signoff run signoff/pwc.toml -j $(SIGNOFF_CORES) --record --out $(PWC_SIGNOFF)
	$(MAKE) --no-print-directory -j 1 check check-scan check-xprop check-slvt check-targets $(FINAL_CHECKS)
	$(MAKE) --no-print-directory -j 1 check-spare-reach check-spare-count check-spare-selftest pwc-critical
	$(MAKE) --no-print-directory -j 1 check-pin-order port-timing views-readback clock-report
	$(MAKE) --no-print-directory -j 1 check-selftest check-own-selftest views-readback-selftest
	$(MAKE) --no-print-directory -j 1 gate-checks gate-checks-selftest picture runs/spare_list.tsv
	status=0; \
	$(MAKE) --no-print-directory -j 1 check-utilization || status=1; \
	$(MAKE) --no-print-directory -j 1 model-timing || status=1; \
	$(MAKE) --no-print-directory -j 1 port-timing-selftest && exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# A floorplan check that fails on nothing but the utilization that
# signoff/pending lists, at the listed figure, reports it as listed and
# passes, so that work lands with the listed miss and any other miss fails.
UTILIZATION_ROW ?= utilization

check: $(RESULTS)/1_synth.v $(RESULTS)/3_place.odb
	python3 checks/no_withdrawn_shape.py $(RESULTS)/1_synth.v \
	    $(RESULTS)/2_1_floorplan.def $(RESULTS)/3_place.def $(RESULTS)/3_place.odb
	@status=0; \
	IN_DB=$(RESULTS)/2_1_floorplan.odb STAGE=floorplan \
	    $(call run_layout_check,checks/floorplan_check.tcl,$(LOGS)/floorplan_check.log) \
	    || $(PYTHON_EXE) checks/listed_miss.py $(LOGS)/floorplan_check.log signoff/pending \
	           $(UTILIZATION_ROW) "utilization at floorplan" \
	    || { grep -h "FAIL\|rror" $(LOGS)/floorplan_check.log; status=1; }; \
	IN_DB=$(RESULTS)/3_place.odb STAGE=place \
	    $(call run_layout_check,checks/floorplan_check.tcl,$(LOGS)/place_check.log) \
	    || { grep -h "FAIL\|rror" $(LOGS)/place_check.log; status=1; }; \
	tail -n 1 $(LOGS)/floorplan_check.log $(LOGS)/place_check.log; \
	exit $$status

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
	! $(PYTHON_EXE) checks/listed_miss.py $(SELFTEST)/floorplan_check.log signoff/pending \
	    utilization "utilization at floorplan" > $(SELFTEST)/listed_other.log
	grep -q "not the listed miss" $(SELFTEST)/listed_other.log
	printf 'FAIL utilization at floorplan 60.00%%, target 53%%\nfloorplan_check: 15 passed, 1 failed\n' \
	    > $(SELFTEST)/utilization_other.log
	! $(PYTHON_EXE) checks/listed_miss.py $(SELFTEST)/utilization_other.log signoff/pending \
	    utilization "utilization at floorplan" > $(SELFTEST)/listed_figure.log
	grep -q "gives another figure" $(SELFTEST)/listed_figure.log
	@echo "check-selftest: each check failed on its bad input"

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------
# The checks that the sign-off command does not make. Each prints FIGURE
# lines and a last line 'NAME: N passed, M failed', and exits 1 on a miss.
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

# Control outputs known after each reset, on the RTL in four states, with
# CTRL's read data and the core copy of PROBE_FIRST with its turn
XPROP_RTL     ?= $(RTL_SOURCES)
XPROP_DEFINES ?= +define+PROBE_FIRST
XPROP_OUTPUTS ?= 14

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
	status=0; \
	$(PYTHON_EXE) checks/utilization.py floorplan $(RESULTS)/2_1_floorplan.def $(CELL_LEFS) || status=1; \
	$(PYTHON_EXE) checks/utilization.py place $(RESULTS)/3_place.def $(CELL_LEFS) || status=1; \
	$(if $(wildcard $(RESULTS)/6_final.def),$(PYTHON_EXE) checks/utilization.py final $(RESULTS)/6_final.def $(CELL_LEFS) || status=1;,echo "utilization: final layout not built yet";) \
	exit $$status

# Targets that the sign-off command does not measure. The netlist is read
# with the slow corner of the cells and memories, for pin directions and
# storage.
TARGETS_DEF     ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(RESULTS)/3_place.def)
TARGETS_NETLIST ?= $(RESULTS)/1_synth.v
TARGETS_LIBS     = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)) \
                   $(foreach memory,fakeram_256x64 fakeregfile_64x64 fakeram7_256x34,$(PLATFORM)/lib/NLDM/$(memory).lib)
TARGETS_ARGS     = $(dir $(RTL_LIST))pwc.sv $(dir $(RTL_LIST))pwc_staging.sv $(TARGETS_LIBS)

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
	sed -e "s/^\(\s*assign rst_n_out = \).*;/\1 1'b1;/" $(dir $(RTL_LIST))pwc_reset_sync.sv > $(OWN_TEST)/rtl/pwc_reset_sync.sv
	! $(MAKE) --no-print-directory check-xprop OWN=$(OWN_TEST)/xprop_build \
	    XPROP_RTL="$(patsubst $(dir $(RTL_LIST))pwc_reset_sync.sv,$(OWN_TEST)/rtl/pwc_reset_sync.sv,$(RTL_SOURCES))" \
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

CI_STEPS := ci-signoff ci-e64 place place-gate equivalence equivalence-selftest ci-early ci-early-e64 \
            check check-scan check-selftest check-own-selftest

ci-signoff: sources
	signoff run signoff/pwc.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci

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
