# Power analysis: power by class and by top-level instance, and register activity on the workload.
# POWER_BUILD names the build folder whose synthesized netlist, final netlist and sign-off power reports are read.

POWER_BUILD ?= build
POWER_DIR := build/power-analysis
POWER_PERIODS := 8.70 7.69
POWER_GRADE_8.70 := readout
POWER_GRADE_7.69 := readout130
POWER_SIM := MAKEFLAGS= timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL --top-module readout_tb -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o readout_tb

.PHONY: power-analysis

# The monitor names the RTL's registers, so it is generated from the synthesized netlist of the same RTL.
$(POWER_DIR)/sim/readout_tb: $(RTL) tb/readout_model.sv tb/readout_tb.sv tb/readout_tb.f scripts/register_activity.py \
		scripts/enable_duty.sv
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/register_activity.py generate $(POWER_BUILD)/flow/synth/readout.v $(POWER_DIR)/register_activity.sv
	PDK_ROOT=$(PDK_ROOT) $(POWER_SIM) -Mdir $(POWER_DIR)/sim -f tb/readout_tb.f $(POWER_DIR)/register_activity.sv scripts/enable_duty.sv \
		> $(POWER_DIR)/build.log 2>&1 || { tail $(POWER_DIR)/build.log; exit 1; }

power-analysis: $(POWER_DIR)/sim/readout_tb
	set -e; for period in $(POWER_PERIODS); do \
		grade=$$(case $$period in 8.70) echo $(POWER_GRADE_8.70);; *) echo $(POWER_GRADE_7.69);; esac); \
		report=$(POWER_BUILD)/signoff/$$grade/power/instances.tsv; \
		test -s $$report || { echo "no power report $$report"; exit 1; }; \
		timeout 120 $(POWER_DIR)/sim/readout_tb +test=workload +period_ns=$$period \
			+register_activity=$(POWER_DIR)/counts_$$period.tsv > $(POWER_DIR)/workload_$$period.log 2>&1; \
		grep -q '^BENCH PASS' $(POWER_DIR)/workload_$$period.log || { echo "workload at $$period ns failed"; exit 1; }; \
		$(PYTHON) scripts/power_breakdown.py $(POWER_BUILD)/flow/6_final.v $$report > $(POWER_DIR)/breakdown_$$period.tsv; \
		$(PYTHON) scripts/register_activity.py table $(POWER_BUILD)/flow/synth/readout.v $(POWER_BUILD)/flow/6_final.v \
			$(POWER_DIR)/counts_$$period.tsv $$report > $(POWER_DIR)/registers_$$period.tsv; \
		echo "== $$period ns: cycles out of reset with each candidate enable high"; \
		grep '^enable' $(POWER_DIR)/workload_$$period.log | cut -f2- | column -t -s "$$(printf '\t')"; \
		echo "== $$period ns: power by class and instance ($$report)"; column -t -s "$$(printf '\t')" $(POWER_DIR)/breakdown_$$period.tsv; \
		echo "== $$period ns: register groups by idle power, top 40"; \
		head -2 $(POWER_DIR)/registers_$$period.tsv | column -t -s "$$(printf '\t')"; \
		tail -n +3 $(POWER_DIR)/registers_$$period.tsv | grep -v '^total' | sort -t "$$(printf '\t')" -k9 -nr | head -40 | column -t -s "$$(printf '\t')"; \
	done
