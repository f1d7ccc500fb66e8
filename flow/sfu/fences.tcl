# Placement regions of the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the strips between the groups
set groups [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap name {u_group0 u_group1 u_group2 u_group3} { $block findInst $name }]]
if {"NULL" in $groups} { error "fences: a lane group is missing" }
set edges [list [$core xMin]]
foreach group $groups { lappend edges [[$group getBBox] xMin] [[$group getBBox] xMax] }
lappend edges [$core xMax]
set strips [dict create \
  west [lrange $edges 0 1] channel_a [lrange $edges 2 3] hub [lrange $edges 4 5] \
  channel_b [lrange $edges 6 7] east [lrange $edges 8 9]]

# Map each unit's registers and macros to its strip, from the RTL hierarchy; the first match wins
# The far half of the operand queue (its transport register and bank) and the far return stages sit in the
# hub, beside groups 2 and 3. Both crossings and the stall-enable synchronizer sit whole beside the
# sequencer, which they serve in the same cycle, so that each one-period crossing bound spans a short wire
# and only ring_clk paths (4 ns) cross the die; each reset copy sits beside its users.
# Channel A holds no registers, only the repeaters that repair puts on the wires across it.
set units {
  {^u_reset\.rst_hub_n}                        hub
  {^u_reset\.rst_group_n\\?\[[23]\\?\]}       hub
  {^u_reset\.}                                 west
  {^u_ring_registers\.u_command_crossing\.}    west
  {^u_ring_registers\.u_stall_enable_sync\.}   west
  {^u_ring_registers\.clk_reset_copy_n}        west
  {^u_ring_registers\.u_status_crossing\.}     west
  {^u_sequencer\.}                             west
  {^u_queue\.u_far_transport\.}                hub
  {^u_queue\.u_far\.}                          hub
  {^u_queue\.}                                 west
  {^u_port_in\.}                               west
  {^u_port_out\.}                              west
  {^u_droop_capture\.}                         west
  {^u_return\..*\.u_west_}                     west
  {^u_return\..*\.u_hub\.}                     hub
  {^u_ring_registers\.}                        hub
  {^u_sensor_control\.}                        hub
  {^u_ring_node\.}                             east
}

# Let the groups vote for the gates at their pins: groups 0 and 1 trade with the west bar, groups 2 and 3
# with the hub. They join no region.
set group_strips {u_group0 west u_group1 west u_group2 hub u_group3 hub}
set strip_of {}
set seeds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {pattern strip} $units {
    if {[regexp $pattern $name]} {
      dict set strip_of $inst $strip
      incr seeds
      break
    }
  }
}
puts "fences: $seeds registers and macros matched by hierarchy"
dict for {name strip} $group_strips { dict set strip_of [$block findInst $name] $strip }

# Give each unnamed gate the strip of its neighbours, where they all agree, over nets of small fanout
set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 32} continue
  set insts [lsort -unique [lmap iterm $iterms { $iterm getInst }]]
  foreach inst $insts { dict lappend neighbours $inst {*}$insts }
}
set open {}
foreach inst [$block getInsts] {
  if {[dict exists $strip_of $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {![dict exists $neighbours $inst]} { dict set neighbours $inst {} }
  lappend open $inst
}
for {set round 0} {$round < 16} {incr round} {
  set found {}
  foreach inst $open {
    set seen {}
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $strip_of $other]} { dict set seen [dict get $strip_of $other] 1 }
    }
    if {[dict size $seen] == 1} { dict set found $inst [lindex [dict keys $seen] 0] }
  }
  if {[dict size $found] == 0} break
  set strip_of [dict merge $strip_of $found]
  set open [lmap inst $open { expr {[dict exists $found $inst] ? [continue] : $inst} }]
}
puts "fences: [expr {[dict size $strip_of] - $seeds}] gates joined their neighbours' strip in $round rounds"

# Give each gate between strips the strip that most of the cells on its nets are in, nets of any fanout
# counted, and the west bar if none is known, because the placer keeps cells outside every region out of
# all of them. An enable buffer of a far return stage has only nets to hundreds of hub registers.
set split 0
foreach inst $open {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $strip_of $cell]} { dict incr votes [dict get $strip_of $cell] }
    }
  }
  set best west
  set best_count 0
  dict for {strip count} $votes {
    if {$count > $best_count} { set best $strip; set best_count $count }
  }
  dict set strip_of $inst $best
  incr split
}
puts "fences: $split gates between strips went to the strip of most of their neighbours"

# One region per strip over the full core height; they hold global placement only, and go before repair
# (post_global_place.tcl), since the strips lie between the hard groups and tree and repair buffers join no region
set members {}
dict for {inst strip} $strip_of {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  dict lappend members $strip $inst
}
dict for {strip span} $strips {
  if {![dict exists $members $strip]} continue
  lassign $span left right
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
  set group [odb::dbGroup_create $region $strip]
  foreach inst [dict get $members $strip] { $group addInst $inst }
  puts "fences: $strip from x [format %.3f [expr {$left / double($dbu)}]] to [format %.3f [expr {$right / double($dbu)}]] um, [llength [dict get $members $strip]] cells"
}
