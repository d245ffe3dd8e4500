module request_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic req_valid,
  input  logic [79:0] req_header,
  input  logic [255:0] req_data,
  output logic req_credit,

  output logic head_valid,
  output logic head_entry,
  output logic [39:0] head_address,
  output logic [3:0] head_opcode,
  output logic [13:0] head_signature,
  output logic [15:0] head_source,
  input  logic dequeue,

  input  logic line_entry,
  output logic [511:0] line
);

  import llc_pkg::*;

  localparam int STORED_HEADER_WIDTH = LINE_ADDRESS_WIDTH + OPCODE_WIDTH + SIGNATURE_WIDTH + SOURCE_WIDTH;

  logic [1:0] entry_valid;
  logic head;
  logic tail;
  logic second_beat;
  logic [3:0] beat_opcode;
  logic two_beats;
  logic write_first;
  logic write_second;
  logic [STORED_HEADER_WIDTH-1:0] beat_header;
  logic [1:0][STORED_HEADER_WIDTH-1:0] header_bank;
  logic [1:0][255:0] low_bank;
  logic [1:0][255:0] high_bank;

  // beat sorting
  assign beat_opcode = req_header[OPCODE_LSB +: OPCODE_WIDTH];
  assign two_beats = (beat_opcode == OPCODE_FILL) | (beat_opcode == OPCODE_WRITE);
  assign write_first = req_valid & ~second_beat;
  assign write_second = req_valid & second_beat;
  assign beat_header = {req_header[SOURCE_LSB +: SOURCE_WIDTH],
                        req_header[SIGNATURE_LSB +: SIGNATURE_WIDTH],
                        beat_opcode,
                        req_header[SET_LSB +: LINE_ADDRESS_WIDTH]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      second_beat <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      if (write_first & two_beats) begin
        second_beat <= 1'b1;
      end
      if (write_second) begin
        second_beat <= 1'b0;
      end
      if ((write_first & ~two_beats) | write_second) begin
        entry_valid[tail] <= 1'b1;
        tail <= ~tail;
      end
      if (dequeue) begin
        entry_valid[head] <= 1'b0;
        head <= ~head;
      end
      req_credit <= dequeue;
    end
  end

  // entry banks
  for (genvar entry = 0; entry < 2; entry = entry + 1) begin : g_entry
    logic first_clock;
    logic second_clock;
    logic [STORED_HEADER_WIDTH-1:0] header_store;
    logic [255:0] low_store;
    logic [255:0] high_store;

    clock_gate u_first_gate (
      .clk(clk),
      .enable(write_first & (tail == entry)),
      .test_enable(test_enable),
      .gated_clk(first_clock)
    );

    clock_gate u_second_gate (
      .clk(clk),
      .enable(write_second & (tail == entry)),
      .test_enable(test_enable),
      .gated_clk(second_clock)
    );

    always_ff @(posedge first_clock) begin
      header_store <= beat_header;
      low_store <= req_data;
    end

    always_ff @(posedge second_clock) begin
      high_store <= req_data;
    end

    assign header_bank[entry] = header_store;
    assign low_bank[entry] = low_store;
    assign high_bank[entry] = high_store;
  end

  // head view
  assign head_valid = entry_valid[head];
  assign head_entry = head;
  assign {head_source, head_signature, head_opcode, head_address} = header_bank[head];

  assign line = {high_bank[line_entry], low_bank[line_entry]};

endmodule
