module secded_encoder #(
  parameter int DATA_WIDTH = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [CHECK_WIDTH-1:0] check
);

  import llc_pkg::*;

  localparam logic [63:0][7:0] COLUMNS = secded_columns(CHECK_WIDTH);

  for (genvar c = 0; c < CHECK_WIDTH; c = c + 1) begin : g_check
    logic [DATA_WIDTH-1:0] mask;

    for (genvar i = 0; i < DATA_WIDTH; i = i + 1) begin : g_bit
      assign mask[i] = COLUMNS[i][c];
    end

    assign check[c] = ^(data & mask);
  end

endmodule
