# 160 MHz grade (release 1.3)
#
# The release 1.2 RTL with the slot timer's burst guards counted in 6.25 ns
# cycles (eco/g160), laid out again with core_clk at 6.25 ns on the die,
# pins and macro places of release 1.2. The grade's sources are the copy of
# the RTL and testbench that the 1.1, 1.2 and grade patches make; its flow
# runs the stages of flow.mk in a build folder of its own, so the release
# databases stay as they are. Each input port gets a buffer beside its pin,
# as on the other parts, held in place from the clock tree on, and the tree
# builder the low-power revision's slew aim. Its clock-tree hook adds the
# later clock on the SRAM read capture registers that are not already far
# enough behind their macros, before the repair.

GRADE_PERIOD := 6.25
GRADE_DIR := build/grade160
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(V4_PATCHES) $(sort $(wildcard eco/g160/*.patch)) $(sort $(wildcard eco/r15/*.patch))
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_CONFIG := signoff/graupel_seq_160.toml
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_RESULTS := $(abspath $(GRADE_FLOW))/results/ihp-sg13g2/$(DESIGN_TOP)/base
GRADE_REPORTS := $(abspath $(GRADE_FLOW))/reports/ihp-sg13g2/$(DESIGN_TOP)/base
GRADE_SYNTH := $(GRADE_FLOW)/synth/$(DESIGN_TOP).v

# die of releases 1.0 to 1.2, in microns
GRADE_DIE_AREA := 0 0 2241.02 1400.64

# the buffer in front of the capture registers' clock pins
GRADE_OFFSET_CELL := sg13g2_buf_2
# A leaf net of capture registers that comes this far behind its macros'
# clock pins, on placement estimates after the tree, keeps its clock, in ns.
# The read needs 0.1 ns (the plan, section "160 MHz grade"), and the margin
# leaves 0.15 ns for routing and repair.
GRADE_OFFSET_MARGIN := 0.25

GRADE_ENV = CORE_CLK_PERIOD=$(GRADE_PERIOD) KEEP_DIE_AREA="$(GRADE_DIE_AREA)" \
	CAPTURE_OFFSET_CELL=$(GRADE_OFFSET_CELL) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
	CAPTURE_OFFSET_MARGIN=$(GRADE_OFFSET_MARGIN)
GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) STAMPS=$(GRADE_DIR)/stamps RTL_FILES="$(GRADE_RTL_FILES)" \
	PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath flow/grade_place_bands.tcl) \
	ROUGH_PLACE_EXTRA_INPUTS="flow/grade_place_bands.tcl flow/lane_band_stage.tcl" \
	PRE_DETAIL_PLACE_TCL=$(abspath flow/port_buffers.tcl) PLACE_EXTRA_INPUTS=flow/port_buffers.tcl \
	PRE_CTS_TCL=$(abspath flow/port_buffers_hold.tcl) POST_CTS_TCL=$(abspath flow/grade_clock_finish.tcl) \
	CTS_EXTRA_INPUTS="flow/port_buffers_hold.tcl flow/lp_clock_prepare.tcl flow/lp_settings.mk flow/grade_clock_finish.tcl \
	flow/grant_branch_stage.tcl flow/capture_offset_stage.tcl flow/sram_feed_stage.tcl flow/grade.mk" \
	EXTRACT_TCL=flow/extract_signoff_rc.tcl ECO_TCL=flow/grade_eco.tcl ECO_EXTRA_INPUTS="flow/eco.tcl tools/sram_clock_eco.tcl"

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-eco \
	grade-final grade-gds grade-handoff grade-checks grade-equivalence grade-picture grade-paths grade-timing grade-offset grade-port-buffers \
	grade-extra-rules grade-extra-rules-strips grade-tile-markers tile-markers-bad

# Copy the RTL, the testbench and design.json, apply the patches of 1.1,
# 1.2 and the grade, and give the copy's design file the grade's period.
grade-sources: $(GRADE_SRC)/design.json

$(STAMPS)/grade_sources.sha: $(GRADE_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) scripts/eco_sources.py \
	scripts/grade_design.py

$(GRADE_SRC)/design.json: $(STAMPS)/grade_sources.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
		echo "grade: applying $$patch"; patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(GRADE_SRC)
	python3 scripts/grade_design.py $(GRADE_SRC)/design.json --clock core_clk --period $(GRADE_PERIOD)

# the flow's stages on the grade's sources, each from the one before
grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-eco grade-final grade-gds: \
	$(GRADE_SRC)/design.json
	$(GRADE_ENV) $(MAKE) --no-print-directory $(subst grade-,,$@) $(GRADE_VARS)

# The hand-off views of the grade, timed at its period.
GRADE_HANDOFF := $(GRADE_DIR)/handoff

grade-handoff: export CORE_CLK_PERIOD = $(GRADE_PERIOD)
grade-handoff: grade-gds flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SCAN_SDC)
	$(call handoff_views,$(GRADE_RESULTS),$(GRADE_HANDOFF))

# The project's checks on the grade's layout, each with the grade's RTL,
# netlist, chain record, limits and folders. The flow's variables go along,
# so that no stage's stamp reads other inputs and runs again.
GRADE_CHECK_VARS = $(GRADE_VARS) CHECKS_DIR=$(GRADE_DIR)/checks HANDOFF_DIR=$(GRADE_HANDOFF) \
	SCAN_CHAINS=$(GRADE_REPORTS)/3_scan_chains.tsv CHECK_LIMITS=$(GRADE_CONFIG:.toml=.limits.toml) \
	EQUIV_DIR=$(realpath build)/grade160/equivalence EQUIV_DB=$(GRADE_RESULTS)/6_final.odb

grade-checks: grade-gds
	$(GRADE_ENV) $(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) scan-flush-bad $(GRADE_CHECK_VARS)

# equivalence of the grade's final netlist with its RTL
grade-equivalence: grade-gds
	$(GRADE_ENV) $(MAKE) --no-print-directory equivalence $(GRADE_CHECK_VARS)

# picture of the grade's routed layout
grade-picture: grade-gds
	$(GRADE_ENV) $(MAKE) --no-print-directory layout-picture $(GRADE_VARS) LAYOUT_PICTURE=$(GRADE_DIR)/layout.png

# Worst paths by class on the final layout, in both modes at the slow and
# the fast corner, each on its own corner's parasitics at sign-off's RC.
GRADE_PATHS_DIR := $(GRADE_DIR)/paths

grade-paths: grade-gds
	$(GRADE_ENV) $(MAKE) --no-print-directory final-rc $(GRADE_VARS)
	for mode in func scan; do for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		mkdir -p $(GRADE_PATHS_DIR)/$${mode}_$$corner; \
		$(GRADE_ENV) TIMING_DESIGN=$(GRADE_RESULTS)/6_final.odb TIMING_SPEF=$(GRADE_RESULTS)/6_final_rc_$$corner.spef \
		TIMING_SDC=constraints/$$mode.sdc TIMING_LIBS="$$libraries" TIMING_OUT=$(abspath $(GRADE_PATHS_DIR))/$${mode}_$$corner \
			timeout 1200 $(PNR_SHELL) scripts/grade_paths.tcl > $(GRADE_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(GRADE_PATHS_DIR)/$${mode}_$$corner.log; echo "FAIL grade-paths: $$mode $$corner"; exit 1; }; \
		echo "grade-paths: $$mode mode, $$corner corner"; cat $(GRADE_PATHS_DIR)/$${mode}_$$corner/classes.txt; \
	done; done

# Timing at global route by class of path, and the clock figures of
# core_clk on the same wires, one session a corner.
grade-timing:
	for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		mkdir -p $(GRADE_DIR)/timing/$$corner; \
		$(GRADE_ENV) TIMING_DESIGN=$(GRADE_RESULTS)/5_1_grt.odb TIMING_GUIDES=$(GRADE_RESULTS)/route.guide \
		TIMING_SDC=$(FUNC_SDC) TIMING_LIBS="$$libraries" TIMING_RC=$(PLATFORM_DIR)/setRC.tcl \
		TIMING_OUT=$(abspath $(GRADE_DIR))/timing/$$corner \
			timeout 1200 $(PNR_SHELL) scripts/grade_paths.tcl > $(GRADE_DIR)/timing/$$corner.log 2>&1 \
			|| { tail -5 $(GRADE_DIR)/timing/$$corner.log; echo "FAIL grade-timing: $$corner"; exit 1; }; \
		echo "grade-timing: $$corner corner"; cat $(GRADE_DIR)/timing/$$corner/classes.txt; \
	done

# The plan's clock offset tried on the trial's clock-tree database: one
# buf_2 in front of the bank and row reader capture registers' clock pins,
# then the core-skew check and the paths by class at the slow corner on the
# placement estimate, before and after.
GRADE_OFFSET := $(GRADE_DIR)/offset

grade-offset:
	mkdir -p $(GRADE_OFFSET)
	$(GRADE_ENV) OFFSET_DB_IN=$(GRADE_RESULTS)/4_cts.odb OFFSET_DB_OUT=$(abspath $(GRADE_OFFSET))/4_cts_offset.odb \
	OFFSET_CELL=sg13g2_buf_2 TIMING_SDC=$(FUNC_SDC) TIMING_LIBS="$(SYNTH_LIB_FILES)" \
	TIMING_RC=$(PLATFORM_DIR)/setRC.tcl \
		$(PNR_SHELL) flow/capture_offset.tcl > $(GRADE_OFFSET)/capture_offset.log 2>&1 \
		|| { tail -5 $(GRADE_OFFSET)/capture_offset.log; echo "FAIL grade-offset"; exit 1; }
	grep '^capture-offset:' $(GRADE_OFFSET)/capture_offset.log
	for database in $(GRADE_RESULTS)/4_cts.odb $(abspath $(GRADE_OFFSET))/4_cts_offset.odb; do \
		name=$$(basename $$database .odb); \
		$(GRADE_ENV) $(MAKE) --no-print-directory core-skew FLOW_RESULTS=$(GRADE_RESULTS) \
			CHECKS_DIR=$(GRADE_OFFSET)/$$name CHECK_DB=$$database CHECK_SPEF= || exit 1; \
		mkdir -p $(GRADE_OFFSET)/$$name/paths; \
		$(GRADE_ENV) TIMING_DESIGN=$$database TIMING_SDC=$(FUNC_SDC) TIMING_LIBS="$(SYNTH_LIB_FILES)" \
		TIMING_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_OUT=$(abspath $(GRADE_OFFSET))/$$name/paths \
			timeout 1200 $(PNR_SHELL) scripts/grade_paths.tcl > $(GRADE_OFFSET)/$$name/paths.log 2>&1 \
			|| { tail -5 $(GRADE_OFFSET)/$$name/paths.log; echo "FAIL grade-offset: $$name paths"; exit 1; }; \
		echo "grade-offset: $$name"; cat $(GRADE_OFFSET)/$$name/paths/classes.txt; \
	done

# The kit's extra DRC rules on the grade's GDS, in tiles as for releases 1.1
# and 1.2, and the strips around the tile borders without tiles. Both run
# for hours and are started by hand.
GRADE_EXTRA_RULES_DIR := $(GRADE_DIR)/extra_rules

grade-extra-rules: $(GRADE_RESULTS)/6_final.gds scripts/extra_rules.drc
	$(call extra_rules,$(GRADE_RESULTS)/6_final.gds,$(GRADE_EXTRA_RULES_DIR))

grade-extra-rules-strips: $(GRADE_RESULTS)/6_final.gds scripts/clip_strips.py scripts/border_markers.py
	$(call extra_rules_strips,$(GRADE_RESULTS)/6_final.gds,$(GRADE_EXTRA_RULES_DIR))

# The tiled run's markers by tile border; a marker more than 1 um from a
# border fails. The report with one marker far from every border must fail.
grade-tile-markers: scripts/tile_markers.py
	python3 scripts/tile_markers.py $(GRADE_EXTRA_RULES_DIR)/extra_rules.lyrdb $(EXTRA_RULES_BORDERS)

tile-markers-bad: scripts/tile_markers.py
	mkdir -p $(GRADE_DIR)
	python3 scripts/tile_markers.py tests/cases/markers_one.lyrdb $(EXTRA_RULES_BORDERS) > $(GRADE_DIR)/tile_markers_bad.log 2>&1; \
		echo $$? > $(GRADE_DIR)/tile_markers_bad.status
	cat $(GRADE_DIR)/tile_markers_bad.log
	test "$$(cat $(GRADE_DIR)/tile_markers_bad.status)" != 0 && grep -q '^FAIL tile-markers: 1 of 1 markers' $(GRADE_DIR)/tile_markers_bad.log
	@echo "tile-markers-bad: the check failed on the marker away from the borders, as it must"

# Every input port but the clocks drives one buffer beside its pin, as on
# the other parts (PORT_REACH in flow/lp.mk).
grade-port-buffers: grade-gds scripts/port_buffers_check.tcl
	PORT_DB=$(GRADE_RESULTS)/6_final.odb PORT_REACH=$(PORT_REACH) $(CHECK_PNR_SHELL) scripts/port_buffers_check.tcl \
		> $(GRADE_DIR)/port_buffers.log 2>&1; status=$$?; grep 'port-buffers' $(GRADE_DIR)/port_buffers.log; exit $$status
