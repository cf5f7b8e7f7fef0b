# Hand-off view checks

VIEWS_DIR := $(CHECKS_DIR)/views
VIEWS_RTL := rtl/graupel_seq.sv
VIEWS_CHECK = python3 scripts/check_views.py --results $(FLOW_RESULTS) --rtl $(VIEWS_RTL) \
	$(foreach lef,$(filter-out $(SYNTH_TECH_LEF),$(FLOW_LEFS)),--cell-lef $(lef)) \
	$(if $(CORE_CLK_PERIOD),--core-period $(CORE_CLK_PERIOD))

.PHONY: check-views check-views-bad views-timing views-timing-bad views-agreement views-agreement-bad

# The lane timing check keeps its report with its own results. Only the
# hand-off writes the marked copy into the hand-off folder, so a later
# check cannot overwrite it.
LANE_REPORT = $(LANE_DIR)/lane_timing.rst

# every view present, marked, listed and consistent with the routed database
check-views:
	$(VIEWS_CHECK) --views $(HANDOFF_DIR)

# The same check on a copy with a lane pin on the wrong layer, an input
# without gate area, a missing hold arc, a line that is not Liberty, a
# data bit without its falling-edge delays and the fast SPEF at nominal
# capacitance; it must fail on each.
check-views-bad:
	rm -rf $(VIEWS_DIR)/bad
	python3 tests/cases/break_views.py $(HANDOFF_DIR) $(VIEWS_DIR)/bad
	$(VIEWS_CHECK) --views $(VIEWS_DIR)/bad > $(VIEWS_DIR)/bad.log 2>&1; echo $$? > $(VIEWS_DIR)/bad.status
	grep -E '^check-views: problem|^(PASS|FAIL)' $(VIEWS_DIR)/bad.log
	test "$$(cat $(VIEWS_DIR)/bad.status)" != 0
	grep -q '^check-views: problem, lef: lane2_data\[3\] is on Metal3' $(VIEWS_DIR)/bad.log
	grep -q '^check-views: problem, antenna: input tg_us_tick has no ANTENNAGATEAREA' $(VIEWS_DIR)/bad.log
	grep -q '^check-views: problem, liberty fast: lane3_frame has no hold_falling arc from lane3_clk' $(VIEWS_DIR)/bad.log
	grep -q '^check-views: problem, liberty typical: cannot be read' $(VIEWS_DIR)/bad.log
	grep -q '^check-views: problem, sdc func: lane1_data\[4\] lacks input delays' $(VIEWS_DIR)/bad.log
	grep -q '^check-views: problem, manifest: graupel_seq.lef: listed with' $(VIEWS_DIR)/bad.log
	grep -q '^check-views: problem, spef fast: capacitance unit 1 PF' $(VIEWS_DIR)/bad.log
	@echo "check-views-bad: the check failed on the broken views, as it must"

# Timing model against the block. Both are timed with the functional port
# budgets, taken from the clock edge at the pin, once without driving cells
# (the conditions the model is written for) and once with them. The reset
# ports are bounded by a maximum delay that ignores clock latency, which a
# model whose arcs hold the latency cannot carry, so their differences are
# shown and not judged.
VIEWS_TIMING_DIR := $(VIEWS_DIR)/timing
VIEWS_TOLERANCE_PINS := 0.020
VIEWS_TOLERANCE_DRIVERS := 0.050
VIEWS_LATENCY_FREE := core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n

define views_session
	VIEWS_SIDE=$(1) VIEWS_LIBS="$$libraries" VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
	VIEWS_SPEF=$(HANDOFF_DIR)/graupel_seq_$$corner.spef VIEWS_MODEL=$(2) VIEWS_NETLIST=$(HANDOFF_DIR)/graupel_seq.v \
	VIEWS_SDC=$(3) VIEWS_OUT=$(4).csv \
		timeout 900 $(CHECK_PNR_SHELL) scripts/views_timing.tcl > $(4).log 2>&1 \
		|| { tail -5 $(4).log; echo "FAIL views-timing: $(notdir $(4)) session"; exit 1; }
endef

define views_libraries
	case $$corner in slow) libraries="$(SYNTH_LIB_FILES)";; typical) libraries="$(TYPICAL_LIB_FILES)";; \
		fast) libraries="$(FAST_LIB_FILES)";; esac
endef

views-timing:
	rm -rf $(VIEWS_TIMING_DIR)
	mkdir -p $(VIEWS_TIMING_DIR)/pins $(VIEWS_TIMING_DIR)/drivers
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_TIMING_DIR)/pins.sdc
	@for corner in slow typical fast; do \
		$(views_libraries); \
		echo "views-timing: $$corner corner"; \
		for side in block model; do \
			$(call views_session,$$side,$(HANDOFF_DIR)/graupel_seq_$$corner.lib,$(VIEWS_TIMING_DIR)/pins.sdc,$(VIEWS_TIMING_DIR)/pins/$${corner}_$$side); \
			$(call views_session,$$side,$(HANDOFF_DIR)/graupel_seq_$$corner.lib,$(FUNC_SDC),$(VIEWS_TIMING_DIR)/drivers/$${corner}_$$side); \
		done; \
	done
	status=0; \
	echo "views-timing: without driving cells"; \
	python3 scripts/views_timing_compare.py --folder $(VIEWS_TIMING_DIR)/pins --corners slow typical fast \
		--tolerance $(VIEWS_TOLERANCE_PINS) --latency-free $(VIEWS_LATENCY_FREE) || status=1; \
	echo "views-timing: with the constraints' driving cells"; \
	python3 scripts/views_timing_compare.py --folder $(VIEWS_TIMING_DIR)/drivers --corners slow typical fast \
		--tolerance $(VIEWS_TOLERANCE_DRIVERS) --latency-free $(VIEWS_LATENCY_FREE) || status=1; \
	exit $$status

# the slow model with the lane 1 grants 50 ps late; the comparison must fail
views-timing-bad: views-timing
	rm -rf $(VIEWS_TIMING_DIR)/bad
	mkdir -p $(VIEWS_TIMING_DIR)/bad
	python3 tests/cases/views_late_grant.py $(HANDOFF_DIR)/graupel_seq_slow.lib $(VIEWS_TIMING_DIR)/bad/graupel_seq_slow.lib
	cp $(VIEWS_TIMING_DIR)/pins/slow_block.csv $(VIEWS_TIMING_DIR)/bad/
	@corner=slow; $(views_libraries); \
		$(call views_session,model,$(VIEWS_TIMING_DIR)/bad/graupel_seq_slow.lib,$(VIEWS_TIMING_DIR)/pins.sdc,$(VIEWS_TIMING_DIR)/bad/slow_model)
	python3 scripts/views_timing_compare.py --folder $(VIEWS_TIMING_DIR)/bad --corners slow \
		--tolerance $(VIEWS_TOLERANCE_PINS) --latency-free $(VIEWS_LATENCY_FREE) > $(VIEWS_TIMING_DIR)/bad/compare.log 2>&1; \
		echo $$? > $(VIEWS_TIMING_DIR)/bad/status
	grep -E 'lane1_grant|^(PASS|FAIL)' $(VIEWS_TIMING_DIR)/bad/compare.log
	test "$$(cat $(VIEWS_TIMING_DIR)/bad/status)" != 0
	grep -q '^views-timing: slow: lane1_grant\[0\] setup slack' $(VIEWS_TIMING_DIR)/bad/compare.log
	@echo "views-timing-bad: the comparison failed on the late grants, as it must"

# The hand-off netlist, SPEF and constraints timed in both modes at each
# corner, as a chip team would time them, against sign-off's slack on the
# same layout. SIGNOFF_TIMING is the timing folder of that layout's sign-off
# run. No endpoint may read more than VIEWS_AGREEMENT_LIMIT better than
# sign-off.
AGREEMENT_DIR := $(VIEWS_DIR)/agreement
SIGNOFF_TIMING ?= build/signoff/graupel_seq/timing
VIEWS_AGREEMENT_LIMIT := 0.05

define agreement_session
	TIMING_DESIGN=$(HANDOFF_DIR)/graupel_seq.v TIMING_SPEF=$(2) TIMING_SDC=$(HANDOFF_DIR)/graupel_seq_$(1).sdc \
	TIMING_LIBS="$$libraries" TIMING_OUT=$(3) \
		timeout 900 $(CHECK_PNR_SHELL) scripts/views_agreement.tcl > $(3).log 2>&1 \
		|| { tail -5 $(3).log; echo "FAIL views-agreement: $(notdir $(3)) session"; exit 1; }
endef

views-agreement:
	rm -rf $(AGREEMENT_DIR)
	mkdir -p $(AGREEMENT_DIR)
	@for mode in func scan; do for corner in slow typical fast; do \
		$(views_libraries); \
		echo "views-agreement: $$mode mode, $$corner corner"; \
		$(call agreement_session,$$mode,$(HANDOFF_DIR)/graupel_seq_$$corner.spef,$(AGREEMENT_DIR)/$${mode}_$$corner); \
	done; done
	python3 scripts/views_agreement.py --views $(AGREEMENT_DIR) --signoff $(SIGNOFF_TIMING) \
		--limit $(VIEWS_AGREEMENT_LIMIT) --out $(AGREEMENT_DIR)/classes.tsv --summary $(AGREEMENT_DIR)/summary.rst

# The slow corner timed on the typical corner's SPEF, whose capacitance is
# 12% short of sign-off's at that corner; the comparison must fail.
views-agreement-bad:
	rm -rf $(AGREEMENT_DIR)/bad
	mkdir -p $(AGREEMENT_DIR)/bad
	@corner=slow; $(views_libraries); \
		$(call agreement_session,func,$(HANDOFF_DIR)/graupel_seq_typical.spef,$(AGREEMENT_DIR)/bad/func_slow)
	python3 scripts/views_agreement.py --views $(AGREEMENT_DIR)/bad --signoff $(SIGNOFF_TIMING) --modes func \
		--corners slow --limit $(VIEWS_AGREEMENT_LIMIT) > $(AGREEMENT_DIR)/bad/compare.log 2>&1; \
		echo $$? > $(AGREEMENT_DIR)/bad/status
	grep -E '^views-agreement: func|^(PASS|FAIL)' $(AGREEMENT_DIR)/bad/compare.log
	test "$$(cat $(AGREEMENT_DIR)/bad/status)" != 0
	grep -q '^FAIL views-agreement: [0-9]* endpoints read more than 50 ps better than sign-off' $(AGREEMENT_DIR)/bad/compare.log
	@echo "views-agreement-bad: the comparison failed on the light parasitics, as it must"
