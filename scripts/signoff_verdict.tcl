# Verdict of the whole sign-off

lassign $argv status_file log_dir
set steps [lrange $argv 2 end]

# Read what each step left: the command's last line, or a check's exit status
set results {}
if {[file readable $status_file]} {
  set file [open $status_file]
  foreach line [split [string trim [read $file]] \n] {
    set step [lindex [split $line] 0]
    dict set results $step [string trim [string range $line [string length $step] end]]
  }
  close $file
}

# Judge every step; one that left nothing failed
set failed 0
foreach step $steps {
  set log $log_dir/[string map {/ _} [string map {signoff- {}} $step]].log
  if {![dict exists $results $step]} {
    puts "signoff: FAIL $step did not run"
    incr failed
    continue
  }
  set result [dict get $results $step]
  if {[string match signoff-* $step]} {
    set passed [string match "SIGNOFF PASS*" $result]
    puts "signoff: [expr {$passed ? "PASS" : "FAIL"}] $step: $result"
  } else {
    set passed [expr {$result eq "0"}]
    puts "signoff: [expr {$passed ? "PASS" : "FAIL"}] $step: exit $result"
  }
  if {!$passed} {
    incr failed
    if {[file readable $log]} {
      set file [open $log]
      set lines [lrange [split [string trimright [read $file]] \n] end-4 end]
      close $file
      foreach line $lines { puts "    $line" }
    }
  }
}
puts "signoff: [llength $steps] steps, $failed failed"
exit [expr {$failed > 0}]
