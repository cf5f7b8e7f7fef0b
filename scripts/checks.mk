# Project checks beyond the sign-off command

include tools/checks-tools.mk

CHECKS_DIR := build/checks
CHECK_CASES := tests/cases
CHECK_LIMITS := signoff/graupel_seq.limits.toml

.PHONY: checks lane-timing lane-timing-bad core-skew core-skew-bad scan-flush scan-flush-bad \
	reset-check reset-check-bad cell-count cell-count-bad

checks: lane-timing core-skew scan-flush reset-check cell-count

# Timing checks read the latest database that has clock trees. The final
# one comes with each corner's parasitics at sign-off's resistance and
# capacitance (CORNER in CHECK_SPEF stands for the corner), the routed one
# with the flow's extraction, and the clock-tree database uses the
# placement estimate.
CHECK_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/4_cts.odb))
CHECK_SPEF ?= $(if $(filter %/6_final.odb,$(CHECK_DB)),$(CHECK_DB:.odb=_rc_CORNER.spef),$(if $(filter %/4_cts.odb,$(CHECK_DB)),,$(CHECK_DB:.odb=.spef)))
CHECK_TIMING_SHELL = $(if $(filter %.def,$(CHECK_DB)),openroad -exit -no_splash -no_init,$(CHECK_PNR_SHELL))
CHECK_TIMING_ENV = TIMING_DESIGN=$(CHECK_DB) TIMING_LEFS="$(FLOW_LEFS)" \
	TIMING_SDC=$(FUNC_SDC) TIMING_RC=$(PLATFORM_DIR)/setRC.tcl

# the parasitics of corner $(1)
check_spef = $(subst CORNER,$(1),$(CHECK_SPEF))

define need_timing_db
	@test -n "$(CHECK_DB)" || { echo "FAIL no clock-tree database in $(FLOW_RESULTS) (make cts)"; exit 1; }
	$(if $(findstring CORNER,$(CHECK_SPEF)),$(MAKE) --no-print-directory $(call check_spef,slow))
	@echo "checks: timing on $(CHECK_DB)$(if $(CHECK_SPEF), with $(notdir $(CHECK_SPEF)))"
endef

# lane capture timing, one session a corner, and the hand-off report
LANE_DIR := $(CHECKS_DIR)/lane_timing
LANE_REPORT := build/handoff/lane_timing.rst

lane-timing:
	$(need_timing_db)
	mkdir -p $(LANE_DIR)
	@for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		echo "lane-timing: $$corner corner"; \
		$(CHECK_TIMING_ENV) TIMING_SPEF=$(call check_spef,$$corner) TIMING_CORNER=$$corner TIMING_LIBS="$$libraries" \
		TIMING_OUT=$(LANE_DIR)/$$corner.csv \
			timeout 900 $(CHECK_TIMING_SHELL) scripts/lane_timing.tcl > $(LANE_DIR)/$$corner.log 2>&1 \
			|| { tail -5 $(LANE_DIR)/$$corner.log; echo "FAIL lane-timing: $$corner session"; exit 1; }; \
		grep '^timing: lane' $(LANE_DIR)/$$corner.log; \
	done
	tclsh scripts/lane_report.tcl $(LANE_REPORT) $(LANE_DIR)/slow.csv $(LANE_DIR)/fast.csv

# The report on tables whose lane 2 falling-edge flops are clocked 0.6 ns
# late; it must fail.
lane-timing-bad: lane-timing
	tclsh $(CHECK_CASES)/delay_clock.tcl $(LANE_DIR)/slow.csv $(LANE_DIR)/bad/slow.csv '2,*,fall,*' 0.6 4 5
	tclsh scripts/lane_report.tcl $(LANE_DIR)/bad/lane_timing.rst $(LANE_DIR)/bad/slow.csv $(LANE_DIR)/fast.csv \
		> $(LANE_DIR)/bad/report.log 2>&1; echo $$? > $(LANE_DIR)/bad/status
	grep -E 'missed|^(PASS|FAIL)' $(LANE_DIR)/bad/report.log
	test "$$(cat $(LANE_DIR)/bad/status)" != 0 && grep -q 'missed, lane 2 slow: spread' $(LANE_DIR)/bad/report.log
	@echo "lane-timing-bad: the report failed on the late clock, as it must"

# core_clk skew and insertion delay at the slow corner
SKEW_DIR := $(CHECKS_DIR)/core_skew

core-skew:
	$(need_timing_db)
	mkdir -p $(SKEW_DIR)
	$(CHECK_TIMING_ENV) TIMING_SPEF=$(call check_spef,slow) TIMING_LIBS="$(SYNTH_LIB_FILES)" \
	TIMING_OUT=$(SKEW_DIR)/arrivals.csv \
		timeout 900 $(CHECK_TIMING_SHELL) scripts/core_skew.tcl > $(SKEW_DIR)/session.log 2>&1 \
		|| { tail -5 $(SKEW_DIR)/session.log; echo "FAIL core-skew: timing session"; exit 1; }
	grep '^skew:' $(SKEW_DIR)/session.log
	tclsh scripts/core_skew_report.tcl $(SKEW_DIR)/arrivals.csv

# the same with one SRAM bank's clock pins 0.7 ns late; it must fail
core-skew-bad: core-skew
	tclsh $(CHECK_CASES)/delay_clock.tcl $(SKEW_DIR)/arrivals.csv $(SKEW_DIR)/bad/arrivals.csv \
		'sram,u_event_store.g_lane?0?.g_bank?0?.*' 0.7 2
	tclsh scripts/core_skew_report.tcl $(SKEW_DIR)/bad/arrivals.csv > $(SKEW_DIR)/bad/report.log 2>&1; \
		echo $$? > $(SKEW_DIR)/bad/status
	grep -E 'skew|^(PASS|FAIL)' $(SKEW_DIR)/bad/report.log
	test "$$(cat $(SKEW_DIR)/bad/status)" != 0 && grep -q '^core-skew: skew missed' $(SKEW_DIR)/bad/report.log
	@echo "core-skew-bad: the check failed on the late SRAM clock, as it must"

# Scan shift through every chain of the stitched netlist, with the chain
# lengths from the stitching record.
SCAN_DIR := $(CHECKS_DIR)/scan_flush
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/3_scan_chains.tsv

define scan_flush
	@test -r $(1) || { echo "FAIL scan-flush: no netlist $(1)"; exit 1; }
	@test -r $(SCAN_CHAINS) || { echo "FAIL scan-flush: no chain record $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(2)
	awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain = 0; chain < 9; chain++) print "+length" chain "=" count[chain] }' \
		$(SCAN_CHAINS) > $(2)/lengths.f
	@echo "scan-flush: $(1), chains of $$(sed 's/.*=//' $(2)/lengths.f | tr '\n' ' ')flops"
	timeout 1200 $(CHECK_SIMULATE) -f sim/kit_models.f $(1) scripts/scan_flush_tb.sv --top scan_flush_tb \
		-f $(2)/lengths.f > $(2)/simulation.log 2>&1; echo $$? > $(2)/status
	grep -E '^(scan:|SCAN)' $(2)/simulation.log
endef

scan-flush:
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_DIR))
	test "$$(cat $(SCAN_DIR)/status)" = 0 && grep -q '^SCAN PASS 9 chains' $(SCAN_DIR)/simulation.log

# a netlist with chain 6 cut in the middle; the flush must fail
scan-flush-bad:
	tclsh $(CHECK_CASES)/break_scan_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad/netlist.v
	$(call scan_flush,$(SCAN_DIR)/bad/netlist.v,$(SCAN_DIR)/bad)
	test "$$(cat $(SCAN_DIR)/bad/status)" != 0 && grep -q '^SCAN FAIL 1 of 9 chains' $(SCAN_DIR)/bad/simulation.log
	@echo "scan-flush-bad: the flush failed on the broken chain, as it must"

# four-state reset check of the RTL
RESET_DIR := $(CHECKS_DIR)/reset_check

define reset_check
	mkdir -p $(2)
	timeout 600 $(CHECK_SIMULATE) -f sim/kit_models.f $(RTL_FILES) scripts/reset_check_tb.sv --top reset_check_tb $(1) \
		> $(2)/simulation.log 2>&1; echo $$? > $(2)/status
	grep -E '^(reset:|RESET)' $(2)/simulation.log
endef

reset-check:
	$(call reset_check,,$(RESET_DIR))
	test "$$(cat $(RESET_DIR)/status)" = 0 && grep -q '^RESET PASS' $(RESET_DIR)/simulation.log

# the ring reset left off at power-up; ring_out stays unknown
reset-check-bad:
	$(call reset_check,-f $(CHECK_CASES)/reset_ring_left_off.f,$(RESET_DIR)/bad)
	test "$$(cat $(RESET_DIR)/bad/status)" != 0 && grep -q '^reset: power-up, cycle 0: unknown ring_out' $(RESET_DIR)/bad/simulation.log
	@echo "reset-check-bad: the check failed with the ring reset left off, as it must"

# synthesized cell count and utilization at the floorplan
CELL_ENV = CELLS_NETLIST=$(SYNTH_NETLIST) CELLS_DEF=$(FLOW_RESULTS)/2_1_floorplan.def CELLS_LEFS="$(FLOW_LEFS)"

cell-count: synth-units
	$(CELL_ENV) CELLS_LIMITS=$(CHECK_LIMITS) tclsh scripts/cell_count.tcl
	python3 scripts/unit_cells.py $(UNITS_NETLIST) $(DESIGN_TOP)

# the same against a ceiling below the design; it must fail
cell-count-bad:
	mkdir -p $(CHECKS_DIR)/cell_count
	$(CELL_ENV) CELLS_LIMITS=$(CHECK_CASES)/cell_ceiling_low.toml tclsh scripts/cell_count.tcl \
		> $(CHECKS_DIR)/cell_count/bad.log 2>&1; echo $$? > $(CHECKS_DIR)/cell_count/bad.status
	grep -E 'ceiling|^(PASS|FAIL)' $(CHECKS_DIR)/cell_count/bad.log
	test "$$(cat $(CHECKS_DIR)/cell_count/bad.status)" != 0 && grep -q 'over the ceiling' $(CHECKS_DIR)/cell_count/bad.log
	@echo "cell-count-bad: the count failed against the low ceiling, as it must"
	python3 scripts/unit_cells.py $(CHECK_CASES)/units_one_module.v $(DESIGN_TOP) \
		> $(CHECKS_DIR)/cell_count/units_bad.log 2>&1; test $$? != 0
	grep -q '^FAIL unit-cells: no cells in lane receiver' $(CHECKS_DIR)/cell_count/units_bad.log
	@echo "cell-count-bad: the count by unit failed on a netlist without units, as it must"

# core_clk latency by stage at the latest and earliest clock pins, slow
# corner; a report for the clock tree's records, not a check
PATHS_DIR := $(CHECKS_DIR)/clock_paths

clock-paths:
	$(need_timing_db)
	mkdir -p $(PATHS_DIR)
	$(CHECK_TIMING_ENV) TIMING_SPEF=$(call check_spef,slow) TIMING_LIBS="$(SYNTH_LIB_FILES)" CLOCK_PATHS=1 \
		timeout 900 $(CHECK_TIMING_SHELL) scripts/clock_paths.tcl > $(PATHS_DIR)/session.log 2>&1 \
		|| { tail -5 $(PATHS_DIR)/session.log; echo "FAIL clock-paths: timing session"; exit 1; }
	grep '^paths:' $(PATHS_DIR)/session.log > $(PATHS_DIR)/paths.txt
	grep -E '^paths: (register|sram)|sum' $(PATHS_DIR)/paths.txt
