# Hand-off views and their checks

HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_WORK = $(CURDIR)/build/handoff-work
HANDOFF_LEVELS = lane_group sfu
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_THREADS ?= 1
HANDOFF_SIGNOFF_DIR ?= $(CURDIR)/build/signoff
HANDOFF_TOLERANCE_PS ?= 1
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Physical views that each level's final DEF names, as sign-off reads them
HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
HANDOFF_LEFS_lane_group = $(HANDOFF_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
HANDOFF_LEFS_sfu = $(HANDOFF_CELL_LEFS) $(SRAM_LEFS) $(PARTITION_LEF) $(CURDIR)/views/sensor/thermal_droop_sensor.lef

# Liberty of one corner: the cells of every Vt, then the level's macros
handoff_cell_libs = $(shell $(ORFS_lane_group) print-$(CORNER_TAG_$(1))_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//')
HANDOFF_MACRO_LIBS_lane_group = $(SRAM_LIBS_lane_group)
HANDOFF_MACRO_LIBS_sfu = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/views/sensor/thermal_droop_sensor_$(1).lib \
	$(PARTITION_DIR)/lane_group_$(1).lib
handoff_libs = $(call handoff_cell_libs,$(2)) $(call HANDOFF_MACRO_LIBS_$(1),$(2))

# Sensor views and model, delivered with the top
SENSOR_VIEWS = $(wildcard $(CURDIR)/views/sensor/thermal_droop_sensor*.lef $(CURDIR)/views/sensor/thermal_droop_sensor_*.lib) \
	$(CURDIR)/views/sensor/generate.tcl $(CURDIR)/sim/thermal_droop_sensor.sv

.PHONY: handoff handoff-timing check-sensor budget-report

# Rules of one level's hand-off: $(call handoff_rules,LEVEL)
define handoff_rules
HANDOFF_FILES_$(1) = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
	$(HANDOFF_DIR)/$(1)/$(1).pg.v $(HANDOFF_DIR)/$(1)/$(1).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

# Netlists with and without supply pins, and the parasitics, from the final DEF
$(HANDOFF_DIR)/$(1)/$(1).spef: $(STAMPS_$(1))/finish $(CURDIR)/scripts/handoff_layout.tcl $(filter $(PARTITION_DIR)/%,$(HANDOFF_LEFS_$(1)))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@echo "handoff: $(1) netlists and parasitics"
	@rm -f $$@
	@HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
	  HANDOFF_DEF=$(RESULTS_$(1))/6_final.def HANDOFF_RC=$(PLATFORM_DIR)/setRC.tcl \
	  HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(VIEWER_EXE) -no_init -threads $(HANDOFF_THREADS) -exit $(CURDIR)/scripts/handoff_layout.tcl \
	  >$(HANDOFF_WORK)/$(1)/layout.log 2>&1; status=$$$$?; grep '^handoff: ' $(HANDOFF_WORK)/$(1)/layout.log; \
	  test $$$$status -eq 0 -a -s $$@ || { echo "handoff: FAIL $(1) netlists and parasitics, see $(HANDOFF_WORK)/$(1)/layout.log"; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v: $(HANDOFF_DIR)/$(1)/$(1).spef

endef

# Constraints of one level, mode and corner, with the port budgets' reference registers written out as
# figures: $(call handoff_sdc_rule,LEVEL,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1).spef $(CURDIR)/scripts/handoff_sdc.tcl $(CURDIR)/constraints/$(1)_$(2).sdc
	@echo "handoff: $(1) constraints, $(2) mode, $(3) corner"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_ROOT=$(CURDIR) \
	  HANDOFF_SDC=$(CURDIR)/constraints/$(1)_$(2).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(RESULTS_$(1))/6_final.def HANDOFF_LIBS="$$(call handoff_libs,$(1),$(3))" \
	  HANDOFF_OUT=$$@ HANDOFF_READ=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).read.sdc \
	  $(VIEWER_EXE) -no_init -threads $(HANDOFF_THREADS) -exit $(CURDIR)/scripts/handoff_sdc.tcl \
	  >$(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1; status=$$$$?; grep '^handoff: ' $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; \
	  test $$$$status -eq 0 -a -s $$@ || { echo "handoff: FAIL $(1) $(2) $(3) constraints, see $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log"; rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level)))$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Partition: the GDS, abstract and timing views that the top was built and signed off with
$(HANDOFF_DIR)/lane_group/lane_group.gds: $(STAMPS_lane_group)/finish
	@mkdir -p $(dir $@)
	cp $(RESULTS_lane_group)/6_final.gds $@

$(HANDOFF_DIR)/lane_group/lane_group.lef: $(PARTITION_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/lane_group/lane_group_%.lib: $(PARTITION_DIR)/lane_group_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Top: the merged GDS once it is seen to hold the partition's cells, the abstract, and one timing view a
# corner, each in a session of its own from constraints without set_driving_cell
$(HANDOFF_DIR)/sfu/sfu.gds: $(STAMPS_sfu)/finish $(STAMPS_lane_group)/finish $(CURDIR)/scripts/check_handoff_gds.py
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/sfu
	$(HANDOFF_PYTHON) $(CURDIR)/scripts/check_handoff_gds.py $(RESULTS_sfu)/6_final.gds sfu $(RESULTS_lane_group)/6_final.gds lane_group \
	  $(HANDOFF_CELL_LEFS)
	cp $(RESULTS_sfu)/6_final.gds $@

$(HANDOFF_DIR)/sfu/sfu.lef: $(STAMPS_sfu)/finish
	$(call write_abstract_lef,$(RESULTS_sfu)/6_final.odb,$@)

$(HANDOFF_DIR)/sfu/sfu_%.lib: $(HANDOFF_DIR)/sfu/sfu.spef $(FLOW_SCRIPTS)/abstract.tcl $(CURDIR)/constraints/sfu_func.sdc
	@echo "handoff: sfu timing view, $* corner"
	$(call write_timing_view,$(RESULTS_sfu)/6_final.odb,$(HANDOFF_DIR)/sfu/sfu.spef,$*,$(call handoff_libs,sfu,$*),$(CURDIR)/constraints/sfu_func.sdc,$(HANDOFF_WORK)/sfu/sfu_$*_views.sdc,$@)

# Sensor views, model and generator, whose header holds the figures they were written from
$(HANDOFF_DIR)/sfu/sensor/%: $(CURDIR)/views/sensor/%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/sfu/sensor/thermal_droop_sensor.sv: $(CURDIR)/sim/thermal_droop_sensor.sv
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_SENSOR = $(addprefix $(HANDOFF_DIR)/sfu/sensor/,$(notdir $(SENSOR_VIEWS)))

# Every view of both levels, with a checksum list of each level's folder
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level))) $(HANDOFF_SENSOR)
	@$(foreach level,$(HANDOFF_LEVELS),cd $(HANDOFF_DIR)/$(level) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum >SHA256SUMS && cd $(CURDIR);)
	@$(foreach level,$(HANDOFF_LEVELS),echo "handoff: $(level): $$(wc -l <$(HANDOFF_DIR)/$(level)/SHA256SUMS) files in $(HANDOFF_DIR)/$(level)";)

# Timing from the hand-off views alone, each mode and corner in a session of its own, against the last
# sign-off run of the same layout; every endpoint and each check's worst slack must agree within the tolerance
HANDOFF_TIMING_LEVELS ?= sfu lane_group
HANDOFF_TIMING_MODES ?= $(HANDOFF_MODES)
HANDOFF_TIMING_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TIMING_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_TIMING_DIR = $(HANDOFF_WORK)/timing
HANDOFF_TIMING_THREADS ?= 4
TIMER_EXE ?= sta
HANDOFF_NETLISTS_lane_group = $(HANDOFF_DIR)/lane_group/lane_group.v
HANDOFF_NETLISTS_sfu = $(HANDOFF_DIR)/sfu/sfu.v
HANDOFF_VIEW_LIBS_lane_group = $(SRAM_LIBS_lane_group)
HANDOFF_VIEW_LIBS_sfu = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(HANDOFF_DIR)/sfu/sensor/thermal_droop_sensor_$(1).lib \
	$(HANDOFF_DIR)/lane_group/lane_group_$(1).lib
HANDOFF_SOURCES_lane_group = build/lane_group/results/asap7/lane_group/base/6_final.def constraints/lane_group_func.sdc \
	constraints/lane_group_shift.sdc
HANDOFF_SOURCES_sfu = build/sfu/results/asap7/sfu/base/6_final.def constraints/sfu_func.sdc constraints/sfu_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),build/lane_group/results/lane_group_$(corner).lib views/sensor/thermal_droop_sensor_$(corner).lib)

# One session: $(call handoff_timing_session,LEVEL,MODE,CORNER)
define handoff_timing_session
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_NETLISTS="$(HANDOFF_NETLISTS_$(1))" \
	  HANDOFF_LIBS="$(call handoff_cell_libs,$(3)) $(call HANDOFF_VIEW_LIBS_$(1),$(3))" \
	  HANDOFF_SDC=$(HANDOFF_TIMING_SDC_DIR)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  HANDOFF_RESULT=$(HANDOFF_TIMING_DIR)/$(1)/$(2)_$(3).tsv \
	  $(TIMER_EXE) -no_splash -threads $(HANDOFF_TIMING_THREADS) -exit $(CURDIR)/scripts/handoff_timing.tcl \
	  >$(HANDOFF_TIMING_DIR)/$(1)/$(2)_$(3).log 2>&1; \
	  result=$$?; grep '^handoff-timing: ' $(HANDOFF_TIMING_DIR)/$(1)/$(2)_$(3).log; \
	  test $$result -eq 0 || { echo "handoff-timing: FAIL $(1) $(2) $(3) session, exit $$result"; status=1; };
endef

handoff-timing: $(foreach level,$(HANDOFF_TIMING_LEVELS),$(HANDOFF_FILES_$(level))) $(HANDOFF_SENSOR)
	@status=0; $(foreach level,$(HANDOFF_TIMING_LEVELS),rm -rf $(HANDOFF_TIMING_DIR)/$(level); mkdir -p $(HANDOFF_TIMING_DIR)/$(level); \
	  $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call handoff_timing_session,$(level),$(mode),$(corner)))) \
	  $(PYTHON) $(CURDIR)/scripts/handoff_compare.py $(level) $(HANDOFF_SIGNOFF_DIR)/$(level) $(HANDOFF_TIMING_DIR)/$(level) \
	    --root $(CURDIR) --tolerance $(HANDOFF_TOLERANCE_PS) --modes "$(HANDOFF_TIMING_MODES)" --corners "$(HANDOFF_TIMING_CORNERS)" \
	    $(addprefix --input ,$(HANDOFF_SOURCES_$(level))) >$(HANDOFF_TIMING_DIR)/$(level)/compare.txt 2>&1 || status=1; \
	  cat $(HANDOFF_TIMING_DIR)/$(level)/compare.txt;) exit $$status

# Sensor halo, keep-out routing, views and pin timing on the final top, the timing from the last sign-off run
SENSOR_CHECK_DEF ?= $(RESULTS_sfu)/6_final.def
SENSOR_CHECK_VIEWS ?= $(CURDIR)/views/sensor
SENSOR_CHECK_SIGNOFF ?= $(HANDOFF_SIGNOFF_DIR)/sfu
check-sensor:
	$(OPENROAD_PYTHON) $(CURDIR)/scripts/check_sensor.py $(SENSOR_CHECK_DEF) $(SENSOR_CHECK_SIGNOFF) --views $(SENSOR_CHECK_VIEWS)

# Partition budgets against flat timing at the slow and fast corner in both modes: a table for each group of
# pins, with the budget, the top's share of the path and the flat slack
BUDGET_DIR = $(CURDIR)/build/budgets
budget-report: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_DIR)/lane_group/lane_group_$(mode)_$(corner).sdc))
	@status=0; FLAT_BUDGET_PINS=1 $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUDGET_DIR) || status=1; \
	  $(PYTHON) $(CURDIR)/scripts/budget_report.py $(BUDGET_DIR)/sessions $(HANDOFF_WORK)/lane_group $(BUDGET_DIR)/budgets.rpt \
	    --pending $(CURDIR)/signoff/pending || status=1; exit $$status
