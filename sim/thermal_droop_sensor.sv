// Thermal and droop sensor model

module thermal_droop_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [3:0] trim,
  output logic [9:0] temperature,
  output logic       temperature_valid,
  output logic       droop_alert
);
  timeunit 1ps;
  timeprecision 1ps;

  // Outputs change 60 to 180 ps after clk; the model takes the middle
  localparam int OUTPUT_DELAY_PS = 120;

  // A conversion takes this many clk cycles after enable rises
  localparam int CONVERSION_CYCLES = 8;

  logic [3:0] cycles;
  logic [9:0] next_temperature;
  logic       next_valid;

  // Add the signed trim to the stimulus code
  assign next_temperature = sensor_stimulus_pkg::temperature_code + 10'({{6{trim[3]}}, trim});

  // Count conversion cycles while enabled
  always @(posedge clk) begin
    if (!enable) begin
      cycles <= '0;
    end else if (cycles != 4'(CONVERSION_CYCLES)) begin
      cycles <= cycles + 4'd1;
    end
  end

  assign next_valid = enable && (cycles == 4'(CONVERSION_CYCLES));

  // Update the code and its valid flag after the output delay
  always @(posedge clk) begin
    temperature_valid <= #(OUTPUT_DELAY_PS * 1ps) next_valid;
    temperature <= #(OUTPUT_DELAY_PS * 1ps) next_valid ? next_temperature : 10'd0;
  end

  // Pass the alert straight through; it is asynchronous to every clock
  assign droop_alert = sensor_stimulus_pkg::droop_level;

endmodule
