# sfu after the floorplan: scan flops, then the placement regions, which must name the new flops
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $::env(FLOW_DIR)/sfu/fences.tcl
