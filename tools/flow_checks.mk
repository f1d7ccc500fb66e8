# Checks of the flow's results: last stage and scan shift

FLOW_CHECK_EXE ?= openroad
FLOW_CHECK_THREADS ?= 2
FLOW_CHECK_DIR = $(CURDIR)/build/checks-flow/$(LEVEL)
FLOW_CHECK_PENDING ?= $(CURDIR)/signoff/pending
FLOW_REPORTS = $(BUILD_DIR)/reports/asap7/$(LEVEL)/base

# Last stage that the flow reached, and its DEF: the flow's own when it is not older than the database,
# else one written from the database
FLOW_STAGES = 6_final 5_route 5_1_grt 4_cts 3_place
FLOW_CHECK_STAGE ?= $(firstword $(foreach stage,$(FLOW_STAGES),$(if $(wildcard $(ORFS_RESULTS)/$(stage).odb $(ORFS_RESULTS)/$(stage).def),$(stage))))
FLOW_RESULT_DEF = $(ORFS_RESULTS)/$(FLOW_CHECK_STAGE).def
FLOW_CHECK_DEF ?= $(if $(FLOW_CHECK_STAGE),$(if $(shell test -f $(FLOW_RESULT_DEF) && test ! $(ORFS_RESULTS)/$(FLOW_CHECK_STAGE).odb -nt $(FLOW_RESULT_DEF) && echo current),$(FLOW_RESULT_DEF),$(FLOW_CHECK_DIR)/$(FLOW_CHECK_STAGE).def))
# DRC report of the last routing: the post-route ECO's where it is not older than detailed routing's, since
# the ECO routes the nets of detailed routing's violations again and writes its report after its last pass
FLOW_ROUTE_DRC = $(FLOW_REPORTS)/5_route_drc.rpt
FLOW_ECO_DRC = $(FLOW_REPORTS)/5_4_eco_drc.rpt
FLOW_CHECK_DRC_REPORT ?= $(if $(shell test -f $(FLOW_ECO_DRC) && test ! $(FLOW_ROUTE_DRC) -nt $(FLOW_ECO_DRC) && echo current),$(FLOW_ECO_DRC),$(FLOW_ROUTE_DRC))
FLOW_CHECK_SETTINGS = PLATFORM_DIR PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	RCX_RULES SET_RC_TCL LAYER_PARASITICS_FILE

.PHONY: check-flow scan-shift

$(FLOW_CHECK_DIR)/%.def: $(ORFS_RESULTS)/%.odb
	$(call write_def,$<,$@)

# One session of the check in one mode: $(call flow_check_session,MODE,SDC)
define flow_check_session
FLOW_CHECK_LEVEL=$(LEVEL) FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) FLOW_CHECK_MODE=$(1) FLOW_CHECK_SDC=$(2) \
	  FLOW_CHECK_DIR=$(FLOW_CHECK_DIR) FLOW_CHECK_VARS=$(FLOW_CHECK_DIR)/flow_settings.txt FLOW_CHECK_DEF=$(FLOW_CHECK_DEF) \
	  FLOW_CHECK_DRC_REPORT=$(FLOW_CHECK_DRC_REPORT) \
	  $(FLOW_CHECK_EXE) -no_init -threads $(FLOW_CHECK_THREADS) -exit $(CURDIR)/scripts/check_flow.tcl >$(FLOW_CHECK_DIR)/$(1).log 2>&1
endef

# Both modes side by side, then the verdict against the pending list
FLOW_CHECK_FUNC_SDC ?= $(CURDIR)/constraints/$(LEVEL)_func.sdc
FLOW_CHECK_SHIFT_SDC ?= $(CURDIR)/constraints/$(LEVEL)_shift.sdc
check-flow: $(FLOW_CHECK_DEF)
	@test -n "$(FLOW_CHECK_STAGE)" || { echo "check-flow: FAIL no database of any stage in $(ORFS_RESULTS)"; exit 1; }
	@echo "check-flow: $(LEVEL) at $(FLOW_CHECK_STAGE), $(FLOW_CHECK_DEF)"
	@mkdir -p $(FLOW_CHECK_DIR)
	@rm -f $(FLOW_CHECK_DIR)/func.result $(FLOW_CHECK_DIR)/shift.result
	@$(ORFS_$(LEVEL)) $(addprefix print-,$(FLOW_CHECK_SETTINGS)) >$(FLOW_CHECK_DIR)/flow_settings.txt
	@touch $(FLOW_CHECK_DIR)/func.log $(FLOW_CHECK_DIR)/shift.log
	@( $(call flow_check_session,func,$(FLOW_CHECK_FUNC_SDC)) & \
	  $(call flow_check_session,shift,$(FLOW_CHECK_SHIFT_SDC)) & \
	  wait ) & sessions=$$!; \
	tail -q -n +1 -f --pid=$$sessions $(FLOW_CHECK_DIR)/func.log $(FLOW_CHECK_DIR)/shift.log | grep --line-buffered '^check-flow: [a-z]*: '; \
	wait $$sessions
	@tclsh $(CURDIR)/scripts/check_flow_verdict.tcl $(LEVEL) $(FLOW_CHECK_STAGE) $(FLOW_CHECK_PENDING) \
	  $(FLOW_CHECK_DIR)/func.result $(FLOW_CHECK_DIR)/shift.result

# Scan shift on the final netlist, or on the last stitched layout. The top's chains run through the
# partition's netlist, so the partition's own run must come first and be newer than its final database.
SCAN_DIR = $(FLOW_CHECK_DIR)/scan
SCAN_BLOCKS_sfu = lane_group
SCAN_BLOCKS = $(SCAN_BLOCKS_$(LEVEL))
SCAN_FINAL_NETLIST = $(ORFS_RESULTS)/6_final.v
SCAN_INPUT ?= $(if $(shell test -f $(SCAN_FINAL_NETLIST) && test ! $(ORFS_RESULTS)/6_final.odb -nt $(SCAN_FINAL_NETLIST) && echo current),$(SCAN_FINAL_NETLIST),$(FLOW_CHECK_DEF))
SCAN_MODEL_EXE ?= yosys
SCAN_THREADS ?= 4
SCAN_SETTINGS = $(FLOW_CHECK_DIR)/scan_settings.txt
flow_setting = $(shell sed -n 's/^$(1): *//p' $(2))

# Libraries and LEF files of the level and of its partitions, read before the recipe below is expanded
.PHONY: scan-settings
$(SCAN_SETTINGS): scan-settings
	@mkdir -p $(dir $@)
	@$(ORFS_$(LEVEL)) print-SLOW_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS >$@
	@$(foreach block,$(SCAN_BLOCKS),$(ORFS_$(block)) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES/BLOCK_LIB_FILES/' >>$@;)

scan-shift: $(SCAN_SETTINGS) $(if $(filter $(FLOW_CHECK_DEF),$(SCAN_INPUT)),$(FLOW_CHECK_DEF))
	@$(foreach block,$(SCAN_BLOCKS),\
	  test $(CURDIR)/build/checks-flow/$(block)/scan/chains.txt -nt $(RESULTS_$(block))/6_final.odb || \
	  { echo "scan-shift: FAIL no scan shift run of $(block) since its last layout"; exit 1; };)
	@test -n "$(SCAN_INPUT)" || { echo "scan-shift: FAIL no netlist or database of a stitched stage in $(ORFS_RESULTS)"; exit 1; }
	@echo "scan-shift: $(LEVEL) from $(SCAN_INPUT)"
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@SCAN_TOP=$(LEVEL) SCAN_INPUT=$(SCAN_INPUT) SCAN_DIR=$(SCAN_DIR) \
	  SCAN_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call flow_setting,$(name),$(SCAN_SETTINGS)))" \
	  SCAN_BLOCK_CHAINS="$(foreach block,$(SCAN_BLOCKS),$(CURDIR)/build/checks-flow/$(block)/scan/chains.txt)" \
	  $(FLOW_CHECK_EXE) -no_init -exit $(CURDIR)/tests/scan/trace_chains.tcl >$(SCAN_DIR)/trace.log 2>&1; \
	  status=$$?; grep '^scan-shift: ' $(SCAN_DIR)/trace.log; \
	  test $$status -eq 0 || { echo "scan-shift: FAIL tracing $(LEVEL), see $(SCAN_DIR)/trace.log"; exit 1; }
	@echo "scan-shift: cell models from the libraries"
	@$(SCAN_MODEL_EXE) -q -l $(SCAN_DIR)/models.log -p "\
	  $(foreach lib,$(sort $(call flow_setting,SLOW_LIB_FILES,$(SCAN_SETTINGS)) $(call flow_setting,BLOCK_LIB_FILES,$(SCAN_SETTINGS))),\
	    $(if $(findstring asap7sc7p5t,$(lib)),read_liberty -ignore_miss_func $(lib);,\
	      $(if $(filter $(addsuffix _%,$(SCAN_BLOCKS)),$(basename $(notdir $(lib)))),,read_liberty -lib $(lib);))) \
	  write_verilog -noattr $(SCAN_DIR)/cells.v; write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v"
	@echo "scan-shift: simulating"
	@$(SIM_EXE) sim --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -I$(SCAN_DIR) \
	  $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v $(CURDIR)/tests/scan/clock_gate_cells.sv \
	  $(foreach block,$(SCAN_BLOCKS),$(CURDIR)/build/checks-flow/$(block)/scan/$(block).v) $(SCAN_DIR)/$(LEVEL).v \
	  $(CURDIR)/tests/scan/scan_shift_tb.sv --top scan_shift_tb >$(SCAN_DIR)/simulation.log 2>&1; \
	  status=$$?; grep '^scan-shift: ' $(SCAN_DIR)/simulation.log; \
	  test $$status -eq 0 && grep -q '^scan-shift: [0-9]* passed, 0 failed' $(SCAN_DIR)/simulation.log \
	  || { echo "scan-shift: FAIL simulation of $(LEVEL), exit $$status, see $(SCAN_DIR)/simulation.log"; exit 1; }
