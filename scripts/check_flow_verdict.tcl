# Flow result verdict against the pending list

lassign $argv level stage pending_file
set result_files [lrange $argv 3 end]
set checks {sdc unconstrained setup hold hold_fast}
set keys {}
foreach mode_prefix {"" shift_} {
  foreach check $checks { lappend keys "flow_$mode_prefix${check}_$level" }
}
foreach check {placement macros supply unrouted drc} { lappend keys "flow_${check}_$level" }

# Read the project's own pending rows, those without a colon
if {![file readable $pending_file]} {
  puts "check-flow: FAIL pending list $pending_file cannot be read"
  exit 1
}
set rows {}
set file [open $pending_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set key [lindex [split $line] 0]
  if {[string first : $key] >= 0 || ![string match flow_* $key]} continue
  set mine 0
  foreach known $keys { if {[string match $key $known]} { set mine 1 } }
  if {!$mine} continue
  dict set rows $key [string trim [string range $line [string length $key] end]]
}
close $file

# Judge each item; a session that did not finish fails
set failed 0
set passed 0
set waived 0
set used {}
foreach result_file $result_files {
  set finished 0
  if {[file readable $result_file]} {
    set file [open $result_file]
    set lines [split [string trim [read $file]] \n]
    close $file
  } else {
    set lines {}
  }
  foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} { set finished 1; continue }
    if {[lindex $fields 0] eq "error"} {
      puts "check-flow: FAIL [file rootname [file tail $result_file]] session stopped: [lindex $fields 1]"
      incr failed
      continue
    }
    lassign $fields key status label figure
    if {$status eq "PASS"} {
      puts "check-flow: PASS $label: $figure"
      incr passed
      continue
    }
    set row ""
    dict for {pattern reason} $rows {
      if {[string match $pattern $key]} { set row $pattern; break }
    }
    if {$row ne ""} {
      puts "check-flow: PENDING $label: $figure ($row: [dict get $rows $row])"
      dict set used $row 1
      incr waived
    } else {
      puts "check-flow: FAIL $label: $figure ($key)"
      incr failed
    }
  }
  if {!$finished} {
    puts "check-flow: FAIL [file rootname [file tail $result_file]] session did not finish, see its log"
    incr failed
  }
}

# Rows under which nothing failed
set stale 0
dict for {row reason} $rows {
  if {![dict exists $used $row]} {
    puts "check-flow: STALE pending row $row, nothing fails under it at $stage: remove it"
    incr stale
  }
}

puts "check-flow: $level at $stage: $passed passed, $failed failed, $waived pending, $stale stale"
exit [expr {$failed > 0}]
