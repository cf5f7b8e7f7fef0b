# Functional ECO V4 on the release 1.1 database
#
# Release 1.2 changes the hold timer of the slot scheduler (review rows V4
# and V5) and puts the spare flops that hold state on the scan chains. The
# RTL and testbench of 1.0 and the patches and scripts of 1.1 stay as they
# are. The 1.2 RTL and testbench are the 1.1 patches and the patches in
# eco/v4 applied to a copy; the layout change is flow/eco_v4.tcl on a copy
# of the routed 1.1 database, written as a flow variant of its own.

V4_DIR := build/eco/v4
V4_SRC := $(V4_DIR)/src
V4_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/v4/*.patch))
V4_RTL_FILES := $(addprefix $(V4_SRC)/,$(RTL_FILES))
V4_SYNTH := $(V4_DIR)/synth/$(DESIGN_TOP).v
V4_VARIANT := eco_v4
V4_RESULTS := $(abspath $(FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_TOP)/$(V4_VARIANT)
V4_HANDOFF := $(V4_DIR)/handoff
V4_CONFIG := signoff/graupel_seq_v4.toml
V4_CHAINS := $(V4_DIR)/scan_chains.tsv

# chain lengths after the change: four flops more on each core_clk chain
V4_CHAIN_LENGTHS := 180 180 180 180 100 2052 2052 2052 2052

.PHONY: v4-sources v4-synth eco-v4 v4-gds v4-bench v4-bench-credit v4-handoff v4-checks v4-chains \
	v4-scan-flush-bad v4-layers v4-paths v4-picture v4-extra-rules v4-limit-probe v4-limit-probe-bad \
	v4-extra-rules-strips

# Copy the RTL, the testbench and design.json, and apply the patches of 1.1
# and then those of 1.2.
v4-sources: $(V4_SRC)/design.json

$(STAMPS)/v4_sources.sha: $(V4_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) scripts/eco_sources.py

$(V4_SRC)/design.json: $(STAMPS)/v4_sources.sha
	rm -rf $(V4_SRC)
	mkdir -p $(V4_SRC)
	cp -r rtl tb design.json $(V4_SRC)/
	for patch in $(V4_PATCHES); do \
		echo "v4: applying $$patch"; patch -s -p1 -d $(V4_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(V4_SRC)

# the patched RTL synthesized as the release was
v4-synth: $(V4_SYNTH)

$(V4_SYNTH): SYNTH_NETLIST = $(V4_SYNTH)
$(V4_SYNTH): SYNTH_REPORTS = $(V4_DIR)/synth/reports
$(V4_SYNTH): RTL_FILES = $(V4_RTL_FILES)
$(V4_SYNTH): $(V4_SRC)/design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	$(SYNTHESIZE)

# the testbench on the patched copy, and the same with the credit probe
v4-bench: $(V4_SRC)/design.json
	$(MAKE) --no-print-directory -f $(V4_SRC)/tb/bench.mk bench DESIGN_JSON=$(V4_SRC)/design.json \
		BENCH_DIR=$(V4_DIR)/tb

v4-bench-credit: $(V4_SRC)/design.json
	$(MAKE) --no-print-directory -f $(V4_SRC)/tb/bench.mk bench-credit DESIGN_JSON=$(V4_SRC)/design.json \
		BENCH_CREDIT_DIR=$(V4_DIR)/tb-credit BENCH_PROBE=$(V4_SRC)/tb/credit_probe.sv

# The limit run with the limit probe, which reads the scheduler inside the
# block: every event grant and idle that the run places must land in the cycle
# intended against the end of the block's count. The same with every placed
# tick one cycle late must fail.
V4_LIMIT_PROBE_DIR := $(V4_DIR)/tb-limit-probe
V4_LIMIT_PROBE_BINARY := $(V4_LIMIT_PROBE_DIR)/obj/Vgraupel_tb

$(V4_LIMIT_PROBE_BINARY): $(V4_SRC)/design.json
	$(MAKE) --no-print-directory -f $(V4_SRC)/tb/bench.mk bench-credit-build DESIGN_JSON=$(V4_SRC)/design.json \
		BENCH_CREDIT_DIR=$(V4_LIMIT_PROBE_DIR) BENCH_PROBE=$(V4_SRC)/tb/limit_probe.sv

v4-limit-probe: $(V4_LIMIT_PROBE_BINARY) scripts/limit_probe_check.py
	timeout 120 $(V4_LIMIT_PROBE_BINARY) +test=limit +period_ns=$(PERIOD_NS) > $(V4_LIMIT_PROBE_DIR)/limit.log 2>&1; \
		python3 scripts/limit_probe_check.py $(V4_LIMIT_PROBE_DIR)/limit.log

v4-limit-probe-bad: $(V4_LIMIT_PROBE_BINARY) scripts/limit_probe_check.py
	timeout 120 $(V4_LIMIT_PROBE_BINARY) +test=limit +limit_misplace=1 +period_ns=$(PERIOD_NS) \
		> $(V4_LIMIT_PROBE_DIR)/limit_misplace.log 2>&1; \
		python3 scripts/limit_probe_check.py $(V4_LIMIT_PROBE_DIR)/limit_misplace.log \
		> $(V4_LIMIT_PROBE_DIR)/limit_misplace.check; \
		status=$$?; cat $(V4_LIMIT_PROBE_DIR)/limit_misplace.check; \
		if [ $$status -ne 0 ] && grep -q "^FAIL limit-probe: lane 0: missing 'event grant issued 0 cycles" \
			$(V4_LIMIT_PROBE_DIR)/limit_misplace.check; then \
			echo "limit-probe: ticks placed a cycle late fail as they must"; \
		else echo "limit-probe: ticks placed a cycle late were not caught"; exit 1; fi

# The metal-only change on a copy of the routed and filled database of
# release 1.1, then the final database, netlist, parasitics and GDS.
V4_ORFS = $(ORFS) FLOW_VARIANT=$(V4_VARIANT)

eco-v4: $(V4_RESULTS)/6_1_fill.odb

$(STAMPS)/eco_v4.sha: $(ECO_RESULTS)/6_1_fill.odb flow/eco_v4.tcl

$(V4_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_v4.sha
	mkdir -p $(V4_RESULTS) $(V4_DIR) $(subst /base,/$(V4_VARIANT),$(FLOW_LOGS) $(FLOW_REPORTS))
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/2_1_floorplan.def $(V4_RESULTS)/
	$(V4_ORFS) run RUN_SCRIPT=$(abspath flow/eco_v4.tcl) RUN_LOG_NAME_STEM=6_0_eco_v4 \
		ECO_BASE_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORT=$(abspath $(V4_DIR))/changes.tsv \
		ECO_CHAINS_IN=$(FLOW_REPORTS)/3_scan_chains.tsv ECO_CHAINS_OUT=$(abspath $(V4_CHAINS))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(V4_RESULTS)/6_1_fill.sdc

$(V4_RESULTS)/6_final.def: $(V4_RESULTS)/6_1_fill.odb
	$(V4_ORFS) do-6_final.sdc do-6_report

v4-gds: $(V4_RESULTS)/6_final.gds

$(V4_RESULTS)/6_final.gds: $(V4_RESULTS)/6_final.def
	$(V4_ORFS) do-gds

# the hand-off views of the changed layout
v4-handoff: $(V4_RESULTS)/6_final.gds flow/handoff.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SCAN_SDC)
	$(call handoff_views,$(V4_RESULTS),$(V4_HANDOFF))

# The chain record of the change must give the lengths above.
v4-chains: $(V4_RESULTS)/6_1_fill.odb
	@test -r $(V4_CHAINS) || { echo "FAIL v4-chains: no chain record $(V4_CHAINS)"; exit 1; }
	@lengths="$$(awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain = 0; chain < 9; chain++) printf "%d ", count[chain] }' \
		$(V4_CHAINS))"; echo "v4-chains: chain lengths $$lengths"; \
		test "$$lengths" = "$(V4_CHAIN_LENGTHS) " || { echo "FAIL v4-chains: expected $(V4_CHAIN_LENGTHS)"; exit 1; }

# The project's checks on the changed layout, each with the copy's RTL and
# netlist, the new chain record and folders of their own.
V4_CHECK_VARS = FLOW_RESULTS=$(V4_RESULTS) CHECKS_DIR=$(V4_DIR)/checks HANDOFF_DIR=$(V4_HANDOFF) \
	RTL_FILES="$(V4_RTL_FILES)" SYNTH_NETLIST=$(V4_SYNTH) STAMPS=$(V4_DIR)/stamps \
	UNITS_NETLIST=$(V4_DIR)/synth-units/$(DESIGN_TOP).v SCAN_CHAINS=$(V4_CHAINS)

v4-checks: $(V4_SYNTH) v4-chains
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(V4_CHECK_VARS)

# the scan flush on a copy of the 1.2 netlist in which the first new link is
# left out; it must fail
v4-scan-flush-bad: $(V4_RESULTS)/6_final.def
	mkdir -p $(V4_DIR)/checks/scan_flush/skip
	python3 tests/cases/skip_scan_link.py $(V4_RESULTS)/6_final.v $(V4_CHAINS) \
		$(V4_DIR)/checks/scan_flush/skip/netlist.v
	$(MAKE) --no-print-directory scan-flush-skip $(V4_CHECK_VARS)

scan-flush-skip:
	$(call scan_flush,$(SCAN_DIR)/skip/netlist.v,$(SCAN_DIR)/skip)
	test "$$(cat $(SCAN_DIR)/skip/status)" != 0 && grep -q '^SCAN FAIL 1 of 9 chains' $(SCAN_DIR)/skip/simulation.log
	@echo "v4-scan-flush-bad: the flush failed on the chain with a link left out, as it must"

# Layers whose shapes differ between 1.1 and 1.2, and between 1.0 and 1.2.
V4_LAYERS_DIR := $(V4_DIR)/layers

v4-layers: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(V4_RESULTS)/6_final.gds scripts/layer_diff.py
	mkdir -p $(V4_LAYERS_DIR)
	for start in $(ECO_VARIANT) base; do \
		$(KLAYOUT_PYTHON) scripts/layer_diff.py $(dir $(FLOW_RESULTS))$$start/6_final.gds $(V4_RESULTS)/6_final.gds \
			--properties $(LAYER_PROPERTIES) --out $(V4_LAYERS_DIR)/from_$$start.tsv \
			| tee $(V4_LAYERS_DIR)/from_$$start.log; \
		grep -q '^PASS layer-diff' $(V4_LAYERS_DIR)/from_$$start.log || exit 1; \
	done

# Worst paths through the change and through the new scan links, before and
# after it, in both modes at both corners, on each corner's parasitics at sign-off's RC.
V4_PATHS_DIR := $(V4_DIR)/paths

v4-paths: $(V4_RESULTS)/6_final.def scripts/eco_v4_paths.tcl
	mkdir -p $(V4_PATHS_DIR)
	$(MAKE) --no-print-directory $(foreach layout,$(ECO_VARIANT) $(V4_VARIANT),$(dir $(FLOW_RESULTS))$(layout)/6_final_rc_slow.spef)
	@for layout in $(ECO_VARIANT) $(V4_VARIANT); do for mode in func scan; do for corner in slow fast; do \
		libraries="$(SYNTH_LIB_FILES)"; \
		if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
		results=$(dir $(FLOW_RESULTS))$$layout; \
		TIMING_DESIGN=$$results/6_final.odb TIMING_SPEF=$$results/6_final_rc_$$corner.spef TIMING_SDC=constraints/$$mode.sdc \
		TIMING_LIBS="$$libraries" TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_CHAINS=$(V4_CHAINS) \
		TIMING_OUT=$(V4_PATHS_DIR)/$${layout}_$${mode}_$$corner.txt \
			timeout 900 $(CHECK_PNR_SHELL) scripts/eco_v4_paths.tcl > $(V4_PATHS_DIR)/$${layout}_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(V4_PATHS_DIR)/$${layout}_$${mode}_$$corner.log; echo "FAIL v4-paths: $$layout $$mode $$corner"; exit 1; }; \
		echo "v4-paths: $$layout $$mode $$corner"; grep -E '^(all|worst) ' $(V4_PATHS_DIR)/$${layout}_$${mode}_$$corner.txt; \
	done; done; done

# picture of the change's spares and nets
V4_PICTURE ?= $(V4_DIR)/eco_v4.png

v4-picture: $(V4_RESULTS)/6_final.def scripts/eco_picture.tcl
	PICTURE_DEF=$(V4_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(V4_PICTURE)) PICTURE_PREFIX=eco_v4_ \
		PICTURE_AREA="0 0 2241 1401" \
		$(PICTURE) scripts/eco_picture.tcl

# The kit's extra DRC rules on the release 1.2 GDS, in tiles on eight
# threads, as for release 1.1. This runs for hours and is started by hand.
V4_EXTRA_RULES_DIR := $(V4_DIR)/extra_rules

v4-extra-rules: $(V4_RESULTS)/6_final.gds scripts/extra_rules.drc
	$(call extra_rules,$(V4_RESULTS)/6_final.gds,$(V4_EXTRA_RULES_DIR))

# Strips around the tile borders of the extra rules' run, checked without
# tiles, as for release 1.1 (make extra-rules-strips): about 20 minutes, four
# strips side by side. By hand, after v4-extra-rules.
v4-extra-rules-strips: $(V4_RESULTS)/6_final.gds scripts/clip_strips.py scripts/border_markers.py
	$(call extra_rules_strips,$(V4_RESULTS)/6_final.gds,$(V4_EXTRA_RULES_DIR))
