# ORFS synthesis of rumilly_eq. Placement and later stages are the team's own scripts in flow/.

export DESIGN_NAME = rumilly_eq
export DESIGN_NICKNAME = rumilly_eq
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rumilly_eq_flow.sdc

# Kit SRAMs, all four from the PDK. The platform's own copies of two of them
# give DOUT's max_capacitance in farads where the unit is pF.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map against the slow corner, where timing is closed.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# The area script maps for delay and gave the faster logic on this kit.
# Flat, without retiming, so that every register keeps its RTL name.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270
export SYNTH_REPEATABLE_BUILD = 1

# eq_clock_gate instantiates sg13g2_slgcp_1, which the platform lists as
# dont_use. An instantiated cell is kept, and the list only stops the mapper
# and the resizer from choosing it.

# Read by flow/floorplan.tcl: ABC's buffers are removed there before sizing.
export REMOVE_ABC_BUFFERS = 1
