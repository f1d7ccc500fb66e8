# sfu functional mode

# Clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the queue SRAMs by 10% because their views are typical only
set sram_cells [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Hold scan_en low. The flow sets FLOW_SCAN_FREE to leave the scan muxes open, so that hold repair also
# sees the shift paths; scan_en itself only changes while the clocks are stopped, so it is not timed there.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Operations from the vector register file
set clk_chains {}
for {set chain 0} {$chain < 40} {incr chain} { lappend clk_chains $chain }
set operation_inputs [get_ports [concat {op_* rst_n} [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]]
set_input_delay {*}$main -max 320 $operation_inputs
set_input_delay {*}$main -min 0 $operation_inputs

# Results and credits to the vector register file
set result_outputs [get_ports [concat {res_*} [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]]
set_output_delay {*}$main -max 300 $result_outputs
set_output_delay {*}$main -min 0 $result_outputs
set_output_delay {*}$main -max 350 [get_ports credit_return]
set_output_delay {*}$main -min 0 [get_ports credit_return]

# Register ring, and the scan chain of the ring_clk domain (chain 40)
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[40]}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_* scan_out[40]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[40]}]

# Bound the handshake crossings between clk and ring_clk to one clk period; their data is held stable by a
# four-phase request, so only the delay and not the capture edge matters
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the wire from the sensor's asynchronous droop alert to its capture stage by one clk period
set_max_delay 709 -ignore_clock_latency -from [get_pins u_sensor/droop_alert]
