# 137.5 MHz part of releases 1.5 to 1.7
#
# The release 1.2 RTL with the mends of releases 1.5 to 1.7 (eco/r15),
# laid out from synthesis on the die, pins and macro places of release 1.2
# with the low-power revision's flow, less its inferred clock gates and its
# late clock stage, and with its port buffers free to move after placement.
# The 160 MHz grade and the low-power revision take the same patches after
# their own.

R15_DIR := build/r15
R15_SRC := $(R15_DIR)/src
R15_PATCH_FILES := $(sort $(wildcard eco/r15/*.patch))
R15_PATCHES := $(V4_PATCHES) $(R15_PATCH_FILES)
R15_RTL_FILES := $(addprefix $(R15_SRC)/,$(RTL_FILES))
R15_CONFIG := signoff/graupel_seq.toml
R15_FLOW := $(R15_DIR)/flow
R15_RESULTS := $(abspath $(R15_FLOW))/results/ihp-sg13g2/$(DESIGN_TOP)/base
R15_REPORTS := $(abspath $(R15_FLOW))/reports/ihp-sg13g2/$(DESIGN_TOP)/base
R15_HANDOFF := $(R15_DIR)/handoff

R15_ENV = KEEP_DIE_AREA="$(GRADE_DIE_AREA)" ROUTE_HOLD_ALLOWANCE=$(ROUTE_HOLD_ALLOWANCE) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW)
R15_VARS = FLOW_BUILD=$(R15_FLOW) STAMPS=$(R15_DIR)/stamps RTL_FILES="$(R15_RTL_FILES)" \
	PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath flow/grade_place_bands.tcl) \
	ROUGH_PLACE_EXTRA_INPUTS="flow/grade_place_bands.tcl flow/lane_band_stage.tcl" \
	PRE_DETAIL_PLACE_TCL=$(abspath flow/port_buffers.tcl) PLACE_EXTRA_INPUTS=flow/port_buffers.tcl \
	PRE_CTS_TCL=$(abspath flow/lp_clock_prepare.tcl) POST_CTS_TCL=$(abspath flow/lp_clock_finish.tcl) \
	SCAN_HOLD_TCL=flow/lp_scan_hold.tcl CTS_EXTRA_INPUTS="flow/lp_clock_prepare.tcl flow/lp_clock_finish.tcl \
	flow/grant_branch_stage.tcl flow/lp_scan_hold.tcl tools/hold_repair.tcl flow/lp_settings.mk" \
	PRE_GLOBAL_ROUTE_TCL=$(abspath flow/lp_route_layers.tcl) GRT_EXTRA_INPUTS="flow/lp_route_layers.tcl $(LP_HOLD_INPUTS)" \
	EXTRACT_TCL=flow/extract_signoff_rc.tcl ECO_TCL=flow/lp_eco.tcl \
	ECO_EXTRA_INPUTS="flow/grade_eco.tcl flow/eco.tcl tools/sram_clock_eco.tcl $(LP_HOLD_INPUTS)"

.PHONY: r15-sources r15-synth r15-floorplan r15-place r15-cts r15-grt r15-route r15-eco r15-final r15-gds \
	r15-handoff r15-checks r15-equivalence r15-equivalence-place r15-picture r15-paths r15-bench r15-bench-credit \
	r15-limit-probe r15-limit-probe-bad r15-flush-probe r15-flush-probe-bad r15-port-buffers r15-check-floorplan \
	r15-check-floorplan-bad r15-signoff-early

# Copy the RTL, the testbench and design.json, and apply the patches of
# 1.1, 1.2 and 1.5.
r15-sources: $(R15_SRC)/design.json

$(STAMPS)/r15_sources.sha: $(R15_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) scripts/eco_sources.py

$(R15_SRC)/design.json: $(STAMPS)/r15_sources.sha
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	cp -r rtl tb design.json $(R15_SRC)/
	for patch in $(R15_PATCHES); do \
		echo "r15: applying $$patch"; patch -s -p1 -d $(R15_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(R15_SRC)

# the flow's stages on the release's sources, each from the one before
r15-synth r15-floorplan r15-place r15-cts r15-grt r15-route r15-eco r15-final r15-gds: $(R15_SRC)/design.json
	$(R15_ENV) $(MAKE) --no-print-directory $(subst r15-,,$@) $(R15_VARS)

r15-handoff: r15-gds flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SCAN_SDC)
	$(call handoff_views,$(R15_RESULTS),$(R15_HANDOFF))

# the testbench on the release's copy, and the same with the credit probe
r15-bench: $(R15_SRC)/design.json
	$(MAKE) --no-print-directory -f $(R15_SRC)/tb/bench.mk bench DESIGN_JSON=$(R15_SRC)/design.json \
		BENCH_DIR=$(R15_DIR)/tb

r15-bench-credit: $(R15_SRC)/design.json
	$(MAKE) --no-print-directory -f $(R15_SRC)/tb/bench.mk bench-credit DESIGN_JSON=$(R15_SRC)/design.json \
		BENCH_CREDIT_DIR=$(R15_DIR)/tb-credit BENCH_PROBE=$(R15_SRC)/tb/credit_probe.sv

# The limit run with the probe that reads the scheduler, and the same with
# every placed tick one cycle late, which must fail.
R15_LIMIT_PROBE_DIR := $(R15_DIR)/tb-limit-probe
R15_LIMIT_PROBE_BINARY := $(R15_LIMIT_PROBE_DIR)/obj/Vgraupel_tb

$(R15_LIMIT_PROBE_BINARY): $(R15_SRC)/design.json
	$(MAKE) --no-print-directory -f $(R15_SRC)/tb/bench.mk bench-credit-build DESIGN_JSON=$(R15_SRC)/design.json \
		BENCH_CREDIT_DIR=$(R15_LIMIT_PROBE_DIR) BENCH_PROBE=$(R15_SRC)/tb/limit_probe.sv

r15-limit-probe: $(R15_LIMIT_PROBE_BINARY) scripts/limit_probe_check.py
	timeout 120 $(R15_LIMIT_PROBE_BINARY) +test=limit +period_ns=$(PERIOD_NS) > $(R15_LIMIT_PROBE_DIR)/limit.log 2>&1; \
		python3 scripts/limit_probe_check.py $(R15_LIMIT_PROBE_DIR)/limit.log

r15-limit-probe-bad: $(R15_LIMIT_PROBE_BINARY) scripts/limit_probe_check.py
	timeout 120 $(R15_LIMIT_PROBE_BINARY) +test=limit +limit_misplace=1 +period_ns=$(PERIOD_NS) \
		> $(R15_LIMIT_PROBE_DIR)/limit_misplace.log 2>&1; \
		python3 scripts/limit_probe_check.py $(R15_LIMIT_PROBE_DIR)/limit_misplace.log \
		> $(R15_LIMIT_PROBE_DIR)/limit_misplace.check; \
		status=$$?; cat $(R15_LIMIT_PROBE_DIR)/limit_misplace.check; \
		if [ $$status -ne 0 ] && grep -q "^FAIL limit-probe: lane 0: missing 'event grant issued 0 cycles" \
			$(R15_LIMIT_PROBE_DIR)/limit_misplace.check; then \
			echo "r15-limit-probe: ticks placed a cycle late fail as they must"; \
		else echo "r15-limit-probe: ticks placed a cycle late were not caught"; exit 1; fi

# the resets run with the flush probe, and with its lane resets placed too
# early, which must fail
R15_FLUSH_VARS = DESIGN_JSON=$(R15_SRC)/design.json BENCH_FLUSH_DIR=$(R15_DIR)/tb-flush-probe \
	BENCH_FLUSH_PROBE=$(R15_SRC)/tb/flush_probe.sv

r15-flush-probe: $(R15_SRC)/design.json
	$(MAKE) --no-print-directory -f $(R15_SRC)/tb/bench.mk bench-flush-probe $(R15_FLUSH_VARS)

r15-flush-probe-bad: $(R15_SRC)/design.json
	$(MAKE) --no-print-directory -f $(R15_SRC)/tb/bench.mk bench-flush-probe-bad $(R15_FLUSH_VARS)

# The project's checks on the release's layout, each with its RTL,
# netlist, chain record, limits and folders.
R15_CHECK_VARS = $(R15_VARS) CHECKS_DIR=$(R15_DIR)/checks HANDOFF_DIR=$(R15_HANDOFF) \
	SCAN_CHAINS=$(R15_REPORTS)/3_scan_chains.tsv CHECK_LIMITS=$(R15_CONFIG:.toml=.limits.toml) \
	EQUIV_DIR=$(realpath build)/r15/equivalence EQUIV_DB=$(R15_RESULTS)/6_final.odb

r15-checks: r15-gds
	$(R15_ENV) $(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) scan-flush-bad $(R15_CHECK_VARS)

# equivalence of the final netlist with the RTL, and of the placed one for CI
r15-equivalence: r15-gds
	$(R15_ENV) $(MAKE) --no-print-directory equivalence $(R15_CHECK_VARS)

r15-equivalence-place: r15-place
	$(R15_ENV) $(MAKE) --no-print-directory equivalence $(R15_CHECK_VARS) EQUIV_DB=$(R15_RESULTS)/3_place.odb \
		EQUIV_DIR=$(realpath build)/r15/equivalence-place

# floorplan and scan rules on the placed layout, and on a layout that
# breaks them, which must fail
r15-check-floorplan r15-check-floorplan-bad: r15-place
	$(R15_ENV) $(MAKE) --no-print-directory $(subst r15-,,$@) $(R15_VARS)

# sign-off's early checks on the placed layout
r15-signoff-early: r15-place
	signoff run $(R15_CONFIG) --early $(R15_RESULTS)/3_place.def --out build/signoff-early

r15-picture: r15-gds
	$(R15_ENV) $(MAKE) --no-print-directory layout-picture $(R15_VARS) LAYOUT_PICTURE=$(R15_DIR)/layout.png

# Worst paths by class on the final layout, in both modes at the slow and
# the fast corner, each on its own corner's parasitics at sign-off's RC.
R15_PATHS_DIR := $(R15_DIR)/paths

r15-paths: r15-gds
	$(R15_ENV) $(MAKE) --no-print-directory final-rc $(R15_VARS)
	for mode in func scan; do for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		mkdir -p $(R15_PATHS_DIR)/$${mode}_$$corner; \
		$(R15_ENV) TIMING_DESIGN=$(R15_RESULTS)/6_final.odb TIMING_SPEF=$(R15_RESULTS)/6_final_rc_$$corner.spef \
		TIMING_SDC=constraints/$$mode.sdc TIMING_LIBS="$$libraries" TIMING_OUT=$(abspath $(R15_PATHS_DIR))/$${mode}_$$corner \
			timeout 1200 $(PNR_SHELL) scripts/grade_paths.tcl > $(R15_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(R15_PATHS_DIR)/$${mode}_$$corner.log; echo "FAIL r15-paths: $$mode $$corner"; exit 1; }; \
		echo "r15-paths: $$mode mode, $$corner corner"; cat $(R15_PATHS_DIR)/$${mode}_$$corner/classes.txt; \
	done; done

# one buffer beside every input pin but the clocks
r15-port-buffers: r15-gds scripts/port_buffers_check.tcl
	PORT_DB=$(R15_RESULTS)/6_final.odb PORT_REACH=$(PORT_REACH) $(CHECK_PNR_SHELL) scripts/port_buffers_check.tcl \
		> $(R15_DIR)/port_buffers.log 2>&1; status=$$?; grep 'port-buffers' $(R15_DIR)/port_buffers.log; exit $$status
