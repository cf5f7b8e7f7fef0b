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

.PHONY: hold-buffers hold-buffers-bad power-groups power-groups-bad power-groups-lp power-groups-lp-bad \
	hold-cells-lp hold-cells-lp-bad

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

# Low-power revision beside release 1.2. Sign-off outputs of each layout in
# the goal's window and over the whole workload run, and the revision's
# layout. Set a RUN folder to empty to leave its columns out.
RECORD_V4_WINDOW ?= $(RELEASE_BUILD)/signoff/graupel_seq-v4-window
RECORD_V4_RUN ?= $(RELEASE_BUILD)/signoff/graupel_seq-v4
RECORD_LP_WINDOW ?= $(RELEASE_BUILD)/signoff/graupel_seq_lp
RECORD_LP_RUN ?= $(RELEASE_BUILD)/signoff/graupel_seq_lp-run
RECORD_LP ?= $(RELEASE_BUILD)/lp/flow/results/ihp-sg13g2/$(DESIGN_TOP)/base
RECORD_LP_LOGS ?= $(RELEASE_BUILD)/lp/flow/logs/ihp-sg13g2/$(DESIGN_TOP)/base

$(RECORDS_DIR)/cells/lp_final.tsv: $(RECORD_LP)/6_final.odb scripts/cell_list.tcl

# power by group of both layouts side by side
power-groups-lp: $(RECORDS_DIR)/cells/v4_final.tsv $(RECORDS_DIR)/cells/lp_final.tsv scripts/power_groups.py
	python3 scripts/power_groups.py compare --liberty $(RECORD_TYPICAL_LIB) \
		--record "release 1.2" 1.2 $(RECORD_V4_WINDOW) $(or $(RECORD_V4_RUN),-) $(RECORDS_DIR)/cells/v4_final.tsv \
		--record "the low-power revision" LP $(RECORD_LP_WINDOW) $(or $(RECORD_LP_RUN),-) \
		$(RECORDS_DIR)/cells/lp_final.tsv --out $(RECORDS_DIR)/power_lp.rst

# The comparison with a stray line in the revision's window activity; it
# must fail.
power-groups-lp-bad: $(RECORDS_DIR)/cells/v4_final.tsv $(RECORDS_DIR)/cells/lp_final.tsv
	rm -rf $(RECORDS_DIR)/bad/lp_window
	mkdir -p $(RECORDS_DIR)/bad/lp_window/activity
	ln -s $(abspath $(RECORD_LP_WINDOW))/power $(RECORDS_DIR)/bad/lp_window/power
	python3 tests/cases/activity_stray_line.py $(RECORD_LP_WINDOW)/activity/activity.tcl \
		$(RECORDS_DIR)/bad/lp_window/activity/activity.tcl
	python3 scripts/power_groups.py compare --liberty $(RECORD_TYPICAL_LIB) \
		--record "release 1.2" 1.2 $(RECORD_V4_WINDOW) - $(RECORDS_DIR)/cells/v4_final.tsv \
		--record "a bad activity file" bad $(RECORDS_DIR)/bad/lp_window - $(RECORDS_DIR)/cells/lp_final.tsv \
		--out $(RECORDS_DIR)/bad/power_lp.rst > $(RECORDS_DIR)/bad/power_lp.log 2>&1; \
		echo $$? > $(RECORDS_DIR)/bad/power_lp.status
	grep '^FAIL' $(RECORDS_DIR)/bad/power_lp.log
	test "$$(cat $(RECORDS_DIR)/bad/power_lp.status)" != 0
	@echo "power-groups-lp-bad: the comparison failed on the stray line, as it must"

# Hold cells of each stage database, each against the stage before. Release
# 1.2 is the release 1.0 layout with the ECOs of releases 1.1 and 1.2 on it.
# The release 1.0 layout keeps its routed ECO in 6_1_fill.odb.
RECORD_BASE := $(RELEASE_BUILD)/flow/results/ihp-sg13g2/$(DESIGN_TOP)/base
RECORD_BASE_LOGS := $(RELEASE_BUILD)/flow/logs/ihp-sg13g2/$(DESIGN_TOP)/base
RECORD_W5 := $(RELEASE_BUILD)/flow/results/ihp-sg13g2/$(DESIGN_TOP)/eco_w5
HOLD_DIR := $(RECORDS_DIR)/hold-cells

# release 1.2 must hold 5,511 hold cells of 44,108 um2
HOLD_V4_TOTAL := 5511:44108

HOLD_V4_STAGES := place cts scan_hold grt route eco eco_w5 eco_v4
HOLD_LP_STAGES := place cts scan_hold grt route eco

# hold_stage: layout, stage, database, stage before
define hold_stage
$(HOLD_DIR)/$(1)/$(2).tsv: $(3) $(if $(4),$(HOLD_DIR)/$(1)/$(4).tsv) scripts/hold_cells.tcl
	mkdir -p $$(dir $$@)
	HOLD_DB=$(3) HOLD_BEFORE=$(if $(4),$(HOLD_DIR)/$(1)/$(4).tsv) HOLD_OUT=$$@ \
		$$(CHECK_PNR_SHELL) scripts/hold_cells.tcl > $$(@:.tsv=.log) 2>&1 \
		|| { tail -5 $$(@:.tsv=.log); echo "FAIL hold-cells: $(3)"; exit 1; }
	grep '^hold-cells:' $$(@:.tsv=.log)
endef

$(eval $(call hold_stage,v4,place,$(RECORD_BASE)/3_place.odb,))
$(eval $(call hold_stage,v4,cts,$(RECORD_BASE)/4_1_cts.odb,place))
$(eval $(call hold_stage,v4,scan_hold,$(RECORD_BASE)/4_2_scan_hold.odb,cts))
$(eval $(call hold_stage,v4,grt,$(RECORD_BASE)/5_1_grt.odb,scan_hold))
$(eval $(call hold_stage,v4,route,$(RECORD_BASE)/5_route.odb,grt))
$(eval $(call hold_stage,v4,eco,$(RECORD_BASE)/6_1_fill.odb,route))
$(eval $(call hold_stage,v4,eco_w5,$(RECORD_W5)/6_1_fill.odb,eco))
$(eval $(call hold_stage,v4,eco_v4,$(RECORD_V4)/6_final.odb,eco_w5))
$(eval $(call hold_stage,lp,place,$(RECORD_LP)/3_place.odb,))
$(eval $(call hold_stage,lp,cts,$(RECORD_LP)/4_1_cts.odb,place))
$(eval $(call hold_stage,lp,scan_hold,$(RECORD_LP)/4_2_scan_hold.odb,cts))
$(eval $(call hold_stage,lp,grt,$(RECORD_LP)/5_1_grt.odb,scan_hold))
$(eval $(call hold_stage,lp,route,$(RECORD_LP)/5_route.odb,grt))
$(eval $(call hold_stage,lp,eco,$(RECORD_LP)/6_final.odb,route))

HOLD_TABLES_LP := $(addprefix $(HOLD_DIR)/v4/,$(addsuffix .tsv,$(HOLD_V4_STAGES))) \
	$(addprefix $(HOLD_DIR)/lp/,$(addsuffix .tsv,$(HOLD_LP_STAGES)))
HOLD_CELLS_ARGS = --layout "release 1.2" $(HOLD_DIR)/v4 "$(HOLD_V4_STAGES)" \
		$(RECORD_V4_WINDOW)/power/instances.tsv $(RECORDS_DIR)/cells/v4_final.tsv \
	--layout "the low-power revision" $(HOLD_DIR)/lp "$(HOLD_LP_STAGES)" \
		$(RECORD_LP_WINDOW)/power/instances.tsv $(RECORDS_DIR)/cells/lp_final.tsv \
	--total "release 1.2=$(HOLD_V4_TOTAL)"

# Stage logs, whose hold buffer counts must agree with the tables. The
# logs of the global route and the ECO split a stage that repairs both
# modes.
HOLD_LOGGED_STAGES := 4_1_cts:cts 4_2_scan_hold:scan_hold 5_1_grt:grt
hold_logs = $(foreach item,$(HOLD_LOGGED_STAGES),\
	--repair-log "$(1)" $(lastword $(subst :, ,$(item))) $(2)/$(firstword $(subst :, ,$(item))).log)

# hold cells by stage and endpoint class
hold-cells-lp: $(HOLD_TABLES_LP) $(RECORDS_DIR)/cells/v4_final.tsv $(RECORDS_DIR)/cells/lp_final.tsv \
	scripts/hold_cells.py
	python3 scripts/hold_cells.py $(HOLD_CELLS_ARGS) \
		$(call hold_logs,release 1.2,$(RECORD_BASE_LOGS)) $(call hold_logs,the low-power revision,$(RECORD_LP_LOGS)) \
		--repair-log "release 1.2" eco $(RECORD_BASE_LOGS)/5_5_eco.log \
		--repair-log "the low-power revision" eco $(RECORD_LP_LOGS)/5_5_eco.log --out $(RECORDS_DIR)/hold_cells_lp.rst

# The tables with the revision's ECO log missing its functional count; they
# must fail.
hold-cells-lp-bad: $(HOLD_TABLES_LP) $(RECORDS_DIR)/cells/v4_final.tsv $(RECORDS_DIR)/cells/lp_final.tsv
	mkdir -p $(RECORDS_DIR)/bad
	python3 tests/cases/drop_hold_count.py $(RECORD_LP_LOGS)/5_5_eco.log $(RECORDS_DIR)/bad/5_5_eco.log
	python3 scripts/hold_cells.py $(HOLD_CELLS_ARGS) \
		$(call hold_logs,release 1.2,$(RECORD_BASE_LOGS)) $(call hold_logs,the low-power revision,$(RECORD_LP_LOGS)) \
		--repair-log "release 1.2" eco $(RECORD_BASE_LOGS)/5_5_eco.log \
		--repair-log "the low-power revision" eco $(RECORDS_DIR)/bad/5_5_eco.log \
		--out $(RECORDS_DIR)/bad/hold_cells_lp.rst > $(RECORDS_DIR)/bad/hold_cells.log 2>&1; \
		echo $$? > $(RECORDS_DIR)/bad/hold_cells.status
	grep '^FAIL' $(RECORDS_DIR)/bad/hold_cells.log
	test "$$(cat $(RECORDS_DIR)/bad/hold_cells.status)" != 0
	@echo "hold-cells-lp-bad: the tables failed on the log without its count, as they must"
