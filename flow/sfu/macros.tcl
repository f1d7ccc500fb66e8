# Top-level macros: partitions, queue SRAMs and sensor
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_middle_x [expr {($core_left + $core_right) / 2}]
set die_middle_y [expr {($core_bottom + $core_top) / 2}]

# Keep macro origins on a grid common to the sites and the M3, M4 and M5 tracks
set grid 0.432
proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "macros: no instance $name" }
  return $inst
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [format %.3f $x] [format %.3f $y] $orient"
}

# Regions west to east: west bar, group 0, channel A, group 1, hub, group 2, channel B, group 3, east bar
# Groups 0 and 1 stand from the west bar, groups 3 and 2 from the east bar, and the hub takes the rest.
set west_bar 44.064
set east_bar 5.184
# Channel A is as wide as the hub's room west of the sensor allows, because the repeaters of the buses to
# the hub and the wires down to group 1's pins crowd it
set channel_a 6.048
set channel_b 5.184
set group_width [expr {[[[instance $block u_group0] getMaster] getWidth] / double($dbu)}]
set group_height [expr {[[[instance $block u_group0] getMaster] getHeight] / double($dbu)}]
set group_y [snap [expr {$die_middle_y - $group_height / 2}] 0.048]
set group_x(0) [snap [expr {$core_left + $west_bar}] $grid]
set group_x(1) [snap [expr {$group_x(0) + $group_width + $channel_a}] $grid]
set group_x(3) [expr {floor(($core_right - $east_bar - $group_width) / $grid) * $grid}]
set group_x(2) [snap [expr {$group_x(3) - $channel_b - $group_width}] $grid]
foreach group {0 1 2 3} {
  place [instance $block u_group$group] $group_x($group) $group_y R0
}
set hub_left [expr {$group_x(1) + $group_width}]
set hub_right $group_x(2)
puts "macros: west bar [format %.3f [expr {$group_x(0) - $core_left}]] um, channel A [format %.3f [expr {$group_x(1) - $group_x(0) - $group_width}]] um, hub [format %.3f [expr {$hub_right - $hub_left}]] um, channel B [format %.3f [expr {$group_x(3) - $group_x(2) - $group_width}]] um, east bar [format %.3f [expr {$core_right - $group_x(3) - $group_width}]] um"
foreach gap [list [expr {$group_x(1) - $group_x(0) - $group_width}] [expr {$group_x(3) - $group_x(2) - $group_width}]] {
  if {$gap > 12.0} { error "macros: channel of $gap um is over 12 um" }
}

# Sensor at the die center, its keep-out inside the hub
set sensor [instance $block u_sensor]
set sensor_width [expr {[[$sensor getMaster] getWidth] / double($dbu)}]
set sensor_height [expr {[[$sensor getMaster] getHeight] / double($dbu)}]
set sensor_x [snap [expr {$die_middle_x - $sensor_width / 2}] 0.048]
set sensor_y [snap [expr {$die_middle_y - $sensor_height / 2}] 0.048]
set halo 4.0
if {$sensor_x - $halo < $hub_left || $sensor_x + $sensor_width + $halo > $hub_right} {
  error "macros: the sensor keep-out leaves the hub"
}
place $sensor $sensor_x $sensor_y R0

# Keep cells out of the sensor's halo; the routing keep-out follows after the power grid
odb::dbBlockage_create $block [expr {round(($sensor_x - $halo) * $dbu)}] [expr {round(($sensor_y - $halo) * $dbu)}] \
  [expr {round(($sensor_x + $sensor_width + $halo) * $dbu)}] [expr {round(($sensor_y + $sensor_height + $halo) * $dbu)}]

# Queue SRAMs: the fields and the near groups' slices in three columns in the west bar, the far groups' slices
# in two columns beside the sensor
set queue_west {}
set queue_hub {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {[string match *u_far* [$inst getName]]} { lappend queue_hub $inst } else { lappend queue_west $inst }
}
set queue_hub [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue_hub]
if {[llength $queue_west] != 9 || [llength $queue_hub] != 8} {
  error "macros: expected 9 queue SRAMs in the west bar and 8 in the hub, found [llength $queue_west] and [llength $queue_hub]"
}
set sram_width [expr {[[[lindex $queue_west 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $queue_west 0] getMaster] getHeight] / double($dbu)}]

# Stack a column centred on the die, back to back with its neighbour, pins facing outwards
# Leave four M4 tracks between the macros, because their M4 shapes 0.032 um apart broke M4 spacing.
proc column {insts x orient middle height} {
  set pitch [expr {(ceil($height / 0.048) + 4) * 0.048}]
  set y [snap [expr {$middle - [llength $insts] * $pitch / 2}] 0.048]
  foreach inst $insts {
    place $inst $x $y $orient
    set y [expr {$y + $pitch}]
  }
}

# Stand the west bar's SRAMs in three columns of three (85 um), as high as the near lanes' band of the west
# edge, so that the far lanes' nets at both ends of the edge (pins.tcl) pass north and south of them on
# every horizontal layer. Columns of five and four (141 um) left those nets only M6 over the SRAMs. Each row
# holds the slices of the lanes whose pins face it. The first column faces the port registers, whose strip
# (port_registers.tcl) needs rows to 10 um, the second stands back to back with it, and the third faces the
# second across a 4 um channel, which leaves the strip beside group 0 to logic.
proc west_slice {block name} { instance $block "u_queue.u_near.gen_slice\\\[$name\\\].u_sram.u_macro" }
set fields [instance $block u_queue.u_fields.u_macro]
set west_rows [list \
  [list [west_slice $block 5] [west_slice $block 6] [west_slice $block 7]] \
  [list [west_slice $block 3] $fields [west_slice $block 4]] \
  [list [west_slice $block 0] [west_slice $block 1] [west_slice $block 2]]]
set west_column [snap [expr {$core_left + 10.8}] $grid]
set west_x [list $west_column [expr {$west_column + $sram_width}] [expr {$west_column + 2 * $sram_width + 4.0}]]
foreach x $west_x orient {R0 MY R0} index {0 1 2} {
  set insts {}
  foreach row $west_rows { lappend insts [lindex $row $index] }
  column $insts $x $orient $die_middle_y $sram_height
}
if {[lindex $west_x 2] + $sram_width > $group_x(0) - 4.0} { error "macros: the third column leaves under 4 um before group 0" }
set hub_column [snap [expr {$sensor_x + $sensor_width + $halo + 4.8}] $grid]
column [lrange $queue_hub 0 3] $hub_column R0 $die_middle_y $sram_height
column [lrange $queue_hub 4 7] [expr {$hub_column + $sram_width}] MY $die_middle_y $sram_height
