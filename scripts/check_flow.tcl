# Flow result check, one mode

set level $::env(FLOW_CHECK_LEVEL)
set stage $::env(FLOW_CHECK_STAGE)
set mode $::env(FLOW_CHECK_MODE)
set work_dir $::env(FLOW_CHECK_DIR)
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set stages {3_place 4_cts 5_1_grt 5_route 6_final}
if {$stage ni $stages} { error "unknown stage $stage" }
set stage_index [lsearch $stages $stage]
set tree_built [expr {$stage_index >= 1}]
set routed [expr {$stage_index >= 3}]

set results [open $work_dir/$mode.result w]
fconfigure $results -buffering line

proc progress {text} {
  puts "check-flow: $::mode: $text"
  flush stdout
}

# Record one item for the verdict: KEY, PASS or FAIL, label and figure
proc record {check passed label figure} {
  set key "flow_$::prefix${check}_$::level"
  puts $::results [join [list $key [expr {$passed ? "PASS" : "FAIL"}] $label $figure] \t]
  progress "[expr {$passed ? "PASS" : "FAIL"}] $label: $figure"
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

source [file join [file dirname [info script]] clock_gate_view.tcl]

proc check_layout {block} {
  global stage work_dir routed

  # Placement legality
  progress "checking placement"
  utl::redirectStringBegin
  set failed [catch {check_placement -verbose -report_file_name $work_dir/placement.rpt} message]
  set placement_log [utl::redirectStringEnd]
  puts $placement_log
  if {$failed} {
    set lines [lsearch -all -inline -regexp [split $placement_log \n] {DPL-}]
    record placement 0 "standard cells legal" "[string trim [lindex $lines 0]] $message"
  } else {
    record placement 1 "standard cells legal" "check_placement clean"
  }

  # Macros inside the die and apart
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults [format "%s off the die at (%.3f %.3f)" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {!$count} { lappend faults "no macro found" }
  record macros [expr {[llength $faults] == 0}] "macros placed, on the die and apart" \
    "$count macros, [llength $faults] faults[if {[llength $faults]} { string cat ", first: [lindex $faults 0]" }]"

  # Supply pins
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] of type [$net getSigType]"
      }
    }
  }
  record supply [expr {$pins > 0 && [llength $faults] == 0}] "supply pins connected" \
    "$pins pins, [llength $faults] faults[if {[llength $faults]} { string cat ", first: [lindex $faults 0]" }]"

  if {!$routed} {
    progress "not routed at $stage, so routing and the router's DRC are not judged"
    return
  }

  # Signal nets with wires
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  record unrouted [expr {$nets > 0 && [llength $unrouted] == 0}] "signal nets routed" \
    "$nets nets, [llength $unrouted] without wires[if {[llength $unrouted]} { string cat ", first: [lindex $unrouted 0]" }]"

  # Router DRC report
  set drc_report $::env(FLOW_CHECK_DRC_REPORT)
  if {![file readable $drc_report]} { error "no DRC report of detailed routing at $drc_report" }
  set file [open $drc_report]
  set types {}
  set total 0
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: *(.*)$} $line -> type]} {
      dict incr types [string trim $type]
      incr total
    }
  }
  close $file
  set figure "$total violations"
  if {$total} { append figure " ([join [lmap {type number} $types { string cat "$number $type" }] {, }])" }
  record drc [expr {$total == 0}] "router DRC" $figure
}

proc run_checks {} {
  global level stage mode work_dir tree_built routed

  # Read the flow's settings
  set vars {}
  set file [open $::env(FLOW_CHECK_VARS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value]} { dict set vars $name [string trim $value] }
  }
  close $file
  foreach name {PLATFORM_DIR TECH_LEF SC_LEF CORNERS SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES} {
    if {![dict exists $vars $name] || [dict get $vars $name] eq ""} { error "flow setting $name is empty" }
  }
  if {[dict get $vars CORNERS] ne "slow fast"} { error "flow corners are [dict get $vars CORNERS], expected slow fast" }
  set ::env(PLATFORM_DIR) [dict get $vars PLATFORM_DIR]
  if {[dict exists $vars PLATFORM_TCL] && [dict get $vars PLATFORM_TCL] ne ""} { source [dict get $vars PLATFORM_TCL] }

  # Load libraries and the layout
  progress "reading libraries and $::env(FLOW_CHECK_DEF)"
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $vars [string toupper $corner]_LIB_FILES] {
      read_liberty -corner $corner [clock_gate_view $lib $work_dir/liberty_$mode]
    }
  }
  read_lef [dict get $vars TECH_LEF]
  read_lef [dict get $vars SC_LEF]
  foreach lef [dict get $vars ADDITIONAL_LEFS] { read_lef $lef }
  read_def $::env(FLOW_CHECK_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} { error "the DEF holds no design $level" }

  # Judge the layout in one session only, ahead of timing, so that a layout fault shows even where timing cannot run
  if {$mode eq "func"} { check_layout $block }

  # Annotate parasitics: extraction on a routed layout, else the flow's estimate from placement
  if {$routed} {
    progress "extracting parasitics"
    extract_parasitics -ext_model_file [dict get $vars RCX_RULES]
    set spef $work_dir/$mode.spef
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set parasitics "extracted"
  } else {
    if {[dict exists $vars LAYER_PARASITICS_FILE] && [dict get $vars LAYER_PARASITICS_FILE] ne ""} {
      source [dict get $vars LAYER_PARASITICS_FILE]
    } else {
      source [dict get $vars SET_RC_TCL]
    }
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # Read the mode's constraints and keep what they match nothing with
  set ::clock_tree_built $tree_built
  progress "reading $::env(FLOW_CHECK_SDC)"
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(FLOW_CHECK_SDC)} message]
  set sdc_log [utl::redirectStringEnd]
  puts $sdc_log
  if {$failed} { error "constraints stopped: $message" }
  set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|matches nothing|no .* matched}]
  record sdc [expr {[llength $unmatched] == 0}] "$mode constraints match" \
    "[llength $unmatched] warnings[if {[llength $unmatched]} { string cat ", first: " [string trim [lindex $unmatched 0]] }]"
  if {$tree_built} { set_propagated_clock [all_clocks] }

  # Constrained endpoints
  set problems [sta::check_timing_cmd 0 0 0 0 1 0 0]
  set count 0
  set first ""
  foreach problem $problems {
    incr count [expr {[llength $problem] - 1}]
    if {$first eq ""} { set first [lindex $problem 1] }
  }
  if {[llength $problems] && !$count} { set count [llength $problems] }
  record unconstrained [expr {$count == 0}] "$mode constrained endpoints" \
    "$count unconstrained[if {$first ne ""} { string cat ", first: $first" }]"

  # Slack: setup at the slow corner, hold at both
  foreach {check corner delay} {setup slow max hold slow min hold_fast fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack_scene $scene $delay]
    set label "$mode [lindex [split $check _] 0] $corner ($parasitics)"
    if {$worst > 1e20} {
      record $check 0 $label "no constrained path"
      continue
    }
    set total [sta::total_negative_slack_scene_cmd $scene $delay]
    # Name the worst endpoint over every path group, not the first group's
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    set where ""
    set path ""
    foreach candidate $paths {
      if {$path eq "" || [$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    if {$path ne ""} {
      set where ", worst at [get_full_name [$path pin]]"
    }
    set report $work_dir/${mode}_${check}.rpt
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} > $report
    record $check [expr {$worst >= 0}] $label "WNS [ps $worst] ps, TNS [ps $total] ps$where"
  }
}

if {[catch run_checks message]} {
  puts $results "error\t$message"
  close $results
  progress "ERROR $message"
  puts $::errorInfo
  exit 1
}
puts $results "end"
close $results
exit 0
