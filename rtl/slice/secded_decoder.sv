module secded_decoder #(
  parameter int DATA_WIDTH = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0] data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0] corrected_data,
  output logic corrected,
  output logic uncorrectable
);

  import llc_pkg::*;

  logic [CHECK_WIDTH-1:0] expected_check;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic [DATA_WIDTH-1:0] flip;
  logic check_bit_error;
  logic single_error;

  secded_encoder #(
    .DATA_WIDTH(DATA_WIDTH),
    .CHECK_WIDTH(CHECK_WIDTH)
  ) u_encoder (
    .data(data),
    .check(expected_check)
  );

  assign syndrome = check ^ expected_check;

  localparam logic [63:0][7:0] COLUMNS = secded_columns(CHECK_WIDTH);

  for (genvar i = 0; i < DATA_WIDTH; i = i + 1) begin : g_flip
    assign flip[i] = syndrome == COLUMNS[i][CHECK_WIDTH-1:0];
  end

  // a syndrome of weight one is an error in a check bit
  assign check_bit_error = (syndrome != '0) & ((syndrome & (syndrome - 1'b1)) == '0);
  assign single_error = (|flip) | check_bit_error;

  assign corrected_data = data ^ flip;
  assign corrected = single_error;
  assign uncorrectable = (syndrome != '0) & ~single_error;

endmodule
