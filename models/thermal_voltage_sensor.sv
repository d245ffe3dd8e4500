module thermal_voltage_sensor (
  input  logic        sample_clk,
  input  logic [3:0]  channel,
  input  logic        start,
  output logic [11:0] code,
  output logic        done
);

  // the data sheet gives no conversion time, so six sample cycles are assumed
  localparam int CONVERSION_CYCLES = 6;

  // Two-state types let a four-state run start idle rather than unknown. The
  // sensor has no reset pin, so a conversion runs on through any reset, and
  // start is ignored until it ends.
  bit        converting;
  bit [2:0]  elapsed;
  bit [3:0]  channel_latched;
  bit [7:0]  conversion_count;
  bit [11:0] code_value;
  bit        done_value;

  always_ff @(posedge sample_clk) begin
    if (converting) begin
      elapsed <= elapsed + 3'd1;
      if (elapsed == 3'(CONVERSION_CYCLES - 1)) begin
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
