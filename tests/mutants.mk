# Mutants as patches under tests/cases: the testbench on each patched copy of the RTL, and the proofs that the
# sign-off draw's survivors change no output

include tools/mutants.mk

MUTANTS := build/$(LEVEL)/mutants
# survivors of the sign-off draws of readout8 and readout_short, and survivors of review draws that the testbench now
# catches
MUTANT_PATCHES := drain_read_point_kept fifo_pointer_sync_no_reset serializer_valid_no_reset weight_tone_count_inverted \
	weight_drop_uncounted
MUTANTS_CAUGHT := fifo_read_count_restart tone_count_clamp_bit
MUTANT_RUNS := $(SIGNOFF_RUNS)
MUTANT_DEFINES := $(PROBE_DEFINES)
MUTANT_TOP_RTL := $(PROBE_TOP_RTL)

.PHONY: bench-mutants mutant-proofs mutant-invariants mutant-invariants-bad-input

# Each patch on a copy of the RTL without its assertions, as the sign-off runs its mutants, then the sign-off's runs
# from a power-up of all ones. A mutant is caught when a run ends without BENCH PASS. The mutants of MUTANTS_CAUGHT
# must be caught, and the table shows the rest.
bench-mutants: $(BENCH_FILE_LIST)
	rm -rf $(MUTANTS)/bench && mkdir -p $(MUTANTS)/bench
	@for mutant in $(MUTANT_PATCHES) $(MUTANTS_CAUGHT); do \
		dir=$(MUTANTS)/bench/$$mutant; \
		mkdir -p $$dir && cp --parents $(RTL) $$dir/ && patch -s -p1 -d $$dir < tests/cases/$$mutant.patch && \
		sed -i '/assert property/d' $$dir/rtl/*.sv && \
		sed -e "s|^rtl/|$$dir/rtl/|" $(BENCH_FILE_LIST) > $$dir/readout_tb.f && \
		PDK_ROOT=$(PDK_ROOT) $(BENCH_BUILD) $(MUTANT_DEFINES) -Mdir $$dir/sim -f $$dir/readout_tb.f $(addprefix $$dir/,$(MUTANT_TOP_RTL)) \
			> $$dir/build.log 2>&1 || { tail $$dir/build.log; exit 1; }; \
	done
	@printf '%-30s %-8s %s\n' mutant verdict "failed runs"; \
	status=0; \
	for mutant in $(MUTANT_PATCHES) $(MUTANTS_CAUGHT); do \
		dir=$(MUTANTS)/bench/$$mutant; \
		failed=""; \
		for run in $(MUTANT_RUNS); do \
			log=$$dir/$$(echo $$run | tr -d +).log; \
			timeout 120 $$dir/sim/readout_tb +verilator+rand+reset+1 $$(echo $$run | tr , " ") +period_ns=8.70 > $$log 2>&1; \
			awk '!/^- /{last=$$0} /BENCH FAIL/{bad=1} END{exit !(last=="BENCH PASS" && !bad)}' $$log || failed="$$failed $$run"; \
		done; \
		verdict=$$([ -n "$$failed" ] && echo caught || echo survived); \
		printf '%-30s %-8s %s\n' $$mutant $$verdict "$${failed:- none}"; \
		case " $(MUTANTS_CAUGHT) " in *" $$mutant "*) [ $$verdict = caught ] || status=1;; esac; \
	done; \
	exit $$status

# Four of the survivors change no output: the weight reads' tone count, proved by the equivalence checker
# (tools/mutants.mk), and the drain's header, the FIFO's flush and the uncounted weight drop, proved as properties of
# the design. The fifth, the serializer's valid flag without reset, has no proof (see the run record of testbench 1.7).
mutant-proofs: mutant-invariants mutant-equiv

# Properties of the design that make a mutant's change unreachable, proved in the open prover from a start of zeros
# with every input free, both clocks included, and the scan enable low. Mutant 7 changes the drain's read point only
# when a header is issued while the point is not zero or a read is under way, and mutant 13 only feeds the full flag
# from its old pointer while the ring side is busy. Mutant 110 of readout_short's draw stops counting the weight
# writes that find the weight queue full, and at six tones none can. Its unit runs on clk alone and takes the ring's
# writes at least 5 core edges apart, the closest that the FIFO hands over at 8.70 ns from a ring write every 60 ns
# with a pointer step seen one edge late. $(1) is the proof's name, $(2) its unit, $(3) the RTL, $(4) the unit's and
# check's files, $(5) a patch for a bad input or nothing.
define property_proof
	rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1)
	cp --parents $(3) $(MUTANTS)/$(1)/
	$(if $(5),patch -s -p1 -d $(MUTANTS)/$(1) < tests/cases/$(5).patch)
	sed -i '/assert property/d' $(MUTANTS)/$(1)/rtl/*.sv
	cp tests/cases/clock_gate_cell.sv $(4) $(MUTANTS)/$(1)/
	printf '%s\n' "[options]" "mode prove" "multiclock on" "" "[engines]" "abc pdr" "" "[script]" \
		"read_slang --top $(2) $(notdir $(3)) clock_gate_cell.sv $(notdir $(4))" "hierarchy -top $(2)" "proc" "flatten" \
		"setundef -init -zero" "opt_clean" "" "[files]" $(3) clock_gate_cell.sv $(notdir $(4)) > $(MUTANTS)/$(1)/proof.sby
	cd $(MUTANTS)/$(1) && timeout 600 sby -f proof.sby > proof.log 2>&1; tail -1 proof.log
endef

DRAIN_PROOF_RTL := rtl/readout_pkg.sv rtl/clock_gate.sv rtl/averager.sv rtl/drain_control.sv
DRAIN_PROOF_FILES := tests/cases/drain_handover_unit.sv tests/cases/drain_header_check.sv
FIFO_PROOF_RTL := rtl/sync_cell.sv rtl/clock_gate.sv rtl/config_fifo.sv
FIFO_PROOF_FILES := tests/cases/fifo_unit.sv tests/cases/fifo_flush_check.sv
WEIGHT_QUEUE_PROOF_RTL := rtl/readout_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/config_registers.sv \
	rtl/window_control.sv rtl/kernel_unit.sv
WEIGHT_QUEUE_PROOF_FILES := tests/cases/weight_queue_unit.sv tests/cases/weight_queue_check.sv

mutant-invariants:
	$(call property_proof,drain_header,drain_handover_unit,$(DRAIN_PROOF_RTL),$(DRAIN_PROOF_FILES))
	$(call property_proof,fifo_flush,fifo_unit,$(FIFO_PROOF_RTL),$(FIFO_PROOF_FILES))
	$(call property_proof,weight_queue,weight_queue_unit,$(WEIGHT_QUEUE_PROOF_RTL),$(WEIGHT_QUEUE_PROOF_FILES))
	grep -q "DONE (PASS" $(MUTANTS)/drain_header/proof.log
	grep -q "DONE (PASS" $(MUTANTS)/fifo_flush/proof.log
	grep -q "DONE (PASS" $(MUTANTS)/weight_queue/proof.log

# Every proof must fail on a design that breaks its property: an averager that hands a bank over while the drain is
# busy, a FIFO whose ring side does not wait for the pointer synchronizers, and a kernel that reads a seventh weight
# slot at six tones.
mutant-invariants-bad-input:
	$(call property_proof,drain_header_bad,drain_handover_unit,$(DRAIN_PROOF_RTL),$(DRAIN_PROOF_FILES),handover_while_busy)
	$(call property_proof,fifo_flush_bad,fifo_unit,$(FIFO_PROOF_RTL),$(FIFO_PROOF_FILES),fifo_no_settle)
	$(call property_proof,weight_queue_bad,weight_queue_unit,$(WEIGHT_QUEUE_PROOF_RTL),$(WEIGHT_QUEUE_PROOF_FILES),weight_reads_extra_slot)
	grep "failed assertion" $(MUTANTS)/drain_header_bad/proof.log
	grep "failed assertion" $(MUTANTS)/fifo_flush_bad/proof.log
	grep "failed assertion" $(MUTANTS)/weight_queue_bad/proof.log
