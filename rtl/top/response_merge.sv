module response_merge #(
  parameter bit EAST = 1'b0
) (
  input  logic [7:0]        slice_valid,
  input  logic [7:0]        slice_east,
  input  logic [7:0][23:0]  slice_header,
  input  logic [7:0][255:0] slice_data,
  input  logic              decoder_valid,
  input  logic [23:0]       decoder_header,
  input  logic [31:0]       decoder_data,
  output logic              merged_valid,
  output logic [23:0]       merged_header,
  output logic [255:0]      merged_data
);

  logic [7:0] select;

  always_comb begin
    select = slice_valid & (EAST ? slice_east : ~slice_east);
    merged_valid = (select != '0) | decoder_valid;
    merged_header = decoder_header & {24{decoder_valid}};
    merged_data = {224'd0, decoder_data & {32{decoder_valid}}};
    for (int slice = 0; slice < 8; slice++) begin
      merged_header = merged_header | (slice_header[slice] & {24{select[slice]}});
      merged_header[23:21] = merged_header[23:21] | (3'(slice) & {3{select[slice]}});
      merged_data = merged_data | (slice_data[slice] & {256{select[slice]}});
    end
  end

endmodule
