# Post-route ECO: repair the last setup and hold misses of a routed database against extracted parasitics,
# then route again only what changed.
#
# Reads ECO_INPUT (the routed database as detailed routing left it, in RESULTS_DIR) and writes 5_route.odb,
# which the finishing stages read. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are in ps, and ECO_REROUTE_ROUNDS
# bounds the rounds that route nets over the slew limit again. Runs in the flow's environment (its "run"
# target), so that the libraries, corners and layer settings are the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Constraints as after the tree: port budgets from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Routing layers and adjustments as in global routing
source $::env(FASTROUTE_TCL)

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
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

# Destroy the nets' wires and route them again
proc eco_route {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  puts "eco: [detailed_route_num_drvs] router violations"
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

eco_extract $spef
eco_report "before"
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# Route again each net whose slew breaks the limit at a load. These are long wires into the far groups that
# detailed routing took on a detour of two to three times their length around the crowded west edge of
# group 0 (up to 0.75 ns of slew at the load).
set reroute [eco_slew_nets]
puts "eco: [dict size $reroute] nets over the slew limit to route again"

# Then setup, then hold with the delay cells freed for it alone, as after the tree
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
detailed_placement
check_placement -verbose

# The wires of every net on an instance that is new, resized, moved or turned are routed again
set after [eco_snapshot $block]
set changed $reroute
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
set cells [expr {[dict size $after] - [dict size $before]}]
puts "eco: [dict size $changed] nets to route again, $cells instances added"
eco_route $changed
eco_extract $spef

# A net that routing left over the slew limit gets new wires again, for a few rounds
for {set round 1} {$round <= $::env(ECO_REROUTE_ROUNDS)} {incr round} {
  set reroute [eco_slew_nets]
  if {[dict size $reroute] == 0} break
  puts "eco: round $round, [dict size $reroute] nets over the slew limit to route again"
  global_route -start_incremental
  eco_route $reroute
  eco_extract $spef
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report "after"
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
