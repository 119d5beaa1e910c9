# Revision B's routed database from revision A's, by the overflow ECO script.
# Included by the project Makefile after eco/eco.mk. Revision A is the final
# database of FLOW_VARIANT.

ECO_INPUT ?= $(RESULTS_DIR)/6_final.odb
ECO_BASE_NETLIST := $(RESULTS_DIR)/1_2_yosys_flat.v
ECO_NETLIST := $(ECO_RESULTS)/1_2_yosys_flat.v
ECO_LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_WORK ?= $(ECO_LOGS)/work
ECO_SCRIPTS := $(addprefix flow/,eco.tcl eco_steps.tcl eco_patch.py eco_logic.py drop_keep_outs.tcl handoff_extract.tcl) constraints/rumilly_eq_eco.sdc

# Flat netlists for the comparison
# Synthesis writes its netlist beside its database, with no rule of its own,
# so a clean build needs these links to reach it.
$(RESULTS_DIR)/1_2_yosys.v: $(RESULTS_DIR)/1_synth.odb ;
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_RESULTS)/1_synth.odb ;
%/1_2_yosys_flat.v: %/1_2_yosys.v flow/eco_flatten.tcl
	FLATTEN_IN=$< FLATTEN_OUT=$@ yosys -q -c flow/eco_flatten.tcl

.PHONY: eco-route eco-gds
eco-route: $(ECO_RESULTS)/6_final.odb

# The ECO netlist is the synthesis of the patched RTL, the reference that
# equivalence also reads.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc &: \
    $(ECO_INPUT) $(ECO_RESULTS)/1_synth.odb $(ECO_BASE_NETLIST) $(ECO_NETLIST) $(ECO_SCRIPTS)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_WORK)
	ECO_INPUT=$(ECO_INPUT) ECO_WORK=$(ECO_WORK) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) PYTHON_EXE=$(PYTHON_EXE) \
	ECO_NETLIST=$(ECO_NETLIST) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(ECO_LOGS)/6_eco.log flow/eco.tcl

# GDS of revision B, streamed by ORFS as for revision A
eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
	  GDS_FILES="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" do-gds

.PHONY: eco-check-fault
eco-check-fault: $(ECO_WORK)/patched.v
	sed -E "0,/\.B1\(eco_sat_re_set_[0-9]+\)/s//.B1(1'b0)/" $< > $(ECO_WORK)/patched_fault.v
	! cmp -s $< $(ECO_WORK)/patched_fault.v
	! $(PYTHON_EXE) flow/eco_logic.py check $(ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)/patched_fault.v \
	  --before $(ECO_WORK)/before.v --names $(ECO_BASE_NETLIST) --work $(ECO_WORK)/check_fault \
	  --ignore 'port:scan_out*' --ignore '*:spare_*' > $(ECO_WORK)/check_fault.txt
	grep "^different  next:u_accum.x0_write_data" $(ECO_WORK)/check_fault.txt
