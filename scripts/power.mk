# Hold buffer and power records

# The tables of the run records "Hold buffers of the 160 MHz grade" and
# "Power by group", from the layouts and sign-off outputs of a release
# build (RELEASE_BUILD), written to build/power-records.
RELEASE_BUILD ?= build
RECORDS_DIR := build/power-records
RECORD_GRADE := $(RELEASE_BUILD)/grade160/flow/results/ihp-sg13g2/$(DESIGN_TOP)/base
RECORD_V4 := $(RELEASE_BUILD)/flow/results/ihp-sg13g2/$(DESIGN_TOP)/eco_v4
RECORD_SIGNOFF := $(RELEASE_BUILD)/signoff
RECORD_TYPICAL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Buffers of the functional repair in the grade's routed ECO, which names
# them before those of the shift repair (the ECO log's count).
ECO_FUNC_BUFFERS := 1631

.PHONY: hold-buffers hold-buffers-bad power-groups power-groups-bad

# cell lists of a database, with each register's clock gate
$(RECORDS_DIR)/cells/grade_route.tsv: $(RECORD_GRADE)/5_route.odb scripts/cell_list.tcl
$(RECORDS_DIR)/cells/grade_final.tsv: $(RECORD_GRADE)/6_final.odb scripts/cell_list.tcl
$(RECORDS_DIR)/cells/v4_final.tsv: $(RECORD_V4)/6_final.odb scripts/cell_list.tcl

$(RECORDS_DIR)/cells/%.tsv:
	mkdir -p $(dir $@)
	CELLS_DB=$(firstword $^) CELLS_OUT=$@ $(CHECK_PNR_SHELL) scripts/cell_list.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -5 $(@:.tsv=.log); echo "FAIL cell-list: $(firstword $^)"; exit 1; }
	grep '^cell-list:' $(@:.tsv=.log)

# cells that the grade's routed ECO added, and the pins they feed
$(RECORDS_DIR)/eco_cells.tsv: $(RECORDS_DIR)/cells/grade_route.tsv $(RECORD_GRADE)/6_final.odb scripts/eco_buffers.tcl
	ECO_DB=$(RECORD_GRADE)/6_final.odb ECO_BEFORE=$< ECO_OUT=$@ \
		$(CHECK_PNR_SHELL) scripts/eco_buffers.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -5 $(@:.tsv=.log); echo "FAIL eco-buffers"; exit 1; }
	grep '^eco-buffers:' $(@:.tsv=.log)

# Hold paths of every endpoint, one session a stage, mode and corner: the
# clock-tree database on the placement estimate, the global route on its
# guides, and the routed database on the flow's extraction at sign-off's RC.
HOLD_STAGES := cts grt route
HOLD_TABLES := $(foreach stage,$(HOLD_STAGES),$(foreach mode,func scan,$(foreach corner,fast slow,\
	$(RECORDS_DIR)/timing/$(stage)_$(mode)_$(corner).tsv)))

hold_word = $(word $(1),$(subst _, ,$(basename $(notdir $(2)))))
hold_database = $(RECORD_GRADE)/$(if $(filter cts,$(1)),4_cts,$(if $(filter grt,$(1)),5_1_grt,5_route)).odb

$(HOLD_TABLES): $(RECORDS_DIR)/timing/%.tsv: scripts/hold_paths.tcl scripts/load_design.tcl $(FUNC_SDC) $(SCAN_SDC)
	mkdir -p $(dir $@)
	stage=$(call hold_word,1,$@); mode=$(call hold_word,2,$@); corner=$(call hold_word,3,$@); \
	libraries="$(SYNTH_LIB_FILES)"; if [ $$corner = fast ]; then libraries="$(FAST_LIB_FILES)"; fi; \
	spef=; guides=; \
	if [ $$stage = route ]; then spef=$(RECORD_GRADE)/5_route_$$corner.spef; fi; \
	if [ $$stage = grt ]; then guides=$(RECORD_GRADE)/route.guide; fi; \
	CORE_CLK_PERIOD=$(GRADE_PERIOD) TIMING_DESIGN=$(call hold_database,$(call hold_word,1,$@)) \
	TIMING_SPEF=$$spef TIMING_GUIDES=$$guides TIMING_RC=$(PLATFORM_DIR)/setRC.tcl \
	TIMING_SDC=constraints/$$mode.sdc TIMING_LIBS="$$libraries" TIMING_OUT=$@ \
		timeout 900 $(CHECK_PNR_SHELL) scripts/hold_paths.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -5 $(@:.tsv=.log); echo "FAIL hold-paths: $*"; exit 1; }
	grep '^hold-paths:' $(@:.tsv=.log) | tail -1

hold-buffers: $(RECORDS_DIR)/eco_cells.tsv $(HOLD_TABLES) scripts/hold_buffer_tables.py
	python3 scripts/hold_buffer_tables.py --eco $(RECORDS_DIR)/eco_cells.tsv --first-repair $(ECO_FUNC_BUFFERS) \
		--timing $(RECORDS_DIR)/timing --instances $(RECORD_SIGNOFF)/graupel_seq_160/power/instances.tsv \
		--signoff-timing $(RECORD_SIGNOFF)/graupel_seq_160/timing --out $(RECORDS_DIR)/hold_buffers.rst

# The tables with one timing row cut short; they must fail.
hold-buffers-bad: $(RECORDS_DIR)/eco_cells.tsv $(HOLD_TABLES)
	rm -rf $(RECORDS_DIR)/bad/timing
	mkdir -p $(RECORDS_DIR)/bad/timing
	cp $(HOLD_TABLES) $(RECORDS_DIR)/bad/timing/
	python3 tests/cases/cut_table_row.py $(RECORDS_DIR)/bad/timing/route_func_fast.tsv 100
	python3 scripts/hold_buffer_tables.py --eco $(RECORDS_DIR)/eco_cells.tsv --first-repair $(ECO_FUNC_BUFFERS) \
		--timing $(RECORDS_DIR)/bad/timing --instances $(RECORD_SIGNOFF)/graupel_seq_160/power/instances.tsv \
		--signoff-timing $(RECORD_SIGNOFF)/graupel_seq_160/timing --out $(RECORDS_DIR)/bad/hold_buffers.rst \
		> $(RECORDS_DIR)/bad/hold_buffers.log 2>&1; echo $$? > $(RECORDS_DIR)/bad/hold_buffers.status
	grep '^FAIL' $(RECORDS_DIR)/bad/hold_buffers.log
	test "$$(cat $(RECORDS_DIR)/bad/hold_buffers.status)" != 0
	@echo "hold-buffers-bad: the tables failed on the cut row, as they must"

# power by group of release 1.2 and of the grade
power-groups: $(RECORDS_DIR)/cells/v4_final.tsv $(RECORDS_DIR)/cells/grade_final.tsv $(RECORDS_DIR)/eco_cells.tsv \
	scripts/power_groups.py
	python3 scripts/power_groups.py --label "release 1.2" \
		--instances $(RECORD_SIGNOFF)/graupel_seq-v4/power/instances.tsv \
		--clocks-log $(RECORD_SIGNOFF)/graupel_seq-v4/power/clocks.log \
		--activity $(RECORD_SIGNOFF)/graupel_seq-v4/activity/activity.tcl \
		--cells $(RECORDS_DIR)/cells/v4_final.tsv --liberty $(RECORD_TYPICAL_LIB) \
		--out $(RECORDS_DIR)/power_v4.rst
	python3 scripts/power_groups.py --label "the 160 MHz grade" \
		--instances $(RECORD_SIGNOFF)/graupel_seq_160/power/instances.tsv \
		--clocks-log $(RECORD_SIGNOFF)/graupel_seq_160/power/clocks.log \
		--activity $(RECORD_SIGNOFF)/graupel_seq_160/activity/activity.tcl \
		--cells $(RECORDS_DIR)/cells/grade_final.tsv --liberty $(RECORD_TYPICAL_LIB) \
		--eco $(RECORDS_DIR)/eco_cells.tsv --out $(RECORDS_DIR)/power_grade.rst

# The grade's tables on an activity file with a line that is not an
# activity setting; they must fail.
power-groups-bad: $(RECORDS_DIR)/cells/grade_final.tsv
	mkdir -p $(RECORDS_DIR)/bad
	python3 tests/cases/activity_stray_line.py $(RECORD_SIGNOFF)/graupel_seq_160/activity/activity.tcl \
		$(RECORDS_DIR)/bad/activity.tcl
	python3 scripts/power_groups.py --label "a bad activity file" \
		--instances $(RECORD_SIGNOFF)/graupel_seq_160/power/instances.tsv \
		--clocks-log $(RECORD_SIGNOFF)/graupel_seq_160/power/clocks.log \
		--activity $(RECORDS_DIR)/bad/activity.tcl \
		--cells $(RECORDS_DIR)/cells/grade_final.tsv --liberty $(RECORD_TYPICAL_LIB) \
		--out $(RECORDS_DIR)/bad/power.rst > $(RECORDS_DIR)/bad/power.log 2>&1; \
		echo $$? > $(RECORDS_DIR)/bad/power.status
	grep '^FAIL' $(RECORDS_DIR)/bad/power.log
	test "$$(cat $(RECORDS_DIR)/bad/power.status)" != 0
	@echo "power-groups-bad: the tables failed on the stray line, as they must"
