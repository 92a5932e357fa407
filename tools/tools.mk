# Tools of the flow. gatesyn synthesizes, laypnr runs the layout scripts with OpenROAD's commands, eqcheck proves
# equivalence and poppy simulates.

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE := eqcheck

SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis at the slow corner
$(RESULTS)/synth/$(LEVEL).v: $(RESULTS)/synth.sum
	@mkdir -p $(RESULTS)/synth
	THREADS=$(THREADS) TONES=$(TONES) POINTS=$(POINTS) MACROS="$(MACROS)" MODULE=$(MODULE) RTL="$(filter-out $(TOP_RTL),$(RTL))" SDC=$(SDC) STAGES=$(RESULTS)/synth/stages NETLIST=$@ \
		$(SYNTHESIS) tools/synth.tcl > $(RESULTS)/synth/synth.log 2>&1 || { tail -20 $(RESULTS)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|^cells\|^area\|^worst\|^total" $(RESULTS)/synth/synth.log

# Routed clock trees evened out by the layout tool's own repair, with its rounds shown
$(RESULTS)/5_3_clock_repair.odb: $(RESULTS)/clock_repair.sum
	$(LAYOUT) tools/clock_repair.tcl > $(RESULTS)/5_3_clock_repair.log 2>&1 || { tail -20 $(RESULTS)/5_3_clock_repair.log; exit 1; }
	grep "^clock repair:\|CTS-090[345]\|CTS-0929" $(RESULTS)/5_3_clock_repair.log

# Equivalence of the placed netlist with the RTL, in functional mode. The checker refuses paths through the build
# folder's link and inputs beside its job, so it runs in the real folder with its inputs one level down.
EQUIV_BUDGET ?= 900
EQUIV_DIR = $(shell readlink -f $(RESULTS))/equiv
space := $(subst ,, )
comma := ,

equiv: $(RESULTS)/3_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top readout -G TONES=$(TONES) -G POINTS=$(POINTS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(filter-out $(TOP_RTL),$(RTL))
	RESULTS=$(RESULTS) NETLIST=$(EQUIV_DIR)/in/net.v $(LAYOUT) tools/functional_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(RESULTS)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: readout" "verilog_design2_top: $(MODULE)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk, ring_clk]" "control_rule: off" \
		"constants: {scan_en: 0, scan_mode: 0}" "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: $(EQUIV_BUDGET)" \
		> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml
