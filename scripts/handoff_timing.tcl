# Timing of one mode and corner from the hand-off views alone

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set result_file $::env(HANDOFF_RESULT)
file delete -force $result_file

proc progress {text} {
  puts "handoff-timing: $::level $::mode $::corner: $text"
  flush stdout
}

proc fail {text} {
  progress "FAIL $text"
  exit 1
}

# Check every input before reading any
set inputs [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLISTS) [list $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]]
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

# Read the corner's Liberty and the netlist, then the constraints and the parasitics
progress "reading [llength $::env(HANDOFF_LIBS)] Liberty files"
foreach lib $::env(HANDOFF_LIBS) {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} { fail "read_verilog $netlist: $message" }
}
if {[catch {link_design $level} message]} { fail "link_design $level: $message" }
progress "reading [file tail $::env(HANDOFF_SDC)] and [file tail $::env(HANDOFF_SPEF)]"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} { fail "read_sdc: $message" }
if {[catch {read_spef $::env(HANDOFF_SPEF)} message]} { fail "read_spef: $message" }

# Count the loaded nets that the parasitics miss
set missing 0
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated} $text -> missing] && $missing > 0} {
  progress "note: $missing drivers without parasitics"
}

# Time recovery and removal, and gated clocks, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst path to each endpoint: side, check, slack in ps, endpoint, startpoint
set out [open $result_file.new w]
set counts {}
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set path [$end path]
    set role [$end check_role]
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [[$path start_path] pin]]
    puts $out [join [list $side $role [format %.4f [sta::time_sta_ui [$end slack]]] $endpoint $startpoint] \t]
    dict incr counts $side
  }
}
close $out
file rename -force $result_file.new $result_file
progress "[dict get $counts max] setup and [dict get $counts min] hold endpoints written"
