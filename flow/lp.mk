# Low-power revision (release 1.4)
#
# The release 1.2 RTL (the patches of releases 1.1 and 1.2) with its own
# patches in eco/lp, synthesized with clock gates on register enables and
# laid out again from synthesis on the die, pins and macro places of
# release 1.2, at the releases' 7.2727 ns. Its flow runs the stages of
# flow.mk in a build folder of its own, with the 160 MHz grade's placement
# bands, lane grant branches and per-corner ECO, and its own macro hook,
# which puts the inferred gates' test enable on scan_en. From the clock
# tree on its port buffers are held in place, and the tree cells ahead of
# its latest register clocks are strengthened (late_clock_stage.tcl).

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(V4_PATCHES) $(sort $(wildcard eco/r15/*.patch)) $(sort $(wildcard eco/lp/*.patch))
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_CONFIG := signoff/graupel_seq_lp.toml
LP_FLOW := $(LP_DIR)/flow
LP_RESULTS := $(abspath $(LP_FLOW))/results/ihp-sg13g2/$(DESIGN_TOP)/base
LP_REPORTS := $(abspath $(LP_FLOW))/reports/ihp-sg13g2/$(DESIGN_TOP)/base
LP_SYNTH := $(LP_FLOW)/synth/$(DESIGN_TOP).v
LP_SYNTH_REPORTS := $(LP_FLOW)/synth/reports

include flow/lp_settings.mk

LP_ENV = KEEP_DIE_AREA="$(GRADE_DIE_AREA)" ROUTE_HOLD_ALLOWANCE=$(ROUTE_HOLD_ALLOWANCE) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
	LATE_CLOCK_WINDOW=$(LATE_CLOCK_WINDOW)
LP_HOLD_INPUTS = tools/hold_repair.tcl flow/lp_settings.mk
LP_VARS = FLOW_BUILD=$(LP_FLOW) STAMPS=$(LP_DIR)/stamps RTL_FILES="$(LP_RTL_FILES)" SYNTH_CLOCK_GATING=1 \
	POST_MACRO_PLACE_TCL=$(abspath flow/lp_macro_place.tcl) \
	MACROS_EXTRA_INPUTS="flow/lp_macro_place.tcl flow/gate_test_enable.tcl" \
	PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath flow/grade_place_bands.tcl) \
	ROUGH_PLACE_EXTRA_INPUTS="flow/grade_place_bands.tcl flow/lane_band_stage.tcl" \
	PRE_DETAIL_PLACE_TCL=$(abspath flow/port_buffers.tcl) PLACE_EXTRA_INPUTS=flow/port_buffers.tcl \
	PRE_CTS_TCL=$(abspath flow/port_buffers_hold.tcl) POST_CTS_TCL=$(abspath flow/lp_late_clock_finish.tcl) \
	SCAN_HOLD_TCL=flow/lp_scan_hold.tcl CTS_EXTRA_INPUTS="flow/port_buffers_hold.tcl flow/lp_clock_prepare.tcl \
	flow/lp_late_clock_finish.tcl flow/late_clock_stage.tcl flow/lp_clock_finish.tcl \
	flow/grant_branch_stage.tcl flow/lp_scan_hold.tcl tools/hold_repair.tcl flow/lp_settings.mk" \
	PRE_GLOBAL_ROUTE_TCL=$(abspath flow/lp_route_layers.tcl) GRT_EXTRA_INPUTS="flow/lp_route_layers.tcl $(LP_HOLD_INPUTS)" \
	EXTRACT_TCL=flow/extract_signoff_rc.tcl ECO_TCL=flow/lp_eco.tcl \
	ECO_EXTRA_INPUTS="flow/grade_eco.tcl flow/eco.tcl tools/sram_clock_eco.tcl $(LP_HOLD_INPUTS)"

.PHONY: lp-sources lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-eco lp-final lp-gds lp-handoff \
	lp-checks lp-equivalence lp-equivalence-place lp-picture lp-paths lp-scan-gate-bad lp-scan-gate-twin lp-rtl-same \
	lp-records lp-extra-rules lp-extra-rules-strips lp-tile-markers lp-port-buffers lp-port-buffers-bad

# Copy the RTL, the testbench and design.json, and apply the patches of
# 1.1, 1.2 and the revision.
lp-sources: $(LP_SRC)/design.json

$(STAMPS)/lp_sources.sha: $(LP_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) scripts/eco_sources.py

$(LP_SRC)/design.json: $(STAMPS)/lp_sources.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb design.json $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(LP_SRC)

# the flow's stages on the revision's sources, each from the one before
lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-eco lp-final lp-gds: $(LP_SRC)/design.json
	$(LP_ENV) $(MAKE) --no-print-directory $(subst lp-,,$@) $(LP_VARS)

LP_HANDOFF := $(LP_DIR)/handoff

lp-handoff: lp-gds flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SCAN_SDC)
	$(call handoff_views,$(LP_RESULTS),$(LP_HANDOFF))

# The project's checks on the revision's layout, each with its RTL,
# netlist, chain record, limits and folders.
LP_CHECK_VARS = $(LP_VARS) CHECKS_DIR=$(LP_DIR)/checks HANDOFF_DIR=$(LP_HANDOFF) \
	SCAN_CHAINS=$(LP_REPORTS)/3_scan_chains.tsv CHECK_LIMITS=$(LP_CONFIG:.toml=.limits.toml) \
	EQUIV_DIR=$(realpath build)/lp/equivalence EQUIV_DB=$(LP_RESULTS)/6_final.odb \
	EQUIV_HINTS=$(LP_SYNTH_REPORTS)/hints

lp-checks: lp-gds
	$(LP_ENV) $(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) scan-flush-bad $(LP_CHECK_VARS)

# equivalence of the revision's final netlist with its RTL, with the hints
# of the clock gates
lp-equivalence: lp-gds
	$(LP_ENV) $(MAKE) --no-print-directory equivalence $(LP_CHECK_VARS)

# the same on the placed netlist, for CI
lp-equivalence-place: lp-place
	$(LP_ENV) $(MAKE) --no-print-directory equivalence $(LP_CHECK_VARS) EQUIV_DB=$(LP_RESULTS)/3_place.odb \
		EQUIV_DIR=$(realpath build)/lp/equivalence-place

lp-picture: lp-gds
	$(LP_ENV) $(MAKE) --no-print-directory layout-picture $(LP_VARS) LAYOUT_PICTURE=$(LP_DIR)/layout.png

# Worst paths by class on the final layout, in both modes at the slow and
# the fast corner, each on its own corner's parasitics at sign-off's RC.
LP_PATHS_DIR := $(LP_DIR)/paths

lp-paths: lp-gds
	$(LP_ENV) $(MAKE) --no-print-directory final-rc $(LP_VARS)
	for mode in func scan; do for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		mkdir -p $(LP_PATHS_DIR)/$${mode}_$$corner; \
		$(LP_ENV) TIMING_DESIGN=$(LP_RESULTS)/6_final.odb TIMING_SPEF=$(LP_RESULTS)/6_final_rc_$$corner.spef \
		TIMING_SDC=constraints/$$mode.sdc TIMING_LIBS="$$libraries" TIMING_OUT=$(abspath $(LP_PATHS_DIR))/$${mode}_$$corner \
			timeout 1200 $(PNR_SHELL) scripts/grade_paths.tcl > $(LP_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(LP_PATHS_DIR)/$${mode}_$$corner.log; echo "FAIL lp-paths: $$mode $$corner"; exit 1; }; \
		echo "lp-paths: $$mode mode, $$corner corner"; cat $(LP_PATHS_DIR)/$${mode}_$$corner/classes.txt; \
	done; done

# The scan flush on the revision's final netlist with the test enable of
# one inferred clock gate tied low; the registers behind it stop shifting,
# and the flush must fail.
LP_GATE_TWIN := clockgate$$_1

lp-scan-gate-bad: lp-gds
	$(LP_ENV) $(MAKE) --no-print-directory lp-scan-gate-twin $(LP_CHECK_VARS)

lp-scan-gate-twin:
	tclsh $(CHECK_CASES)/tie_gate_test_enable.tcl $(SCAN_NETLIST) '$(LP_GATE_TWIN)' $(SCAN_DIR)/gate/netlist.v
	$(call scan_flush,$(SCAN_DIR)/gate/netlist.v,$(SCAN_DIR)/gate)
	test "$$(cat $(SCAN_DIR)/gate/status)" != 0 && grep -q '^SCAN FAIL' $(SCAN_DIR)/gate/simulation.log
	@echo "lp-scan-gate-bad: the flush failed with a clock gate's test enable tied low, as it must"

# The revision's RTL is the 137.5 MHz part's while eco/lp holds no patch:
# the two patched copies must be the same, file by file.
lp-rtl-same: lp-sources r15-sources
	@if [ -n "$(wildcard eco/lp/*.patch)" ]; then echo "lp-rtl-same: eco/lp has patches, nothing to compare"; \
	else diff -r $(R15_SRC)/rtl $(LP_SRC)/rtl && echo "lp-rtl-same: the revision's RTL equals the 137.5 MHz part's"; fi

# Power records of the revision beside release 1.2: sign-off's power check
# alone on release 1.2 in the goal's window and on the revision over the
# whole run, then the tables by group, the hold cells by class and the
# clock tree by level.
LP_RECORD_RUNS := graupel_seq-v4-window:signoff/graupel_seq_v4_window.toml \
	graupel_seq_lp-run:signoff/graupel_seq_lp_run.toml

lp-records:
	for run in $(LP_RECORD_RUNS); do \
		name=$${run%%:*}; \
		signoff run $${run#*:} --only power -j 4 --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
		grep -E '^(PASS|FAIL) |^figures' build/signoff/$$name.log; \
		grep -q '^PASS  power' build/signoff/$$name.log || exit 1; \
	done
	$(MAKE) -k power-groups-lp power-groups-lp-bad hold-cells-lp hold-cells-lp-bad clock-levels clock-levels-bad

# The kit's extra DRC rules on the revision's GDS, in tiles as for the
# grade, and the strips around the tile borders without tiles. Both run
# for hours and are started by hand.
LP_EXTRA_RULES_DIR := $(LP_DIR)/extra_rules

lp-extra-rules: $(LP_RESULTS)/6_final.gds scripts/extra_rules.drc
	$(call extra_rules,$(LP_RESULTS)/6_final.gds,$(LP_EXTRA_RULES_DIR))

lp-extra-rules-strips: $(LP_RESULTS)/6_final.gds scripts/clip_strips.py scripts/border_markers.py
	$(call extra_rules_strips,$(LP_RESULTS)/6_final.gds,$(LP_EXTRA_RULES_DIR))

lp-tile-markers: scripts/tile_markers.py
	python3 scripts/tile_markers.py $(LP_EXTRA_RULES_DIR)/extra_rules.lyrdb $(EXTRA_RULES_BORDERS)

# Every input port but the clocks drives one buffer beside its pin on the
# revision's final layout; its placement before the port buffer stage must
# fail the same check. Within 50 um, since the first row lies about 20 um
# inside the die edge and legalization moves a buffer by a few rows.
PORT_REACH := 50

lp-port-buffers: lp-gds scripts/port_buffers_check.tcl
	PORT_DB=$(LP_RESULTS)/6_final.odb PORT_REACH=$(PORT_REACH) $(CHECK_PNR_SHELL) scripts/port_buffers_check.tcl \
		> $(LP_DIR)/port_buffers.log 2>&1; status=$$?; grep 'port-buffers' $(LP_DIR)/port_buffers.log; exit $$status

lp-port-buffers-bad: lp-place scripts/port_buffers_check.tcl
	mkdir -p $(LP_DIR)
	PORT_DB=$(LP_RESULTS)/3_4_place_resized.odb PORT_REACH=$(PORT_REACH) $(CHECK_PNR_SHELL) scripts/port_buffers_check.tcl \
		> $(LP_DIR)/port_buffers_bad.log 2>&1; echo $$? > $(LP_DIR)/port_buffers_bad.status
	tail -2 $(LP_DIR)/port_buffers_bad.log
	test "$$(cat $(LP_DIR)/port_buffers_bad.status)" != 0 && grep -q '^FAIL port-buffers' $(LP_DIR)/port_buffers_bad.log
	@echo "lp-port-buffers-bad: the check failed on the placement before the port buffer stage, as it must"
