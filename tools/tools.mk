# Tool bindings for the flow: gatesyn synthesizes, laypnr places and routes
# inside OpenROAD-flow-scripts. flow/flow.mk includes this file and names
# no tool itself.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# Synthesis: the slow Liberty of the standard cells first (it sets the
# units), then the SRAMs'; the technology LEF for wires; registers kept as
# written and never stored inverted (tools/synth.tcl); four threads.
define SYNTHESIZE
	mkdir -p $(dir $(SYNTH_NETLIST))
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SYNTH_REPORTS=$(SYNTH_REPORTS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_THREADS=$(FLOW_NUM_CORES) \
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	$(SYNTH_EXE) tools/synth.tcl > $(dir $(SYNTH_NETLIST))synth.log 2>&1 || (tail -20 $(dir $(SYNTH_NETLIST))synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(dir $(SYNTH_NETLIST))synth.log || true
endef

# The same synthesis with every module kept, for the cell count by unit
# (tools/synth_units.tcl).
define SYNTHESIZE_UNITS
	mkdir -p $(dir $(UNITS_NETLIST))
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_NETLIST=$(UNITS_NETLIST) \
	SYNTH_REPORTS=$(dir $(UNITS_NETLIST))reports \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_THREADS=$(FLOW_NUM_CORES) \
	$(SYNTH_EXE) tools/synth_units.tcl > $(dir $(UNITS_NETLIST))synth.log 2>&1 || (tail -20 $(dir $(UNITS_NETLIST))synth.log; exit 1)
endef

# ORFS with laypnr in place of openroad and the synthesized netlist in
# place of its own synthesis. The platform's DONT_USE_CELLS is replaced on
# the command line, because it bars the instantiated clock gates.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	SYNTH_MODULE_LIST=$(abspath $(SYNTH_REPORTS))/kept_modules.tsv \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Keep make from synthesizing again inside ORFS.
ORFS_KEEP_SYNTH = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The place and route tool alone, for scripts on the flow's databases.
PNR_SHELL = $(PNR_EXE) -exit -no_init -threads $(FLOW_NUM_CORES)

# Equivalence of the placed netlist with the RTL, by eqcheck. The reference
# comes from gatesyn ref, without the scan outputs, which the netlist copy
# drops too; scan_en is held at 0, so the chains stay out of the proof.
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
# Registers are free rather than paired, because synthesis drops those that
# nothing reads (the low credit bits), which the reference keeps. With six
# clocks the pulse and crossing rule is off; glitches and crossings are left
# to the sign-off checks. Only exit 0 passes.
EQUIV_DIR = $(realpath build)/equivalence
EQUIV_CLOCKS = core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk
EQUIV_BUDGET_S = 1800
# the stages of synthesis, or with clock gating the folder of its hints,
# which holds the stages too
EQUIV_HINTS ?= $(SYNTH_REPORTS)/stages

define EQUIVALENCE
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
		$(PNR_SHELL) tools/equivalence.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_TOP)"; \
	  echo "verilog_design2_top: $(DESIGN_TOP)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIB_FILES),'$(lib)'))]"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "coarse_cells: true"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(EQUIV_HINTS))']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(FLOW_NUM_CORES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
		echo "equivalence: eqcheck exit $$status"; test $$status -eq 0
endef
comma := ,
