# Flat timing summary and verdict

lassign $argv report_file pending_file session_dir
set sessions [lrange $argv 3 end]

proc fail {text} {
  puts "flat-timing: FAIL $text"
  exit 1
}

# Read the project's own pending rows for this check
if {![file readable $pending_file]} { fail "pending list $pending_file cannot be read" }
set rows {}
set file [open $pending_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  set key [lindex [split $line] 0]
  if {![string match flat_timing_* $key] || [string first : $key] >= 0} continue
  dict set rows $key [string trim [string range $line [string length $key] end]]
}
close $file

# Collect each session's figures; a session without a result did not finish
set figures {}
foreach session $sessions {
  set result $session_dir/$session.result
  if {![file readable $result]} { fail "$session session did not finish, see $session_dir/$session.log" }
  set file [open $result]
  set fields [split [string trim [read $file]] \t]
  close $file
  if {[llength $fields] != 10 || ![string is integer -strict [lindex $fields 8]]} {
    fail "$session: unreadable result line in $result"
  }
  lappend figures $fields
}

# Judge setup and hold of each mode and corner
set failed 0
set waived 0
set used {}
set verdicts {}
foreach fields $figures {
  lassign $fields mode corner setup_wns setup_tns hold_wns hold_tns setup_crossing hold_crossing unconstrained first
  set checks [list setup [expr {$setup_wns >= 0}] "WNS $setup_wns ps, TNS $setup_tns ps" \
    hold [expr {$hold_wns >= 0}] "WNS $hold_wns ps, TNS $hold_tns ps" \
    unconstrained [expr {$unconstrained == 0}] \
    "$unconstrained endpoints[if {$unconstrained} { string cat ", first: $first" }]"]
  foreach {check passed figure} $checks {
    set key flat_timing_${check}_${mode}_$corner
    set text "$check $mode $corner: $figure"
    if {$passed} {
      lappend verdicts "PASS $text"
      continue
    }
    set row ""
    dict for {pattern reason} $rows {
      if {[string match $pattern $key]} { set row $pattern; break }
    }
    if {$row ne ""} {
      lappend verdicts "PENDING $text ($row)"
      dict set used $row 1
      incr waived
    } else {
      lappend verdicts "FAIL $text ($key)"
      incr failed
    }
  }
}
dict for {row reason} $rows {
  if {![dict exists $used $row]} { lappend verdicts "STALE pending row $row: nothing fails under it" }
}

# Write the summary table, then each session's report
set out [open $report_file w]
puts $out "Flat timing of sfu with its lane_group instances"
puts $out ""
puts $out "Top: $::env(FLAT_TOP_NETLIST)"
puts $out "Top parasitics: $::env(FLAT_TOP_PARASITICS)"
puts $out "Top clock tree: [expr {$::env(FLAT_TOP_TREE) eq "1" ? "built, clocks propagated" : "not built, every clock ideal at both levels"}]"
puts $out "Partition: $::env(FLAT_GROUP_NETLIST) with $::env(FLAT_GROUP_SPEF)"
puts $out "The kit has one set of extraction rules, so each level's parasitics serve both corners."
puts $out ""
set format "%-6s %-6s %10s %12s %10s %12s %15s %14s %14s"
puts $out [format $format Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Crossing setup" "Crossing hold" \
  "Unconstrained"]
foreach fields $figures { puts $out [format $format {*}[lrange $fields 0 8]] }
puts $out "Slack figures in ps. Crossing: worst slack of a path through a lane_group pin. Unconstrained: endpoints"
puts $out "without a timing check."
puts $out ""
foreach line $verdicts { puts $out $line }
foreach session $sessions {
  puts $out "\n[string repeat = 100]"
  set file [open $session_dir/$session.rpt]
  puts $out [string trimright [read $file]]
  close $file
}
close $out

foreach line $verdicts { puts "flat-timing: $line" }
puts "flat-timing: [llength $figures] sessions, $failed failed, $waived pending; report $report_file"
exit [expr {$failed > 0}]
