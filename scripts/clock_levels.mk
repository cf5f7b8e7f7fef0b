# Clock tree by level

# The clock trees of release 1.2 and of the low-power revision, each with
# its own sign-off outputs, written to build/power-records.
CLOCK_LEVELS_BEFORE_DB ?= build/flow/results/ihp-sg13g2/graupel_seq/eco_v4/6_final.odb
CLOCK_LEVELS_BEFORE_SIGNOFF ?= build/signoff/graupel_seq-v4-window
CLOCK_LEVELS_AFTER_DB ?= build/lp/flow/results/ihp-sg13g2/graupel_seq/base/6_final.odb
CLOCK_LEVELS_AFTER_SIGNOFF ?= build/signoff/graupel_seq_lp
CLOCK_LEVELS_DIR := build/power-records/clock-levels

.PHONY: clock-levels clock-levels-bad

# list the tree cells of each database
$(CLOCK_LEVELS_DIR)/before.tsv: $(CLOCK_LEVELS_BEFORE_DB) scripts/clock_levels.tcl
$(CLOCK_LEVELS_DIR)/after.tsv: $(CLOCK_LEVELS_AFTER_DB) scripts/clock_levels.tcl

$(CLOCK_LEVELS_DIR)/%.tsv:
	mkdir -p $(dir $@)
	CLOCK_LEVELS_DB=$(firstword $^) CLOCK_LEVELS_OUT=$@ $(CHECK_PNR_SHELL) scripts/clock_levels.tcl \
		> $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); rm -f $@; echo "FAIL clock-levels: $(firstword $^)"; exit 1; }
	grep '^clock-levels:' $(@:.tsv=.log)

clock-levels: $(CLOCK_LEVELS_DIR)/before.tsv $(CLOCK_LEVELS_DIR)/after.tsv scripts/clock_levels.py
	python3 scripts/clock_levels.py --out build/power-records/clock_levels.rst \
		--layout "release 1.2" $(CLOCK_LEVELS_DIR)/before.tsv $(CLOCK_LEVELS_BEFORE_SIGNOFF)/activity/activity.tcl \
			$(CLOCK_LEVELS_BEFORE_SIGNOFF)/power/instances.tsv \
		--layout "the low-power revision" $(CLOCK_LEVELS_DIR)/after.tsv \
			$(CLOCK_LEVELS_AFTER_SIGNOFF)/activity/activity.tcl $(CLOCK_LEVELS_AFTER_SIGNOFF)/power/instances.tsv

# The tables must fail on release 1.2 with a clock port's activity cut short.
clock-levels-bad: $(CLOCK_LEVELS_DIR)/before.tsv
	mkdir -p $(CLOCK_LEVELS_DIR)/bad
	python3 tests/cases/levels_stray_line.py $(CLOCK_LEVELS_BEFORE_SIGNOFF)/activity/activity.tcl \
		$(CLOCK_LEVELS_DIR)/bad/activity.tcl
	python3 scripts/clock_levels.py --out $(CLOCK_LEVELS_DIR)/bad/clock_levels.rst \
		--layout "a bad activity file" $< $(CLOCK_LEVELS_DIR)/bad/activity.tcl \
			$(CLOCK_LEVELS_BEFORE_SIGNOFF)/power/instances.tsv \
		> $(CLOCK_LEVELS_DIR)/bad/clock_levels.log 2>&1; echo $$? > $(CLOCK_LEVELS_DIR)/bad/clock_levels.status
	grep '^FAIL' $(CLOCK_LEVELS_DIR)/bad/clock_levels.log
	test "$$(cat $(CLOCK_LEVELS_DIR)/bad/clock_levels.status)" != 0
	@echo "clock-levels-bad: the tables failed on the stray line, as they must"
