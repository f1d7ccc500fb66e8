# Julgoldite-SFU implementation

LEVEL ?= lane_group
THREADS ?= 8
TOOLS_DIR := $(CURDIR)/tools
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include $(TOOLS_DIR)/tools.mk

# Sources and views of each level
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_LIBS_lane_group = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LIBS_sfu = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/views/sensor/thermal_droop_sensor_slow.lib
BLACKBOXES_lane_group =
BLACKBOXES_sfu = lane_group
BUILD_DIR = $(CURDIR)/build/$(LEVEL)
SYNTH_DIR = $(BUILD_DIR)/synth
FUNC_SDC = $(CURDIR)/constraints/$(LEVEL)_func.sdc

# Stock flow on this level's settings
ORFS_RESULTS = $(BUILD_DIR)/results/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD_DIR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(LEVEL).v $(FLOW_TOOL_VARS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFLQ* DFFASRHQN* DHL* DLL* ICG*" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route finish image abstract sensor-views clean-stage clean-level

# Synthesize, then hand the netlist to the flow
synth: SYNTH_BLACKBOXES = $(BLACKBOXES_$(LEVEL))
synth:
	$(call synthesize,$(LEVEL),$(RTL_FILES),$(FUNC_SDC),$(SRAM_LIBS_$(LEVEL)),$(SYNTH_DIR))
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/$(LEVEL).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Each stage restarts from the database of the one before
floorplan place cts grt route finish:
	$(ORFS) $@

# Picture of the last database of a stage (STAGE=3_place and so on)
STAGE ?= 3_place
image:
	$(call write_def,$(ORFS_RESULTS)/$(STAGE).odb,$(BUILD_DIR)/images/$(STAGE).def)
	$(call layout_image,$(BUILD_DIR)/images/$(STAGE).def,$(BUILD_DIR)/images/$(STAGE).png,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(wildcard $(CURDIR)/views/sensor/*.lef) $(wildcard $(CURDIR)/build/lane_group/abstract/*.lef))

# Partition abstract for the top, from the last database of a stage
ABSTRACT_STAGE ?= 6_final
abstract:
	$(call write_abstract,$(ORFS_RESULTS)/$(ABSTRACT_STAGE).odb,$(BUILD_DIR)/abstract/$(LEVEL).lef)

# Sensor LEF and Liberty from their generator
sensor-views:
	tclsh views/sensor/generate.tcl

# Forget one stage's results, so that the next make runs it again (CLEAN=floorplan, place, cts, ...)
clean-stage:
	$(ORFS) clean_$(CLEAN)

clean-level:
	rm -rf $(BUILD_DIR)
