# Table SRAM rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the tables of each lane by master
set main_master fakeram_256x64
set offset_master fakeram7_256x32
set mains {}
set offsets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $main_master $offset_master]} continue
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "macros: no lane index in [$inst getName]"
  }
  if {$master eq $main_master} { dict set mains $lane $inst } else { dict set offsets $lane $inst }
}
set lanes [lsort -integer [dict keys $mains]]
if {[llength $lanes] != 8 || [lsort -integer [dict keys $offsets]] ne $lanes} {
  error "macros: expected one $main_master and one $offset_master for each of 8 lanes, found lanes {$lanes}"
}

# Size the pin channels from what the rows leave, and count their vertical tracks
set main_width [expr {[[[dict get $mains 0] getMaster] getWidth] / double($dbu)}]
set offset_width [expr {[[[dict get $offsets 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[dict get $mains 0] getMaster] getHeight] / double($dbu)}]
set track 0.048
set channel [expr {floor(($core_right - $core_left - 4 * ($main_width + $offset_width)) / 4 / $track) * $track}]
set pins 0
foreach inst [list [dict get $mains 0] [dict get $offsets 0]] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
  }
}
set channel_tracks [expr {int($channel / 0.036) + int($channel / 0.048)}]
puts "macros: SRAM pin channels [format %.3f $channel] um wide, $channel_tracks M3 and M5 tracks for $pins pins of a lane"

# Keep the pin wires to three quarters of the channel's vertical tracks, since they cannot turn onto the
# free M5 tracks over the macros; doc/floorplan.rst derives the width
if {4 * $pins > 3 * $channel_tracks} {
  error "macros: channel of $channel um has $channel_tracks vertical tracks for $pins pins"
}

# Put the M4 pins of every row on M4 tracks
proc on_track {y first_pin} {
  set pitch 0.048
  set offset 0.012
  set shift [expr {fmod($y + $first_pin - $offset, $pitch)}]
  if {$shift < 0} { set shift [expr {$shift + $pitch}] }
  return [expr {$y - $shift}]
}
set south_y [on_track [expr {$core_bottom + $track}] 0.060]
set north_y [on_track [expr {$core_top - $table_height}] [expr {$table_height - 0.060}]]

# Place each lane's pair with the pin edges facing across its channel:
# north row lanes 0 to 3 west to east, south row lanes 7 to 4, control pins towards the lanes
set north_lanes {0 1 2 3}
set south_lanes {7 6 5 4}
for {set slot 0} {$slot < 4} {incr slot} {
  set x [expr {$core_left + $slot * ($offset_width + $channel + $main_width)}]
  set x [expr {round($x * 1000) / 1000.0}]
  set main_x [expr {round(($x + $offset_width + $channel) * 1000) / 1000.0}]
  foreach {lane y offset_orient main_orient} [list \
      [lindex $north_lanes $slot] $north_y R180 MX \
      [lindex $south_lanes $slot] $south_y MY R0] {
    set offset_inst [dict get $offsets $lane]
    set main_inst [dict get $mains $lane]
    place_macro -macro_name [$offset_inst getName] -location [list $x $y] -orientation $offset_orient -exact
    place_macro -macro_name [$main_inst getName] -location [list $main_x $y] -orientation $main_orient -exact
    $offset_inst setPlacementStatus FIRM
    $main_inst setPlacementStatus FIRM
    puts "macros: lane $lane at x [format %.3f $x] y [format %.3f $y], $offset_orient and $main_orient"
  }
}
