module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sample_clk,
  output logic crossing_enable
);

  logic [2:0] count;
  logic       divided_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'd1;
    end
  end

  // crossing registers load half a sample period away from the rising sample_clk
  assign crossing_enable = count == 3'd7;

  clock_buffer u_clock_buffer (
    .clk_in(count[2]),
    .clk_out(divided_clk)
  );

  clock_mux u_clock_mux (
    .clk_0(divided_clk),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(sample_clk)
  );

endmodule
