# lane_group flow settings

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = lane_group
export DESIGN_NICKNAME = lane_group
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lane_group/synth/lane_group.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lane_group_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Libraries: slow and fast corners, LVT flops, SRAMs in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# Floorplan: outline from doc/floorplan.rst, SRAM rows, pins and scan flops
export DIE_AREA = 0 0 125.280 171.720
export CORE_AREA = 0 0 125.280 171.720
export FOOTPRINT_TCL = $(FLOW_DIR)/lane_group/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/lane_group/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree: SRAMs on the register tree, repair against the budgets after it
export SRAM_MASTERS = fakeram_256x64 fakeram7_256x32
export TREE_CLOCK_PORT = clk
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
