# lane_group scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs by 10% because their views are typical only
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Hold scan_en high to shift every chain
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set data_inputs [get_ports {rst_n scan_in* in_*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_inputs [get_ports {clk scan_en}]]
set_load 4 $data_outputs

# Chains and the idle data ports, at the same absolute budgets as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 400 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
