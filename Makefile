# Readout block, from synthesis through placement, and its checks

PYTHON ?= python3
THREADS ?= 8
TONES ?= 6
RESULTS := build/flow
SDC := constraints/readout_func.sdc
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl flow/timing.tcl

include tools/tools.mk

.PHONY: synth floorplan pdn place picture signoff-early check check-bad-input equiv ci FORCE

synth: $(RESULTS)/synth/readout.v
floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
place: $(RESULTS)/3_place.def

# A stage runs again only when the content of its inputs changed, not their dates. Each .sum file holds the
# digests of a stage's inputs and is rewritten only when they differ.
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULTS)/synth.sum: $(RTL) tools/synth.tcl $(SDC) FORCE
	$(call digest,TONES=$(TONES))

$(RESULTS)/floorplan.sum: $(RESULTS)/synth/readout.v flow/floorplan.tcl flow/scan.tcl $(SETTINGS) $(SDC) FORCE
	$(call digest)

$(RESULTS)/pdn.sum: $(RESULTS)/1_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call digest)

$(RESULTS)/place.sum: $(RESULTS)/2_pdn.odb flow/place.tcl flow/scan.tcl $(SETTINGS) $(SDC) FORCE
	$(call digest)

# layout stages, each saving its database
$(RESULTS)/1_floorplan.odb: $(RESULTS)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl > $(RESULTS)/1_floorplan.log 2>&1 || { tail -20 $(RESULTS)/1_floorplan.log; exit 1; }
	grep "^floorplan:\|^scan:" $(RESULTS)/1_floorplan.log

$(RESULTS)/2_pdn.odb: $(RESULTS)/pdn.sum
	$(LAYOUT) flow/pdn.tcl > $(RESULTS)/2_pdn.log 2>&1 || { tail -20 $(RESULTS)/2_pdn.log; exit 1; }

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(RESULTS)/place.sum
	$(LAYOUT) flow/place.tcl > $(RESULTS)/3_place.log 2>&1 || { tail -20 $(RESULTS)/3_place.log; exit 1; }
	grep "^scan:\|^wns\|^tns\|^Design area" $(RESULTS)/3_place.log

# a small picture of the placed block
picture: $(RESULTS)/readout.png
$(RESULTS)/readout.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(RESULTS)/picture.log 2>&1 || { tail $(RESULTS)/picture.log; exit 1; }

# constraints and placement before routing, by the sign-off command
signoff-early: $(RESULTS)/3_place.def
	signoff run signoff/readout.toml --early $(RESULTS)/3_place.def

# floorplan and scan targets of the placed design
check: $(RESULTS)/3_place.def
	PLACED_DEF=$(RESULTS)/3_place.def openroad -exit -no_splash -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on a placed design whose weight memory is turned by 90 degrees.
check-bad-input: $(RESULTS)/3_place.def
	PLACED_DEF=$(RESULTS)/3_place.def ROTATED_DEF=$(RESULTS)/rotated_macro.def \
		openroad -exit -no_splash -no_init tests/cases/rotated_macro.tcl > $(RESULTS)/rotated_macro.log 2>&1
	if PLACED_DEF=$(RESULTS)/rotated_macro.def openroad -exit -no_splash -no_init -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(RESULTS)/rotated_macro_check.log 2>&1; then \
		echo "the check passed a rotated memory"; exit 1; fi
	grep "^FAIL" $(RESULTS)/rotated_macro_check.log

# what CI runs on every landing
ci:
	signoff run signoff/readout.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) equiv
	$(MAKE) check
	$(MAKE) check-bad-input
