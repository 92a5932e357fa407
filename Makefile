# Readout block, from synthesis to GDS and hand-off views, and its checks

PYTHON ?= python3
THREADS ?= 8

# Level: readout (six tone lanes, both speed grades), readout8 (eight tone lanes, 115 MHz), readout8_130 (eight tone
# lanes, 130 MHz, in readout8's outline and pins) or readout_short (six tone lanes with windows of up to 32 points on
# 256-word memories, 115 MHz). The flow's scripts read it from the environment.
LEVEL ?= readout
export LEVEL
POINTS := 64
MEMORY_WORDS := 512
ifeq ($(LEVEL),readout8)
TONES := 8
RESULTS := build/readout8/flow
VIEWS := build/readout8/views
CHECKS := build/readout8/checks
SDC := constraints/readout_func.sdc
DESIGN := design8.json
PORT_FRAME := flow/port_frame8.txt
else ifeq ($(LEVEL),readout8_130)
TONES := 8
RESULTS := build/readout8_130/flow
VIEWS := build/readout8_130/views
CHECKS := build/readout8_130/checks
SDC := constraints/readout130_func.sdc
DESIGN := design8_130.json
PORT_FRAME := flow/port_frame8.txt
ABSTRACT := views/readout8.lef
else ifeq ($(LEVEL),readout_short)
TONES := 6
POINTS := 32
MEMORY_WORDS := 256
RESULTS := build/readout_short/flow
VIEWS := build/readout_short/views
CHECKS := build/readout_short/checks
SDC := constraints/readout_func.sdc
DESIGN := design_short.json
PORT_FRAME :=
else ifeq ($(LEVEL),readout)
TONES ?= 6
RESULTS := build/flow
VIEWS := build/views
CHECKS := build/checks
# The layout is built once, for the 130 MHz grade; the 115 MHz grade's constraints are read by sign-off and the views.
SDC := constraints/readout130_func.sdc
DESIGN := design.json
PORT_FRAME := flow/port_frame.txt
else
$(error no level $(LEVEL))
endif
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# the level's wrapper module, which synthesis leaves out, and the design's top, whose name the netlist and layout take
TOP_RTL := $(filter rtl/readout8.sv rtl/readout_short.sv,$(RTL))
MODULE := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
# the committed abstract whose pins a level with a frame keeps
ABSTRACT ?= views/$(LEVEL).lef
MACROS := RM_IHPSG13_1P_$(MEMORY_WORDS)x32_c2_bm_bist RM_IHPSG13_2P_$(MEMORY_WORDS)x32_c2_bm_bist
LAYOUT_SDC := constraints/$(LEVEL)_layout.sdc $(SDC)
FRAME := flow/port_frame.tcl $(if $(PORT_FRAME),$(wildcard $(PORT_FRAME) $(ABSTRACT)))
SETTINGS := flow/settings.tcl flow/timing.tcl

include tools/tools.mk
include checks.mk
include tests/bench_probe.mk
include tests/mutants.mk
include tests/cosim.mk
include power.mk

.PHONY: synth floorplan pdn place cts global-route route clock-repair final gds views check-views check-views-bad-input clock-tree picture picture-spares feed-points pin-table port-frame spare-list compare-stage gds-compare gds-compare-bad-input path-classes signoff signoff-level signoff-early outline check check-bad-input frame-swap frame-swap-bad-input equiv ci FORCE

synth: $(RESULTS)/synth/$(LEVEL).v
floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_global_route.odb
route: $(RESULTS)/5_2_route.odb
clock-repair: $(RESULTS)/5_3_clock_repair.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# A stage runs again only when the content of its inputs changed, not their dates. Each .sum file holds the
# digests of a stage's inputs and is rewritten only when they differ.
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULTS)/synth.sum: $(RTL) tools/synth.tcl $(SDC) FORCE
	$(call digest,TONES=$(TONES)$(if $(filter-out 64,$(POINTS)), POINTS=$(POINTS)))

$(RESULTS)/floorplan.sum: $(RESULTS)/synth/$(LEVEL).v flow/floorplan.tcl flow/scan.tcl $(FRAME) $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/pdn.sum: $(RESULTS)/1_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call digest)

$(RESULTS)/place.sum: $(RESULTS)/2_pdn.odb flow/place.tcl flow/scan.tcl flow/checks.tcl flow/spares.tcl flow/spare_sites.py \
		flow/reset_trees.tcl $(FRAME) $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/cts.sum: $(RESULTS)/3_place.odb flow/cts.tcl flow/spares.tcl flow/checks.tcl $(FRAME) $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/global_route.sum: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/checks.tcl $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/route.sum: $(RESULTS)/5_1_global_route.odb flow/route.tcl flow/checks.tcl $(FRAME) $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/clock_repair.sum: $(RESULTS)/5_2_route.odb tools/clock_repair.tcl flow/checks.tcl $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/final.sum: $(RESULTS)/5_3_clock_repair.odb flow/final.tcl flow/checks.tcl $(SETTINGS) $(LAYOUT_SDC) FORCE
	$(call digest)

$(RESULTS)/gds.sum: $(RESULTS)/6_final.def flow/merge_gds.py FORCE
	$(call digest)

$(VIEWS)/views.sum: $(RESULTS)/6_final.odb $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef flow/views.tcl $(SETTINGS) \
		$(LAYOUT_SDC) constraints/readout_func.sdc constraints/readout_shift.sdc FORCE
	$(call digest)

# layout stages, each saving its database
$(RESULTS)/1_floorplan.odb: $(RESULTS)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl > $(RESULTS)/1_floorplan.log 2>&1 || { tail -20 $(RESULTS)/1_floorplan.log; exit 1; }
	grep "^floorplan:\|^scan:\|^port frame:" $(RESULTS)/1_floorplan.log

$(RESULTS)/2_pdn.odb: $(RESULTS)/pdn.sum
	$(LAYOUT) flow/pdn.tcl > $(RESULTS)/2_pdn.log 2>&1 || { tail -20 $(RESULTS)/2_pdn.log; exit 1; }

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(RESULTS)/place.sum
	PYTHON=$(PYTHON) $(LAYOUT) flow/place.tcl > $(RESULTS)/3_place.log 2>&1 || { tail -20 $(RESULTS)/3_place.log; exit 1; }
	grep "^scan:\|^port frame:\|^spares:\|^reset trees:\|^summary" $(RESULTS)/3_place.log

$(RESULTS)/4_cts.odb: $(RESULTS)/cts.sum
	$(LAYOUT) flow/cts.tcl > $(RESULTS)/4_cts.log 2>&1 || { tail -20 $(RESULTS)/4_cts.log; exit 1; }
	grep "^port frame:\|^summary" $(RESULTS)/4_cts.log

$(RESULTS)/5_1_global_route.odb: $(RESULTS)/global_route.sum
	$(LAYOUT) flow/global_route.tcl > $(RESULTS)/5_1_global_route.log 2>&1 || { tail -20 $(RESULTS)/5_1_global_route.log; exit 1; }
	grep "^summary\|GRT-0096" -A9 $(RESULTS)/5_1_global_route.log | tail -11

$(RESULTS)/5_2_route.odb: $(RESULTS)/route.sum
	$(LAYOUT) flow/route.tcl > $(RESULTS)/5_2_route.log 2>&1 || { tail -20 $(RESULTS)/5_2_route.log; exit 1; }
	grep "^route:" $(RESULTS)/5_2_route.log

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef &: $(RESULTS)/final.sum
	$(LAYOUT) flow/final.tcl > $(RESULTS)/6_final.log 2>&1 || { tail -20 $(RESULTS)/6_final.log; exit 1; }
	grep "^summary" $(RESULTS)/6_final.log

# The cells' and memories' layouts are read from the kit when the GDS is written.
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

$(RESULTS)/6_final.gds: $(RESULTS)/gds.sum
	$(PYTHON_EXE) flow/merge_gds.py --def $(RESULTS)/6_final.def --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(addprefix --lef ,$(KIT_LEF)) $(addprefix --gds ,$(KIT_GDS)) --top $(MODULE) $@

# Hand-off views. Each Liberty view is written in a session of its own, with one corner loaded, and the abstract
# with the slow one. The timing models of readout serve both grades; each grade has its functional constraints.
# Every view takes the level's name, so that both levels can stand in one library.
RELEASE := 1.10
ifeq ($(LEVEL),readout)
GRADE_SDC := readout_func readout130_func readout_shift
else
GRADE_SDC := $(LEVEL)_func $(LEVEL)_shift
endif
# readout8_130's functional view comes from the 130 MHz file
VIEW_SDC_readout8_130_func := readout130_func
views: $(addprefix $(VIEWS)/$(LEVEL),.gds .lef .v _slow.spef _fast.spef _slow.lib _fast.lib _$(RELEASE)_slow.lib \
	_$(RELEASE)_fast.lib _spares.csv) $(addprefix $(VIEWS)/,$(addsuffix .sdc,$(GRADE_SDC)))

$(VIEWS)/$(LEVEL)_slow.lib $(VIEWS)/$(LEVEL).lef &: $(VIEWS)/views.sum
	VIEW_CORNER=slow $(LAYOUT) flow/views.tcl > $(VIEWS)/slow.log 2>&1 || { tail -20 $(VIEWS)/slow.log; exit 1; }

$(VIEWS)/$(LEVEL)_fast.lib: $(VIEWS)/views.sum
	VIEW_CORNER=fast $(LAYOUT) flow/views.tcl > $(VIEWS)/fast.log 2>&1 || { tail -20 $(VIEWS)/fast.log; exit 1; }

# a derivative's view of its constraints is written from readout's file of its name, unless named above
$(VIEWS)/%.sdc: $(VIEWS)/views.sum
	VIEW_SDC=$(or $(VIEW_SDC_$*),$(patsubst $(LEVEL)_%,readout_%,$*)) VIEW_NAME=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

# the timing models under the name of their release
$(VIEWS)/$(LEVEL)_$(RELEASE)_%.lib: $(VIEWS)/$(LEVEL)_%.lib
	cp $< $@

$(VIEWS)/$(LEVEL)_spares.csv: $(RESULTS)/6_final.def scripts/spare_list.tcl
	mkdir -p $(VIEWS) && $(MAKE) --no-print-directory spare-list SPARE_LIST=$@

# The views of a level whose design is another module's (readout8_130 holds readout8) take the level's name: the
# GDS's top cell, the netlist's module and the parasitics' design.
ifeq ($(MODULE),$(LEVEL))
$(VIEWS)/$(LEVEL).gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS) && cp $< $@

$(VIEWS)/$(LEVEL).v: $(RESULTS)/6_final.v
	mkdir -p $(VIEWS) && cp $< $@

$(VIEWS)/$(LEVEL)_%.spef: $(RESULTS)/6_final_%.spef
	mkdir -p $(VIEWS) && cp $< $@
else
$(VIEWS)/$(LEVEL).gds: $(RESULTS)/6_final.gds flow/rename_gds.py
	mkdir -p $(VIEWS) && $(PYTHON_EXE) flow/rename_gds.py --top $(MODULE) --name $(LEVEL) $< $@

$(VIEWS)/$(LEVEL).v: $(RESULTS)/6_final.v
	mkdir -p $(VIEWS) && grep -q '^module $(MODULE) ' $< && sed 's/^module $(MODULE) /module $(LEVEL) /' $< > $@

$(VIEWS)/$(LEVEL)_%.spef: $(RESULTS)/6_final_%.spef
	mkdir -p $(VIEWS) && grep -q '^\*DESIGN "$(MODULE)"$$' $< && sed 's/^\*DESIGN "$(MODULE)"$$/*DESIGN "$(LEVEL)"/' $< > $@
endif

# The hand-off views read back: the abstract's size, pins, supplies and obstructions, both timing models' arcs and
# corners, and the netlist's ports. The scan shift then runs on the hand-off netlist itself.
check-views: views
	VIEWS=$(VIEWS) openroad -exit -no_splash -no_init scripts/check_views.tcl > $(VIEWS)/check.log 2>&1 || \
		{ grep "^FAIL\|rror" $(VIEWS)/check.log; exit 1; }
	grep "^PASS\|^drain_valid" $(VIEWS)/check.log
	$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(RESULTS)/6_final.def SCAN_NETLIST=$(VIEWS)/$(LEVEL).v SCAN_DIR=$(CHECKS)/scan_views

# The check must fail on views whose fast model carries the slow delays and whose abstract has a TopMetal2 shape.
BAD_VIEWS := $(CHECKS)/bad_views
check-views-bad-input: views
	rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	cp $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL)_slow.lib $(BAD_VIEWS)/
	cp $(VIEWS)/$(LEVEL)_slow.lib $(BAD_VIEWS)/$(LEVEL)_fast.lib
	sed 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;/' $(VIEWS)/$(LEVEL).lef > $(BAD_VIEWS)/$(LEVEL).lef
	if VIEWS=$(BAD_VIEWS) openroad -exit -no_splash -no_init scripts/check_views.tcl > $(BAD_VIEWS)/check.log 2>&1; then \
		echo "FAIL check-views-bad-input: the check passed bad views"; exit 1; fi
	grep "^FAIL liberty/fast-below-slow" $(BAD_VIEWS)/check.log
	grep "^FAIL lef/obstructions" $(BAD_VIEWS)/check.log

# Skew and insertion delay of the clock trees, and the reset trees against their limits, after the tree and on the
# extracted layout. The core clock's skew at the slow corner is held to its bound on the extracted layout. Every
# report is shown before a failure of any stops the target.
EXTRACTED := SPEF_SLOW=$(RESULTS)/6_final_slow.spef SPEF_TYPICAL=$(RESULTS)/6_final.spef SPEF_FAST=$(RESULTS)/6_final_fast.spef
CLOCK_SKEW_MAX := 0.20
clock-tree: $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb
	status=0; \
	LAYOUT_DB=$(RESULTS)/4_cts.odb $(LAYOUT) scripts/clock_tree_report.tcl \
		> $(RESULTS)/4_cts_clock_trees.log 2>&1 || status=1; \
	grep "^clock tree\|clock-tree" $(RESULTS)/4_cts_clock_trees.log; \
	LAYOUT_DB=$(RESULTS)/6_final.odb $(EXTRACTED) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) $(LAYOUT) scripts/clock_tree_report.tcl \
		> $(RESULTS)/6_final_clock_trees.log 2>&1 || status=1; \
	grep "^clock tree\|clock-tree" $(RESULTS)/6_final_clock_trees.log; \
	LAYOUT_DB=$(RESULTS)/4_cts.odb $(LAYOUT) scripts/reset_tree_report.tcl \
		> $(RESULTS)/4_cts_reset_trees.log 2>&1 || status=1; \
	grep "^reset tree\|reset-trees" $(RESULTS)/4_cts_reset_trees.log; \
	LAYOUT_DB=$(RESULTS)/6_final.odb $(EXTRACTED) $(LAYOUT) scripts/reset_tree_report.tcl \
		> $(RESULTS)/6_final_reset_trees.log 2>&1 || status=1; \
	grep "^reset tree\|reset-trees" $(RESULTS)/6_final_reset_trees.log; \
	exit $$status

# The reset tree report must fail on the routed tree with one leaf buffer split into two buffers in series, and the
# skew bound on the routed tree with two delay cells in series at one drain register's clock pin. The extracted
# parasitics of the edited nets are stale, which only warns.
.PHONY: clock-tree-bad-input
clock-tree-bad-input: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< CHAINED_DB=$(RESULTS)/chained_reset_leaf.odb $(LAYOUT) tests/cases/chained_reset_leaf.tcl \
		> $(RESULTS)/chained_reset_leaf.log 2>&1
	if LAYOUT_DB=$(RESULTS)/chained_reset_leaf.odb $(EXTRACTED) $(LAYOUT) scripts/reset_tree_report.tcl \
		> $(RESULTS)/chained_reset_leaf_report.log 2>&1; then \
		echo "the report passed a chained reset tree"; exit 1; fi
	grep "^FAIL reset-trees: core has 1 chain" $(RESULTS)/chained_reset_leaf_report.log
	LAYOUT_DB=$< DELAYED_DB=$(RESULTS)/delayed_clock_pin.odb $(LAYOUT) tests/cases/delayed_clock_pin.tcl \
		> $(RESULTS)/delayed_clock_pin.log 2>&1
	if LAYOUT_DB=$(RESULTS)/delayed_clock_pin.odb $(EXTRACTED) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) $(LAYOUT) \
		scripts/clock_tree_report.tcl > $(RESULTS)/delayed_clock_pin_report.log 2>&1; then \
		echo "the report passed a skew above the bound"; exit 1; fi
	grep "^FAIL clock-tree: clk skew" $(RESULTS)/delayed_clock_pin_report.log

# readout8_130's abstract against readout8's, line by line: equal apart from the macro's name, so that either part
# takes the same place and pins on the chip. It compares the committed abstract unless LEF_COMPARE names another
# (signoff-level names the built one). The bad input moves one pin by one database unit.
LEF_REFERENCE_readout8_130 := readout8
LEF_REFERENCE := $(LEF_REFERENCE_$(LEVEL))
LEF_COMPARE ?= views/$(LEVEL).lef
.PHONY: lef-compare lef-compare-bad-input
lef-compare:
	test -n "$(LEF_REFERENCE)" || { echo "lef-compare: $(LEVEL) has no reference abstract"; exit 1; }
	$(PYTHON) scripts/lef_compare.py views/$(LEF_REFERENCE).lef $(LEF_REFERENCE) $(LEF_COMPARE) $(LEVEL)

lef-compare-bad-input:
	test -n "$(LEF_REFERENCE)" || { echo "lef-compare: $(LEVEL) has no reference abstract"; exit 1; }
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/lef_compare.py views/$(LEF_REFERENCE).lef $(LEF_REFERENCE) $(LEF_COMPARE) $(LEVEL) \
		--move-pin adc_valid > $(CHECKS)/lef_compare_moved_pin.log 2>&1; then \
		echo "FAIL lef-compare-bad-input: the compare passed a moved pin"; exit 1; fi
	grep -A2 "^FAIL lef compare: .* differs .* in 2 lines" $(CHECKS)/lef_compare_moved_pin.log

# The hand-off views of the levels on 512-word memories read as one library, as the chip reads them: each level's
# name stands alone in its GDS, abstract, timing models and netlist, and every other cell that two GDS files share by
# name has the same shapes. readout_short is left out, because the kit's 256-word memories share 42 inner cell names
# with the 512-word ones and differ in their shapes (integration notes). The bad input moves one shape of a via
# cell in readout8's GDS.
LIBRARY_VIEWS := readout build/views readout8 build/readout8/views readout8_130 build/readout8_130/views
LIBRARY_LEVELS = $(foreach index,$(shell seq 1 2 $(words $(LIBRARY_VIEWS))),--level $(wordlist $(index),$(shell expr $(index) + 1),$(LIBRARY_VIEWS)))
.PHONY: views-library views-library-bad-input
views-library:
	$(PYTHON_EXE) scripts/views_library.py $(LIBRARY_LEVELS)

views-library-bad-input:
	mkdir -p build
	if $(PYTHON_EXE) scripts/views_library.py $(LIBRARY_LEVELS) \
		--bad-input > build/views_library_bad_input.log 2>&1; then \
		echo "FAIL views-library-bad-input: the check passed a changed via cell"; exit 1; fi
	grep "^FAIL views library: readout and readout8: cell VIA.* differs" build/views_library_bad_input.log

# Supply feed points for the sign-off's IR-drop check, where the chip's TopMetal2 straps cross the block's
# TopMetal1 pins. The pins depend only on the frozen outline and the grid, so the file is committed.
FEED_POINTS := $(if $(filter readout,$(LEVEL)),signoff/feed_points.toml,signoff/$(LEVEL)_feed_points.toml)
feed-points: $(RESULTS)/6_final.def
	LAYOUT_DEF=$< FEED_POINTS=$(FEED_POINTS) openroad -exit -no_splash -no_init scripts/feed_points.tcl \
		> $(RESULTS)/feed_points.log 2>&1 || { tail $(RESULTS)/feed_points.log; exit 1; }
	grep "^feed points" $(RESULTS)/feed_points.log

# setup and hold at the compare stage's state-bit register, at both corners of the extracted layout
compare-stage: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< SPEF_SLOW=$(RESULTS)/6_final_slow.spef SPEF_FAST=$(RESULTS)/6_final_fast.spef \
		$(LAYOUT) scripts/compare_stage.tcl > $(RESULTS)/compare_stage.log 2>&1 || { tail $(RESULTS)/compare_stage.log; exit 1; }
	grep "^compare stage" $(RESULTS)/compare_stage.log

# The routed GDS against another build's, record by record, apart from the date stamps that each merge writes.
# The bad input is a copy with one coordinate moved by one unit.
GDS_REFERENCE ?=
gds-compare: $(RESULTS)/6_final.gds
	test -n "$(GDS_REFERENCE)"
	$(PYTHON) scripts/gds_compare.py $(GDS_REFERENCE) $<

gds-compare-bad-input: $(RESULTS)/6_final.gds
	$(PYTHON) -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); i = d.index(bytes([0, 12, 16, 3])) + 7; \
		d[i] ^= 1; open(sys.argv[2], "wb").write(d)' $< $(RESULTS)/moved_point.gds
	if $(PYTHON) scripts/gds_compare.py $< $(RESULTS)/moved_point.gds > $(RESULTS)/moved_point.log; then \
		echo "the comparison passed a moved point"; exit 1; fi
	grep "^other records that differ: 1$$" $(RESULTS)/moved_point.log

# worst setup slack of the core clock's paths by class on the extracted layout, at 7.69 ns unless SDC names the
# other grade's constraints; RESULTS may name an earlier release's build folder
path-classes: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< SPEF_SLOW=$(RESULTS)/6_final_slow.spef SPEF_FAST=$(RESULTS)/6_final_fast.spef $(if $(SDC_CLASSES),SDC=$(SDC_CLASSES)) \
		$(LAYOUT) scripts/path_classes.tcl > build/path_classes.log 2>&1 || { tail build/path_classes.log; exit 1; }
	grep "^worst path\|^class" build/path_classes.log

# A level's port frame, from the routed layout that first placed its pins in the present outline, which every
# later layout keeps: make port-frame LEVEL=... FRAME_DEF=path/to/6_final.def FRAME_SOURCE="release and commit"
port-frame:
	test -f "$(FRAME_DEF)" || { echo "port-frame: FRAME_DEF must name the routed DEF"; exit 1; }
	test -n "$(FRAME_SOURCE)" || { echo "port-frame: FRAME_SOURCE must name the layout's release and commit"; exit 1; }
	$(PYTHON) scripts/port_frame.py $(FRAME_DEF) $(PORT_FRAME) --source "$(FRAME_SOURCE)"

# Standard cells by unit and by class, of the synthesized netlist and the routed block, and the memories'
# keep-outs by side; RESULTS may name an earlier build and HALOS its halos
HALOS ?= --halo-pin $(shell sed -n 's/^set halo_pin_edge //p' flow/settings.tcl) \
	--halo-edge $(shell sed -n 's/^set halo_edge //p' flow/settings.tcl) \
	$(shell sed -n 's/^set halo_wide_edges {\(.*\)}/\1/p' flow/settings.tcl | xargs -n 3 printf -- '--halo-wide %s %s %s ')
AREA_LEF := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
.PHONY: area-breakdown
area-breakdown:
	@echo "synthesized netlist"
	$(PYTHON) scripts/area_breakdown.py $(RESULTS)/synth/$(LEVEL).v $(AREA_LEF)
	@echo "routed block"
	$(PYTHON) scripts/area_breakdown.py $(RESULTS)/6_final.v $(AREA_LEF) --def $(RESULTS)/6_final.def $(HALOS)

# pin list of the committed abstract, for the integration notes
PIN_TABLE := $(or $(if $(filter readout8,$(LEVEL)),doc/pins8.rst),$(if $(filter readout_short,$(LEVEL)),doc/pins_short.rst),doc/pins.rst)
pin-table: views/$(LEVEL).lef
	LEF=$< PIN_TABLE=$(PIN_TABLE) openroad -exit -no_splash -no_init scripts/pin_table.tcl > build/pin_table.log 2>&1 || \
		{ tail build/pin_table.log; exit 1; }
	grep "^pin table" build/pin_table.log

# Every spare cell with its master and place, from the routed layout. The list is committed, and the floorplan
# check holds the layout to it.
SPARE_LIST ?= views/$(LEVEL)_spares.csv
spare-list: $(RESULTS)/6_final.def
	LAYOUT_DEF=$< SPARE_LIST=$(SPARE_LIST) openroad -exit -no_splash -no_init scripts/spare_list.tcl \
		> $(RESULTS)/spare_list.log 2>&1 || { tail $(RESULTS)/spare_list.log; exit 1; }
	grep "^spare list" $(RESULTS)/spare_list.log

# a small picture of the routed block
picture: $(RESULTS)/readout.png
$(RESULTS)/readout.png: $(RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl \
		> $(RESULTS)/picture.log 2>&1 || { tail $(RESULTS)/picture.log; exit 1; }

# the routed block with the spare clusters (first highlight colour) and the reset trees' buffers marked,
# committed as runs/readout_1.7.png and runs/readout8_1.7.png
picture-spares: $(RESULTS)/readout_spares.png
	cp $< runs/$(LEVEL)_$(RELEASE).png

$(RESULTS)/readout_spares.png: $(RESULTS)/6_final.def flow/picture_spares.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_splash -no_init flow/picture_spares.tcl \
		> $(RESULTS)/picture_spares.log 2>&1 || { tail $(RESULTS)/picture_spares.log; exit 1; }

# constraints and placement before routing, by the sign-off command
EARLY_CONFIG := $(if $(filter readout,$(LEVEL)),signoff/readout130.toml,signoff/$(LEVEL).toml)
signoff-early: $(RESULTS)/3_place.def
	signoff run $(EARLY_CONFIG) --early $(RESULTS)/3_place.def

# The outline that the rule of the physical design notes gives a level's scan netlist, printed beside the frozen
# one. It is run once, when a level's outline is frozen.
outline: $(RESULTS)/synth/$(LEVEL).v
	DERIVE_OUTLINE=1 $(LAYOUT) flow/floorplan.tcl > $(RESULTS)/outline.log 2>&1 || { tail -20 $(RESULTS)/outline.log; exit 1; }
	grep "^outline:" $(RESULTS)/outline.log

# floorplan and scan targets of the placed design, or of the routed one with CHECK_DEF=$(RESULTS)/6_final.def
CHECK_DEF ?= $(RESULTS)/3_place.def
check: $(CHECK_DEF)
	PLACED_DEF=$(CHECK_DEF) openroad -exit -no_splash -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on a placed design whose weight memory is turned by 90 degrees, on one whose die is a row taller than the frozen outline,
# and on four with a spare fault: a spare one site off its place, a spare input off its tie, a cluster without its XOR2, and a register
# in a corner far from every spare flop.
check-bad-input: $(RESULTS)/3_place.def
	PLACED_DEF=$(RESULTS)/3_place.def ROTATED_DEF=$(RESULTS)/rotated_macro.def \
		openroad -exit -no_splash -no_init tests/cases/rotated_macro.tcl > $(RESULTS)/rotated_macro.log 2>&1
	if PLACED_DEF=$(RESULTS)/rotated_macro.def openroad -exit -no_splash -no_init -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(RESULTS)/rotated_macro_check.log 2>&1; then \
		echo "the check passed a rotated memory"; exit 1; fi
	grep "^FAIL memory" $(RESULTS)/rotated_macro_check.log
	PLACED_DEF=$(RESULTS)/3_place.def GROWN_DEF=$(RESULTS)/grown_die.def \
		openroad -exit -no_splash -no_init tests/cases/grown_die.tcl > $(RESULTS)/grown_die.log 2>&1
	if PLACED_DEF=$(RESULTS)/grown_die.def openroad -exit -no_splash -no_init -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(RESULTS)/grown_die_check.log 2>&1; then \
		echo "the check passed a die off the frozen outline"; exit 1; fi
	grep "^FAIL outline" $(RESULTS)/grown_die_check.log
	PLACED_DEF=$(RESULTS)/3_place.def SPARE_FAULTS=$(RESULTS)/spare_fault \
		openroad -exit -no_splash -no_init tests/cases/spare_faults.tcl > $(RESULTS)/spare_faults.log 2>&1
	grep "^moved:\|^untied:\|^far:\|^gated clock:\|^unclocked:\|^removed:" $(RESULTS)/spare_faults.log
	for fault in moved untied no_xor2 far gated_clock unclocked; do \
		if PLACED_DEF=$(RESULTS)/spare_fault_$$fault.def openroad -exit -no_splash -no_init -threads $(THREADS) \
			scripts/check_floorplan.tcl > $(RESULTS)/spare_fault_$${fault}_check.log 2>&1; then \
			echo "the check passed the spare fault $$fault"; exit 1; fi; \
	done
	grep "^FAIL spares/fixed: .* 1 moved (spare_00_nand2 " $(RESULTS)/spare_fault_moved_check.log
	grep "^FAIL spares/tied: 1 inputs off their cluster's ties (spare_00_mux2/S)" $(RESULTS)/spare_fault_untied_check.log
	grep "^FAIL spares/mix: .*(spare_00_xor2 missing).*(cluster 00 lacks an XOR2)" $(RESULTS)/spare_fault_no_xor2_check.log
	grep "^FAIL spares/distance" $(RESULTS)/spare_fault_far_check.log | \
		grep -F "($$(sed -n 's/^far: \(.*\) [0-9.]* um from .*/\1/p' $(RESULTS)/spare_faults.log), cluster"
	grep "^FAIL spares/clock: 0 of .* 1 behind a clock gate (spare_00_dff0)" $(RESULTS)/spare_fault_gated_clock_check.log
	grep "^FAIL spares/clock: 1 of .* spare flops off the core clock (spare_00_dff1)" $(RESULTS)/spare_fault_unclocked_check.log

# The port frame on the placed design, with six port cells turned to the other polarity: an output and an input
# each where the frame has an inverter and the netlist a buffer, where the netlist has an inverter pair, and where
# it has a lone inverter. Each must come back as the frame's cell at its place, with the same polarity to the same
# net behind it. The bad inputs are a frame cell of another function, which must stop the frame, and an inverter
# lost behind a port cell, which the case must see.
SWAP_CASE = PLACED_DB=$(RESULTS)/3_place.odb $(LAYOUT) tests/cases/swapped_port_cells.tcl
frame-swap: $(RESULTS)/3_place.odb
	SWAPPED_FRAME=$(RESULTS)/frame_swap.txt $(SWAP_CASE) > $(RESULTS)/frame_swap.log 2>&1 || \
		{ grep "^FAIL\|rror" $(RESULTS)/frame_swap.log; exit 1; }
	grep "^PASS" $(RESULTS)/frame_swap.log

frame-swap-bad-input: $(RESULTS)/3_place.odb
	for fault in master polarity; do \
		if FRAME_FAULT=$$fault SWAPPED_FRAME=$(RESULTS)/frame_swap_$$fault.txt $(SWAP_CASE) > $(RESULTS)/frame_swap_$$fault.log 2>&1; then \
			echo "the case passed the fault $$fault"; exit 1; fi; \
	done
	grep "port frame: res_valid has sg13g2_buf_[0-9]* where the frame has sg13g2_nand2_2" $(RESULTS)/frame_swap_master.log
	grep "^FAIL ring_out_valid: reaches .* not inverted, given .* inverted" $(RESULTS)/frame_swap_polarity.log

# Everything from a clean checkout to GDS and the views, then the sign-off command for each grade and the project's
# own checks, at every level. A failure of one does not stop the others. The checks judge the layout that the
# sign-off command read, even where a source changed during its run. Both grades of readout read its one layout; the
# 130 MHz grade's run and the whole of readout8, readout8_130 and readout_short go in the background, and their
# output follows at the end. Each level's sign-off reads the simulation models, which are written first.
BUILT := $(addprefix -o ,$(RESULTS)/synth/$(LEVEL).v $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb $(RESULTS)/6_final.def)
signoff:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory signoff-level LEVEL=readout8 > build/signoff_level_readout8.log 2>&1 & level8=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=readout8_130 > build/signoff_level_readout8_130.log 2>&1 & level8_130=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=readout_short > build/signoff_level_readout_short.log 2>&1 & short=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=readout || status=1; \
	wait $$level8 || status=1; \
	cat build/signoff_level_readout8.log; \
	wait $$level8_130 || status=1; \
	cat build/signoff_level_readout8_130.log; \
	wait $$short || status=1; \
	cat build/signoff_level_readout_short.log; \
	$(MAKE) --no-print-directory views-library views-library-bad-input || status=1; \
	exit $$status

signoff-level: $(RESULTS)/6_final.gds views $(CHECKS)/models/sg13g2_stdcell.v
	status=0; \
	$(if $(filter readout,$(LEVEL)),signoff run signoff/readout130.toml > build/signoff_readout130.log 2>&1 & grade130=$$!;) \
	signoff run signoff/$(LEVEL).toml || status=1; \
	$(MAKE) $(BUILT) check CHECK_DEF=$(RESULTS)/6_final.def || status=1; \
	$(MAKE) $(BUILT) checks CHECK_DEF=$(RESULTS)/6_final.def || status=1; \
	$(MAKE) $(BUILT) clock-tree || status=1; \
	$(MAKE) $(BUILT) compare-stage || status=1; \
	$(MAKE) $(BUILT) check-views || status=1; \
	$(if $(LEF_REFERENCE),$(MAKE) lef-compare LEF_COMPARE=$(VIEWS)/$(LEVEL).lef || status=1;) \
	$(if $(filter readout,$(LEVEL)),wait $$grade130 || status=1; cat build/signoff_readout130.log;) \
	exit $$status

# what CI runs on every landing: the sources against every level's limits, and each level's flow through
# placement, readout's and readout8_130's at 7.69 ns and the other derivatives' at 8.70 ns. The flows run beside the
# sign-off's checks, since each synthesis takes three to four minutes. The last lines name the parts that failed and
# each failed flow's last make errors, since the levels' logs are long.
ci:
	mkdir -p build
	status=0; failed=""; \
	$(MAKE) --no-print-directory ci-level LEVEL=readout8 > build/ci_readout8.log 2>&1 & level8=$$!; \
	$(MAKE) --no-print-directory ci-level LEVEL=readout > build/ci_readout.log 2>&1 & level6=$$!; \
	$(MAKE) --no-print-directory ci-level LEVEL=readout_short > build/ci_readout_short.log 2>&1 & short=$$!; \
	$(MAKE) --no-print-directory ci-level LEVEL=readout8_130 > build/ci_readout8_130.log 2>&1 & level8_130=$$!; \
	signoff run signoff/readout130.toml --only lock,design,bench --out build/signoff-ci130 || \
		{ status=1; failed="$$failed signoff:readout130"; }; \
	signoff run signoff/readout.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci || \
		{ status=1; failed="$$failed signoff:readout"; }; \
	signoff run signoff/readout8.toml --only lock,design,bench --out build/signoff-ci8 || \
		{ status=1; failed="$$failed signoff:readout8"; }; \
	signoff run signoff/readout_short.toml --only lock,design,bench --out build/signoff-ci-short || \
		{ status=1; failed="$$failed signoff:readout_short"; }; \
	signoff run signoff/readout8_130.toml --only lock,design,bench --out build/signoff-ci8_130 || \
		{ status=1; failed="$$failed signoff:readout8_130"; }; \
	wait $$level6 || { status=1; failed="$$failed flow:readout"; }; \
	cat build/ci_readout.log; \
	wait $$level8 || { status=1; failed="$$failed flow:readout8"; }; \
	cat build/ci_readout8.log; \
	wait $$short || { status=1; failed="$$failed flow:readout_short"; }; \
	cat build/ci_readout_short.log; \
	wait $$level8_130 || { status=1; failed="$$failed flow:readout8_130"; }; \
	cat build/ci_readout8_130.log; \
	for log in build/ci_readout.log build/ci_readout8.log build/ci_readout_short.log build/ci_readout8_130.log; do \
		grep -H "\*\*\*\|^Killed\|rror 1" $$log | grep -v "^[^:]*:Error: swapped_port_cells.tcl" | tail -3; done; \
	if [ $$status = 0 ]; then echo "ci: every part passed"; else echo "ci: failed:$$failed"; fi; \
	exit $$status

.PHONY: ci-level
# readout_short has no port frame yet, so the frame's swap test runs at the other levels
ci-level:
	$(MAKE) place
	$(MAKE) signoff-early
	$(if $(filter readout,$(LEVEL)),$(MAKE) equiv)
	$(MAKE) check
	$(if $(filter readout,$(LEVEL)),$(MAKE) check-bad-input)
	$(if $(filter-out readout_short,$(LEVEL)),$(MAKE) frame-swap frame-swap-bad-input)
	$(MAKE) fanout CHECK_DEF=$(RESULTS)/3_place.def
	$(if $(LEF_REFERENCE),$(MAKE) lef-compare lef-compare-bad-input)
