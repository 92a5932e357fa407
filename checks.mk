# Checks beyond the sign-off command: scan shift through every chain, outputs after reset and the fanout of the
# broadcast registers. They read the layout from CHECK_DEF, the placed design unless a later one is named
# (CHECK_DEF=build/flow/6_final.def).

THREADS ?= 8
CHECK_DEF ?= $(RESULTS)/3_place.def
CHECK_SYNTH ?= $(RESULTS)/synth/$(LEVEL).v
CHECK_STAGE = $(basename $(notdir $(CHECK_DEF)))
CHECK_LAYOUT := openroad -exit -no_splash -no_init

# kit models, read where they lie
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, $(addsuffix .v,$(MACROS)) \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

include tools/checks.mk

.PHONY: checks checks-bad-input scan-shift scan-shift-bad-input fanout fanout-bad-input

checks: scan-shift reset-x fanout
checks-bad-input: scan-shift-bad-input reset-x-bad-input fanout-bad-input

# Verilator leaves the delayed signals of the cells' timing checks undriven, and the flops' delayed reset then
# holds every flop in reset. The run-time copy of the cell models drops the timing checks and reads the pins
# themselves.
$(CHECKS)/models/sg13g2_stdcell.v: $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' -e 's/\bdelayed_//g' $< > $@

# Scan shift on the layout's netlist, in Verilator: 40 ns clocks, scan_mode and scan_en high, a known pattern
# through all eight chains, each as long as the netlist's count of its flops. SCAN_NETLIST names a netlist to run in
# place of the one written from the layout: a hand-off netlist, whose module takes the level's name.
SCAN_DIR ?= $(CHECKS)/scan_$(CHECK_STAGE)
SCAN_TOP = $(if $(SCAN_NETLIST),$(LEVEL),$(MODULE))

scan-shift: $(CHECK_DEF) $(CHECKS)/models/sg13g2_stdcell.v
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(if $(SCAN_NETLIST),cp $(SCAN_NETLIST) $(SCAN_DIR)/$(LEVEL).v,CHECK_DEF=$(CHECK_DEF) NETLIST=$(SCAN_DIR)/$(LEVEL).v \
		$(CHECK_LAYOUT) scripts/gate_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail $(SCAN_DIR)/netlist.log; exit 1; })
	CHECK_DEF=$(CHECK_DEF) CHAINS=$(SCAN_DIR)/chains.args $(CHECK_LAYOUT) scripts/scan_chains.tcl \
		> $(SCAN_DIR)/chains.log 2>&1 || { tail $(SCAN_DIR)/chains.log; exit 1; }
	grep "^scan:" $(SCAN_DIR)/chains.log
	MAKEFLAGS= timeout 300 verilator --binary --timing -j $(THREADS) --top-module scan_shift_tb -Mdir $(SCAN_DIR)/sim \
		--output-split 4000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -DTOP=$(SCAN_TOP) $(CELL_MODELS)/sg13g2_udp.v $(CHECKS)/models/sg13g2_stdcell.v $(SRAM_MODELS) \
		$(SCAN_DIR)/$(LEVEL).v scripts/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 || { tail $(SCAN_DIR)/build.log; exit 1; }
	timeout 60 $(SCAN_DIR)/sim/Vscan_shift_tb $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/shift.log 2>&1 || \
		{ grep "^chain\|^FAIL" $(SCAN_DIR)/shift.log; tail -3 $(SCAN_DIR)/shift.log; exit 1; }
	grep "^chain [0-9]*:.*wrong$$" $(SCAN_DIR)/shift.log
	grep "^PASS scan-shift" $(SCAN_DIR)/shift.log

# The simulation must fail on the design with one flop's scan input tied low.
scan-shift-bad-input: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(CHECK_DEF) BAD_DEF=$(CHECKS)/broken_chain.def $(CHECK_LAYOUT) tests/cases/broken_chain.tcl \
		> $(CHECKS)/broken_chain.log 2>&1 || { tail $(CHECKS)/broken_chain.log; exit 1; }
	grep "^tied:" $(CHECKS)/broken_chain.log
	if $(MAKE) --no-print-directory scan-shift CHECK_DEF=$(CHECKS)/broken_chain.def SCAN_DIR=$(CHECKS)/scan_broken \
		> $(CHECKS)/scan_broken.log 2>&1; then echo "FAIL scan-shift-bad-input: the simulation passed a broken chain"; exit 1; fi
	grep "wrong$$" $(CHECKS)/scan_broken/shift.log | grep -v " 0 wrong$$"
	grep "^FAIL scan-shift" $(CHECKS)/scan_broken/shift.log

# Fanout of the ADC sample copies and the window and point strobes, through the layout's buffer trees
FANOUT_LOG = $(CHECKS)/fanout_$(CHECK_STAGE).log

fanout: $(CHECK_DEF) $(CHECK_SYNTH)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(CHECK_DEF) SYNTH_NETLIST=$(CHECK_SYNTH) $(CHECK_LAYOUT) scripts/check_fanout.tcl > $(FANOUT_LOG) 2>&1 || \
		{ grep "^synthesis\|^group\|^over\|^FAIL\|rror" $(FANOUT_LOG); exit 1; }
	grep "^synthesis\|^group\|^PASS fanout" $(FANOUT_LOG)

# The check must fail on the design with the loads of one register copy moved onto its twin.
fanout-bad-input: $(CHECK_DEF) $(CHECK_SYNTH)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(CHECK_DEF) SYNTH_NETLIST=$(CHECK_SYNTH) BAD_DEF=$(CHECKS)/merged_copy.def $(CHECK_LAYOUT) \
		tests/cases/merged_copy.tcl > $(CHECKS)/merged_copy.log 2>&1 || { tail $(CHECKS)/merged_copy.log; exit 1; }
	grep "^merged:" $(CHECKS)/merged_copy.log
	if CHECK_DEF=$(CHECKS)/merged_copy.def SYNTH_NETLIST=$(CHECK_SYNTH) $(CHECK_LAYOUT) scripts/check_fanout.tcl \
		> $(CHECKS)/merged_copy_check.log 2>&1; then echo "FAIL fanout-bad-input: the check passed a merged copy"; exit 1; fi
	grep -F "over: $$(sed -n 's/^merged: \([^ ]*\) .*/\1/p' $(CHECKS)/merged_copy.log) " $(CHECKS)/merged_copy_check.log
	grep "^FAIL fanout" $(CHECKS)/merged_copy_check.log
