# lane_group floorplan
source $::env(FLOW_DIR)/lane_group/macros.tcl
source $::env(FLOW_DIR)/lane_group/pins.tcl
