module mesh_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [23:0]  in_header,
  input  logic [255:0] in_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [23:0]  rsp_header,
  output logic [255:0] rsp_data,

  output logic         credit_return
);

  localparam int DEPTH = 5;

  // port register in front of a five entry buffer
  logic         head_valid;
  logic [23:0]  buffer_header [DEPTH];
  logic [255:0] buffer_data [DEPTH];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   count;
  logic         leave;
  logic         head_free;
  logic         load_from_buffer;
  logic         load_from_input;
  logic         push;

  assign rsp_valid = head_valid & rst_n;
  assign leave = rsp_valid & rsp_ready;
  assign head_free = ~head_valid | leave;
  assign load_from_buffer = head_free & (count != 3'd0);
  assign load_from_input = head_free & (count == 3'd0) & in_valid;
  assign push = in_valid & ~load_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= leave;
      if (head_free) begin
        head_valid <= load_from_buffer | load_from_input;
      end
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (load_from_buffer) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'b00, push} - {2'b00, load_from_buffer};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push & (write_pointer == 3'(entry))) begin
        buffer_header[entry] <= in_header;
        buffer_data[entry] <= in_data;
      end
    end
  end

  logic [23:0]  buffer_head_header;
  logic [255:0] buffer_head_data;

  always_comb begin
    buffer_head_header = '0;
    buffer_head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        buffer_head_header = buffer_header[entry];
        buffer_head_data = buffer_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_buffer) begin
      rsp_header <= buffer_head_header;
      rsp_data <= buffer_head_data;
    end else if (load_from_input) begin
      rsp_header <= in_header;
      rsp_data <= in_data;
    end
  end

endmodule
