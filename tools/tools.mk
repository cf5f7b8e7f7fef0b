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
	$(SYNTH_EXE) tools/synth.tcl > $(dir $(SYNTH_NETLIST))synth.log 2>&1 || (tail -20 $(dir $(SYNTH_NETLIST))synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(dir $(SYNTH_NETLIST))synth.log || true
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
