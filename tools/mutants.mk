# Equivalence proof of a mutant that changes no output, by gatesyn and eqcheck: the mutated unit is synthesized and
# proved against the unit's RTL as a reference, from a reset, with the scan enable low. eqcheck refuses paths
# through the build folder's link, so it runs in the real folder.

MUTANT_EQUIV = $(shell readlink -f build)/$(LEVEL)/mutants/equiv
WEIGHT_UNIT_RTL := rtl/readout_pkg.sv rtl/clock_gate.sv rtl/window_control.sv rtl/kernel_unit.sv tests/cases/weight_reads_unit.sv
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: mutant-equiv mutant-equiv-bad-input

# $(1) is the proof's name and $(2) the patch of the mutant. The verdict's exit status ends equiv.log.
define unit_equivalence
	rm -rf $(MUTANT_EQUIV)/$(1) && mkdir -p $(MUTANT_EQUIV)/$(1)/in $(MUTANT_EQUIV)/$(1)/mutant
	cp --parents $(WEIGHT_UNIT_RTL) $(MUTANT_EQUIV)/$(1)/mutant/
	patch -s -p1 -d $(MUTANT_EQUIV)/$(1)/mutant < tests/cases/$(2).patch
	$(SYNTHESIS) ref --top weight_reads_unit -G TONES=$(TONES) -G POINTS=$(POINTS) --lib $(CELL_LIB) -o $(MUTANT_EQUIV)/$(1)/in/ref.v \
		$(WEIGHT_UNIT_RTL) > $(MUTANT_EQUIV)/$(1)/ref.log 2>&1 || { tail $(MUTANT_EQUIV)/$(1)/ref.log; exit 1; }
	cd $(MUTANT_EQUIV)/$(1)/mutant && THREADS=$(THREADS) TONES=$(TONES) POINTS=$(POINTS) TOP=weight_reads_unit RTL="$(WEIGHT_UNIT_RTL)" \
		STAGES=../in/stages NETLIST=../in/net.v $(SYNTHESIS) $(CURDIR)/tools/unit_synth.tcl > ../synth.log 2>&1 || \
		{ tail ../synth.log; exit 1; }
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: weight_reads_unit" "verilog_design2_top: weight_reads_unit" "liberty_files: ['$(CELL_LIB)']" \
		"mode: reset" "reset: {rst_n: 0}" "reset_cycles: 2" "unset_registers: coupled" "golden_x: free" "coarse_cells: true" \
		"clock: [clk]" "constants: {scan_en: 0}" "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 600" \
		> $(MUTANT_EQUIV)/$(1)/job.yaml
	cd $(MUTANT_EQUIV)/$(1) && { $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; echo "exit $$?" >> equiv.log; }
	grep "Verdict" $(MUTANT_EQUIV)/$(1)/equiv.log | sed 's/.*\] //'
endef

# Mutant 101 of the draws of readout8, readout8_130 and readout_short loads the weight reads' tone count on every cycle but the
# point strobe's.
mutant-equiv:
	$(call unit_equivalence,weight_tone_count,weight_tone_count_inverted)
	tail -1 $(MUTANT_EQUIV)/weight_tone_count/equiv.log | grep -qx "exit 0"

# A tone count that never loads must be told apart.
mutant-equiv-bad-input:
	$(call unit_equivalence,weight_tone_count_bad,weight_tone_count_stuck)
	tail -1 $(MUTANT_EQUIV)/weight_tone_count_bad/equiv.log | grep -qx "exit 1"
