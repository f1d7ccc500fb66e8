# After the power grid: clear the M5 straps off channel A's west edge, then the sensor's keep-out
#
# The core grid's M5 straps (2.16 um pitch) put a VDD and VSS pair 0.22 to 0.53 um east of group 0's east
# edge. The buses from the west bar cross group 0 on M6 and drop into the repeaters of channel A's west
# column, and with that pair in place they all had to drop at the one M5 track east of it: the router left
# shorts and end-of-line spacing faults between their M6 wire ends at x = 169.4 to 170.0 um on two tops
# (runs/22_partition_budgets.rst). The straps and their vias within STRAP_CLEAR_WIDTH of the group's edge
# are removed; the channel keeps the pairs further east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findInst $::env(STRAP_CLEAR_GROUP)]
if {$group eq "NULL"} { error "post_pdn: no instance $::env(STRAP_CLEAR_GROUP)" }
set edge [[$group getBBox] xMax]
set limit [expr {$edge + round($::env(STRAP_CLEAR_WIDTH) * $dbu)}]
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $edge || [$sbox xMax] > $limit} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getBottomLayer] getName] ni {M1 M2 M3 M4 M5}} continue
      } elseif {[[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
if {$removed == 0} { error "post_pdn: no M5 strap within $::env(STRAP_CLEAR_WIDTH) um of $::env(STRAP_CLEAR_GROUP)'s east edge" }
puts "post_pdn: $removed M5 strap shapes and vias removed within $::env(STRAP_CLEAR_WIDTH) um east of $::env(STRAP_CLEAR_GROUP)"

source $::env(FLOW_DIR)/sfu/keepout.tcl
