# sfu flow settings

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = sfu
export DESIGN_NICKNAME = sfu
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/sfu/synth/sfu.v
export SDC_FILE = $(PROJECT_DIR)/constraints/sfu_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Libraries: slow and fast corners, the partition's abstract, queue SRAMs and the sensor
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export PARTITION_DIR ?= $(PROJECT_DIR)/build/lane_group/results
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PROJECT_DIR)/views/sensor/thermal_droop_sensor.lef \
  $(PARTITION_DIR)/lane_group.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PROJECT_DIR)/views/sensor/thermal_droop_sensor_slow.lib \
  $(PARTITION_DIR)/lane_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PROJECT_DIR)/views/sensor/thermal_droop_sensor_fast.lib \
  $(PARTITION_DIR)/lane_group_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# Floorplan: outline, bars, hub and channels from doc/floorplan.rst
export DIE_AREA = 0 0 621.810 177.660
export CORE_AREA = 0 0 621.810 177.660
export FOOTPRINT_TCL = $(FLOW_DIR)/sfu/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sfu/post_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
# The vertical halo takes the rows out of the slivers above and below the groups, which repair and hold
# buffers had filled (5,561 cells) until global routing overflowed there
export MACRO_ROWS_HALO_Y = 3.0
export PRE_TAPCELL_TCL = $(FLOW_DIR)/sfu/rows.tcl
export PDN_TCL = $(FLOW_DIR)/sfu/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/sfu/keepout.tcl

# Routing layers: signals to M7, M8 and M9 for the supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/sfu/fastroute.tcl

# Timing is repaired after the tree; the repair after global routing had not ended its first pass over the
# top's 53,000 nets in 15 minutes
export SKIP_INCREMENTAL_REPAIR = 1

# Final report and GDS: resistance of the M8 and M9 straps, the partition's GDS, and the queue SRAMs and the
# sensor, which have none
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/sfu/pre_final_report.tcl
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*|thermal_droop_sensor

# Placement and scan: own clk chains 32 to 39, one ring_clk chain 40
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sfu/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sfu/post_global_place.tcl
export DONT_BUFFER_PORTS = 1
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_CHAINS = clk {32 33 34 35 36 37 38 39} ring_clk {40}
export SCAN_SYNC_PATTERN = first_stage

# The droop capture flop sets asynchronously and has no scan twin in the library
export SCAN_UNSCANNED = u_capture

# Clock tree: queue SRAMs on the register tree, repair against the budgets after it
export SRAM_MASTERS = fakeregfile_64x64
export TREE_CLOCK_PORT = clk
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Delay cells for hold repair after the tree: the port registers' hold took about 5,800 buffers without them
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*
export SETUP_SLACK_MARGIN = 0

# Post-route ECO settings, kept apart so that a change there redoes the ECO alone
include $(FLOW_DIR)/sfu/eco.mk
