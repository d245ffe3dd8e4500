module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static in use (test_mode), so the and-or needs no glitch protection
  INVx2_ASAP7_75t_R u_select_inverter (
    .Y(select_n),
    .A(select)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .Y(clk_out),
    .A1(clk_0),
    .A2(select_n),
    .B1(clk_1),
    .B2(select)
  );

endmodule
