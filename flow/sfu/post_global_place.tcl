# sfu after global placement: scan chains, port buffers, then the strips' regions go

# Free the port registers for legalization and repair
if {[info exists ::port_cells]} {
  foreach inst $::port_cells { $inst setPlacementStatus PLACED }
}

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# Buffer the ports only now, beside their pins, because buffers outside every region would have been
# crowded into channel B and the slivers around the groups during global placement
buffer_ports

# Remove the regions, so that repair, tree and legalizer may use every strip; the hard groups keep each
# strip's cells apart
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
  incr removed
}
puts "fences: $removed regions removed after global placement"
