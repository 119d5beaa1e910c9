# rumilly_eq: synthesis with ORFS, then the team's own OpenROAD stages.
# Each stage runs again only when the content of its inputs changes.

FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
FLOW_DIR := $(CURDIR)/flow
NUM_CORES := 8

include flow/config.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export FLOW_DIR FLOW_VARIANT WORK_HOME NUM_CORES
export RESULTS_DIR := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export REPORTS_DIR := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
LOG_DIR := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
STAMP_DIR := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/stamps

PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place check check-fault early picture test ci clean FORCE
synth: $(RESULTS_DIR)/1_synth.odb
floorplan: $(RESULTS_DIR)/2_2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb
check: $(REPORTS_DIR)/plan_check.passed

# Input stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ, so a touched but unchanged file starts nothing.
.SECONDEXPANSION:
$(STAMP_DIR)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SDC_FILES = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))rumilly_eq_common.sdc)
INPUTS_synth = $(VERILOG_FILES) flow/config.mk
INPUTS_floorplan = $(RESULTS_DIR)/1_synth.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl floorplan.tcl macros.tcl pins.tcl pin_order.tcl)
INPUTS_pdn = $(RESULTS_DIR)/2_1_floorplan.odb $(SDC_FILES) $(addprefix flow/,load.tcl pdn.tcl)
INPUTS_place = $(RESULTS_DIR)/2_2_pdn.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl place.tcl)
INPUTS_check = $(RESULTS_DIR)/3_place.odb $(addprefix flow/,plan.tcl pin_order.tcl check_plan.tcl density.tcl cell_count.tcl)

# Synthesis
# ORFS compares file times only, so its results are removed first. It reads a
# copy of the SDC from its results folder, where the SDC's own relative source
# would fail, so it is given a file that sources ours.
SYNTH_SDC := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/synth.sdc
$(RESULTS_DIR)/1_synth.odb: $(STAMP_DIR)/synth.sha
	rm -f $(RESULTS_DIR)/1_*
	echo "source $(abspath $(SDC_FILE))" > $(SYNTH_SDC)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk SDC_FILE=$(SYNTH_SDC) synth

# Own stages
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/2_2_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(OPENROAD) -log $(LOG_DIR)/2_2_pdn.log flow/pdn.tcl

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(OPENROAD) -log $(LOG_DIR)/3_place.log flow/place.tcl

# Plan check, density by region and cell counts
# The reports are written whether the check passes or not, so the target is a
# mark left only by a pass.
$(REPORTS_DIR)/plan_check.passed: $(STAMP_DIR)/check.sha
	rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/cell_count.log flow/cell_count.tcl
	$(OPENROAD) -log $(LOG_DIR)/density.log flow/density.tcl
	$(OPENROAD) -log $(LOG_DIR)/plan_check.log flow/check_plan.tcl
	touch $@

# The plan check must fail on a placed database with a macro out of its column
FAULT_DIR := $(WORK_HOME)/fault
check-fault: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(FAULT_DIR)
	BAD_DB=$(FAULT_DIR)/3_place_moved.odb $(OPENROAD) -log $(FAULT_DIR)/move_macro.log tests/faults/move_macro.tcl
	! PLACED_DB=$(FAULT_DIR)/3_place_moved.odb REPORTS_DIR=$(FAULT_DIR) $(OPENROAD) -log $(FAULT_DIR)/plan_check.log flow/check_plan.tcl
	grep "^FAIL macro_rows" $(FAULT_DIR)/plan_check.txt

# Constraints and taps on the placed database
early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/rumilly_eq.toml -j $(NUM_CORES) --early $< --out build/signoff-early

# Layout picture of the placed design, committed as doc/placed.png
PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
picture: doc/placed.png
doc/placed.png: $(RESULTS_DIR)/3_place.odb flow/picture.py flow/write_def.tcl
	PICTURE_STAGE=3_place $(OPENROAD) -log $(LOG_DIR)/picture.log flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py $(RESULTS_DIR)/3_place.def $@ $(PICTURE_LEFS)

# Model tests and the sign-off command's function checks
test:
	python3 -m pytest -q -p no:cacheprovider model/tests
	signoff run signoff/rumilly_eq.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff-function

# Everything that runs on every landing
ci: test check check-fault early

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects build/signoff-early build/signoff-function $(FAULT_DIR)

FORCE:
