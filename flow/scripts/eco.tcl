# Post-route ECO: repair the last setup and hold misses of a routed database against extracted parasitics,
# then route again only what changed.
#
# Reads ECO_INPUT (the routed database as detailed routing left it, in RESULTS_DIR) and writes 5_route.odb,
# which the finishing stages read. ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and ECO_MAX_SLEW are in ps, and
# ECO_ROUNDS bounds the rounds after the first. Runs in the flow's environment (its "run" target), so that the
# libraries, corners and layer settings are the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Repair settings of the place-and-route tool, where the build names a file of them
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
}

# Constraints as after the tree: port budgets from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Tighter slew limit for the nets that the ECO routes again
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Routing layers and adjustments as in global routing
source $::env(FASTROUTE_TCL)

# Extract in OpenROAD from the DEF (ECO_EXTRACTOR running ECO_EXTRACT_SCRIPT), as the sign-off timing does
proc eco_extract {spef} {
  set def [file rootname $spef].def
  write_def $def
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(ECO_EXTRACTOR) -no_splash -no_init \
                -threads $::env(NUM_CORES) -exit $::env(ECO_EXTRACT_SCRIPT) >$log 2>@1} message]} {
    error "eco: extraction failed ($message), see $log"
  }
  if {![file exists $spef]} { error "eco: extraction wrote no $spef, see $log" }
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach delay {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $delay] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
    }
    puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner {*}$figures]
  }
  puts "eco: $label [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Nets with a load over its slew limit
proc eco_slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco: slew report names $name, which is no pin" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  return $nets
}

# Nets of the paths that miss setup whose pins span over 60 um and whose wire is 1.5 times that or longer
proc eco_detoured_path_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} continue
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span > 60.0 && [$wire getLength] / double($dbu) >= 1.5 * $span} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# Nets that the router's violation report names
proc eco_violation_nets {block report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set file [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
  }
  close $file
  return $nets
}

# Destroy the nets' wires and route them again; the nets of any violation left get up to three more passes,
# and violations left after those stop the ECO, since a short leaves no parasitics to judge. Options (such
# as -allow_congestion) go to the global router's first pass.
proc eco_route {block nets args} {
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set passes 4
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental {*}[expr {$pass == 0 ? $args : {}}]
    file delete $report
    detailed_route -output_drc $report -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations router violations"
    if {$violations == 0} break
    if {$pass == $passes - 1} { error "eco: $violations router violations left after $passes passes" }
    set nets [eco_violation_nets $block $report]
    puts "eco: [dict size $nets] nets with violations to route again"
    global_route -start_incremental
  }
}

# Repair setup, then hold where it misses, with the delay cells freed for it alone as after the tree, then
# setup again, and return the nets of every instance that the repair and legalization added, resized, moved
# or turned
proc eco_repair {block} {
  set before [eco_snapshot $block]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose

  # Hold repair runs only where hold misses its margin. With every endpoint met it still pads those that meet
  # hold narrowly with delay cells, and on a trial top it turned a repeater of the return path from the hub
  # into a delay cell that cost the path 60.9 ps of setup (runs/22_partition_budgets.rst).
  if {[eco_worst min] < $::env(ECO_HOLD_MARGIN)} {
    if {[info exists ::env(HOLD_DELAY_CELLS)]} {
      unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    if {[info exists ::env(HOLD_DELAY_CELLS)]} {
      set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
  } else {
    puts [format "eco: hold meets its %s ps margin (worst %.1f ps), no hold repair" $::env(ECO_HOLD_MARGIN) \
      [eco_worst min]]
  }
  detailed_placement
  check_placement -verbose
  return [eco_changed_nets $block $before]
}

# Nets of every instance added, resized, moved or turned since the snapshot
proc eco_changed_nets {block before} {
  set after [eco_snapshot $block]
  set changed {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set changed [$net getName] $net
    }
  }
  puts "eco: repair changed [dict size $changed] nets, [expr {[dict size $after] - [dict size $before]}] instances added"
  return $changed
}

# Worst setup and hold slack over both corners, in ps
proc eco_worst {delay} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12)}]
  }
  return $worst
}

# Each instance's master and location, to find what the repair and legalization changed
proc eco_snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers

# Route the nets of any violation that detailed routing left again, because extraction keeps no parasitics
# of a layout with shorts
set nets [eco_violation_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt]
if {[dict size $nets] > 0} {
  puts "eco: [dict size $nets] nets of the route's violations to route again"
  global_route -start_incremental
  eco_route $block $nets
}

eco_extract $spef
eco_report "before"
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

# Each round repairs the timing where it misses, and routes again the nets that the repair changed and those
# whose slew breaks the limit at a load. The latter are long wires into the far groups that detailed routing
# took on a detour of two to three times their length around the crowded west edge of group 0 (up to 0.75 ns
# of slew at the load). Routing them again changes other nets' delays, hence the rounds.
for {set round 0} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  global_route -start_incremental
  set nets [eco_slew_nets]
  puts "eco: round $round, [dict size $nets] nets over the slew limit"
  if {$round == 0 || [eco_worst max] < 0 || [eco_worst min] < 0} {
    set nets [dict merge $nets [eco_repair $block]]
  }
  if {[dict size $nets] == 0} {
    global_route -end_incremental
    break
  }
  puts "eco: round $round, [dict size $nets] nets to route again"
  eco_route $block $nets
  eco_extract $spef
  eco_report "round $round"
}

# Nets still over the slew limit, and detoured nets on paths that miss setup, are the longest buses across
# group 0, routed two to three times their length round the crowded band of M6 there (runs/12_top_eco.rst).
# Each detour round routes them again with the M6 and M7 capacity margin lifted and congestion allowed, so that
# global routing gives them the direct path and detailed routing moves their neighbours aside; neighbours
# pushed over the limit in turn are taken in the next round. No timing repair runs here, because it takes
# the wires off every net that it tries, kept or not, and those then crowd the band again.
for {set round 0} {$round < $::env(ECO_DETOUR_ROUNDS)} {incr round} {
  set nets [dict merge [eco_slew_nets] [eco_detoured_path_nets $block]]
  puts "eco: detour round $round, [dict size $nets] nets over the slew limit or detoured on failing paths"
  if {[dict size $nets] == 0} break
  global_route -start_incremental
  set_global_routing_layer_adjustment M6-M7 0
  eco_route $block $nets -allow_congestion
  source $::env(FASTROUTE_TCL)
  eco_extract $spef
  eco_report "detour round $round"
}

# Nets still over the slew limit after the detour rounds are long straight wires: the 303 um net from the
# status snapshot in the west bar to the ring read multiplexer reached 321 ps at its far load, 1 ps over the
# sign-off limit. Each gets a repeater halfway to its loads beyond 100 um from the driver, and the nets that
# it splits are routed again. The design repair would do it too, but it buffers thousands of other nets
# against the ECO's tighter limit.
proc eco_add_repeaters {block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set count 0
  dict for {name net} $nets {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) < 100.0 * $dbu} continue
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $far] == 0} continue
    set x [expr {($x0 + [tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0) / 2.0 / $dbu}]
    set y [expr {($y0 + [tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0) / 2.0 / $dbu}]
    set repeater [insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $far -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net]
    incr count
    dict set changed $name $net
    foreach iterm [[$block findInst [get_full_name $repeater]] getITerms] {
      set split [$iterm getNet]
      if {$split ne "NULL" && ![$split isSpecial]} { dict set changed [$split getName] $split }
    }
    puts [format "eco: repeater [get_full_name $repeater] on %s at %.1f %.1f for %d loads" $name $x $y [llength $far]]
  }
  return [list $count $changed]
}

set nets [eco_slew_nets]
if {[dict size $nets] > 0} {
  puts "eco: repeater round, [dict size $nets] nets over the slew limit"
  lassign [eco_add_repeaters $block $nets] count nets
  if {$count > 0} {
    set before [eco_snapshot $block]
    detailed_placement
    check_placement -verbose
    set nets [dict merge $nets [eco_changed_nets $block $before]]
    global_route -start_incremental
    eco_route $block $nets
    eco_extract $spef
    eco_report "repeater round"
  }
}

# Nets other than the sensor's with wire on M1 to M6 over the sensor or its halo. Only the corridor over the
# pin row is open there, for the sensor's own nets, and a blockage would bind those too.
proc eco_keepout_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set sensor [$block findInst u_sensor]
  set box [$sensor getBBox]
  set halo [expr {round(4.0 * $dbu)}]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  set own {}
  foreach iterm [$sensor getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set own [$net getName] 1 }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $own [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set extent [$wire getBBox]
    if {[$extent xMax] <= $left || [$extent xMin] >= $right || [$extent yMax] <= $bottom || [$extent yMin] >= $top} continue

    # Walk the wire's segments, layer by layer
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set layer ""
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {0 1 2 3}} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      if {$opcode ni {4 5}} continue
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && [regexp {^M[1-6]$} $layer]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
          dict set nets [$net getName] $net
          break
        }
      }
      set previous $point
    }
  }
  return [list $nets [lmap value [list $left $bottom $right $top] { expr {$value / double($dbu)} }]]
}

# M5 over the sensor and its halo outside the sensor's own M5 wires, 0.1 um clear of them, as blockages
proc eco_sensor_blockages {block keepout} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M5]
  lassign [lmap value $keepout { expr {round($value * $dbu)} }] left bottom right top
  set clearance [expr {round(0.1 * $dbu)}]
  set slots {}
  foreach iterm [[$block findInst u_sensor] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set on_m5 0
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {0 1 2 3}} {
        set on_m5 [expr {[[$decoder getLayer] getName] eq "M5"}]
        set previous {}
      }
      if {$opcode ni {4 5}} continue
      set point [lrange [$decoder getPoint] 0 1]
      if {$on_m5 && [llength $previous]} {
        lappend slots [list [expr {min([lindex $previous 0], [lindex $point 0]) - $clearance}] \
          [expr {max([lindex $previous 0], [lindex $point 0]) + $clearance}]]
      }
      set previous $point
    }
  }
  set blockages {}
  set x $left
  foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot slot_left slot_right
    if {$slot_left > $x} { lappend blockages [odb::dbObstruction_create $block $layer $x $bottom [expr {min($slot_left, $right)}] $top] }
    set x [expr {max($x, $slot_right)}]
    if {$x >= $right} break
  }
  if {$x < $right} { lappend blockages [odb::dbObstruction_create $block $layer $x $bottom $right $top] }
  return $blockages
}

# Route the nets that crossed the sensor's corridor again, with the corridor's free M5 tracks blocked for the
# round and M1 to M6 there closed to global routing. The router took such nets from M7 down into the
# corridor to change tracks, and back up.
lassign [eco_keepout_nets $block] nets keepout
puts "eco: [dict size $nets] other nets over the sensor or its halo"
if {[dict size $nets] > 0} {
  set blockages [eco_sensor_blockages $block $keepout]
  global_route -start_incremental
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $keepout -layer $layer -adjustment 1.0
  }
  eco_route $block $nets
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  lassign [eco_keepout_nets $block] nets keepout
  if {[dict size $nets] > 0} { error "eco: [dict size $nets] other nets still over the sensor: [dict keys $nets]" }
  eco_extract $spef
  eco_report "sensor round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report "after"
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
