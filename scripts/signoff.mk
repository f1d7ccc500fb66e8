# Whole sign-off

.PHONY: signoff check-sensor-drop

# Static drop at the sensor's supply pins, from the voltage report of the top's sign-off run
SENSOR_DROP_IR_DIR ?= $(CURDIR)/build/signoff/sfu/ir
check-sensor-drop:
	python3 $(CURDIR)/scripts/check_sensor_drop.py $(SENSOR_DROP_IR_DIR)

# Whole sign-off: every level to GDS, the command on each level, then the project's own checks. The build
# stops at its first failure; every later step runs, and the verdict comes at the end. Lines that start
# make again are kept apart from the sign-off runs, because make -n still runs those lines (with -n).
SIGNOFF_LEVELS = lane_group sfu
SIGNOFF_DIR = $(CURDIR)/build/signoff-all
SIGNOFF_STATUS = $(SIGNOFF_DIR)/status.txt
SIGNOFF_CHECKS = $(foreach level,$(SIGNOFF_LEVELS),check-floorplan/$(level) check-vt-share/$(level) check-flow/$(level)) \
	$(foreach level,$(SIGNOFF_LEVELS),scan-shift/$(level) clock-report/$(level)) check-sensor-drop flat-timing \
	handoff handoff-timing check-sensor budget-report $(SIGNOFF_EXTRA_CHECKS)

# Make's goal for a check: NAME/LEVEL runs NAME on that level; the share of SLVT is counted on the final netlists
signoff_goal = $(if $(findstring /,$(1)),$(firstword $(subst /, ,$(1))) LEVEL=$(notdir $(1)),$(1))$(if \
	$(filter check-vt-share/%,$(1)), VT_SHARE_INPUT=$(CURDIR)/build/$(notdir $(1))/results/asap7/$(notdir $(1))/base/6_final.v \
	VT_SHARE_GROUP=$(RESULTS_lane_group)/6_final.v)

# SIGNOFF_STEPS leaves parts out while the target itself is tried (build, run, checks); SIGNOFF_RUN_ARGS adds
# options to each level's run, such as --record when the layouts have changed
SIGNOFF_STEPS ?= build run checks
SIGNOFF_RUN_ARGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory $(SIGNOFF_MAKEFILES)
signoff:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_STATUS) $(SIGNOFF_DIR)/*.log
	$(if $(filter build,$(SIGNOFF_STEPS)),$(SIGNOFF_MAKE) flow-ci)
	$(if $(filter build,$(SIGNOFF_STEPS)),$(SIGNOFF_MAKE) $(STAMPS_sfu)/finish)
	@$(if $(filter run,$(SIGNOFF_STEPS)),$(foreach level,$(SIGNOFF_LEVELS),echo "signoff: running signoff run signoff/$(level).toml"; \
	  signoff run signoff/$(level).toml $(SIGNOFF_RUN_ARGS) >$(SIGNOFF_DIR)/$(level).log 2>&1; \
	  echo "signoff-$(level) $$(tail -n 1 $(SIGNOFF_DIR)/$(level).log)" >>$(SIGNOFF_STATUS);))
	@$(if $(filter checks,$(SIGNOFF_STEPS)),mkdir -p $(SIGNOFF_DIR); $(foreach check,$(SIGNOFF_CHECKS),\
	  echo "signoff: running make $(call signoff_goal,$(check))"; \
	  $(SIGNOFF_MAKE) $(call signoff_goal,$(check)) >$(SIGNOFF_DIR)/$(subst /,_,$(check)).log 2>&1; \
	  echo "$(check) $$?" >>$(SIGNOFF_STATUS);))
	@tclsh $(CURDIR)/scripts/signoff_verdict.tcl $(SIGNOFF_STATUS) $(SIGNOFF_DIR) \
	  $(if $(filter run,$(SIGNOFF_STEPS)),$(addprefix signoff-,$(SIGNOFF_LEVELS))) $(if $(filter checks,$(SIGNOFF_STEPS)),$(SIGNOFF_CHECKS))
	@$(if $(filter-out $(SIGNOFF_STEPS),build run checks),echo "signoff: PARTIAL, left out: $(filter-out $(SIGNOFF_STEPS),build run checks)"; exit 1)
