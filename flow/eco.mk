# Functional ECO W5 on the release 1.0 database
#
# The release's RTL and scripts stay as they are, so that the stages above
# rebuild the release 1.0 database. The changed RTL and testbench are the
# patches in eco/w5, applied to a copy; the layout change is flow/eco_w5.tcl
# on a copy of the routed database, written as a flow variant of its own.

ECO_DIR := build/eco/w5
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/w5/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN_TOP).v
ECO_VARIANT := eco_w5
ECO_RESULTS := $(abspath $(FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_CONFIG := signoff/graupel_seq_w5.toml

.PHONY: eco-sources eco-synth eco-w5 eco-gds eco-bench eco-bench-credit eco-handoff eco-checks eco-layers \
	eco-layers-bad eco-paths extra-rules extra-rules-bad eco-picture extra-rules-strips

# Copy the RTL, the testbench and design.json, apply every patch, and point
# the copy's file lists at the copy.
eco-sources: $(ECO_SRC)/design.json

$(STAMPS)/eco_sources.sha: $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) scripts/eco_sources.py

$(ECO_SRC)/design.json: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(ECO_SRC)

# the patched RTL synthesized as the release was
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): SYNTH_NETLIST = $(ECO_SYNTH)
$(ECO_SYNTH): SYNTH_REPORTS = $(ECO_DIR)/synth/reports
$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	$(SYNTHESIZE)

# the testbench on the patched copy, with its own run list, and the same
# with the credit probe
eco-bench: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk bench DESIGN_JSON=$(ECO_SRC)/design.json \
		BENCH_DIR=$(ECO_DIR)/tb

eco-bench-credit: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk bench-credit DESIGN_JSON=$(ECO_SRC)/design.json \
		BENCH_CREDIT_DIR=$(ECO_DIR)/tb-credit BENCH_PROBE=$(ECO_SRC)/tb/credit_probe.sv

# The metal-only change on a copy of the routed and filled database of
# release 1.0, then the final database, netlist, parasitics and GDS of the
# variant.
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

eco-w5: $(ECO_RESULTS)/6_1_fill.odb

$(STAMPS)/eco_w5.sha: $(FLOW_RESULTS)/6_1_fill.odb flow/eco_w5.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_w5.sha
	mkdir -p $(ECO_RESULTS) $(ECO_DIR) $(subst /base,/$(ECO_VARIANT),$(FLOW_LOGS) $(FLOW_REPORTS))
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/2_1_floorplan.def $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_w5.tcl) RUN_LOG_NAME_STEM=6_0_eco_w5 \
		ECO_BASE_DB=$(FLOW_RESULTS)/6_1_fill.odb ECO_REPORT=$(abspath $(ECO_DIR))/changes.tsv
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# the hand-off views of the changed layout
eco-handoff: $(ECO_RESULTS)/6_final.gds flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SCAN_SDC)
	$(call handoff_views,$(ECO_RESULTS),$(ECO_HANDOFF))

# Layers whose shapes differ between the release 1.0 and 1.1 layouts. A
# metal-only revision changes metal and via layers alone, so any other layer
# or a moved cell fails.
ECO_LAYERS_DIR := $(ECO_DIR)/layers
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco-layers: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds scripts/layer_diff.py
	mkdir -p $(ECO_LAYERS_DIR)
	$(KLAYOUT_PYTHON) scripts/layer_diff.py $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
		--properties $(LAYER_PROPERTIES) --out $(ECO_LAYERS_DIR)/layers.tsv | tee $(ECO_LAYERS_DIR)/layer_diff.log
	@grep -q '^PASS layer-diff' $(ECO_LAYERS_DIR)/layer_diff.log

# the same against a copy of the 1.1 layout with one cell moved by a site; it
# must fail
eco-layers-bad: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYERS_DIR)/bad
	$(KLAYOUT_PYTHON) tests/cases/move_one_cell.py $(ECO_RESULTS)/6_final.gds $(ECO_LAYERS_DIR)/bad/moved.gds
	$(KLAYOUT_PYTHON) scripts/layer_diff.py $(FLOW_RESULTS)/6_final.gds $(ECO_LAYERS_DIR)/bad/moved.gds \
		--properties $(LAYER_PROPERTIES) --out $(ECO_LAYERS_DIR)/bad/layers.tsv > $(ECO_LAYERS_DIR)/bad/layer_diff.log 2>&1; \
		echo $$? > $(ECO_LAYERS_DIR)/bad/status
	grep -E 'placements of|^(PASS|FAIL)' $(ECO_LAYERS_DIR)/bad/layer_diff.log
	test "$$(cat $(ECO_LAYERS_DIR)/bad/status)" != 0
	grep -q '^FAIL layer-diff: base layers changed: placed cells' $(ECO_LAYERS_DIR)/bad/layer_diff.log
	@echo "eco-layers-bad: the comparison failed on the moved cell, as it must"

# Worst paths through the change, before and after it, in both modes at both
# corners, on each corner's parasitics at sign-off's RC.
ECO_PATHS_DIR := $(ECO_DIR)/paths

eco-paths: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_PATHS_DIR)
	$(MAKE) --no-print-directory $(foreach layout,base $(ECO_VARIANT),$(dir $(FLOW_RESULTS))$(layout)/6_final_rc_slow.spef)
	@for layout in base $(ECO_VARIANT); do for mode in func scan; do for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		results=$(dir $(FLOW_RESULTS))$$layout; \
		TIMING_DESIGN=$$results/6_final.odb TIMING_SPEF=$$results/6_final_rc_$$corner.spef TIMING_SDC=constraints/$$mode.sdc \
		TIMING_LIBS="$$libraries" TIMING_MODE=$$mode TIMING_CORNER=$$corner \
		TIMING_OUT=$(ECO_PATHS_DIR)/$${layout}_$${mode}_$$corner.txt \
			timeout 900 $(CHECK_PNR_SHELL) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${layout}_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(ECO_PATHS_DIR)/$${layout}_$${mode}_$$corner.log; echo "FAIL eco-paths: $$layout $$mode $$corner"; exit 1; }; \
		echo "eco-paths: $$layout $$mode $$corner"; grep -E '^all ' $(ECO_PATHS_DIR)/$${layout}_$${mode}_$$corner.txt; \
	done; done; done

# The project's checks on the changed layout, each with the copy's RTL and
# netlist and folders of its own.
ECO_CHECK_VARS = FLOW_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_DIR)/checks HANDOFF_DIR=$(ECO_HANDOFF) \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$(ECO_SYNTH) STAMPS=$(ECO_DIR)/stamps \
	UNITS_NETLIST=$(ECO_DIR)/synth-units/$(DESIGN_TOP).v

eco-checks: $(ECO_SYNTH)
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(ECO_CHECK_VARS)

# The kit's extra DRC rules, which the sign-off configurations leave out, on
# the release 1.1 GDS in tiles on eight threads. This runs for hours and is
# started by hand.
EXTRA_RULES_DIR := $(ECO_DIR)/extra_rules

# Run the deck in tiles on eight threads and count its markers: $(1) is the
# GDS, $(2) the folder.
define extra_rules
	mkdir -p $(2)
	klayout -b -r scripts/extra_rules.drc -rd input=$(1) -rd topcell=$(DESIGN_TOP) \
		-rd report=$(abspath $(2))/extra_rules.lyrdb -rd log=$(abspath $(2))/extra_rules.log \
		-rd run_mode=flat -rd threads=8 > $(2)/klayout.log 2>&1
	python3 scripts/count_markers.py $(2)/extra_rules.lyrdb
endef

extra-rules: $(ECO_RESULTS)/6_final.gds scripts/extra_rules.drc
	$(call extra_rules,$(ECO_RESULTS)/6_final.gds,$(EXTRA_RULES_DIR))

# the marker count on a report with one marker; it must fail
extra-rules-bad:
	python3 scripts/count_markers.py tests/cases/markers_one.lyrdb > $(ECO_DIR)/markers_bad.log 2>&1; \
		echo $$? > $(ECO_DIR)/markers_bad.status
	cat $(ECO_DIR)/markers_bad.log
	test "$$(cat $(ECO_DIR)/markers_bad.status)" != 0 && grep -q '^FAIL markers: the layout breaks' $(ECO_DIR)/markers_bad.log
	@echo "extra-rules-bad: the count failed on the report with a marker, as it must"

# picture of the north lane bands with the change's spares and nets
ECO_PICTURE ?= $(ECO_DIR)/eco_w5.png

eco-picture: $(ECO_RESULTS)/6_final.def scripts/eco_picture.tcl
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(ECO_PICTURE)) $(PICTURE) scripts/eco_picture.tcl

# The tiled run's markers of pSD.d, pSD.d1 and pSD.e all lie on its tile
# borders. This cuts strips 40 um wide around the four borders and runs the
# deck on them without tiles, in deep mode; the markers must not come back
# near a border. About 20 minutes, four strips side by side.
EXTRA_RULES_BORDERS := 370.4 870.4 1370.4 1870.4
EXTRA_RULES_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

# Cut the strips from GDS $(1) and check them in folder $(2)/strips.
define extra_rules_strips
	mkdir -p $(2)/strips
	$(KLAYOUT_PYTHON) scripts/clip_strips.py $(1) $(2)/strips/strip $(subst $(eval) ,$(comma),$(EXTRA_RULES_BORDERS))
	for x in $(EXTRA_RULES_BORDERS); do \
		strip=strip_$${x%.*}; \
		klayout -b -r $(EXTRA_RULES_DECK) -rd input=$(2)/strips/$$strip.gds -rd topcell=$$strip \
			-rd report=$(abspath $(2))/strips/$$strip.lyrdb -rd log=$(abspath $(2))/strips/$$strip.log \
			-rd run_mode=deep -rd threads=3 > $(2)/strips/$$strip.out 2>&1 & \
	done; wait
	python3 scripts/border_markers.py $(foreach x,$(EXTRA_RULES_BORDERS),$(2)/strips/strip_$(basename $(x)).lyrdb:$(x))
endef

extra-rules-strips: $(ECO_RESULTS)/6_final.gds scripts/clip_strips.py scripts/border_markers.py
	$(call extra_rules_strips,$(ECO_RESULTS)/6_final.gds,$(EXTRA_RULES_DIR))
