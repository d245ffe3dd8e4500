module init_sequencer (
  input  logic clk,
  input  logic rst_n,

  output logic tag_write,
  output logic [5:0] tag_row,
  output logic counter_write,
  output logic [7:0] counter_row,
  output logic init_done
);

  logic [8:0] row;

  // tag rows 0 to 63 and counter rows 0 to 255 are written side by side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      init_done <= 1'b0;
    end else if (!row[8]) begin
      row <= row + 1'b1;
    end else begin
      init_done <= 1'b1;
    end
  end

  assign tag_write = (row[8:6] == 3'b000);
  assign tag_row = row[5:0];
  assign counter_write = ~row[8];
  assign counter_row = row[7:0];

endmodule
