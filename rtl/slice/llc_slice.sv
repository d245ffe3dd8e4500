module llc_slice #(
  parameter int WAYS = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic west_req_valid,
  input  logic [79:0] west_req_header,
  input  logic [255:0] west_req_data,
  output logic west_req_credit,

  input  logic east_req_valid,
  input  logic [79:0] east_req_header,
  input  logic [255:0] east_req_data,
  output logic east_req_credit,

  output logic rsp_west_request,
  output logic rsp_east_request,
  output logic [1:0] rsp_beats,
  input  logic rsp_west_grant,
  input  logic rsp_east_grant,

  output logic rsp_valid,
  output logic rsp_east,
  output logic [23:0] rsp_header,
  output logic [255:0] rsp_data,

  input  logic cfg_insert_distant,
  input  logic cfg_inject_valid,
  input  logic cfg_inject_data,
  input  logic [2:0] cfg_inject_index,
  input  logic [63:0] cfg_inject_mask,
  output logic cfg_init_done,
  output logic cfg_error_tag_corrected,
  output logic cfg_error_tag_uncorrectable,
  output logic cfg_error_data_corrected,
  output logic cfg_error_data_uncorrectable
);

  import llc_pkg::*;

  localparam int RESPONSE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 2;

  logic test_enable;

  assign test_enable = test_mode | scan_en;
  assign scan_out = 2'b00;

  // the reset pin is registered once here, so that its wide fan-out starts
  // from a register inside the slice and not from the pin budget
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration inputs
  logic insert_distant;
  logic inject_tag_armed;
  logic inject_data_armed;
  logic [2:0] inject_index;
  logic [63:0] inject_mask;
  logic inject_tag_used;
  logic inject_data_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_distant <= 1'b0;
      inject_tag_armed <= 1'b0;
      inject_data_armed <= 1'b0;
    end else begin
      insert_distant <= cfg_insert_distant;
      if (cfg_inject_valid) begin
        inject_tag_armed <= ~cfg_inject_data;
        inject_data_armed <= cfg_inject_data;
      end else begin
        if (inject_tag_used) begin
          inject_tag_armed <= 1'b0;
        end
        if (inject_data_used) begin
          inject_data_armed <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_inject_valid) begin
      inject_index <= cfg_inject_index;
      inject_mask <= cfg_inject_mask;
    end
  end

  // initialization
  logic init_tag_write;
  logic [5:0] init_tag_row;
  logic init_counter_write;
  logic [7:0] init_counter_row;
  logic init_done;

  init_sequencer u_init_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .tag_write(init_tag_write),
    .tag_row(init_tag_row),
    .counter_write(init_counter_write),
    .counter_row(init_counter_row),
    .init_done(init_done)
  );

  assign cfg_init_done = init_done;

  // request queues
  logic west_head_valid;
  logic west_head_entry;
  logic [39:0] west_head_address;
  logic [3:0] west_head_opcode;
  logic [13:0] west_head_signature;
  logic [15:0] west_head_source;
  logic west_dequeue;
  logic [511:0] west_line;
  logic east_head_valid;
  logic east_head_entry;
  logic [39:0] east_head_address;
  logic [3:0] east_head_opcode;
  logic [13:0] east_head_signature;
  logic [15:0] east_head_source;
  logic east_dequeue;
  logic [511:0] east_line;
  logic line_load;
  logic line_east;
  logic line_entry;

  request_queue u_west_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .req_valid(west_req_valid),
    .req_header(west_req_header),
    .req_data(west_req_data),
    .req_credit(west_req_credit),
    .head_valid(west_head_valid),
    .head_entry(west_head_entry),
    .head_address(west_head_address),
    .head_opcode(west_head_opcode),
    .head_signature(west_head_signature),
    .head_source(west_head_source),
    .dequeue(west_dequeue),
    .line_entry(line_entry),
    .line(west_line)
  );

  request_queue u_east_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .req_valid(east_req_valid),
    .req_header(east_req_header),
    .req_data(east_req_data),
    .req_credit(east_req_credit),
    .head_valid(east_head_valid),
    .head_entry(east_head_entry),
    .head_address(east_head_address),
    .head_opcode(east_head_opcode),
    .head_signature(east_head_signature),
    .head_source(east_head_source),
    .dequeue(east_dequeue),
    .line_entry(line_entry),
    .line(east_line)
  );

  // issue
  logic train_hold;
  logic response_freed;
  logic issue_slot;
  logic issue;
  logic [5:0] issue_set;
  logic fill_valid;
  logic [13:0] fill_signature;
  logic lookup_valid;
  logic lookup_east;
  logic lookup_entry;
  logic [39:0] lookup_address;
  logic [3:0] lookup_opcode;
  logic [13:0] lookup_signature;
  logic [15:0] lookup_source;

  lookup_issue #(
    .RESPONSE_DEPTH(RESPONSE_DEPTH)
  ) u_lookup_issue (
    .clk(clk),
    .rst_n(reset_n),
    .init_done(init_done),
    .train_hold(train_hold),
    .response_freed(response_freed),
    .west_valid(west_head_valid),
    .west_entry(west_head_entry),
    .west_address(west_head_address),
    .west_opcode(west_head_opcode),
    .west_signature(west_head_signature),
    .west_source(west_head_source),
    .west_dequeue(west_dequeue),
    .east_valid(east_head_valid),
    .east_entry(east_head_entry),
    .east_address(east_head_address),
    .east_opcode(east_head_opcode),
    .east_signature(east_head_signature),
    .east_source(east_head_source),
    .east_dequeue(east_dequeue),
    .issue_slot(issue_slot),
    .issue(issue),
    .issue_set(issue_set),
    .fill_valid(fill_valid),
    .fill_signature(fill_signature),
    .lookup_valid(lookup_valid),
    .lookup_east(lookup_east),
    .lookup_entry(lookup_entry),
    .lookup_address(lookup_address),
    .lookup_opcode(lookup_opcode),
    .lookup_signature(lookup_signature),
    .lookup_source(lookup_source)
  );

  // reuse predictor
  logic [1:0] fill_counter;
  logic train_valid;
  logic train_increment;
  logic [13:0] train_signature;

  reuse_predictor u_reuse_predictor (
    .clk(clk),
    .rst_n(reset_n),
    .issue_slot(issue_slot),
    .fill_valid(fill_valid),
    .fill_signature(fill_signature),
    .fill_counter(fill_counter),
    .train_valid(train_valid),
    .train_increment(train_increment),
    .train_signature(train_signature),
    .train_hold(train_hold),
    .init_valid(init_counter_write),
    .init_row(init_counter_row)
  );

  // tag pipeline
  logic access_valid;
  logic access_write;
  logic access_second_write;
  logic [2:0] access_way;
  logic [5:0] access_set;
  logic response_valid;
  response_kind_t response_kind;
  logic [3:0] response_status;
  logic response_east;
  logic [15:0] response_source;
  logic [39:0] response_address;

  tag_pipeline #(
    .WAYS(WAYS)
  ) u_tag_pipeline (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .issue(issue),
    .issue_set(issue_set),
    .lookup_valid(lookup_valid),
    .lookup_east(lookup_east),
    .lookup_entry(lookup_entry),
    .lookup_address(lookup_address),
    .lookup_opcode(lookup_opcode),
    .lookup_signature(lookup_signature),
    .lookup_source(lookup_source),
    .init_write(init_tag_write),
    .init_row(init_tag_row),
    .insert_distant(insert_distant),
    .inject_armed(inject_tag_armed),
    .inject_index(inject_index),
    .inject_mask(inject_mask),
    .inject_used(inject_tag_used),
    .fill_counter(fill_counter),
    .train_valid(train_valid),
    .train_increment(train_increment),
    .train_signature(train_signature),
    .line_load(line_load),
    .line_east(line_east),
    .line_entry(line_entry),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_second_write(access_second_write),
    .access_way(access_way),
    .access_set(access_set),
    .response_valid(response_valid),
    .response_kind(response_kind),
    .response_status(response_status),
    .response_east(response_east),
    .response_source(response_source),
    .response_address(response_address),
    .tag_corrected(cfg_error_tag_corrected),
    .tag_uncorrectable(cfg_error_tag_uncorrectable)
  );

  // data pipeline
  logic [ENTRY_WIDTH-1:0] allocate_entry;
  logic line_valid;
  logic [ENTRY_WIDTH-1:0] line_response_entry;
  logic [511:0] line_data;
  logic line_poisoned;

  data_pipeline #(
    .ENTRY_WIDTH(ENTRY_WIDTH)
  ) u_data_pipeline (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .line_load(line_load),
    .line_in(line_east ? east_line : west_line),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_second_write(access_second_write),
    .access_way(access_way),
    .access_set(access_set),
    .access_entry(allocate_entry),
    .inject_armed(inject_data_armed),
    .inject_index(inject_index),
    .inject_mask(inject_mask),
    .inject_used(inject_data_used),
    .line_valid(line_valid),
    .line_entry(line_response_entry),
    .line_data(line_data),
    .line_poisoned(line_poisoned),
    .data_corrected(cfg_error_data_corrected),
    .data_uncorrectable(cfg_error_data_uncorrectable)
  );

  // responses
  response_queue #(
    .DEPTH(RESPONSE_DEPTH),
    .ENTRY_WIDTH(ENTRY_WIDTH)
  ) u_response_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .allocate(response_valid),
    .allocate_kind(response_kind),
    .allocate_status(response_status),
    .allocate_east(response_east),
    .allocate_source(response_source),
    .allocate_address(response_address),
    .allocate_entry(allocate_entry),
    .line_write(line_valid),
    .line_entry(line_response_entry),
    .line_data(line_data),
    .line_poisoned(line_poisoned),
    .entry_freed(response_freed),
    .rsp_west_request(rsp_west_request),
    .rsp_east_request(rsp_east_request),
    .rsp_beats(rsp_beats),
    .rsp_west_grant(rsp_west_grant),
    .rsp_east_grant(rsp_east_grant),
    .rsp_valid(rsp_valid),
    .rsp_east(rsp_east),
    .rsp_header(rsp_header),
    .rsp_data(rsp_data)
  );

endmodule
