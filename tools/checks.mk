# Outputs after reset, in four states in poppy: on the RTL, and on the layout's netlist with the kit's cell models
# and no timing. The bad input is the RTL with the drain's valid flag stripped of its reset.

FOUR_STATE := poppy sim
RESET_X_DIR ?= $(CHECKS)/reset_x
RESET_X_RTL ?= $(RTL)

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-bad-input

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' +define+FUNCTIONAL +define+TOP=$(MODULE) $(SRAM_MODELS) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
		$(RESET_X_RTL) scripts/reset_x_tb.sv > $(RESET_X_DIR)/rtl.f
	timeout 120 $(FOUR_STATE) -f $(RESET_X_DIR)/rtl.f --top reset_x_tb --seed 1 > $(RESET_X_DIR)/rtl.log 2>&1 || \
		{ grep -v warning $(RESET_X_DIR)/rtl.log | tail; exit 1; }
	grep "unknown in\|^PASS reset-x" $(RESET_X_DIR)/rtl.log

reset-x-netlist: $(CHECK_DEF)
	@mkdir -p $(RESET_X_DIR)
	CHECK_DEF=$(CHECK_DEF) NETLIST=$(RESET_X_DIR)/$(LEVEL).v $(CHECK_LAYOUT) scripts/gate_netlist.tcl \
		> $(RESET_X_DIR)/netlist.log 2>&1 || { tail $(RESET_X_DIR)/netlist.log; exit 1; }
	printf '%s\n' +define+FUNCTIONAL +define+TOP=$(MODULE) $(SRAM_MODELS) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
		$(RESET_X_DIR)/$(LEVEL).v scripts/reset_x_tb.sv > $(RESET_X_DIR)/netlist.f
	timeout 120 $(FOUR_STATE) -f $(RESET_X_DIR)/netlist.f --top reset_x_tb --seed 1 -nospecify > $(RESET_X_DIR)/$(CHECK_STAGE).log 2>&1 || \
		{ grep -v warning $(RESET_X_DIR)/$(CHECK_STAGE).log | tail; exit 1; }
	grep "unknown in\|^PASS reset-x" $(RESET_X_DIR)/$(CHECK_STAGE).log

reset-x-bad-input:
	rm -rf $(CHECKS)/reset_x_bad && mkdir -p $(CHECKS)/reset_x_bad
	cp --parents $(RTL) $(CHECKS)/reset_x_bad/
	patch -p1 -d $(CHECKS)/reset_x_bad < tests/cases/drain_valid_no_reset.patch
	if $(MAKE) --no-print-directory reset-x-rtl RESET_X_DIR=$(CHECKS)/reset_x_bad RESET_X_RTL="$(addprefix $(CHECKS)/reset_x_bad/,$(RTL))" \
		> $(CHECKS)/reset_x_bad.log 2>&1; then echo "FAIL reset-x-bad-input: the simulation passed a flag without reset"; exit 1; fi
	grep "^drain_valid unknown" $(CHECKS)/reset_x_bad/rtl.log
	grep "^FAIL reset-x" $(CHECKS)/reset_x_bad/rtl.log
