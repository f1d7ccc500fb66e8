# sfu floorplan
source $::env(FLOW_DIR)/sfu/macros.tcl
source $::env(FLOW_DIR)/sfu/pins.tcl
