# Clock gate view of a Liberty file

# The kit's ICG cells carry the CLK to GCLK fall in an arc with the condition (ENA) + (!ENA * SE), beside an
# arc without one that holds the only rise. A timer that switches off an arc without a condition once another
# arc between the same pins is true leaves GCLK with only its fall when SE or ENA is held at 1 (scan_en in
# shift mode), so the registers behind the gate get no clock. Write a copy of the library into DIR with that
# condition dropped, so that both arcs stay on at any value of ENA and SE, and return its path. A library
# without clock gates is returned as it is.
proc clock_gate_view {lib dir} {
  set name [file tail $lib]
  set file [open $lib]
  if {[file extension $name] eq ".gz"} {
    zlib push gunzip $file
    set name [file rootname $name]
  }
  set text [read $file]
  close $file
  set gates [llength [regexp -all -inline {\n\s*cell \(ICG[^)]*\)} $text]]
  if {!$gates} { return $lib }
  set arcs [regsub -all {(\n\s*timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$arcs != $gates} { error "$lib has $gates clock gate cells but $arcs conditional CLK to GCLK arcs" }
  file mkdir $dir
  set view $dir/$name
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  progress "clock gate arcs of $gates cells opened in [file tail $view]"
  return $view
}
