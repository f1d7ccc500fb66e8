# Tool bindings

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
VIEWER_EXE ?= openroad

# Synthesis of one level: $(call synthesize,TOP,FILES,SDC,MACRO_LIBS,OUT_DIR,BLACKBOXES)
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_OUT_DIR=$(5) \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_BLACKBOXES="$(6)" NUM_CORES=$(THREADS) LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	$(SYNTH_EXE) $(TOOLS_DIR)/synthesis.tcl 2>&1 | tee $(5)/synthesis.log
	grep -q "^synthesis: wrote" $(5)/synthesis.log
endef

# The stock flow on the place-and-route tool, from the synthesized netlist
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Layout pictures come from the open viewer, through DEF
define layout_image
	mkdir -p $(dir $(2))
	DEF_FILE=$(1) IMAGE_FILE=$(2) LEF_FILES="$(3)" QT_QPA_PLATFORM=offscreen \
	$(VIEWER_EXE) -no_init -exit $(FLOW_SCRIPTS)/save_image.tcl
endef

# Clock report of one corner on the open timer: $(call clock_report,DEF,SPEF,CORNER,LIBS,LEFS,SDC,REPORT)
# The typical corner also bounds the clock pin slew; the others report it only
define clock_report
	CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) CLOCK_LIBS="$(4)" CLOCK_LEFS="$(5)" CLOCK_SDC=$(6) CLOCK_REPORT=$(7) \
	CLOCK_NAME=clk CLOCK_HELD_PORTS=scan_en CLOCK_SLEW_LIMIT=$$(test "$(3)" = typical && echo $(CLOCK_SLEW_LIMIT) || echo 1e9) \
	CLOCK_PORT_SKEW_LIMIT=$(CLOCK_PORT_SKEW_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PARASITICS=$(FLOW_SCRIPTS)/parasitics.tcl \
	$(VIEWER_EXE) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/clock_report.tcl >$(7).log 2>&1; \
	result=$$?; grep '^clock-report\|rror' $(7).log; test $$result -eq 0
endef

# Abstract of a hardened level on the place-and-route tool: $(call write_abstract_lef,ODB,LEF)
define write_abstract_lef
	mkdir -p $(dir $(2))
	ODB_FILE=$(1) LEF_FILE=$(2) $(PNR_EXE) -threads $(THREADS) -exit $(FLOW_SCRIPTS)/abstract.tcl
	test -s $(2)
endef

# Timing view of one corner: $(call write_timing_view,ODB,SPEF,CORNER,LIBS,SDC,VIEW_SDC,LIB)
define write_timing_view
	mkdir -p $(dir $(7))
	ODB_FILE=$(1) SPEF_FILE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(4)" LEVEL_SDC=$(5) VIEW_SDC=$(6) \
	VIEW_NAME=$(basename $(notdir $(7))) LIB_FILE=$(7) $(PNR_EXE) -threads $(THREADS) -exit $(FLOW_SCRIPTS)/abstract.tcl
	test -s $(7)
endef

# Static IR estimate on the open solver, through DEF: $(call ir_estimate,ODB,DIR,LEFS,VARIABLES)
# The place-and-route tool's solver spreads a hardened block's current over all of its pin metal and
# reads the rail stubs at the block's edges as loaded, where the sign-off check's solver draws it at one
# node of each pin shape, so its figures do not predict the sign-off's.
define ir_estimate
	$(call write_def,$(1),$(2)layout.def)
	IR_DEF=$(2)layout.def IR_LEFS="$(3)" $(4) $(VIEWER_EXE) -no_init -threads $(THREADS) -exit $(FLOW_SCRIPTS)/ir_estimate.tcl
endef

# Database to DEF on the place-and-route tool
define write_def
	mkdir -p $(dir $(2))
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -threads $(THREADS) -exit $(FLOW_SCRIPTS)/write_def.tcl
endef

# A project script on the place-and-route tool: $(call layout_script,SCRIPT,VARIABLES)
define layout_script
	$(2) $(PNR_EXE) -threads $(THREADS) -exit $(1)
endef
