# 160 MHz grade: placement trial
#
# The release 1.2 RTL (the copy that v4-sources patches) laid out again with
# core_clk at 6.25 ns, on the die and pins of release 1.2, through clock tree
# synthesis and global route. The trial runs the stages of flow.mk in a build
# folder of its own, so the release databases stay as they are.

GRADE_PERIOD := 6.25
GRADE_DIR := build/grade160
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_RESULTS := $(abspath $(GRADE_FLOW))/results/ihp-sg13g2/$(DESIGN_TOP)/base
GRADE_REPORTS := $(abspath $(GRADE_FLOW))/reports/ihp-sg13g2/$(DESIGN_TOP)/base

# die of releases 1.0 to 1.2, in microns
GRADE_DIE_AREA := 0 0 2241.02 1400.64

GRADE_ENV = CORE_CLK_PERIOD=$(GRADE_PERIOD) KEEP_DIE_AREA="$(GRADE_DIE_AREA)"
GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) STAMPS=$(GRADE_DIR)/stamps RTL_FILES="$(V4_RTL_FILES)"

.PHONY: grade-synth grade-place grade-grt grade-timing

grade-synth grade-place grade-grt: $(V4_SRC)/design.json
	$(GRADE_ENV) $(MAKE) --no-print-directory $(subst grade-,,$@) $(GRADE_VARS)

# Slow-corner timing at global route, by class of path, and the clock
# figures of core_clk on the same wires.
grade-timing:
	mkdir -p $(GRADE_DIR)/timing
	$(GRADE_ENV) TIMING_DESIGN=$(GRADE_RESULTS)/5_1_grt.odb TIMING_GUIDES=$(GRADE_RESULTS)/route.guide \
	TIMING_SDC=$(FUNC_SDC) TIMING_LIBS="$(SYNTH_LIB_FILES)" TIMING_RC=$(PLATFORM_DIR)/setRC.tcl \
	TIMING_OUT=$(abspath $(GRADE_DIR))/timing \
		timeout 1200 $(PNR_SHELL) scripts/grade_paths.tcl > $(GRADE_DIR)/timing/grade_paths.log 2>&1 \
		|| { tail -5 $(GRADE_DIR)/timing/grade_paths.log; echo "FAIL grade-timing"; exit 1; }
	cat $(GRADE_DIR)/timing/classes.txt
