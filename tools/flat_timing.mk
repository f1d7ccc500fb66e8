# Flat timing across both levels

FLAT_DIR = $(CURDIR)/build/flat
FLAT_EXE ?= $(PNR_EXE)
FLAT_THREADS ?= 4
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SDC_func ?= $(CURDIR)/constraints/sfu_func.sdc
FLAT_SDC_shift ?= $(CURDIR)/constraints/sfu_shift.sdc
FLAT_TYPICAL_MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
FLAT_SETTINGS = $(FLAT_DIR)/settings.txt
flat_setting = $(shell sed -n 's/^$(1): *//p' $(FLAT_SETTINGS))

# Parasitics of a routed level as sign-off reads them: OpenROAD's extraction from the final DEF, which the
# hand-off writes. On the place-and-route tool's own extraction, flat setup read -1.5 ps on a top whose
# OpenROAD extraction reads +7.3 ps (runs/24_long_resets.rst).
FLAT_EXTRACTED = $(CURDIR)/build/handoff/$(1)/$(1).spef

# The partition from its routed database
FLAT_GROUP_NETLIST ?= $(RESULTS_lane_group)/6_final.v
FLAT_GROUP_SPEF ?= $(call FLAT_EXTRACTED,lane_group)
FLAT_GROUP_ODB = $(RESULTS_lane_group)/6_final.odb

# The top once routed, with OpenROAD's extraction; before that the last stage that it reached (or the DEF
# named by FLAT_TOP_DEF), with wires estimated from the placement
FLAT_TOP_ROUTED = $(if $(filter command line,$(origin FLAT_TOP_DEF)),,$(and $(wildcard $(RESULTS_sfu)/6_final.v),$(wildcard $(RESULTS_sfu)/6_final.def)))
FLAT_TOP_STAGE ?= $(firstword $(foreach stage,5_route 5_1_grt 4_cts 3_place,$(if $(wildcard $(RESULTS_sfu)/$(stage).odb),$(stage))))
FLAT_TOP_DEF ?= $(if $(FLAT_TOP_STAGE),$(FLAT_DIR)/top/$(FLAT_TOP_STAGE).def)
FLAT_TOP_TREE ?= $(if $(FLAT_TOP_ROUTED)$(filter 4_cts 5_1_grt 5_route,$(FLAT_TOP_STAGE)),1,0)
FLAT_TOP_NETLIST = $(if $(FLAT_TOP_ROUTED),$(RESULTS_sfu)/6_final.v,$(FLAT_DIR)/top/sfu.v)
FLAT_TOP_SPEF = $(if $(FLAT_TOP_ROUTED),$(call FLAT_EXTRACTED,sfu),$(FLAT_DIR)/top/sfu.spef)
FLAT_TOP_PARASITICS = $(if $(FLAT_TOP_ROUTED),extracted in OpenROAD from the final DEF,estimated from the placement of $(FLAT_TOP_DEF))

# Views of both levels as the flow reads them, without the partition's abstract
FLAT_LIBS_slow = $(filter-out $(PARTITION_DIR)/%,$(sort $(call flat_setting,lane_group_SLOW_LIB_FILES) $(call flat_setting,sfu_SLOW_LIB_FILES)))
FLAT_LIBS_fast = $(filter-out $(PARTITION_DIR)/%,$(sort $(call flat_setting,lane_group_FAST_LIB_FILES) $(call flat_setting,sfu_FAST_LIB_FILES)))
FLAT_LAYOUT_LEFS = $(call flat_setting,sfu_TECH_LEF) $(call flat_setting,sfu_SC_LEF) \
	$(sort $(call flat_setting,sfu_ADDITIONAL_LEFS) $(call flat_setting,lane_group_ADDITIONAL_LEFS))
FLAT_LEFS = $(filter-out $(PARTITION_DIR)/%,$(FLAT_LAYOUT_LEFS))

.PHONY: flat-timing flat-settings

$(FLAT_SETTINGS): flat-settings
	@mkdir -p $(dir $@)
	@{ $(ORFS_lane_group) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-ADDITIONAL_LEFS | sed 's/^/lane_group_/'; \
	  $(ORFS_sfu) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^/sfu_/'; } >$@

$(FLAT_DIR)/top/%.def: $(RESULTS_sfu)/%.odb
	$(call write_def,$<,$@)

# One mode and corner in a session of its own: $(call flat_session,MODE,CORNER)
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	  FLAT_GROUP_MODULE=lane_group FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) FLAT_GROUP_SPEF=$(FLAT_GROUP_SPEF) \
	  FLAT_TOP_MODULE=sfu FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
	  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_TYPICAL_MACROS="$(FLAT_TYPICAL_MACROS)" \
	  FLAT_REPORT=$(FLAT_DIR)/sessions/$(1)_$(2).rpt FLAT_RESULT=$(FLAT_DIR)/sessions/$(1)_$(2).result \
	  $(FLAT_EXE) -no_init -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl >$(FLAT_DIR)/sessions/$(1)_$(2).log 2>&1; \
	  result=$$?; grep '^flat-timing: ' $(FLAT_DIR)/sessions/$(1)_$(2).log; \
	  test $$result -eq 0 || { echo "flat-timing: FAIL $(1) $(2) session, exit $$result, see $(FLAT_DIR)/sessions/$(1)_$(2).log"; status=1; };
endef

flat-timing: $(FLAT_SETTINGS) $(if $(FLAT_TOP_ROUTED),$(FLAT_TOP_SPEF),$(filter $(FLAT_DIR)/top/%,$(FLAT_TOP_DEF))) \
	$(filter $(call FLAT_EXTRACTED,lane_group),$(FLAT_GROUP_SPEF))
	@test -n "$(FLAT_TOP_ROUTED)$(FLAT_TOP_DEF)" || { echo "flat-timing: FAIL no routed top and no placed stage in $(RESULTS_sfu); name a DEF with FLAT_TOP_DEF"; exit 1; }
	@test -f $(FLAT_GROUP_ODB) -a ! $(FLAT_GROUP_ODB) -nt $(FLAT_GROUP_NETLIST) -a ! $(FLAT_GROUP_ODB) -nt $(FLAT_GROUP_SPEF) || \
	  { echo "flat-timing: FAIL lane_group has no final database, or its netlist or SPEF is older than it"; exit 1; }
	@rm -rf $(FLAT_DIR)/sessions $(FLAT_DIR)/flat_timing.rpt
	@mkdir -p $(FLAT_DIR)/sessions $(FLAT_DIR)/top
	@echo "flat-timing: partition $(FLAT_GROUP_NETLIST)"
	@echo "flat-timing: top $(FLAT_TOP_NETLIST), parasitics $(FLAT_TOP_PARASITICS), clock tree $(if $(filter 1,$(FLAT_TOP_TREE)),built,not built)"
	$(if $(FLAT_TOP_ROUTED),,@FLAT_DEF=$(FLAT_TOP_DEF) FLAT_LEFS="$(FLAT_LAYOUT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  FLAT_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(FLAT_TOP_SPEF) FLAT_PARASITICS=$(FLOW_SCRIPTS)/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(FLAT_EXE) -no_init -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_layout.tcl >$(FLAT_DIR)/top/layout.log 2>&1 || \
	  { grep '^flat-timing: \|ERROR' $(FLAT_DIR)/top/layout.log; echo "flat-timing: FAIL top netlist and estimate, see $(FLAT_DIR)/top/layout.log"; exit 1; })
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) exit $$status
	@FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
	  FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) FLAT_GROUP_SPEF=$(FLAT_GROUP_SPEF) \
	  tclsh $(CURDIR)/scripts/flat_timing_report.tcl $(FLAT_DIR)/flat_timing.rpt $(CURDIR)/signoff/pending $(FLAT_DIR)/sessions \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
