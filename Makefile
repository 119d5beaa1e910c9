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

.PHONY: synth floorplan global place cts grt route repair final gds check check-fault early picture picture-routed test ci clean FORCE
synth: $(RESULTS_DIR)/1_synth.odb
floorplan: $(RESULTS_DIR)/2_2_pdn.odb
global: $(RESULTS_DIR)/3_1_global.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_2_route.odb
repair: $(RESULTS_DIR)/5_3_repair.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
check: $(REPORTS_DIR)/plan_check.passed

# Revision B, hand-off views and the pin table
include eco/eco.mk
include flow/eco_flow.mk
include flow/handoff.mk
include eco/metal.mk
include flow/metal_flow.mk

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
INPUTS_global = $(RESULTS_DIR)/2_2_pdn.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl global_place.tcl scan_chains.tcl)
INPUTS_place = $(RESULTS_DIR)/3_1_global.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl place.tcl legalize.tcl fanout_tree.tcl spares.tcl)
INPUTS_cts = $(RESULTS_DIR)/3_place.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl legalize.tcl cts.tcl spares.tcl)
INPUTS_grt = $(RESULTS_DIR)/4_cts.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl legalize.tcl grt.tcl)
INPUTS_route = $(RESULTS_DIR)/5_1_grt.odb $(REPORTS_DIR)/5_1_route_gate.txt $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl legalize.tcl route.tcl)
INPUTS_repair = $(RESULTS_DIR)/5_2_route.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl legalize.tcl repair_routed.tcl handoff_extract.tcl)
INPUTS_final = $(RESULTS_DIR)/5_3_repair.odb $(SDC_FILES) $(addprefix flow/,load.tcl plan.tcl legalize.tcl final.tcl supply_check.tcl drop_keep_outs.tcl)
INPUTS_gds = $(RESULTS_DIR)/6_final.def
INPUTS_check = $(RESULTS_DIR)/3_place.odb $(addprefix flow/,plan.tcl pin_order.tcl check_plan.tcl rules.tcl density.tcl cell_count.tcl spares.tcl)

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

$(RESULTS_DIR)/3_1_global.odb: $(STAMP_DIR)/global.sha
	$(OPENROAD) -log $(LOG_DIR)/3_1_global.log flow/global_place.tcl

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.v &: $(STAMP_DIR)/place.sha
	$(OPENROAD) -log $(LOG_DIR)/3_place.log flow/place.tcl

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(OPENROAD) -log $(LOG_DIR)/4_cts.log flow/cts.tcl

$(RESULTS_DIR)/5_1_grt.odb $(REPORTS_DIR)/5_1_route_gate.txt &: $(STAMP_DIR)/grt.sha
	$(OPENROAD) -log $(LOG_DIR)/5_1_grt.log flow/grt.tcl

$(RESULTS_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sha
	$(OPENROAD) -log $(LOG_DIR)/5_2_route.log flow/route.tcl

$(RESULTS_DIR)/5_3_repair.odb: $(STAMP_DIR)/repair.sha
	$(OPENROAD) -log $(LOG_DIR)/5_3_repair.log flow/repair_routed.tcl

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(STAMP_DIR)/final.sha
	$(OPENROAD) -log $(LOG_DIR)/6_final.log flow/final.tcl

# GDS
# ORFS streams the DEF with the kit's cell and SRAM layouts through KLayout.
$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	  GDS_FILES="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" do-gds

# Plan check, density by region and cell counts
# The reports are written whether the check passes or not, so the target is a
# mark left only by a pass.
$(REPORTS_DIR)/plan_check.passed: $(STAMP_DIR)/check.sha
	rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/cell_count.log flow/cell_count.tcl
	$(OPENROAD) -log $(LOG_DIR)/density.log flow/density.tcl
	$(OPENROAD) -log $(LOG_DIR)/plan_check.log flow/check_plan.tcl
	touch $@

# The plan check must fail on a placed database with a macro out of its
# column, and on one with a spare island removed
FAULT_DIR := $(WORK_HOME)/fault
check-fault: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(FAULT_DIR)
	BAD_DB=$(FAULT_DIR)/3_place_moved.odb $(OPENROAD) -log $(FAULT_DIR)/move_macro.log tests/faults/move_macro.tcl
	! PLACED_DB=$(FAULT_DIR)/3_place_moved.odb REPORTS_DIR=$(FAULT_DIR) $(OPENROAD) -log $(FAULT_DIR)/plan_check.log flow/check_plan.tcl
	grep "^FAIL macro_rows" $(FAULT_DIR)/plan_check.txt
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/3_place_no_island.odb $(OPENROAD) -log $(FAULT_DIR)/remove_island.log tests/faults/remove_island.tcl
	! PLACED_DB=$(FAULT_DIR)/3_place_no_island.odb REPORTS_DIR=$(FAULT_DIR) $(OPENROAD) -log $(FAULT_DIR)/plan_check_island.log flow/check_plan.tcl
	grep "^FAIL spare_islands .* islands, plan" $(FAULT_DIR)/plan_check.txt
	grep "^FAIL spare_reach" $(FAULT_DIR)/plan_check.txt

# Clock trees, ECO leaf slots and utilization
# LAYOUT_DB names the database to read, and SPEF its parasitics where they
# have been extracted.
REPORT_OPENROAD := openroad -exit -no_init -threads 2
LAYOUT_DB ?= $(RESULTS_DIR)/4_cts.odb
.PHONY: layout-reports layout-faults
layout-reports: $(LAYOUT_DB)
	$(MAKE) layout-reports-run LAYOUT_DB=$<

# The reports alone, on a database that exists. A REPORTS_DIR given on the
# command line must not reach the stage rules, whose inputs name it.
.PHONY: layout-reports-run netlist-sims-run
layout-reports-run:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	test -s $(LAYOUT_DB)
	status=0; \
	DB=$(LAYOUT_DB) $(REPORT_OPENROAD) -log $(REPORTS_DIR)/clock_report.log flow/clock_report.tcl || status=1; \
	DB=$(LAYOUT_DB) $(REPORT_OPENROAD) -log $(REPORTS_DIR)/eco_slots.log flow/eco_slots.tcl || status=1; \
	DB=$(LAYOUT_DB) $(REPORT_OPENROAD) -log $(REPORTS_DIR)/utilization.log flow/utilization.tcl || status=1; \
	exit $$status

# Each report must fail on a copy of the tree database with its fault planted
layout-faults: $(RESULTS_DIR)/4_cts.odb
	@mkdir -p $(FAULT_DIR)
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/4_cts_sram_late.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/move_sram_clocks.log tests/faults/move_sram_clocks.tcl
	! DB=$(FAULT_DIR)/4_cts_sram_late.odb REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/clock_report.log flow/clock_report.tcl
	grep "^FAIL sram_offset_slow" $(FAULT_DIR)/clock_report.txt
	grep "^FAIL clock_fanout" $(FAULT_DIR)/clock_report.txt
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/4_cts_leaf_full.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/overload_leaf.log tests/faults/overload_leaf.tcl
	! DB=$(FAULT_DIR)/4_cts_leaf_full.odb REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/eco_slots.log flow/eco_slots.tcl
	grep "^FAIL eco_leaf_sinks" $(FAULT_DIR)/eco_slots.txt
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/4_cts_spare_leaf_full.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/fill_spare_leaf.log tests/faults/fill_spare_leaf.tcl
	! DB=$(FAULT_DIR)/4_cts_spare_leaf_full.odb REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/eco_slots_spare.log flow/eco_slots.tcl
	grep "^FAIL spare_slots .*spare_00_flop_0 clock" $(FAULT_DIR)/eco_slots.txt
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/4_cts_doubled.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/double_cells.log tests/faults/double_cells.tcl
	! DB=$(FAULT_DIR)/4_cts_doubled.odb REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/utilization.log flow/utilization.tcl
	grep "^FAIL free_area_density" $(FAULT_DIR)/utilization.txt
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/4_cts_keep_outs_hard.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/harden_keep_outs.log tests/faults/harden_keep_outs.tcl
	! DB=$(FAULT_DIR)/4_cts_keep_outs_hard.odb REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/utilization_hard.log flow/utilization.tcl
	grep "^FAIL keep_outs .*eco_north is at 0%, not at 55%" $(FAULT_DIR)/utilization.txt
	grep "^FAIL region_figures .*eco_north (0 um2 free" $(FAULT_DIR)/utilization.txt
	grep "^FAIL eco_areas .*eco_north cannot be judged" $(FAULT_DIR)/utilization.txt
	GOOD_DB=$< SPEF_DIR=$(FAULT_DIR)/spef $(REPORT_OPENROAD) -log $(FAULT_DIR)/spef_without_tree.log tests/faults/spef_without_tree.tcl
	! DB=$< SPEF_SLOW=$(FAULT_DIR)/spef/estimated_slow.spef REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/clock_report_slow_only.log flow/clock_report.tcl
	grep "^FAIL parasitics .*SPEF_FAST is not set" $(FAULT_DIR)/clock_report.txt
	! DB=$< SPEF_SLOW=$(FAULT_DIR)/spef/estimated_slow.spef SPEF_FAST=$(FAULT_DIR)/spef/fast_without_tree.spef REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/clock_report_tree.log flow/clock_report.tcl
	grep "^FAIL parasitics .*fast SPEF fast_without_tree.spef lacks" $(FAULT_DIR)/clock_report.txt

# The supply check, which the final stage runs, must fail on copies of the
# grid with one SRAM unfed, its straps removed, one supply pin left off its
# net and one core rail cut off from the straps.
.PHONY: supply-faults
supply-faults: $(RESULTS_DIR)/2_2_pdn.odb
	@mkdir -p $(FAULT_DIR)
	for fault in grid straps pin; do \
	  FAULT=$$fault GOOD_DB=$< BAD_DB=$(FAULT_DIR)/2_2_pdn_$$fault.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/unfeed_sram_$$fault.log tests/faults/unfeed_sram.tcl || exit 1; \
	done
	BAD_DB=$(FAULT_DIR)/2_2_pdn_grid.odb EXPECTED='^the VDD grid is not connected .*u_fft_rx_ram0\.u_macro/VDD!' REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/supply_grid.log tests/faults/supply_fault.tcl
	BAD_DB=$(FAULT_DIR)/2_2_pdn_straps.odb EXPECTED='^u_fft_rx_ram0\.u_macro has 0 Metal5 VDD straps' REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/supply_straps.log tests/faults/supply_fault.tcl
	BAD_DB=$(FAULT_DIR)/2_2_pdn_pin.odb EXPECTED='^supply pin u_fft_rx_ram0\.u_macro/VDDARRAY! is not connected' REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/supply_pin.log tests/faults/supply_fault.tcl
	GOOD_DB=$< BAD_DB=$(FAULT_DIR)/2_2_pdn_rail.odb $(REPORT_OPENROAD) -log $(FAULT_DIR)/cut_rail.log tests/faults/cut_rail.tcl
	BAD_DB=$(FAULT_DIR)/2_2_pdn_rail.odb EXPECTED='^the VDD grid is not connected' REPORTS_DIR=$(FAULT_DIR) $(REPORT_OPENROAD) -log $(FAULT_DIR)/supply_rail.log tests/faults/supply_fault.tcl

# Antennas at the SRAM gates
# Neither the router nor the sign-off command sees the gates behind an SRAM
# pin, and the kit's antenna deck credits a driver that only a higher metal
# joins. A copy of the deck, made at run time, credits each diffusion only
# on the layers that reach it and reads the merged GDS with the SRAMs inside.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_GDS ?= $(RESULTS_DIR)/6_final.gds
.PHONY: antenna-check antenna-check-run antenna-fault
antenna-check: $(ANTENNA_GDS)
	$(MAKE) antenna-check-run ANTENNA_GDS=$<

antenna-check-run:
	@mkdir -p $(REPORTS_DIR)
	test -s $(ANTENNA_GDS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(REPORTS_DIR)/antenna_strict.drc
	rm -f $(REPORTS_DIR)/antenna_strict.lyrdb $(REPORTS_DIR)/antenna_strict.txt
	klayout -b -r $(REPORTS_DIR)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN_NAME) \
	  -rd report=$(REPORTS_DIR)/antenna_strict.lyrdb -rd threads=4 > $(REPORTS_DIR)/antenna_strict.log 2>&1
	$(PYTHON_EXE) flow/antenna_report.py $(REPORTS_DIR)/antenna_strict.lyrdb $(REPORTS_DIR)/antenna_strict.txt || (cat $(REPORTS_DIR)/antenna_strict.txt; exit 1)

# The check must fail on a copy of the final GDS without its diodes
antenna-fault: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(FAULT_DIR)
	$(PYTHON_EXE) tests/faults/strip_diodes.py $< $(FAULT_DIR)/6_final_no_diodes.gds
	! $(MAKE) antenna-check-run ANTENNA_GDS=$(FAULT_DIR)/6_final_no_diodes.gds REPORTS_DIR=$(FAULT_DIR)
	grep "^FAIL antenna_strict" $(FAULT_DIR)/antenna_strict.txt

# Netlist simulations
# The reset check runs the netlist in four-state logic from all unknown and
# fails on any unknown output after reset. The scan check traces the chains
# and shifts a pattern through each. NETLIST names the netlist.
NETLIST ?= $(RESULTS_DIR)/6_final.v
NETSIM_DIR := $(WORK_HOME)/netsim
.PHONY: netlist-sims netlist-faults
netlist-sims: $(NETLIST)
	$(MAKE) netlist-sims-run NETLIST=$<

netlist-sims-run:
	@mkdir -p $(REPORTS_DIR)
	test -s $(NETLIST)
	$(PYTHON_EXE) tb/netlist/reset_check.py $(NETLIST) $(NETSIM_DIR)/reset > $(REPORTS_DIR)/reset_check.txt 2>&1 || (tail -20 $(REPORTS_DIR)/reset_check.txt; exit 1)
	$(PYTHON_EXE) tb/netlist/scan_check.py $(NETLIST) $(NETSIM_DIR)/scan > $(REPORTS_DIR)/scan_check.txt 2>&1 || (tail -20 $(REPORTS_DIR)/scan_check.txt; exit 1)

# Both must fail on a netlist with a fault planted
netlist-faults: $(NETLIST)
	$(PYTHON_EXE) tests/faults/reset_untied.py $(NETLIST) $(NETSIM_DIR)/fault_reset
	$(PYTHON_EXE) tests/faults/chain_broken.py $(NETLIST) $(NETSIM_DIR)/fault_scan

# Constraints and taps on the placed database
early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/rumilly_eq.toml -j $(NUM_CORES) --early $< --out build/signoff-early

# Layout picture of the placed design, committed as doc/placed.png
PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
picture: doc/placed.png
doc/placed.png: $(RESULTS_DIR)/3_place.odb flow/picture.py flow/write_def.tcl
	PICTURE_STAGE=3_place $(OPENROAD) -log $(LOG_DIR)/picture.log flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py $(RESULTS_DIR)/3_place.def $@ $(PICTURE_LEFS)

# Whole sign-off
# Rebuilds revision A to GDS, revision B from it by the ECO and revision C
# from B by the metal-only change, runs every check of the sign-off command
# and the own checks on each level, and writes runs/figures.rst,
# runs/figures-eco.rst and runs/figures-metal.rst. Each level is judged as
# soon as its layout is ready, beside the build of the next, with a few
# threads each. The verdicts and the own checks decide the exit status,
# after the figures are written.
SIGNOFF_OUT := build/signoff/rumilly_eq
SIGNOFF_THREADS := 4
SIGNOFF_OUT_ECO := build/signoff/rumilly_eq_eco
SIGNOFF_OUT_METAL := build/signoff/rumilly_eq_metal
ECO_REPORTS_DIR := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
METAL_REPORTS_DIR := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/metal
.PHONY: signoff signoff-A signoff-B signoff-C own-checks own-checks-eco own-checks-metal
signoff:
	rm -f build/signoff-A.status build/signoff-B.status build/signoff-C.status
	-$(MAKE) -j3 signoff-A signoff-B signoff-C
	status=0; \
	for level in A B C; do \
	  cat build/signoff-$$level.log build/own-checks-$$level.log; \
	  test "$$(cat build/signoff-$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	$(PYTHON_EXE) flow/figures.py $(SIGNOFF_OUT)/report.json $(REPORTS_DIR) runs/figures.rst $$(git rev-parse --short HEAD); \
	$(PYTHON_EXE) flow/figures.py $(SIGNOFF_OUT_ECO)/report.json $(ECO_REPORTS_DIR) runs/figures-eco.rst $$(git rev-parse --short HEAD); \
	$(PYTHON_EXE) flow/figures.py $(SIGNOFF_OUT_METAL)/report.json $(METAL_REPORTS_DIR) runs/figures-metal.rst $$(git rev-parse --short HEAD); \
	exit $$status

# One level: the sign-off command, then the own checks. The status file
# holds 0 only when both passed.
signoff-A: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.odb
	status=0; \
	signoff run signoff/rumilly_eq.toml -j $(SIGNOFF_THREADS) -D variant=$(FLOW_VARIANT) --record > build/signoff-A.log 2>&1 || status=1; \
	$(MAKE) own-checks > build/own-checks-A.log 2>&1 || status=1; \
	echo $$status > build/signoff-A.status

# Revision B's frozen exceptions are committed from the run of record. An ECO
# whose own list differs changed cells that no exception names, so the level
# is not judged.
signoff-B: $(ECO_RESULTS)/6_final.gds
	status=0; \
	grep -v '^#' signoff/rumilly_eq_eco.frozen.toml > build/frozen-committed.toml; \
	grep -v '^#' $(ECO_REPORTS_DIR)/frozen_exceptions.toml > build/frozen-eco.toml || status=1; \
	if [ $$status != 0 ] || ! diff build/frozen-committed.toml build/frozen-eco.toml > build/signoff-B.log 2>&1; then \
	  echo "the ECO's frozen exceptions differ from signoff/rumilly_eq_eco.frozen.toml" >> build/signoff-B.log; \
	  echo 1 > build/signoff-B.status; exit 0; \
	fi; \
	signoff run signoff/rumilly_eq_eco.toml -j $(SIGNOFF_THREADS) -D variant=$(FLOW_VARIANT) --record > build/signoff-B.log 2>&1 || status=1; \
	$(MAKE) own-checks-eco > build/own-checks-B.log 2>&1 || status=1; \
	echo $$status > build/signoff-B.status

signoff-C: $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/1_synth.odb
	status=0; \
	signoff run signoff/rumilly_eq_metal.toml -j $(SIGNOFF_THREADS) -D variant=$(FLOW_VARIANT) --record > build/signoff-C.log 2>&1 || status=1; \
	$(MAKE) own-checks-metal > build/own-checks-C.log 2>&1 || status=1; \
	echo $$status > build/signoff-C.status

own-checks: check
	-rm -f $(REPORTS_DIR)/clock_report.txt $(REPORTS_DIR)/eco_slots.txt $(REPORTS_DIR)/utilization.txt $(REPORTS_DIR)/antenna_strict.txt
	status=0; \
	SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  FINAL_LAYOUT=1 $(MAKE) layout-reports LAYOUT_DB=$(RESULTS_DIR)/6_final.odb || status=1; \
	$(MAKE) netlist-sims NETLIST=$(RESULTS_DIR)/6_final.v || status=1; \
	$(MAKE) antenna-check-run ANTENNA_GDS=$(RESULTS_DIR)/6_final.gds || status=1; \
	exit $$status

# Revision B's and C's reports go to their variants' reports folders.
own-checks-eco:
	$(MAKE) own-checks-level LEVEL_OUT=$(SIGNOFF_OUT_ECO) LEVEL_RESULTS=$(ECO_RESULTS) LEVEL_REPORTS=$(ECO_REPORTS_DIR)

own-checks-metal:
	$(MAKE) own-checks-level LEVEL_OUT=$(SIGNOFF_OUT_METAL) LEVEL_RESULTS=$(METAL_RESULTS) LEVEL_REPORTS=$(METAL_REPORTS_DIR)

.PHONY: own-checks-level
own-checks-level:
	-rm -f $(LEVEL_REPORTS)/clock_report.txt $(LEVEL_REPORTS)/eco_slots.txt $(LEVEL_REPORTS)/utilization.txt $(LEVEL_REPORTS)/antenna_strict.txt
	status=0; \
	SPEF_SLOW=$(LEVEL_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(LEVEL_OUT)/parasitics/fast_1p32V_m40C.spef \
	  FINAL_LAYOUT=1 $(MAKE) layout-reports-run LAYOUT_DB=$(LEVEL_RESULTS)/6_final.odb REPORTS_DIR=$(LEVEL_REPORTS) || status=1; \
	$(MAKE) netlist-sims-run NETLIST=$(LEVEL_RESULTS)/6_final.v REPORTS_DIR=$(LEVEL_REPORTS) || status=1; \
	$(MAKE) antenna-check-run ANTENNA_GDS=$(LEVEL_RESULTS)/6_final.gds REPORTS_DIR=$(LEVEL_REPORTS) || status=1; \
	exit $$status

# Routed layout picture, committed as doc/routed.png
picture-routed: doc/routed.png
doc/routed.png: $(RESULTS_DIR)/6_final.def flow/picture.py
	PICTURE_LAYERS=Metal2,Metal3,Metal4,Metal5,TopMetal1 $(PYTHON_EXE) flow/picture.py $< $@ $(PICTURE_LEFS)

# Model tests and the sign-off command's function checks
# Revision B's function checks run on its patched copy, with its unit bench
# and that bench's planted fault, and revision C's on its own patched copy.
test:
	python3 -m pytest -q -p no:cacheprovider model/tests
	signoff run signoff/rumilly_eq.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-function
	$(MAKE) eco-src eco-unit eco-unit-fault
	signoff run signoff/rumilly_eq_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out build/signoff-function-eco
	$(MAKE) metal-src
	signoff run signoff/rumilly_eq_metal.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out build/signoff-function-metal

# Everything that runs on every landing
# The netlist checks run on the placed netlist, the first with scan stitched,
# and the layout reports' faults on the tree database.
ci: test check check-fault early
	$(MAKE) netlist-sims netlist-faults NETLIST=$(RESULTS_DIR)/3_place.v
	$(MAKE) layout-faults supply-faults

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects build/signoff-early build/signoff-function build/signoff-function-eco build/signoff-function-metal build/eco build/metal $(FAULT_DIR)

FORCE:
