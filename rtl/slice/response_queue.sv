module response_queue #(
  parameter int DEPTH = 4,
  parameter int ENTRY_WIDTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic allocate,
  input  llc_pkg::response_kind_t allocate_kind,
  input  logic [3:0] allocate_status,
  input  logic allocate_east,
  input  logic [15:0] allocate_source,
  input  logic [39:0] allocate_address,
  output logic [ENTRY_WIDTH-1:0] allocate_entry,

  input  logic line_write,
  input  logic [ENTRY_WIDTH-1:0] line_entry,
  input  logic [511:0] line_data,
  input  logic line_poisoned,

  output logic entry_freed,

  output logic rsp_west_request,
  output logic rsp_east_request,
  output logic [1:0] rsp_beats,
  input  logic rsp_west_grant,
  input  logic rsp_east_grant,

  output logic rsp_valid,
  output logic rsp_east,
  output logic [23:0] rsp_header,
  output logic [255:0] rsp_data
);

  import llc_pkg::*;

  // entries
  logic [DEPTH-1:0] waiting;
  response_kind_t [DEPTH-1:0] entry_kind;
  logic [DEPTH-1:0][3:0] entry_status;
  logic [DEPTH-1:0] entry_east;
  logic [DEPTH-1:0][15:0] entry_source;
  logic [DEPTH-1:0][39:0] entry_address;
  logic [DEPTH-1:0] entry_poisoned;
  logic [DEPTH-1:0][LINE_WIDTH-1:0] entry_line;

  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] tail;
  logic [ENTRY_WIDTH-1:0] next_head;

  assign allocate_entry = tail;
  assign next_head = (head == ENTRY_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;

  function automatic logic [1:0] beats_of(input response_kind_t kind);
    case (kind)
      RESPONSE_LINE: return 2'd2;
      RESPONSE_VICTIM: return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  for (genvar entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
    logic line_clock;
    logic [LINE_WIDTH-1:0] line_store;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(line_write & (line_entry == ENTRY_WIDTH'(entry))),
      .test_enable(test_enable),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_store <= line_data;
    end

    assign entry_line[entry] = line_store;

    always_ff @(posedge clk) begin
      if (allocate & (tail == ENTRY_WIDTH'(entry))) begin
        entry_kind[entry] <= allocate_kind;
        entry_status[entry] <= allocate_status;
        entry_east[entry] <= allocate_east;
        entry_source[entry] <= allocate_source;
        entry_address[entry] <= allocate_address;
      end
      if (line_write & (line_entry == ENTRY_WIDTH'(entry))) begin
        entry_poisoned[entry] <= line_poisoned;
      end
    end
  end

  // the request register follows the grant pin on the same edge
  logic grant_pin;
  logic granted;
  logic [1:0] head_beats;
  logic [1:0] next_beats;
  logic head_request_west;
  logic head_request_east;
  logic next_request_west;
  logic next_request_east;

  assign grant_pin = rsp_west_grant | rsp_east_grant;
  assign granted = grant_pin & waiting[head];
  assign head_beats = beats_of(entry_kind[head]);
  assign next_beats = beats_of(entry_kind[next_head]);
  assign head_request_west = waiting[head] & ~entry_east[head];
  assign head_request_east = waiting[head] & entry_east[head];
  assign next_request_west = waiting[next_head] & ~entry_east[next_head] & (head_beats != 2'd3);
  assign next_request_east = waiting[next_head] & entry_east[next_head] & (head_beats != 2'd3);

  // beats being sent
  logic sending;
  logic [ENTRY_WIDTH-1:0] send_entry;
  logic [1:0] send_beat;
  logic send_last;

  assign send_last = sending & (send_beat == beats_of(entry_kind[send_entry]) - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      head <= '0;
      tail <= '0;
      sending <= 1'b0;
      send_entry <= '0;
      send_beat <= '0;
      entry_freed <= 1'b0;
    end else begin
      if (allocate) begin
        waiting[tail] <= 1'b1;
        tail <= (tail == ENTRY_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end

      if (granted) begin
        waiting[head] <= 1'b0;
        head <= next_head;
        sending <= head_beats != 2'd1;
        send_entry <= head;
        send_beat <= 2'd1;
      end else if (send_last) begin
        sending <= 1'b0;
      end else if (sending) begin
        send_beat <= send_beat + 1'b1;
      end

      entry_freed <= granted;
    end
  end

  // the grant pin only selects between two prepared values, to keep its path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_west_request <= 1'b0;
      rsp_east_request <= 1'b0;
      rsp_beats <= '0;
    end else if (grant_pin) begin
      rsp_west_request <= next_request_west;
      rsp_east_request <= next_request_east;
      rsp_beats <= next_beats;
    end else begin
      rsp_west_request <= head_request_west;
      rsp_east_request <= head_request_east;
      rsp_beats <= head_beats;
    end
  end

  // beat contents
  logic [3:0] head_status;
  logic [255:0] head_data;
  logic [3:0] send_status;
  logic send_high;
  logic [255:0] send_data;
  logic first_valid;
  logic first_east;
  logic [23:0] first_header;
  logic [255:0] first_data;
  logic later_valid;
  logic later_east;
  logic [23:0] later_header;
  logic [255:0] later_data;

  always_comb begin
    head_status = entry_status[head];
    head_data = '0;
    case (entry_kind[head])
      RESPONSE_LINE: begin
        head_data = entry_line[head][255:0];
        if (entry_poisoned[head]) begin
          head_status = STATUS_DATA_POISONED;
        end
      end
      RESPONSE_VICTIM: begin
        head_data = {216'b0, entry_address[head]};
        head_status = STATUS_VICTIM_ADDRESS;
      end
      default: begin
        head_data = '0;
      end
    endcase
  end

  assign send_high = (entry_kind[send_entry] == RESPONSE_LINE) | (send_beat == 2'd2);
  assign send_status = entry_poisoned[send_entry]
                     ? ((entry_kind[send_entry] == RESPONSE_LINE) ? STATUS_DATA_POISONED : STATUS_VICTIM_POISONED)
                     : entry_status[send_entry];
  assign send_data = send_high ? entry_line[send_entry][511:256] : entry_line[send_entry][255:0];

  // next beat without a grant, and first beat of the head response
  assign later_valid = sending;
  assign later_east = sending & entry_east[send_entry];
  assign later_header = sending ? {3'b000, send_high, send_status, entry_source[send_entry]} : '0;
  assign later_data = sending ? send_data : '0;

  assign first_valid = waiting[head] | later_valid;
  assign first_east = waiting[head] ? entry_east[head] : later_east;
  assign first_header = waiting[head] ? {3'b000, 1'b0, head_status, entry_source[head]} : later_header;
  assign first_data = waiting[head] ? head_data : later_data;

  // output register, zero when no beat is sent. It has no reset of its own,
  // because the grant pins are low and nothing is sent while the slice is in reset.
  always_ff @(posedge clk) begin
    if (grant_pin) begin
      rsp_valid <= first_valid;
      rsp_east <= first_east;
      rsp_header <= first_header;
      rsp_data <= first_data;
    end else begin
      rsp_valid <= later_valid;
      rsp_east <= later_east;
      rsp_header <= later_header;
      rsp_data <= later_data;
    end
  end

endmodule
