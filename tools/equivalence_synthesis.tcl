# Synthesis with stages for eqcheck

# Run the team's synthesis script unchanged, adding -stages to its synthesize call, so that
# the inner stages come from exactly the settings that built the netlist under proof.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES_DIR)
}
source [file join [file dirname [file normalize [info script]]] synthesis.tcl]
