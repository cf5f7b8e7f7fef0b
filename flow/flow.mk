# Synthesis to placement

include tools/tools.mk

DESIGN_TOP := graupel_seq
FLOW_BUILD ?= build/flow
FLOW_RESULTS := $(abspath $(FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_REPORTS := $(abspath $(FLOW_BUILD))/reports/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_LOGS := $(abspath $(FLOW_BUILD))/logs/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_NUM_CORES := 4
FUNC_SDC := constraints/func.sdc

# the platform's barred cells, less the clock gate that the RTL instantiates
FLOW_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# sources: the "files" list of design.json, else rtl/*.sv
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
SYNTH_REPORTS := $(FLOW_BUILD)/synth/reports
FLOW_SETTINGS := flow/config.mk flow/plan.tcl

.PHONY: synth floorplan place place-timing place-picture check-floorplan check-floorplan-bad

# synthesis, then the flow's netlist and database from it
synth: $(FLOW_RESULTS)/1_synth.odb

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(SYNTHESIZE)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	$(ORFS) do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) do-1_synth

# Floorplan stages, each rerun when its own scripts change: outline,
# keep-out and pins; macros and scan flops; rows; grid.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/outline.tcl flow/floorplan.tcl \
		flow/pins.tcl flow/tracks.tcl $(FLOW_SETTINGS)
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/scan_replace.tcl
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/floorplan_saved.tcl
	$(ORFS) $(ORFS_KEEP_SYNTH) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement stages: rough placement and scan stitching, then pins, timing
# driven placement, repair and legalization.
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/capture_band.tcl flow/scan_stitch.tcl
	$(ORFS) $(ORFS_KEEP_SYNTH) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb flow/capture_nudge.tcl flow/placement_saved.tcl
	$(ORFS) $(ORFS_KEEP_SYNTH) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc

# floorplan and scan rules on the placed design
CHECK_ENV = CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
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

# picture of the placed design
PLACE_PICTURE ?= $(FLOW_REPORTS)/place.png
place-picture: $(FLOW_RESULTS)/3_place.odb scripts/place_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(abspath $(PLACE_PICTURE)) \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
		openroad -exit -no_splash -gui scripts/place_picture.tcl
