# sfu after the floorplan: scan flops, then the placement regions, which must name the new flops, and the
# pins of the top's chains, which follow the regions
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $::env(FLOW_DIR)/sfu/fences.tcl
source $::env(FLOW_DIR)/sfu/scan_pins.tcl
