# Synthesis of one level
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT_DIR]
set lib_dir [setting LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
file mkdir $out
puts "synthesis: $top into $out"

# Read the slow corner, flop Vt first
set vts [setting SYNTH_VTS {L R SL}]
set libs {}
foreach vt $vts {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
}
set_thread_count [setting NUM_CORES 8]
read_liberty {*}$libs {*}[setting SYNTH_MACRO_LIBS]

# Bar cells the flow cannot scan or route well
set flop_vt [lindex $vts 0]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* DFFLQ* DHL* DLL* ICG*}
foreach vt [lrange $vts 1 end] { lappend barred DFFHQN*_ASAP7_75t_$vt DFFASRHQN*_ASAP7_75t_$vt }
set_dont_use $barred
set_tie_cells -high "TIEHIx1_ASAP7_75t_$flop_vt H" -low "TIELOx1_ASAP7_75t_$flop_vt L" -per_port
set_port_buffer BUFx2_ASAP7_75t_$flop_vt

# Keep every register of the text, so that the register check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the lanes apart where asked
set keep_modules [setting SYNTH_KEEP_MODULES]
if {[llength $keep_modules]} { set_keep_hierarchy -in_place {*}$keep_modules }

# Leave the clock tree out of port paths, because the port delays count from the mean arrival at the registers
set_layout_estimate -figures [list latency 0 leak_price [setting SYNTH_LEAK_PRICE 0.2]]

# Read the design, leaving hardened blocks and black boxes as instances
set boxes {}
foreach box [setting SYNTH_BLACKBOXES] { lappend boxes -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$boxes {*}[setting SYNTH_FILES]
link_design $top

# Keep the clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synthesis: [llength $gates] clock gates kept"

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build
synthesize -effort [setting SYNTH_EFFORT medium]
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/checks.txt
write_netlist $out/$top.v
puts "synthesis: wrote $out/$top.v"
