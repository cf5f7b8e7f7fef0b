# graupel_seq in ORFS

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = graupel_seq
export DESIGN_NICKNAME = graupel_seq
export PLATFORM = ihp-sg13g2

# netlist and constraints come from the synthesis step
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# Port budgets follow the clock tree, so the stages after it source the
# constraints again; ORFS no longer sets SDC_FILE by then.
export FUNC_SDC_FILE = $(SDC_FILE)
export SYNTH_MODULE_LIST ?= $(PROJECT_DIR)/build/flow/synth/reports/kept_modules.tsv

# corners, with the SRAMs' views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# floorplan: outline derived from the synthesized area, keep-out and pins
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Macros, then scan flops before the grid. The halo stays small: the bank
# read capture registers belong in the channels, right at the pins.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl

# rows and grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_saved.tcl

# placement: chains stitched after a first rough placement, then timing driven
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_band.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_nudge.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement_saved.tcl

# Clock tree: one tree a clock, leaves of at most 8 sinks, as the library's
# fanout limit binds clock nets too. Its skew bound leaves room under the
# 0.6 ns target for the SRAM pins and the routed wires. Tree cells may
# stand 250 um apart: at 160 um the repeaters on the trunks from the west
# pin gave core_clk 2.7 ns of insertion before routing. The flags repeat
# the cluster size and distance, since CTS_ARGS replaces them.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -apply_ndr root_only

# Repair after the tree in the hook, once the constraints are read again.
# Hold into the SRAMs needs a margin of 0.1 ns; 0.11 keeps sign-off's figure
# above 0.11. The grant outputs pay for every picosecond of it in setup, so
# it stays low. Shift mode has no such cost and gets 0.13 ns, because
# sign-off's extraction read the shift-mode removal of a lane reset 20 ps
# below the flow's figure.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export HOLD_SLACK_MARGIN = 0.11
export SCAN_HOLD_SLACK_MARGIN = 0.13
export SETUP_SLACK_MARGIN = 0.05
# The ECO puts an SRAM clock pin a cell later when it comes more than
# this before the latest register clock pin (tools/sram_clock_eco.tcl),
# 30 ps inside the core_clk skew target of 0.6 ns.
export SRAM_CLOCK_AIM = 0.57
# A read clock pin is delayed so only while its data paths keep this setup
# slack, of which a cell of delay (about 0.09 ns at the slow corner) leaves
# some.
export SRAM_READ_CLOCK_ROOM = 0.15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# detailed route, fill cells without decap, which breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# shift mode, for its own hold repair after the tree and in the ECO
export SCAN_SDC_FILE = $(PROJECT_DIR)/constraints/scan.sdc
