# M6 use over each lane group at global route
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set pitch [[$tech findLayer M6] getPitch]

# Write the guides of this database, also of a global route that ended with congestion
if {![info exists ::env(GUIDE_FILE)]} {
  set ::env(GUIDE_FILE) $::env(REPORT_FILE).guide
  write_guides $::env(GUIDE_FILE)
}

# Count the M6 guides that cross each group's middle, east to west
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_group"} continue
  set box [$inst getBBox]
  dict set groups [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] 0]
}
if {[dict size $groups] == 0} { error "m6: no lane group placed" }
set guides [open $::env(GUIDE_FILE)]
set net ""
set crossed {}
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5 || [lindex $line 4] ne "M6"} continue
  lassign $line x0 y0 x1 y1
  dict for {name item} $groups {
    lassign $item middle bottom top count
    if {$x0 <= $middle && $x1 >= $middle && $y1 > $bottom && $y0 < $top && ![dict exists $crossed $name $net]} {
      dict set crossed $name $net 1
      dict set groups $name [list $middle $bottom $top [incr count]]
    }
  }
}
close $guides

# Free tracks: the group's height less the supply straps that cross its middle
set report [open $::env(REPORT_FILE) w]
foreach name [lsort [dict keys $groups]] {
  lassign [dict get $groups $name] middle bottom top count
  set tracks [expr {($top - $bottom) / $pitch}]
  set strap_tracks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMin] <= $middle && [$box xMax] >= $middle && [$box yMax] > $bottom && [$box yMin] < $top} {
          incr strap_tracks [expr {int(ceil(([$box yMax] - [$box yMin] + $pitch) / double($pitch)))}]
        }
      }
    }
  }
  set free [expr {$tracks - $strap_tracks}]
  set line [format "%s: %d nets on M6 across its middle, %d free tracks (%d in all, %d under straps), %.0f%%" \
    $name $count $free $tracks $strap_tracks [expr {100.0 * $count / $free}]]
  puts "m6: $line"
  puts $report $line
}
close $report
