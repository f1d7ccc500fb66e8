# Repair settings of the place-and-route tool for the post-route ECO, a file that flow/scripts/eco.tcl sources
ECO_TOOL_VARS = ECO_REPAIR_HOOK=$(TOOLS_DIR)/eco_repair.tcl
