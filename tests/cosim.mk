# Co-simulation of the RTL against release 1.7's, port by port on every clock edge, at both of its levels, and of
# readout_short against its first RTL

COSIM := build/cosim
COSIM_RELEASE := 1c11290
COSIM_RTL := $(shell sed -n 's|^\(rtl/[^ ]*\)\s*$$|\1|p' tb/readout_tb.f) rtl/readout8.sv rtl/readout_short.sv \
	rtl/sram_1p_256x32.sv rtl/sram_2p_256x32.sv
COSIM_INPUTS := tb/readout_tb.f tb/readout_model.sv tb/readout_tb.sv scripts/cosim_sources.py

# readout8 and readout_short are wrappers over readout, which the testbench takes as its dut under READOUT8 and
# READOUT_SHORT. Release 1.7 has no 32-point level, so readout_short is held to the commit that brought it in.
COSIM_REFERENCE_readout := $(COSIM_RELEASE)
COSIM_REFERENCE_readout8 := $(COSIM_RELEASE)
COSIM_REFERENCE_readout_short := 039fe49
COSIM_OPTIONS_readout :=
COSIM_OPTIONS_readout8 := --top readout8 --add-rtl rtl/readout8.sv
COSIM_OPTIONS_readout_short := --top readout_short --add-rtl rtl/readout_short.sv --file-list $(abspath $(SHORT_FILE_LIST))
COSIM_DEFINES_readout :=
COSIM_DEFINES_readout8 := -DREADOUT8
COSIM_DEFINES_readout_short := -DREADOUT_SHORT

.PHONY: cosim cosim-bad-input

# Both copies of the RTL, renamed apart, under the wrapper that takes the name of level $(3), built with the
# testbench. $(1) holds the changed rtl/ and tb/readout_tb.f, $(2) is the build folder.
define cosim_build
	rm -rf $(2)/release $(2)/ref $(2)/new $(2)/sim && mkdir -p $(2)/release
	git archive $(COSIM_REFERENCE_$(3)) rtl tb/readout_tb.f | tar -x -C $(2)/release
	$(PYTHON) scripts/cosim_sources.py --reference $(2)/release --new $(1) --out $(2) $(COSIM_OPTIONS_$(3))
	PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) $(COSIM_DEFINES_$(3)) -Mdir $(2)/sim -f $(2)/cosim.f > $(2)/build.log 2>&1 || \
		{ tail $(2)/build.log; exit 1; }
endef

# Runs of the simulator $(1) in parallel, one log each in $(2), then a table of both verdicts. A run passes when the
# testbench prints BENCH PASS, the wrapper compared at least one edge with no difference, and the simulator
# exits normally. Duplicate runs are dropped, and the logs of failed runs are listed in $(2)/failed.
define cosim_runs
	rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(3) | awk '!seen[$$0]++' > $(2)/runs
	@echo "$$(wc -l < $(2)/runs) runs of $(1), logs in $(2)"
	@xargs -P $(THREADS) -I @ sh -c 'log=$(2)/$$(echo @ | tr -d +).log; \
		timeout 120 $(1) $$(echo @ | tr , " ") > $$log 2>&1; echo "exit status $$?" >> $$log' < $(2)/runs
	@printf '%-13s %-6s %-4s %-6s %-6s %-8s %s\n' test period seed bench cosim edges differences; \
	while read run; do \
		log=$(2)/$$(echo $$run | tr -d +).log; \
		field() { echo $$run | tr , '\n' | sed -n "s/^+$$1=//p"; }; \
		seed=$$(field seed); \
		if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then bench=PASS; else bench=FAIL; fi; \
		summary=$$(sed -n 's/^COSIM compared \([0-9]*\) edges, \([0-9]*\) differences$$/\1 \2/p' $$log); \
		set -- $$summary; \
		edges=$${1:--}; \
		differences=$${2:--}; \
		if [ $$# -eq 2 ] && [ $$1 -gt 0 ] && [ $$2 -eq 0 ] && ! grep -q "^COSIM FAIL" $$log && \
			grep -qx "exit status 0" $$log; then cosim=PASS; else cosim=FAIL; fi; \
		[ $$bench$$cosim = PASSPASS ] || echo $$log >> $(2)/failed; \
		printf '%-13s %-6s %-4s %-6s %-6s %-8s %s\n' $$(field test) $$(field period_ns) $${seed:-1} $$bench $$cosim \
			$$edges $$differences; \
	done < $(2)/runs
	@echo "$$(cat $(2)/failed 2>/dev/null | wc -l) of $$(wc -l < $(2)/runs) runs failed"
endef

$(COSIM)/%/sim/readout_tb: $(COSIM_RTL) $(COSIM_INPUTS) $(SHORT_FILE_LIST)
	$(call cosim_build,.,$(COSIM)/$*,$*)

# every test with seeds 1 to 8 and the sign-off runs, at both periods, at six and at eight lanes, or with
# LEVEL=readout_short or LEVEL=readout8_130 at the level's one period. readout8_130's design is readout8.
ifeq ($(LEVEL),readout_short)
cosim: $(COSIM)/readout_short/sim/readout_tb
	$(call cosim_runs,$<,$(COSIM)/readout_short/runs,$(SEED_RUNS))
	test -s $(COSIM)/readout_short/runs/runs
	test ! -e $(COSIM)/readout_short/runs/failed
else ifeq ($(LEVEL),readout8_130)
cosim: $(COSIM)/readout8/sim/readout_tb
	$(call cosim_runs,$<,$(COSIM)/readout8_130/runs,$(SEED_RUNS))
	test -s $(COSIM)/readout8_130/runs/runs
	test ! -e $(COSIM)/readout8_130/runs/failed
else
cosim: $(COSIM)/readout/sim/readout_tb $(COSIM)/readout8/sim/readout_tb
	$(call cosim_runs,$(COSIM)/readout/sim/readout_tb,$(COSIM)/readout/runs,$(SEED_RUNS))
	$(call cosim_runs,$(COSIM)/readout8/sim/readout_tb,$(COSIM)/readout8/runs,$(SEED_RUNS))
	test -s $(COSIM)/readout/runs/runs
	test -s $(COSIM)/readout8/runs/runs
	test ! -e $(COSIM)/readout/runs/failed
	test ! -e $(COSIM)/readout8/runs/failed
endif

# The check must fail on a copy of the RTL whose res_state is inverted for results with the low five bits of the
# integral all ones. The patch is applied ignoring white space, so it survives a new alignment of the ports.
COSIM_BAD := build/cosim-bad-input
COSIM_BAD_RUNS := +test=workload,+period_ns=8.70 +test=random,+seed=3,+period_ns=7.69 \
	+test=boundary,+seed=5,+period_ns=8.70

$(COSIM_BAD)/sim/readout_tb: tests/cases/cosim_inverted_state.patch $(COSIM_RTL) $(COSIM_INPUTS)
	rm -rf $(COSIM_BAD)/source && mkdir -p $(COSIM_BAD)/source/tb
	cp -r rtl $(COSIM_BAD)/source/
	cp tb/readout_tb.f $(COSIM_BAD)/source/tb/
	patch -s -l -p1 -d $(COSIM_BAD)/source < $<
	$(call cosim_build,$(COSIM_BAD)/source,$(COSIM_BAD),readout)

cosim-bad-input: $(COSIM_BAD)/sim/readout_tb
	$(call cosim_runs,$<,$(COSIM_BAD)/runs,$(COSIM_BAD_RUNS))
	@for log in $(COSIM_BAD)/runs/*.log; do \
		grep -q "^COSIM compared [1-9][0-9]* edges, [1-9][0-9]* differences$$" $$log && grep -q "^COSIM FAIL$$" $$log && \
			grep -q "^COSIM DIFF .* res_state: " $$log || { echo "the co-simulation passed the fault in $$log"; exit 1; }; \
	done
	@echo "the co-simulation reports the inverted res_state in every run"
