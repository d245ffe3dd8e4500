module reset_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sensor_reset_request,
  input  logic       crossing_enable,
  input  logic [7:0] slice_init_done,
  output logic       synchronized_rst_n,
  output logic       core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       sensor_rst_n,
  output logic       slices_ready
);

  synchronizer #(
    .WIDTH(1)
  ) u_synchronizer (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(synchronized_rst_n)
  );

  // stretch to at least 16 cycles
  logic [3:0] stretch_count;

  always_ff @(posedge clk) begin
    if (!synchronized_rst_n) begin
      stretch_count <= '0;
      core_rst_n <= 1'b0;
    end else if (stretch_count != 4'd15) begin
      stretch_count <= stretch_count + 4'd1;
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // reset tree to the slices
  always_ff @(posedge clk) begin
    slice_rst_n <= {8{core_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &slice_init_done;
    end
  end

  // sensor domain reset
  logic [4:0] sensor_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sensor_count <= 5'd16;
    end else if (sensor_count != 5'd0) begin
      sensor_count <= sensor_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sensor_rst_n <= 1'b0;
    end else if (crossing_enable) begin
      sensor_rst_n <= (sensor_count == 5'd0) & ~sensor_reset_request;
    end
  end

endmodule
