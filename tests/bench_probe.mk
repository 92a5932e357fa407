# Testbench runs outside CI: the ring host's timed writes across core periods, ring clock phases and seeds

PDK_ROOT ?= /opt/pdk
COUNTS_13 := build/bench-counts-1.3
SEEDS := 1 2 3 4 5 6 7 8
COMMA := ,
BENCH_BUILD := MAKEFLAGS= timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL --top-module readout_tb -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o readout_tb

.PHONY: bench-probe bench-seeds bench-counts-1.3 bench-bad-input kernel-spacing-bad-input bench-short-bad-input

# A run is its plusargs joined by commas, with +period_ns last as the sign-off command adds it.
SIGNOFF_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')

# The file list names the 512-word memory wrappers and kit models, and readout_short takes their 256-word twins.
SHORT_FILE_LIST := build/readout_short/readout_tb.f
BENCH_FILE_LIST := $(if $(filter readout_short,$(LEVEL)),$(SHORT_FILE_LIST),tb/readout_tb.f)

$(SHORT_FILE_LIST): tb/readout_tb.f
	mkdir -p $(dir $@)
	sed 's/_512x32_/_256x32_/; s/_512x32\.sv$$/_256x32.sv/' $< > $@

# The probe at every level: readout at both grades' periods, readout8 and readout_short at their one grade, 8.70 ns,
# and readout8_130, whose design is readout8, at 7.69 ns.
PROBE := $(if $(filter readout,$(LEVEL)),build/bench-probe,build/$(LEVEL)/bench-probe)
PROBE_PERIODS := $(if $(filter readout,$(LEVEL)),8.70 7.69,$(if $(filter readout8_130,$(LEVEL)),7.69,8.70))
PROBE_DEFINES := $(if $(filter readout8 readout8_130,$(LEVEL)),-DREADOUT8)$(if $(filter readout_short,$(LEVEL)),-DREADOUT_SHORT)
PROBE_TOP_RTL := $(filter rtl/readout8.sv rtl/readout_short.sv,$(RTL))
PROBE_RUNS := $(foreach test,backpressure random boundary timing,$(foreach period,$(PROBE_PERIODS),$(foreach phase,0 5 10 15,\
	$(foreach seed,$(SEEDS),+test=$(test),+seed=$(seed),+ring_phase_ns=$(phase),+period_ns=$(period)))))
TESTS := workload random boundary resets backpressure weights table illegal timing ties invalid_flag reset_straddle
SEED_PERIODS := $(if $(filter readout_short,$(LEVEL)),8.70,$(if $(filter readout8_130,$(LEVEL)),7.69,8.70 7.69))
SEED_RUNS := $(foreach period,$(SEED_PERIODS),$(addsuffix $(COMMA)+period_ns=$(period),$(SIGNOFF_RUNS)) \
	$(foreach test,$(TESTS),$(foreach seed,$(SEEDS),+test=$(test),+seed=$(seed),+period_ns=$(period))))
COUNT_RUNS := $(foreach test,backpressure boundary timing,$(foreach seed,$(SEEDS),+test=$(test),+seed=$(seed),+period_ns=8.70))
MISS_RUNS := $(foreach seed,$(SEEDS),+test=backpressure,+seed=$(seed),+period_ns=7.69)

# Runs of the simulator $(1) in parallel, one log each in $(2), then a table of verdicts and timed-write counts
# (landed/moved/withdrawn). A run passes when its last line ahead of the simulator's report is BENCH PASS and no
# line says BENCH FAIL. The logs of failed runs are listed in $(2)/failed.
define bench_runs
	rm -rf $(2) && mkdir -p $(2)
	@echo "$(words $(3)) runs of $(1), logs in $(2)"
	@printf '%s\n' $(3) | xargs -P $(THREADS) -I @ sh -c \
		'timeout 120 $(1) $$(echo @ | tr , " ") > $(2)/$$(echo @ | tr -d +).log 2>&1 || true'
	@printf '%-13s %-6s %-6s %-4s %-6s %s\n' test period phase seed result "timed writes (landed/moved/withdrawn)"; \
	for run in $(3); do \
		log=$(2)/$$(echo $$run | tr -d +).log; \
		field() { echo $$run | tr , '\n' | sed -n "s/^+$$1=//p"; }; \
		phase=$$(field ring_phase_ns); \
		seed=$$(field seed); \
		if awk '!/^- /{last=$$0} /BENCH FAIL/{bad=1} END{exit !(last=="BENCH PASS" && !bad)}' $$log; then result=PASS; \
		else result=FAIL; echo $$log >> $(2)/failed; fi; \
		printf '%-13s %-6s %-6s %-4s %-6s %s\n' $$(field test) $$(field period_ns) $${phase:-3.3} $${seed:-1} $$result \
			"$$(sed -n 's/^timed \(.*\): \(.*\) landed, \(.*\) moved, \(.*\) withdrawn/\1 \2\/\3\/\4/p' $$log | paste -sd ' ')"; \
	done
	@echo "$$(cat $(2)/failed 2>/dev/null | wc -l) of $(words $(3)) runs failed"
endef

$(PROBE)/sim/readout_tb: $(RTL) tb/readout_model.sv tb/readout_tb.sv $(BENCH_FILE_LIST)
	rm -rf $(PROBE)/sim && mkdir -p $(PROBE)
	PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) $(PROBE_DEFINES) -Mdir $(PROBE)/sim -f $(BENCH_FILE_LIST) $(PROBE_TOP_RTL) \
		> $(PROBE)/build.log 2>&1 || { tail $(PROBE)/build.log; exit 1; }

bench-probe: $(PROBE)/sim/readout_tb
	$(call bench_runs,$<,$(PROBE)/probe,$(PROBE_RUNS))
	test ! -s $(PROBE)/probe/failed

bench-seeds: $(PROBE)/sim/readout_tb
	$(call bench_runs,$<,$(PROBE)/seeds,$(SEED_RUNS))
	test ! -s $(PROBE)/seeds/failed

# Release 1.3's testbench with the counting part of the later change alone. Its timed writes are counted on the
# same RTL at 8.70 ns, and at 7.69 ns its backpressure run must still miss a timed write.
$(COUNTS_13)/sim/readout_tb: tests/cases/readout_tb_1.3_counts.patch $(RTL) tb/readout_model.sv tb/readout_tb.f
	rm -rf $(COUNTS_13)/sim && mkdir -p $(COUNTS_13)
	git show ee0dbfd:tb/readout_tb.sv > $(COUNTS_13)/readout_tb.sv
	patch -s $(COUNTS_13)/readout_tb.sv $<
	sed 's|^tb/readout_tb.sv$$|$(COUNTS_13)/readout_tb.sv|' tb/readout_tb.f > $(COUNTS_13)/readout_tb.f
	PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) -Mdir $(COUNTS_13)/sim -f $(COUNTS_13)/readout_tb.f > $(COUNTS_13)/build.log 2>&1 || \
		{ tail $(COUNTS_13)/build.log; exit 1; }

bench-counts-1.3: $(COUNTS_13)/sim/readout_tb
	$(call bench_runs,$<,$(COUNTS_13)/counts,$(COUNT_RUNS))
	$(call bench_runs,$<,$(COUNTS_13)/miss,$(MISS_RUNS))
	test ! -s $(COUNTS_13)/counts/failed
	@missed=$$(grep -l "bench: a timed ring write missed cycles" $(COUNTS_13)/miss/*.log | wc -l); \
	echo "$$missed of $(words $(MISS_RUNS)) backpressure runs at 7.69 ns miss a timed write"; \
	test $$missed -gt 0

# The timed-write checks must fail on two broken copies of the testbench: one whose shots write never finds a
# reachable slot, and one that asks for timed writes while the ring host leaves random gaps.
BAD_BENCH := build/bench-bad-input

bench-bad-input:
	rm -rf $(BAD_BENCH) && mkdir -p $(BAD_BENCH)
	for fault in timed_never_lands timed_with_gaps; do \
		mkdir -p $(BAD_BENCH)/$$fault && cp tb/readout_tb.sv $(BAD_BENCH)/$$fault/readout_tb.sv && \
		patch -s $(BAD_BENCH)/$$fault/readout_tb.sv tests/cases/$$fault.patch && \
		sed 's|^tb/readout_tb.sv$$|$(BAD_BENCH)/'$$fault'/readout_tb.sv|' tb/readout_tb.f > $(BAD_BENCH)/$$fault/readout_tb.f && \
		PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) -Mdir $(BAD_BENCH)/$$fault/sim -f $(BAD_BENCH)/$$fault/readout_tb.f \
			> $(BAD_BENCH)/$$fault/build.log 2>&1 || { tail $(BAD_BENCH)/$$fault/build.log; exit 1; }; \
		timeout 120 $(BAD_BENCH)/$$fault/sim/readout_tb +test=backpressure +period_ns=8.70 > $(BAD_BENCH)/$$fault/run.log 2>&1; \
		if grep -q "^BENCH PASS" $(BAD_BENCH)/$$fault/run.log; then echo "the testbench passed the fault $$fault"; exit 1; fi; \
	done
	grep "^timed shots_boundary: 0 landed" $(BAD_BENCH)/timed_never_lands/run.log
	grep "bench: no timed shots_boundary write landed" $(BAD_BENCH)/timed_never_lands/run.log
	grep "bench: a timed ring write was asked for while the ring host leaves random gaps" $(BAD_BENCH)/timed_with_gaps/run.log

# Each of the kernel's spacing checks must stop the testbench on a broken copy of the RTL: one whose points are
# seven samples long, and one that takes the integral a frame late. The runs have back-to-back windows, since the
# late integral meets the next window's first write only there.
SPACING_BAD := build/kernel-spacing-bad-input
SPACING_BAD_RUNS := +test=workload,+period_ns=8.70 +test=boundary,+seed=5,+period_ns=8.70 \
	+test=backpressure,+period_ns=7.69

# every run of $(1) ends on the failed assertion $(2) of the kernel
define spacing_stops
	@for log in $(SPACING_BAD)/$(1)/runs/*.log; do \
		grep "Assertion failed in " $$log | grep -qF "u_kernel.$(2): " && ! grep -q "^BENCH PASS" $$log || \
			{ echo "the kernel's check $(2) did not stop $$log"; exit 1; }; \
	done
	@echo "the kernel's check $(2) stops every run of $(1)"
endef

$(SPACING_BAD)/%/sim/readout_tb: tests/cases/%.patch $(RTL) tb/readout_model.sv tb/readout_tb.sv tb/readout_tb.f
	rm -rf $(SPACING_BAD)/$* && mkdir -p $(SPACING_BAD)/$*/source/tb
	cp -r rtl $(SPACING_BAD)/$*/source/
	patch -s -l -p1 -d $(SPACING_BAD)/$*/source < $<
	sed 's|^rtl/|$(SPACING_BAD)/$*/source/rtl/|' tb/readout_tb.f > $(SPACING_BAD)/$*/source/tb/readout_tb.f
	PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) -Mdir $(SPACING_BAD)/$*/sim -f $(SPACING_BAD)/$*/source/tb/readout_tb.f \
		> $(SPACING_BAD)/$*/build.log 2>&1 || { tail $(SPACING_BAD)/$*/build.log; exit 1; }

kernel-spacing-bad-input: $(SPACING_BAD)/seven_sample_points/sim/readout_tb $(SPACING_BAD)/integral_frame_late/sim/readout_tb
	$(call bench_runs,$(word 1,$^),$(SPACING_BAD)/seven_sample_points/runs,$(SPACING_BAD_RUNS))
	$(call bench_runs,$(word 2,$^),$(SPACING_BAD)/integral_frame_late/runs,$(SPACING_BAD_RUNS))
	$(call spacing_stops,seven_sample_points,g_spacing[7].tone_points_frame_apart)
	$(call spacing_stops,integral_frame_late,integral_before_next_write)

# Each check of the window depth must fail on a broken copy of readout_short: the ring node's clamp at 64 points,
# block_id without the depth, a weight write past the depth taken, the core's window_length reset to 64, and the
# testbench's own demand for a window at the depth on a weights run one point short of it. A case passes when its
# run ends without BENCH PASS and prints the failure given.
SHORT_BAD := build/readout_short/bench-bad-input
SHORT_BAD_CASES := window_length_clamp_64 block_id_depth_lost weight_past_depth_taken window_length_reset_64 \
	weights_short_of_depth

$(SHORT_BAD)/%/sim/readout_tb: tests/cases/%.patch $(wildcard rtl/*.sv) tb/readout_model.sv tb/readout_tb.sv $(SHORT_FILE_LIST)
	rm -rf $(SHORT_BAD)/$* && mkdir -p $(SHORT_BAD)/$*/source
	cp -r rtl tb $(SHORT_BAD)/$*/source/
	patch -s -p1 -d $(SHORT_BAD)/$*/source < $<
	sed 's#^\(rtl\|tb\)/#$(SHORT_BAD)/$*/source/\1/#' $(SHORT_FILE_LIST) > $(SHORT_BAD)/$*/readout_tb.f
	PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) -DREADOUT_SHORT -Mdir $(SHORT_BAD)/$*/sim -f $(SHORT_BAD)/$*/readout_tb.f \
		$(SHORT_BAD)/$*/source/rtl/readout_short.sv > $(SHORT_BAD)/$*/build.log 2>&1 || { tail $(SHORT_BAD)/$*/build.log; exit 1; }

# $(1) is the case, $(2) its run and $(3) the failure that the run must print
define short_bad_run
	@timeout 120 $(SHORT_BAD)/$(1)/sim/readout_tb $(2) +period_ns=8.70 > $(SHORT_BAD)/$(1)/run.log 2>&1; \
	if grep -q "^BENCH PASS" $(SHORT_BAD)/$(1)/run.log || ! grep -qF "$(3)" $(SHORT_BAD)/$(1)/run.log; then \
		echo "$(1): $(2) did not fail with \"$(3)\""; exit 1; fi; \
	echo "$(1): $$(grep -F -m1 "$(3)" $(SHORT_BAD)/$(1)/run.log)"
endef

bench-short-bad-input: $(foreach case,$(SHORT_BAD_CASES),$(SHORT_BAD)/$(case)/sim/readout_tb)
	$(call short_bad_run,window_length_clamp_64,+test=boundary,window_length written as 33 reads 33$(COMMA) expected 32)
	$(call short_bad_run,block_id_depth_lost,+test=workload,block_id reads 5206)
	$(call short_bad_run,weight_past_depth_taken,+test=boundary,tone 0 integral is)
	$(call short_bad_run,window_length_reset_64,+test=invalid_flag,drain header of bank 0 is 0000_0001_0000_4060)
	$(call short_bad_run,weights_short_of_depth,+test=weights,bench: the run checked no window of 32 points)
