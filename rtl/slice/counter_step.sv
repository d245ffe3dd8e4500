module counter_step (
  input  logic [1:0] value,
  input  logic       enable,
  input  logic       increment,
  output logic [1:0] result
);

  logic at_top;
  logic at_bottom;

  assign at_top = value == 2'd3;
  assign at_bottom = value == 2'd0;

  always_comb begin
    result = value;
    if (enable && increment && !at_top) begin
      result = value + 2'd1;
    end
    if (enable && !increment && !at_bottom) begin
      result = value - 2'd1;
    end
  end

endmodule
