module mesh_ingress
  import llc_pkg::*;
#(
  parameter int DECODER_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [79:0]  req_header,
  input  logic [255:0] req_data,

  input  logic [7:0]   slice_credit,
  input  logic         decoder_credit,

  output logic [8:0]   bus_valid,
  output logic [79:0]  bus_header,
  output logic [255:0] bus_data
);

  localparam int DECODER = 8;
  localparam int DECODER_CREDIT_WIDTH = $clog2(DECODER_CREDITS + 1);

  // port register
  // An accepted beat is registered at the port before its hash and credit check, because the mesh
  // leaves only part of the cycle after the 450 ps input delay.
  logic         accept;
  logic         port_valid;
  logic [79:0]  port_header;
  logic [255:0] port_data;

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // the beat is taken in every cycle, so that valid does not fan out to 336 load enables at the port
  always_ff @(posedge clk) begin
    port_header <= req_header;
    port_data <= req_data;
  end

  // destination of a registered beat
  logic [3:0] opcode;
  logic [2:0] hash;
  logic       second_pending;
  logic [3:0] second_destination;
  logic [3:0] incoming_destination;
  logic       incoming_first;

  assign opcode = port_header[OPCODE_LSB +: OPCODE_WIDTH];

  always_comb begin
    hash = 3'd0;
    for (int bit_index = 0; bit_index < LINE_ADDRESS_WIDTH; bit_index++) begin
      hash[bit_index % 3] = hash[bit_index % 3] ^ port_header[SET_LSB + bit_index];
    end
  end

  always_comb begin
    incoming_first = ~second_pending;
    if (second_pending) begin
      incoming_destination = second_destination;
    end else if (opcode <= OPCODE_INVALIDATE) begin
      incoming_destination = {1'b0, hash};
    end else begin
      incoming_destination = 4'(DECODER);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_destination <= '0;
    end else if (port_valid) begin
      second_pending <= incoming_first & ((opcode == OPCODE_FILL) | (opcode == OPCODE_WRITE));
      second_destination <= incoming_destination;
    end
  end

  // skid buffer
  logic [79:0]  entry_header [2];
  logic [255:0] entry_data [2];
  logic [3:0]   entry_destination [2];
  logic         entry_first [2];
  logic [1:0]   count;
  logic         read_pointer;
  logic         write_pointer;
  logic         ready_q;

  logic         head_valid;
  logic [79:0]  head_header;
  logic [255:0] head_data;
  logic [3:0]   head_destination;
  logic         head_first;
  logic         send;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  assign req_ready = ready_q & rst_n & enable;

  always_comb begin
    if (count != 2'd0) begin
      head_valid = 1'b1;
      head_header = entry_header[read_pointer];
      head_data = entry_data[read_pointer];
      head_destination = entry_destination[read_pointer];
      head_first = entry_first[read_pointer];
    end else begin
      head_valid = port_valid;
      head_header = port_header;
      head_data = port_data;
      head_destination = incoming_destination;
      head_first = incoming_first;
    end
  end

  // credits
  logic [1:0]                      slice_credits [8];
  logic [DECODER_CREDIT_WIDTH-1:0] decoder_credits;
  logic                            decoder_send;
  logic                            head_credit;

  assign decoder_send = send & (head_destination == 4'(DECODER));

  always_comb begin
    head_credit = (decoder_credits != '0) & (head_destination == 4'(DECODER));
    for (int slice = 0; slice < 8; slice++) begin
      head_credit = head_credit | ((slice_credits[slice] != 2'd0) & (head_destination == 4'(slice)));
    end
  end

  assign send = head_valid & (~head_first | head_credit);
  assign pop = send & (count != 2'd0);
  assign push = port_valid & ~(send & (count == 2'd0));
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      count <= count_next;
      // room for the beat in the port register and one more
      ready_q <= ({1'b0, count_next} + {2'b00, accept}) <= 3'd1;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // a registered beat is always written to the free slot, even when it goes straight on, so the
  // 336-bit load enable does not wait for the hash and the credit check
  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry_header[write_pointer] <= port_header;
      entry_data[write_pointer] <= port_data;
      entry_destination[write_pointer] <= incoming_destination;
      entry_first[write_pointer] <= incoming_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 8; slice++) begin
        slice_credits[slice] <= 2'd2;
      end
      decoder_credits <= DECODER_CREDIT_WIDTH'(DECODER_CREDITS);
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        if (send & head_first & (head_destination == 4'(slice)) & ~slice_credit[slice]) begin
          slice_credits[slice] <= slice_credits[slice] - 2'd1;
        end else if (~(send & head_first & (head_destination == 4'(slice))) & slice_credit[slice]) begin
          slice_credits[slice] <= slice_credits[slice] + 2'd1;
        end
      end
      if (decoder_send & ~decoder_credit) begin
        decoder_credits <= decoder_credits - 1'b1;
      end else if (~decoder_send & decoder_credit) begin
        decoder_credits <= decoder_credits + 1'b1;
      end
    end
  end

  // request bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int target = 0; target < 9; target++) begin
        bus_valid[target] <= send & (head_destination == 4'(target));
      end
    end
  end

  // the bus follows the head whenever there is one; a slice reads it only under its own valid bit
  always_ff @(posedge clk) begin
    if (head_valid) begin
      bus_header <= head_header;
      bus_data <= head_data;
    end
  end

endmodule
