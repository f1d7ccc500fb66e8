# Sensor routing keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set sensor [$block findInst u_sensor]
set box [$sensor getBBox]
set halo [expr {round(4.0 * $dbu)}]
set left [expr {[$box xMin] - $halo}]
set right [expr {[$box xMax] + $halo}]
set bottom [expr {[$box yMin] - $halo}]
set top [expr {[$box yMax] + $halo}]

# Find the corridor over the pin row: the span of the sensor's signal pins, widened by one micron
set pin_left $right
set pin_right $left
set pin_bottom $top
set pin_top $bottom
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set pin [$iterm getBBox]
  set pin_left [expr {min($pin_left, [$pin xMin])}]
  set pin_right [expr {max($pin_right, [$pin xMax])}]
  set pin_bottom [expr {min($pin_bottom, [$pin yMin])}]
  set pin_top [expr {max($pin_top, [$pin yMax])}]
}
set corridor_left [expr {$pin_left - $dbu}]
set corridor_right [expr {$pin_right + $dbu}]

# Stop the blockage under the pin row 0.2 um short of the pins, because one that abutted them broke M4
# spacing and shorted the via enclosures on M5 at every pin
set pin_guard [expr {$pin_bottom - round(0.2 * $dbu)}]

# Block signal routing on M1 to M6 over the sensor and its halo, except the corridor on M4 and M5
# Close M4 in the corridor above the pin row too, 0.2 um clear of the pins, so that the corridor carries
# only the sensor's own wires, which come down on M5 onto their pins; with M4 open, other nets crossed it.
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  if {$name in {M4 M5}} {
    odb::dbObstruction_create $block $layer $left $bottom $right $pin_guard
    odb::dbObstruction_create $block $layer $left $pin_guard $corridor_left $top
    odb::dbObstruction_create $block $layer $corridor_right $pin_guard $right $top
    if {$name eq "M4"} {
      odb::dbObstruction_create $block $layer $corridor_left [expr {$pin_top + round(0.2 * $dbu)}] $corridor_right $top
    }
  } else {
    odb::dbObstruction_create $block $layer $left $bottom $right $top
  }
}
puts "keepout: sensor halo [expr {($right - $left) / double($dbu)}] x [expr {($top - $bottom) / double($dbu)}] um, corridor [expr {($corridor_right - $corridor_left) / double($dbu)}] um on M4 and M5"
