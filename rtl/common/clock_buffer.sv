module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_buffer (
    .Y(clk_out),
    .A(clk_in)
  );

endmodule
