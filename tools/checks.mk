# Project checks: equivalence, floorplan and Vt share

CHECKS_DIR = $(CURDIR)/build/checks/$(LEVEL)
CHECK_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
PYTHON ?= python3
OPENROAD_PYTHON ?= openroad -python -no_init -exit

# Read the same libraries as synthesis: the slow corner of each Vt, then the level's macros
CELL_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,L R SL,$(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(foreach group,AO OA SIMPLE,$(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz)

# Netlist under proof: the synthesized one, the flow's last (EQUIV_STAGE=final), or one written
# from the database of another stage (EQUIV_STAGE=3_place and so on)
EQUIV_STAGE ?= synth
EQUIV_NETLIST_synth = $(SYNTH_DIR)/$(LEVEL).v
EQUIV_NETLIST_final = $(ORFS_RESULTS)/6_final.v
EQUIV_NETLIST ?= $(or $(EQUIV_NETLIST_$(EQUIV_STAGE)),$(CHECKS_DIR)/$(EQUIV_STAGE).v)
EQUIV_STAGES_DIR = $(CHECKS_DIR)/stages_synthesis

.PHONY: equivalence equivalence-stages check-floorplan check-vt-share check-faults

# Rebuild the level with the synthesis script, keeping its inner stages as hints for the prover
equivalence-stages:
	rm -rf $(EQUIV_STAGES_DIR)
	mkdir -p $(EQUIV_STAGES_DIR)
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_MACRO_LIBS="$(SRAM_LIBS_$(LEVEL))" \
	SYNTH_OUT_DIR=$(EQUIV_STAGES_DIR) SYNTH_STAGES_DIR=$(EQUIV_STAGES_DIR)/stages \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" \
	NUM_CORES=$(CHECK_THREADS) LIB_DIR=$(CELL_LIB_DIR) \
	$(SYNTH_EXE) $(TOOLS_DIR)/equivalence_synthesis.tcl >$(EQUIV_STAGES_DIR)/synthesis.log 2>&1 \
	|| { tail -20 $(EQUIV_STAGES_DIR)/synthesis.log; exit 1; }
	grep -q "^synthesis: wrote" $(EQUIV_STAGES_DIR)/synthesis.log
	@if cmp -s $(EQUIV_STAGES_DIR)/$(LEVEL).v $(EQUIV_NETLIST_synth); then \
	  echo "equivalence: the hints come from a run that gives the same netlist"; \
	else \
	  echo "equivalence: note, the hints come from a run whose netlist differs from $(EQUIV_NETLIST_synth)"; \
	fi

# Prove the netlist equal to the RTL
equivalence: equivalence-stages
	$(if $(EQUIV_NETLIST_$(EQUIV_STAGE))$(filter command line,$(origin EQUIV_NETLIST)),,\
	mkdir -p $(CHECKS_DIR) && ODB_FILE=$(ORFS_RESULTS)/$(EQUIV_STAGE).odb VERILOG_FILE=$(EQUIV_NETLIST) \
	$(PNR_EXE) -exit $(CURDIR)/scripts/write_netlist.tcl)
	EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(CELL_LIBS) $(SRAM_LIBS_$(LEVEL))" \
	EQUIV_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" EQUIV_STAGES=$(EQUIV_STAGES_DIR)/stages \
	EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	$(TOOLS_DIR)/equivalence.sh $(LEVEL) $(EQUIV_NETLIST) $(CHECKS_DIR)/equivalence_$(EQUIV_STAGE)

# Floorplan, pins, keep-out, layers and scan on a DEF of the level, written from the flow's database
# of FLOORPLAN_STAGE unless FLOORPLAN_DEF is given; the top also reads the group's DEF of that stage
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_DEF ?= $(CHECKS_DIR)/$(FLOORPLAN_STAGE).def
GROUP_DEF ?= $(CURDIR)/build/checks/lane_group/$(FLOORPLAN_STAGE).def
GROUP_RESULTS = $(CURDIR)/build/lane_group/results/asap7/lane_group/base
check-floorplan:
	$(if $(filter command line,$(origin FLOORPLAN_DEF)),,$(call write_def,$(ORFS_RESULTS)/$(FLOORPLAN_STAGE).odb,$(FLOORPLAN_DEF)))
	$(if $(filter sfu,$(LEVEL)),$(if $(filter command line,$(origin GROUP_DEF)),,$(call write_def,$(GROUP_RESULTS)/$(FLOORPLAN_STAGE).odb,$(GROUP_DEF))))
	$(OPENROAD_PYTHON) $(CURDIR)/scripts/check_floorplan.py $(LEVEL) $(FLOORPLAN_DEF) $(GROUP_DEF)

# SLVT share of the standard cells, the groups counted once for each instance at the top
VT_SHARE_INPUT ?= $(SYNTH_DIR)/$(LEVEL).v
VT_SHARE_GROUP ?= $(CURDIR)/build/lane_group/synth/lane_group.v
check-vt-share:
	$(PYTHON) $(CURDIR)/scripts/check_vt_share.py $(VT_SHARE_INPUT) $(if $(filter sfu,$(LEVEL)),--partition lane_group=$(VT_SHARE_GROUP))

# Every check above on inputs known to be bad
check-faults:
	$(CURDIR)/tests/faults/run.sh

# Lane datapath mutants: the survivor of the mutant check proved equivalent, a real fault seen to differ
MUTANTS_DIR ?= $(CURDIR)/build/checks/mutants
.PHONY: check-mutants
check-mutants:
	EQUIV_LIBS="$(CELL_LIBS)" EQUIV_THREADS=$(CHECK_THREADS) $(TOOLS_DIR)/mutant_equivalence.sh equivalent \
	  $(CURDIR)/tests/mutants/lane_operands_digit3_negative.sv $(MUTANTS_DIR)/digit3_negative
	EQUIV_LIBS="$(CELL_LIBS)" EQUIV_THREADS=$(CHECK_THREADS) $(TOOLS_DIR)/mutant_equivalence.sh different \
	  $(CURDIR)/tests/mutants/lane_operands_digit3_one.sv $(MUTANTS_DIR)/digit3_one
