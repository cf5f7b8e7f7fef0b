# Synthesis to GDS

include tools/tools.mk

DESIGN_TOP := graupel_seq
FLOW_BUILD ?= build/flow
FLOW_RESULTS := $(abspath $(FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_REPORTS := $(abspath $(FLOW_BUILD))/reports/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_LOGS := $(abspath $(FLOW_BUILD))/logs/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_NUM_CORES := 6
FUNC_SDC := constraints/func.sdc
SCAN_SDC := constraints/scan.sdc
STAMPS := build/stamps

# the platform's barred cells, less the clock gate that the RTL instantiates
FLOW_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# sources: the "files" list of design.json, else rtl/*.sv
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
TYPICAL_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
FLOW_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
SYNTH_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
SYNTH_REPORTS := $(FLOW_BUILD)/synth/reports
FLOW_SETTINGS := flow/config.mk flow/plan.tcl

.PHONY: synth synth-units floorplan place cts grt route eco final gds final-rc clock-report handoff equivalence \
	place-timing place-picture layout-picture check-floorplan check-floorplan-bad FORCE

# Stamps: each stage depends on the sha256 of its inputs, kept in
# $(STAMPS)/NAME.sha and rewritten only when that sum changes. A stage's
# inputs are its scripts and settings and the database of the stage before.
FORCE:

$(STAMPS)/%.sha: FORCE
	@flow/stamp $@ $(filter-out FORCE,$^)

# synthesis, then the flow's netlist and database from it
synth: $(FLOW_RESULTS)/1_synth.odb

# SYNTH_CLOCK_GATING, set by the low-power revision alone, lets synthesis
# infer clock gates (tools/synth_gating.tcl).
SYNTH_CLOCK_GATING ?=

$(STAMPS)/synth.sha: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synth_gating.tcl tools/tools.mk

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(SYNTHESIZE)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	$(ORFS) do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) do-1_synth

# the same sources with every module kept, for the cell count by unit
UNITS_NETLIST := $(FLOW_BUILD)/synth-units/$(DESIGN_TOP).v

synth-units: $(UNITS_NETLIST)

$(UNITS_NETLIST): $(STAMPS)/synth.sha tools/synth_units.tcl
	$(SYNTHESIZE_UNITS)

# Floorplan stages, each rerun when its own scripts change: outline,
# keep-out and pins; macros and scan flops; rows; grid.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/tracks.tcl \
	$(FLOW_SETTINGS) | $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_1_floorplan

# A revision that adds a stage to the macro hook names its scripts in
# MACROS_EXTRA_INPUTS.
MACROS_EXTRA_INPUTS ?=

$(STAMPS)/macros.sha: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/scan_replace.tcl $(MACROS_EXTRA_INPUTS)

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/macros.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_2_floorplan_macro

$(STAMPS)/tapcell.sha: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/tapcell.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_3_floorplan_tapcell

$(STAMPS)/grid.sha: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/floorplan_saved.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/grid.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement stages: rough placement and scan stitching, then pins, timing
# driven placement, repair and legalization. A grade that adds placement
# bands names their scripts in ROUGH_PLACE_EXTRA_INPUTS, and a revision
# with a placement hook of its own names it in PLACE_EXTRA_INPUTS.
place: $(FLOW_RESULTS)/3_place.odb

ROUGH_PLACE_EXTRA_INPUTS ?=
PLACE_EXTRA_INPUTS ?=

$(STAMPS)/rough_place.sha: $(FLOW_RESULTS)/2_floorplan.odb flow/capture_band.tcl flow/scan_stitch.tcl \
	$(ROUGH_PLACE_EXTRA_INPUTS)

$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(STAMPS)/rough_place.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-3_1_place_gp_skip_io

$(STAMPS)/place.sha: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb flow/capture_nudge.tcl flow/placement_saved.tcl \
	$(PLACE_EXTRA_INPUTS)

$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc

# Clock trees and the repair after them, hold repair of the shift paths
# under the scan constraints, then the spare cells. A grade that adds a
# stage to the tree's hook names its scripts in CTS_EXTRA_INPUTS, and one
# with a shift repair of its own names it in SCAN_HOLD_TCL.
CTS_EXTRA_INPUTS ?=
SCAN_HOLD_TCL ?= flow/scan_hold.tcl
cts: $(FLOW_RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_hold.tcl \
	$(SCAN_HOLD_TCL) flow/spare_cells.tcl $(FUNC_SDC) $(SCAN_SDC) flow/config.mk $(CTS_EXTRA_INPUTS)

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-4_1_cts
	$(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(abspath $(SCAN_HOLD_TCL)) RUN_LOG_NAME_STEM=4_2_scan_hold
	$(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=4_3_spare_cells
	cp $(FLOW_RESULTS)/4_3_spare_cells.odb $@

# Global route, with timing repair on its wires; it must end without
# overflow, or detailed routing is not started. A revision with a hook of
# its own names its scripts in GRT_EXTRA_INPUTS.
grt: $(FLOW_RESULTS)/5_1_grt.odb

GRT_EXTRA_INPUTS ?=

$(STAMPS)/grt.sha: $(FLOW_RESULTS)/4_cts.odb flow/route_layers.tcl flow/config.mk $(GRT_EXTRA_INPUTS)

$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-5_1_grt

# detailed route, antenna repair and fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(STAMPS)/route.sha: $(FLOW_RESULTS)/5_1_grt.odb flow/config.mk

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: the last setup, hold and shift-hold repairs
# on extracted wires, routed again where cells changed.
eco: $(FLOW_RESULTS)/6_1_fill.odb

# A grade may extract and repair with scripts of its own (EXTRACT_TCL,
# ECO_TCL), and names any script that they read in ECO_EXTRA_INPUTS.
EXTRACT_TCL ?= flow/extract.tcl
ECO_TCL ?= flow/eco.tcl
ECO_EXTRA_INPUTS ?=

$(STAMPS)/eco.sha: $(FLOW_RESULTS)/5_route.odb $(EXTRACT_TCL) $(ECO_TCL) $(FUNC_SDC) $(SCAN_SDC) flow/config.mk \
	$(ECO_EXTRA_INPUTS)

$(FLOW_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(abspath $(EXTRACT_TCL)) RUN_LOG_NAME_STEM=5_4_extract \
		EXTRACT_DB=$(FLOW_RESULTS)/5_route.odb EXTRACT_SPEF=$(FLOW_RESULTS)/5_route.spef
	$(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(abspath $(ECO_TCL)) RUN_LOG_NAME_STEM=5_5_eco \
		ECO_SPEF=$(FLOW_RESULTS)/5_route.spef

# Final database, DEF, netlist and parasitics from the ECO's result, then
# the GDS.
final: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds

$(STAMPS)/final.sha: $(FLOW_RESULTS)/6_1_fill.odb

$(FLOW_RESULTS)/6_final.def: $(STAMPS)/final.sha
	$(ORFS) $(ORFS_KEEP_SYNTH) do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) $(ORFS_KEEP_SYNTH) do-gds

# Parasitics of a final layout at sign-off's resistance and capacitance, a
# file a corner (6_final_rc_slow.spef, _typ, _fast), for any results folder.
# The hand-off views and the timing checks read them. They are extracted
# from the DEF by the open tool that sign-off extracts with, because the
# place and route tool's own extraction reads some nets 8% heavier than
# sign-off does (run record *Hand-off views against sign-off*). The rule
# names the database, which no rule makes, so that a make with another
# layout's variables does not try to rebuild that layout's DEF.
RC_SHELL = openroad -exit -no_splash -no_init -threads 4

final-rc: $(FLOW_RESULTS)/6_final_rc_slow.spef

%/6_final_rc_slow.spef: %/6_final.odb flow/extract_signoff_rc.tcl
	EXTRACT_DEF=$*/6_final.def EXTRACT_LEFS="$(FLOW_LEFS)" EXTRACT_SPEF=$*/6_final_rc.spef \
	TECH_LEF=$(SYNTH_TECH_LEF) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		$(RC_SHELL) flow/extract_signoff_rc.tcl > $*/6_final_rc.log 2>&1 \
		|| { tail -5 $*/6_final_rc.log; echo "FAIL final-rc: extraction of $*/6_final.def"; exit 1; }
	grep '^extract: wrote' $*/6_final_rc.log

# floorplan and scan rules on the placed design
CHECK_ENV = CHECK_LEFS="$(FLOW_LEFS)" \
	CHECK_CONFIG=flow/config.mk \
	CHECK_MODULES=$(SYNTH_REPORTS)/kept_modules.tsv

check-floorplan: $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan
	$(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_1_floorplan.def CHECK_DEF=$(FLOW_RESULTS)/3_place.def \
	CHECK_CHAINS=$(FLOW_REPORTS)/3_scan_chains.tsv \
		openroad -exit -no_splash -no_init scripts/check_floorplan

# The same check on a layout that breaks the rules; it must fail. Its
# summary line is reworded, so it does not read as a failed test run.
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb scripts/check_floorplan
	python3 tests/cases/make_bad_floorplan.py $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/bad/3_place.def
	$(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_1_floorplan.def CHECK_DEF=$(FLOW_BUILD)/bad/3_place.def \
	CHECK_CHAINS=$(FLOW_REPORTS)/3_scan_chains.tsv \
		openroad -exit -no_splash -no_init scripts/check_floorplan > $(FLOW_BUILD)/bad/check.log 2>&1; \
		echo $$? > $(FLOW_BUILD)/bad/check.status
	sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/bad layout: \1 rules held, \2 broken/p; /^(PASS|FAIL) /p' \
		$(FLOW_BUILD)/bad/check.log
	test "$$(cat $(FLOW_BUILD)/bad/check.status)" != 0
	@echo "check-floorplan-bad: the check failed on the bad layout, as it must"

# placed timing at the slow corner, by clock
place-timing: $(FLOW_RESULTS)/3_place.odb scripts/report_timing.tcl
	REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(FUNC_SDC) REPORT_LIBS="$(SYNTH_LIB_FILES)" \
	REPORT_RC=$(PLATFORM_DIR)/setRC.tcl REPORT_OUT=$(FLOW_REPORTS)/place_timing \
		$(PNR_SHELL) scripts/report_timing.tcl
	cat $(FLOW_REPORTS)/place_timing/summary.txt

# Clock figures on the final layout, one session a corner: core_clk
# insertion and skew, and each lane's capture spread and data less clock.
clock-report: $(FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory final-rc
	for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		REPORT_DB=$(FLOW_RESULTS)/6_final.odb REPORT_SDC=$(FUNC_SDC) REPORT_LIBS="$$libraries" \
		REPORT_RC=$(PLATFORM_DIR)/setRC.tcl REPORT_SPEF=$(FLOW_RESULTS)/6_final_rc_$$corner.spef \
		REPORT_MODULES=$(SYNTH_REPORTS)/kept_modules.tsv REPORT_OUT=$(FLOW_REPORTS)/clocks_$$corner.txt \
			$(PNR_SHELL) flow/clock_report.tcl > $(FLOW_LOGS)/clocks_$$corner.log 2>&1 || exit 1; \
		grep -E "^core_clk (sinks|ear|lat)|capture spread" $(FLOW_REPORTS)/clocks_$$corner.txt | sed "s/^/$$corner: /"; \
	done

# pictures of the placed and the routed design
PLACE_PICTURE ?= $(FLOW_REPORTS)/place.png
LAYOUT_PICTURE ?= $(FLOW_REPORTS)/layout.png
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" openroad -exit -no_splash -gui

place-picture: $(FLOW_RESULTS)/3_place.odb scripts/place_picture.tcl
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(abspath $(PLACE_PICTURE)) $(PICTURE) scripts/place_picture.tcl

layout-picture: $(FLOW_RESULTS)/6_final.def flow/layout_picture.tcl
	PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(LAYOUT_PICTURE)) $(PICTURE) flow/layout_picture.tcl

# Hand-off views: GDS, abstract, Liberty at three corners, netlist, SPEF,
# the constraints of both modes and the lane timing report. Each text view
# is marked with the commit and the flow run, and a manifest lists them all.
HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS := graupel_seq.gds graupel_seq.lef graupel_seq.v graupel_seq_func.sdc graupel_seq_scan.sdc \
	graupel_seq_slow.lib graupel_seq_typical.lib graupel_seq_fast.lib \
	graupel_seq_slow.spef graupel_seq_typical.spef graupel_seq_fast.spef lane_timing.rst

# $(1) is a flow variant's results folder, $(2) the hand-off folder. The
# parasitics of each corner are those of final-rc, and the Liberty models
# are timed on them. A make of its own writes them, since the DEF is
# newer than this make's view of the folder.
define handoff_views
	$(MAKE) --no-print-directory $(1)/6_final_rc_slow.spef
	rm -rf $(2)
	mkdir -p $(2)/work
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(2)/work/views.sdc
	for corner in slow typical fast; do \
		case $$corner in slow) libraries="$(SYNTH_LIB_FILES)"; rc=slow;; typical) libraries="$(TYPICAL_LIB_FILES)"; rc=typ;; \
			fast) libraries="$(FAST_LIB_FILES)"; rc=fast;; esac; \
		cp $(1)/6_final_rc_$$rc.spef $(2)/graupel_seq_$$corner.spef; \
		HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libraries" HANDOFF_DB=$(1)/6_final.odb \
		HANDOFF_SPEF=$(2)/graupel_seq_$$corner.spef HANDOFF_SDC=$(2)/work/views.sdc HANDOFF_DIR=$(2) \
			$(PNR_SHELL) flow/handoff.tcl > $(2)/work/$$corner.log 2>&1 \
			|| { tail -20 $(2)/work/$$corner.log; exit 1; }; \
		grep '^handoff:' $(2)/work/$$corner.log; \
	done
	for mode in func scan; do \
		HANDOFF_LIBS="$(SYNTH_LIB_FILES)" HANDOFF_SPEF=$(2)/graupel_seq_slow.spef HANDOFF_DB=$(1)/6_final.odb \
		HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_OUT=$(2)/graupel_seq_$$mode.sdc \
			$(PNR_SHELL) flow/handoff_sdc.tcl > $(2)/work/$$mode.log 2>&1 \
			|| { tail -20 $(2)/work/$$mode.log; exit 1; }; \
		grep '^handoff:' $(2)/work/$$mode.log; \
	done
	cp $(1)/6_final.gds $(2)/graupel_seq.gds
	cp $(1)/6_final.v $(2)/graupel_seq.v
	$(MAKE) --no-print-directory lane-timing CHECK_DB=$(1)/6_final.odb CHECK_SPEF=$(1)/6_final_rc_CORNER.spef \
		CHECKS_DIR=$(2)/work LANE_REPORT=$(2)/lane_timing.rst
	cd $(2) && for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; done
	python3 scripts/stamp_views.py $(2) $(1)/6_final.odb $(HANDOFF_VIEWS)
	ls -l $(2)
endef

handoff: $(FLOW_RESULTS)/6_final.gds flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SCAN_SDC)
	$(call handoff_views,$(FLOW_RESULTS),$(HANDOFF_DIR))

# equivalence of the placed netlist with the RTL
EQUIV_DB = $(FLOW_RESULTS)/3_place.odb

equivalence: $(FLOW_RESULTS)/3_place.odb tools/equivalence.tcl
	$(EQUIVALENCE)
