# Julgoldite-SFU implementation

LEVEL ?= lane_group
THREADS ?= 8
TOOLS_DIR := $(CURDIR)/tools
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVELS := lane_group sfu
ECO_LEVELS := sfu

include $(TOOLS_DIR)/tools.mk
include $(TOOLS_DIR)/eco_repair.mk

# Sources and views of each level
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES_sfu = $(RTL_FILES)
RTL_FILES_lane_group = $(filter $(addprefix rtl/,sfu_pkg.sv clock_gate.sv lane%.sv sram_main.sv sram_offset.sv),$(RTL_FILES))
SRAM_LIBS_lane_group = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LIBS_sfu = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/views/sensor/thermal_droop_sensor_slow.lib
BLACKBOXES_lane_group =
BLACKBOXES_sfu = lane_group
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Partition views, where the top's sign-off configuration reads them
PARTITION_DIR = $(CURDIR)/build/lane_group/results
PARTITION_LEF = $(PARTITION_DIR)/lane_group.lef
PARTITION_GDS = $(PARTITION_DIR)/6_final.gds
PARTITION_DEF = $(PARTITION_DIR)/6_final.def
VIEW_CORNERS = slow typical fast
PARTITION_LIBS = $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/lane_group_$(corner).lib)
CORNER_TAG_slow = WC
CORNER_TAG_typical = TC
CORNER_TAG_fast = BC

# Layout inputs of each level besides its own flow folder and its constraints
LAYOUT_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,parasitics.tcl scan_swap.tcl scan_stitch.tcl pre_cts.tcl post_cts.tcl)
LAYOUT_INPUTS_lane_group =
LAYOUT_INPUTS_sfu = $(wildcard views/sensor/*.lef views/sensor/*.lib) $(PARTITION_LEF) $(PARTITION_LIBS)

.PHONY: FORCE bump-sources synth floorplan place cts grt route eco finish image images abstract early flow-ci m6-use ir clock-report \
	sensor-views clean-stage clean-level

# Write a hash of the files' content, and touch the file only when it changes, so that a stage is
# redone when what it reads changes and not when a file is merely rewritten
define content_hash
	@mkdir -p $(dir $(1))
	@sha256sum $(sort $(2)) | sed 's|$(CURDIR)/||' > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Rules of one level: synthesis, the stock flow's stages, a picture and the placed DEF
define level_rules
BUILD_$(1) = $(CURDIR)/build/$(1)
SYNTH_$(1) = $$(BUILD_$(1))/synth
RESULTS_$(1) = $$(BUILD_$(1))/results/asap7/$(1)/base
STAMPS_$(1) = $$(BUILD_$(1))/stamps
ORFS_$(1) = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(BUILD_$(1)) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$$(SYNTH_$(1))/$(1).v PARTITION_DIR=$(PARTITION_DIR) $(FLOW_TOOL_VARS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFLQ* DFFASRHQN* DHL* DLL* ICG*" \
	-o $$(RESULTS_$(1))/1_2_yosys.v -o $$(RESULTS_$(1))/1_2_yosys.sdc

$$(STAMPS_$(1))/synth.sha: FORCE
	$$(call content_hash,$$@,$$(RTL_FILES_$(1)) $(CURDIR)/constraints/$(1)_func.sdc $(TOOLS_DIR)/synthesis.tcl \
		$(TOOLS_DIR)/tools.mk $$(SRAM_LIBS_$(1)))

$$(STAMPS_$(1))/layout.sha: FORCE | $$(filter $(PARTITION_DIR)/%,$$(LAYOUT_INPUTS_$(1)))
	$$(call content_hash,$$@,$$(filter-out %/eco.mk,$$(wildcard $(CURDIR)/flow/$(1)/*)) $(LAYOUT_SCRIPTS) \
		$$(wildcard $(CURDIR)/constraints/$(1)_*.sdc) $$(LAYOUT_INPUTS_$(1)))

# Synthesize, then hand the netlist to the flow as its own synthesis result
$$(STAMPS_$(1))/synth: $$(STAMPS_$(1))/synth.sha
	$$(call synthesize,$(1),$$(RTL_FILES_$(1)),$(CURDIR)/constraints/$(1)_func.sdc,$$(SRAM_LIBS_$(1)),$$(SYNTH_$(1)),$$(BLACKBOXES_$(1)))
	rm -rf $$(BUILD_$(1))/results/asap7 $$(BUILD_$(1))/logs/asap7 $$(BUILD_$(1))/reports/asap7 $$(BUILD_$(1))/objects/asap7
	mkdir -p $$(RESULTS_$(1))
	cp $$(SYNTH_$(1))/$(1).v $$(RESULTS_$(1))/1_2_yosys.v
	cp $(CURDIR)/constraints/$(1)_func.sdc $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(ORFS_$(1)) do-1_synth
	touch $$@

# Each stage restarts from the database of the one before; new layout inputs redo them all
$$(STAMPS_$(1))/floorplan: $$(STAMPS_$(1))/synth $$(STAMPS_$(1))/layout.sha
	cd $$(RESULTS_$(1)) && rm -f 2_* 3_* 4_* 5_* 6_* route.guide
	$$(ORFS_$(1)) floorplan
	touch $$@

$$(STAMPS_$(1))/place: $$(STAMPS_$(1))/floorplan
	$$(ORFS_$(1)) place
	touch $$@

$$(STAMPS_$(1))/cts: $$(STAMPS_$(1))/place
	$$(ORFS_$(1)) cts
	touch $$@

$$(STAMPS_$(1))/grt: $$(STAMPS_$(1))/cts
	$$(ORFS_$(1)) grt
	touch $$@

$$(STAMPS_$(1))/route: $$(STAMPS_$(1))/grt
	$$(ORFS_$(1)) route
	touch $$@

# Post-route ECO on the levels that ECO_LEVELS names: reads the routed and filled database, writes 5_route.odb
$$(STAMPS_$(1))/eco.sha: FORCE
	$$(call content_hash,$$@,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/extract.tcl $$(wildcard $(CURDIR)/flow/$(1)/eco.mk) \
		$(TOOLS_DIR)/eco_repair.mk $(TOOLS_DIR)/eco_repair.tcl)

$$(STAMPS_$(1))/eco: $$(STAMPS_$(1))/route $(if $(filter $(1),$(ECO_LEVELS)),$$(STAMPS_$(1))/eco.sha)
	$(if $(filter $(1),$(ECO_LEVELS)),$$(ORFS_$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl ECO_INPUT=5_3_fillcell.odb \
		RUN_LOG_NAME_STEM=5_4_eco ECO_EXTRACTOR=openroad ECO_EXTRACT_SCRIPT=$(FLOW_SCRIPTS)/extract.tcl $(ECO_TOOL_VARS))
	touch $$@

$$(STAMPS_$(1))/finish: $$(STAMPS_$(1))/eco
	$$(ORFS_$(1)) finish
	touch $$@

# Placed DEF for the early sign-off run, after scan stitching, so that the SDC finds every scan port
$$(BUILD_$(1))/early/$(1)_placed.def: $$(STAMPS_$(1))/place
	$$(call write_def,$$(RESULTS_$(1))/3_place.odb,$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstract: LEF, GDS and one timing view a corner, each in a session of its own
$(STAMPS_lane_group)/views.sha: FORCE
	$(call content_hash,$@,$(FLOW_SCRIPTS)/abstract.tcl $(CURDIR)/constraints/lane_group_func.sdc $(TOOLS_DIR)/tools.mk)

$(PARTITION_LEF): $(STAMPS_lane_group)/finish $(STAMPS_lane_group)/views.sha
	$(call write_abstract_lef,$(RESULTS_lane_group)/6_final.odb,$@)

$(PARTITION_GDS): $(STAMPS_lane_group)/finish
	cp $(RESULTS_lane_group)/6_final.gds $@

# Final DEF beside the GDS, where the partition's sign-off configuration reads it
$(PARTITION_DEF): $(STAMPS_lane_group)/finish
	cp $(RESULTS_lane_group)/6_final.def $@

CORNER_LIBS = $(shell $(ORFS_lane_group) print-$(CORNER_TAG_$(1))_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') $(SRAM_LIBS_lane_group)
$(PARTITION_DIR)/lane_group_%.lib: $(STAMPS_lane_group)/finish $(STAMPS_lane_group)/views.sha
	$(call write_timing_view,$(RESULTS_lane_group)/6_final.odb,$(RESULTS_lane_group)/6_final.spef,$*,$(call CORNER_LIBS,$*),$(CURDIR)/constraints/lane_group_func.sdc,$(PARTITION_DIR)/lane_group_$*_views.sdc,$@)

abstract: $(PARTITION_LEF) $(PARTITION_GDS) $(PARTITION_DEF) $(PARTITION_LIBS)

# M6 use over the lane groups at the top's global route; a route that ends in congestion leaves its
# database as 5_1_grt-failed.odb, and its guides still count
M6_REPORT = $(BUILD_sfu)/reports/m6_use.txt
$(M6_REPORT): $(STAMPS_sfu)/cts $(FLOW_SCRIPTS)/m6_use.tcl
	mkdir -p $(dir $@)
	-$(ORFS_sfu) grt
	odb=$(RESULTS_sfu)/5_1_grt.odb; [ -f $$odb ] || odb=$(RESULTS_sfu)/5_1_grt-failed.odb; \
	$(call layout_script,$(FLOW_SCRIPTS)/m6_use.tcl,ODB_FILE=$$odb REPORT_FILE=$@)

m6-use: $(M6_REPORT)

# Static IR estimate with the sign-off loads: each cell at its power on the sign-off workload when a
# sign-off run has left one (else at the timer's default activity), each macro with the specification's
# power added, and each lane group at its own sign-off run's power (else its own estimate). The top is fed
# at its bump points, the partition at its pins. IR_STAGE picks the database (6_final, 3_place, ...).
TYPICAL_LIBS = $(shell $(ORFS_lane_group) print-TC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//')
IR_STAGE ?= 6_final
IR_SOURCES_lane_group = straps
IR_SOURCES_sfu = $(CURDIR)/signoff/sfu_bumps.toml
IR_LIBS_lane_group = $(SRAM_LIBS_lane_group)
IR_LIBS_sfu = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/views/sensor/thermal_droop_sensor_typical.lib \
	$(PARTITION_DIR)/lane_group_typical.lib
IR_POWER_FILE_lane_group = $(wildcard $(CURDIR)/build/signoff/lane_group/power/instances.tsv)
IR_POWER_FILE_sfu = $(wildcard $(CURDIR)/build/signoff/sfu/power/instances.tsv)
GROUP_SIGNOFF_WATTS = python3 -c "import json; print(json.load(open('$(CURDIR)/build/signoff/lane_group/report.json'))['figures']['power_mw'] / 1000)"
IR_WATTS_lane_group = fakeram_256x64 0.003 fakeram7_256x32 0.002
IR_WATTS_sfu = fakeregfile_64x64 0.002 thermal_droop_sensor 0.0003 lane_group \
	$$($(GROUP_SIGNOFF_WATTS) 2>/dev/null || cat $(BUILD_lane_group)/ir/level_watts.txt)

$(BUILD_lane_group)/ir/ir.txt: IR_LEVEL = lane_group
$(BUILD_sfu)/ir/ir.txt: IR_LEVEL = sfu
$(BUILD_lane_group)/ir/ir.txt: $(STAMPS_lane_group)/finish
$(BUILD_sfu)/ir/ir.txt: $(STAMPS_sfu)/place $(BUILD_lane_group)/ir/ir.txt $(IR_SOURCES_sfu)
$(foreach level,$(LEVELS),$(BUILD_$(level))/ir/ir.txt): $(FLOW_SCRIPTS)/ir_estimate.tcl FORCE
	mkdir -p $(dir $@)
	$(call ir_estimate,$(RESULTS_$(IR_LEVEL))/$(IR_STAGE).odb,$(dir $@),$(IMAGE_LEFS),\
		IR_LIBS="$(TYPICAL_LIBS) $(IR_LIBS_$(IR_LEVEL))" IR_SDC=$(CURDIR)/constraints/$(IR_LEVEL)_func.sdc \
		IR_POWER_FILE=$(IR_POWER_FILE_$(IR_LEVEL)) IR_MACRO_WATTS="$(IR_WATTS_$(IR_LEVEL))" \
		IR_SOURCES=$(IR_SOURCES_$(IR_LEVEL)) IR_REPORT_DIR=$(dir $@) PLATFORM_DIR=$(PLATFORM_DIR)) 2>&1 | tee $(dir $@)ir.log
	grep -E "^ir:|IR drop|Worstcase|Average" $(dir $@)ir.log > $@

ir: $(BUILD_$(LEVEL))/ir/ir.txt

# Clock pin slew at the typical corner and port register skew at every corner, on the last stage from
# the clock tree on, with its own parasitics once routed (build/LEVEL/clock/CORNER.txt)
CLOCK_STAGES = 6_final 5_route 5_1_grt 4_cts
CLOCK_STAGE ?= $(firstword $(foreach stage,$(CLOCK_STAGES),$(if $(wildcard $(ORFS_RESULTS)/$(stage).odb),$(stage))))
CLOCK_DIR ?= $(BUILD_DIR)/clock
CLOCK_DEF ?= $(CLOCK_DIR)/$(CLOCK_STAGE).def
CLOCK_LIBS_lane_group = $(SRAM_LIBS_lane_group)
CLOCK_LIBS_sfu = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/views/sensor/thermal_droop_sensor_$(1).lib \
	$(PARTITION_DIR)/lane_group_$(1).lib
CLOCK_SLEW_LIMIT ?= 60
CLOCK_PORT_SKEW_LIMIT ?= 30
clock-report:
	@test -n "$(CLOCK_STAGE)" || { echo "clock-report: no database with a clock tree in $(ORFS_RESULTS)"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	$(if $(filter command line,$(origin CLOCK_DEF)),,$(call write_def,$(ORFS_RESULTS)/$(CLOCK_STAGE).odb,$(CLOCK_DEF)))
	status=0; for corner in typical slow fast; do \
	  libs="$$($(ORFS_$(LEVEL)) print-$$(case $$corner in typical) echo TC;; slow) echo WC;; fast) echo BC;; esac)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//')"; \
	  $(call clock_report,$(CLOCK_DEF),$(if $(filter 6_final,$(CLOCK_STAGE)),$(ORFS_RESULTS)/6_final.spef),$$corner,\
	    $$libs $(call CLOCK_LIBS_$(LEVEL),$$corner),$(IMAGE_LEFS),$(FUNC_SDC),$(CLOCK_DIR)/$$corner.txt) || status=1; \
	done; exit $$status

# Supply feed points of the top's bumps for the sign-off IR check, from the M9 straps that the floorplan builds
bump-sources: $(STAMPS_sfu)/floorplan
	$(call write_def,$(RESULTS_sfu)/2_floorplan.odb,$(BUILD_sfu)/bumps/2_floorplan.def)
	python3 $(CURDIR)/scripts/bump_sources.py $(BUILD_sfu)/bumps/2_floorplan.def $(CURDIR)/signoff/sfu_bumps.toml \
		--width $(word 3,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/sfu/config.mk)) \
		--height $(word 4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/sfu/config.mk))

# Targets on the level named by LEVEL
synth floorplan place cts grt route eco finish: %: $(CURDIR)/build/$(LEVEL)/stamps/%

early: $(CURDIR)/build/$(LEVEL)/early/$(LEVEL)_placed.def
	@echo "early: $<"

# The flow as CI runs it: the partition to GDS and its views, then the top through its post-route ECO to GDS
flow-ci: $(STAMPS_lane_group)/finish abstract $(STAMPS_sfu)/finish
	$(MAKE) --no-print-directory images LEVEL=lane_group
	$(MAKE) --no-print-directory images LEVEL=sfu

# Picture of the last database of a stage (STAGE=3_place and so on), or of every stage reached
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(SRAM_LEFS) $(wildcard $(CURDIR)/views/sensor/*.lef) $(wildcard $(PARTITION_LEF))
STAGE ?= 3_place
BUILD_DIR = $(CURDIR)/build/$(LEVEL)
SYNTH_DIR = $(SYNTH_$(LEVEL))
FUNC_SDC = $(CURDIR)/constraints/$(LEVEL)_func.sdc
ORFS_RESULTS = $(RESULTS_$(LEVEL))
image:
	$(call write_def,$(ORFS_RESULTS)/$(STAGE).odb,$(BUILD_DIR)/images/$(STAGE).def)
	$(call layout_image,$(BUILD_DIR)/images/$(STAGE).def,$(BUILD_DIR)/images/$(STAGE).png,$(IMAGE_LEFS))

images:
	for stage in 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final; do \
	  if [ -f $(ORFS_RESULTS)/$$stage.odb ]; then $(MAKE) --no-print-directory image LEVEL=$(LEVEL) STAGE=$$stage || exit 1; fi; \
	done

# Sensor LEF and Liberty from their generator
sensor-views:
	tclsh views/sensor/generate.tcl

# Forget one stage's results, so that the next make runs it again (CLEAN=floorplan, place, cts, ...)
clean-stage:
	$(ORFS_$(LEVEL)) clean_$(CLEAN)
	rm -f $(BUILD_DIR)/stamps/$(CLEAN)

clean-level:
	rm -rf $(BUILD_DIR)

# Control survivors of the mutant check: the stuck transport reset proved unseen at the far groups with a
# 32-cycle and a one-cycle reset, then seen where the groups' own reset copy is left out, and with a crossed
# read word to show that the far bank's data is compared; the command crossing's started flag stuck at 1,
# which only a four-state simulation sees, failed by the four-state reset check.
SURVIVORS_DIR ?= $(CURDIR)/build/checks/survivors
.PHONY: check-survivors
check-survivors:
	mkdir -p $(SURVIVORS_DIR)
	cd formal && TMPDIR=/tmp sby -f -d $(SURVIVORS_DIR)/transport_proof transport_reset.sby proof
	cd formal && TMPDIR=/tmp sby -f -d $(SURVIVORS_DIR)/transport_short_reset transport_reset.sby short_reset
	cd formal && TMPDIR=/tmp sby -f -d $(SURVIVORS_DIR)/transport_ungated_group transport_reset.sby ungated_group
	cd formal && TMPDIR=/tmp sby -f -d $(SURVIVORS_DIR)/transport_crossed_word transport_reset.sby crossed_word
	bash tests/xprop/started_stuck.sh $(SURVIVORS_DIR)/started_stuck
	@echo "survivors: PASS stuck transport reset proved, and its failing cases found counterexamples; stuck started flag failed"

include $(TOOLS_DIR)/checks.mk
include $(TOOLS_DIR)/flow_checks.mk
include $(TOOLS_DIR)/flat_timing.mk
include $(CURDIR)/scripts/signoff.mk
include $(CURDIR)/scripts/ci.mk
include $(CURDIR)/scripts/handoff.mk
include $(CURDIR)/scripts/scan_en.mk
