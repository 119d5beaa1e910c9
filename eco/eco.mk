# Revision B, the overflow ECO. Revision A's rtl/ and tb/ stay as they are:
# the patches apply to a copy in build/eco/src, and synthesis of that copy
# runs as the ORFS variant eco. Included by the project Makefile.

ECO_SRC := $(CURDIR)/build/eco/src
ECO_VARIANT := eco
ECO_OBJECTS := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_VERILOG_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json))

.PHONY: eco-src eco-synth

# Patched copy
# A patch that no longer applies stops the build, because patch exits with an
# error on any rejected hunk.
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) eco/rtl.patch eco/tb.patch eco/tb_overflow.svh
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/tb.patch
	cp eco/tb_overflow.svh $(ECO_SRC)/tb/
	touch $@

# Synthesis of the patched RTL, with the settings of flow/config.mk. The input
# stamp holds checksums, so a copy rebuilt with the same content starts nothing.
eco-synth: $(ECO_RESULTS)/1_synth.odb
$(ECO_OBJECTS)/stamps/synth.sha: $(ECO_SRC)/patched flow/config.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(ECO_VERILOG_FILES) flow/config.mk) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/1_synth.odb: $(ECO_OBJECTS)/stamps/synth.sha
	rm -f $(ECO_RESULTS)/1_*
	mkdir -p $(ECO_OBJECTS)
	echo "source $(abspath $(SDC_FILE))" > $(ECO_OBJECTS)/synth.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" SDC_FILE=$(ECO_OBJECTS)/synth.sdc synth

# Unit testbench of the saturation and STATUS.OVERFLOW on the patched copy. It
# reaches the limits that no input at the ports can, in both banks, and a set
# meeting a clear.
ECO_UNIT := $(CURDIR)/build/eco/unit
ECO_UNIT_RTL = $(addprefix $(ECO_SRC)/rtl/,eq_sync.sv eq_apb_regs.sv eq_butterfly.sv)
ECO_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module eq_overflow_tb

.PHONY: eco-unit eco-unit-fault
eco-unit: $(ECO_SRC)/patched eco/overflow_tb.sv
	@mkdir -p $(ECO_UNIT)
	$(ECO_VERILATOR) -Mdir $(ECO_UNIT)/obj -o overflow_tb $(ECO_UNIT_RTL) $(ECO_SRC)/rtl/eq_accum.sv eco/overflow_tb.sv > $(ECO_UNIT)/build.log
	$(ECO_UNIT)/obj/overflow_tb > $(ECO_UNIT)/run.log
	grep -qx "BENCH PASS" $(ECO_UNIT)/run.log || (grep ERROR $(ECO_UNIT)/run.log; exit 1)

# The unit testbench must fail on an accumulator whose cross-spectrum wraps again
eco-unit-fault: $(ECO_SRC)/patched eco/overflow_tb.sv
	@mkdir -p $(ECO_UNIT)/fault
	sed -e 's/x_sum_re = {x_old\[31\], {31{!x_old\[31\]}}};/x_sum_re = x_wrapped_re;/' \
	  -e 's/x_sum_im = {x_old\[63\], {31{!x_old\[63\]}}};/x_sum_im = x_wrapped_im;/' \
	  $(ECO_SRC)/rtl/eq_accum.sv > $(ECO_UNIT)/fault/eq_accum.sv
	! cmp -s $(ECO_SRC)/rtl/eq_accum.sv $(ECO_UNIT)/fault/eq_accum.sv
	$(ECO_VERILATOR) -Mdir $(ECO_UNIT)/fault/obj -o overflow_tb $(ECO_UNIT_RTL) $(ECO_UNIT)/fault/eq_accum.sv eco/overflow_tb.sv > $(ECO_UNIT)/fault/build.log
	$(ECO_UNIT)/fault/obj/overflow_tb > $(ECO_UNIT)/fault/run.log || true
	! grep -qx "BENCH PASS" $(ECO_UNIT)/fault/run.log
	grep "cross-spectrum most positive" $(ECO_UNIT)/fault/run.log
