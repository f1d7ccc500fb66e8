// Sensor pin registers

module sensor_control (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       sensor_enable,
  input  logic [3:0] sensor_trim,
  output logic [9:0] sensor_temperature,
  output logic       sensor_temperature_valid,
  output logic       sensor_pin_enable,
  output logic [3:0] sensor_pin_trim,
  input  logic [9:0] sensor_pin_temperature,
  input  logic       sensor_pin_temperature_valid
);

  // Drive the sensor inputs from flops
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      sensor_pin_enable <= 1'b0;
    else
      sensor_pin_enable <= sensor_enable;
  end

  always_ff @(posedge ring_clk) begin
    sensor_pin_trim <= sensor_trim;
  end

  // Sample the sensor outputs on every edge
  // The sample is reset because SENSOR_DATA has a defined reset value.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sensor_temperature <= 10'd0;
      sensor_temperature_valid <= 1'b0;
    end else begin
      sensor_temperature <= sensor_pin_temperature;
      sensor_temperature_valid <= sensor_pin_temperature_valid;
    end
  end

endmodule
