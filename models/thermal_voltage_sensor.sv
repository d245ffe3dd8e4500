module thermal_voltage_sensor #(
  // The data sheet gives no conversion time. The model assumes six sample cycles unless this
  // parameter, or the plusarg +sensor_conversion_cycles=N at the start of a run, says otherwise.
  parameter int CONVERSION_CYCLES = 6
) (
  input  logic        sample_clk,
  input  logic [3:0]  channel,
  input  logic        start,
  output logic [11:0] code,
  output logic        done
);

  int unsigned conversion_cycles = CONVERSION_CYCLES;

  initial begin
    int unsigned cycles;
    if ($value$plusargs("sensor_conversion_cycles=%d", cycles)) begin
      conversion_cycles = cycles;
    end
  end

  // Two-state types let a four-state run start idle rather than unknown. The
  // sensor has no reset pin, so a conversion runs on through any reset, and
  // start is ignored until it ends.
  bit        converting;
  bit [7:0]  elapsed;
  bit [3:0]  channel_latched;
  bit [7:0]  conversion_count;
  bit [11:0] code_value;
  bit        done_value;

  always_ff @(posedge sample_clk) begin
    if (converting) begin
      elapsed <= elapsed + 8'd1;
      if (elapsed == 8'(conversion_cycles - 1)) begin
        converting <= 1'b0;
        done_value <= 1'b1;
        code_value <= {channel_latched, conversion_count};
        conversion_count <= conversion_count + 8'd1;
      end
    end else if (start) begin
      converting <= 1'b1;
      elapsed <= '0;
      channel_latched <= channel;
      done_value <= 1'b0;
    end
  end

  assign code = code_value;
  assign done = done_value;

endmodule
