# ============================================================================
# Makefile  Build and checks of the partial-write coalescer
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
THREADS   := 4
BUILD     := build
PLATFORM  := $(BUILD)/platform/asap7
RESULTS   := $(BUILD)/pwc
REPORTS   := $(RESULTS)/reports
LOGS      := $(RESULTS)/logs
STAMPS    := $(BUILD)/stamps

RTL_LIST  ?= rtl/pwc.f
SDC_FUNC  := constraints/pwc_func.sdc
SDC_SHIFT := constraints/pwc_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/pwc_common.sdc

RTL_SOURCES = $(shell sed -e 's://.*$$::' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]' | grep .)

export PLATFORM_DIR := $(PLATFORM)

.PHONY: all synth floorplan place image check check-selftest clean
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

$(RESULTS)/1_synth.v: $(call stamp,$(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(SDC_FILES)) $(PLATFORM)/.ready
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_synth,$@,$(RESULTS)/synth_stages,$(REPORTS),$(LOGS)/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
floorplan: $(RESULTS)/2_3_pdn.odb

LAYOUT_SCRIPTS := flow/libraries.tcl

$(RESULTS)/2_1_floorplan.odb: $(call stamp,$(RESULTS)/1_synth.v flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES)) $(PLATFORM)/.ready
	@mkdir -p $(LOGS)
	NETLIST=$(RESULTS)/1_synth.v SDC_FILE=$(SDC_FUNC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(call run_layout,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb $(call stamp,flow/scan_swap.tcl)
	IN_DB=$< OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(call run_layout,flow/scan_swap.tcl,$(LOGS)/2_2_scan.log)

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan.odb $(call stamp,flow/pdn.tcl)
	IN_DB=$< OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(call run_layout,flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_3_pdn.odb $(call stamp,flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES))
	IN_DB=$< SDC_FILE=$(SDC_FUNC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) \
	    $(call run_layout,flow/place.tcl,$(LOGS)/3_place.log)

image: $(RESULTS)/3_place.png

$(RESULTS)/%.png: $(RESULTS)/%.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(<:.odb=.def) IMAGE=$@ \
	    openroad -no_splash -no_init -exit flow/layout_image.tcl > $(LOGS)/$*.image.log 2>&1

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

clean:
	rm -rf $(RESULTS) $(STAMPS)
