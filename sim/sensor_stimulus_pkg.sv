// Sensor stimulus

package sensor_stimulus_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  // Temperature code that the sensor converts while enabled
  logic [9:0] temperature_code = 10'd300;

  // Droop alert level, driven by the testbench
  logic droop_level = 1'b0;

  // Raise the droop alert for a given time, which may be shorter than one clk period
  task automatic droop_pulse(input int unsigned width_ps);
    droop_level = 1'b1;
    #(width_ps * 1ps);
    droop_level = 1'b0;
  endtask

endpackage
