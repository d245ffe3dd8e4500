module tag_pipeline #(
  parameter int WAYS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic issue,
  input  logic [5:0] issue_set,
  input  logic lookup_valid,
  input  logic lookup_east,
  input  logic lookup_entry,
  input  logic [39:0] lookup_address,
  input  logic [3:0] lookup_opcode,
  input  logic [13:0] lookup_signature,
  input  logic [15:0] lookup_source,

  input  logic init_write,
  input  logic [5:0] init_row,

  input  logic insert_distant,
  input  logic inject_armed,
  input  logic [2:0] inject_index,
  input  logic [63:0] inject_mask,
  output logic inject_used,

  input  logic [1:0] fill_counter,
  output logic train_valid,
  output logic train_increment,
  output logic [13:0] train_signature,

  output logic line_load,
  output logic line_east,
  output logic line_entry,

  output logic access_valid,
  output logic access_write,
  output logic access_second_write,
  output logic [2:0] access_way,
  output logic [5:0] access_set,

  output logic response_valid,
  output llc_pkg::response_kind_t response_kind,
  output logic [3:0] response_status,
  output logic response_east,
  output logic [15:0] response_source,
  output logic [39:0] response_address,

  output logic tag_corrected,
  output logic tag_uncorrectable
);

  import llc_pkg::*;

  // stage 1 registers
  logic stage1_valid;
  logic stage1_east;
  logic stage1_entry;
  logic [39:0] stage1_address;
  logic [3:0] stage1_opcode;
  logic [13:0] stage1_signature;
  logic [15:0] stage1_source;
  logic [MAX_WAYS-1:0][TAG_WORD_WIDTH-1:0] raw_row;

  // stage 2 registers
  logic stage2_valid;
  logic stage2_east;
  logic [39:0] stage2_address;
  logic [3:0] stage2_opcode;
  logic [13:0] stage2_signature;
  logic [15:0] stage2_source;
  tag_entry_t [MAX_WAYS-1:0] stage2_row;
  logic stage2_hit;
  logic [MAX_WAYS-1:0] stage2_hit_select;
  logic [2:0] stage2_hit_way;
  logic stage2_hit_dirty;
  logic stage2_hit_reuse;
  logic [13:0] stage2_hit_signature;
  logic [MAX_WAYS-1:0] stage2_victim_select;
  logic [2:0] stage2_victim_way;
  logic stage2_invalid_found;
  logic stage2_victim_dirty;
  logic stage2_victim_reuse;
  logic [13:0] stage2_victim_signature;
  logic [TAG_WIDTH-1:0] stage2_victim_tag;
  logic [1:0] stage2_age;
  logic [MAX_WAYS-1:0] stage2_uncorrectable;
  logic stage2_any_uncorrectable;
  logic stage2_any_corrected;

  // tag macros
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [MAX_WAYS-1:0][TAG_WORD_WIDTH-1:0] write_row;
  logic [MAX_WAYS-1:0][TAG_WORD_WIDTH-1:0] read_row;
  logic write_back;

  assign write_back = stage2_valid;
  assign ram_we = write_back | init_write;
  assign ram_ce = issue | ram_we;
  assign ram_addr = write_back ? stage2_address[SET_WIDTH-1:0] : (init_write ? init_row : issue_set);

  for (genvar bank = 0; bank < 2; bank = bank + 1) begin : g_ram
    sram_64x256 u_ram (
      .clk(clk),
      .ce(ram_ce),
      .we(ram_we),
      .addr(ram_addr),
      .wdata(write_row[4*bank +: 4]),
      .rdata(read_row[4*bank +: 4])
    );
  end

  // raw row, taking the row written at the same edge when the set matches
  logic forward;
  logic raw_clock;

  assign forward = stage2_valid & (stage2_address[SET_WIDTH-1:0] == lookup_address[SET_WIDTH-1:0]);

  clock_gate u_raw_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(test_enable),
    .gated_clk(raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_row <= forward ? write_row : read_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_east <= lookup_east;
    stage1_entry <= lookup_entry;
    stage1_address <= lookup_address;
    stage1_opcode <= lookup_opcode;
    stage1_signature <= lookup_signature;
    stage1_source <= lookup_source;
  end

  // request line copy for fills and writes
  assign line_load = stage1_valid & ((stage1_opcode == OPCODE_FILL) | (stage1_opcode == OPCODE_WRITE));
  assign line_east = stage1_east;
  assign line_entry = stage1_entry;

  // correction
  tag_entry_t [MAX_WAYS-1:0] corrected_row;
  logic [MAX_WAYS-1:0] word_corrected;
  logic [MAX_WAYS-1:0] word_uncorrectable;

  for (genvar way = 0; way < MAX_WAYS; way = way + 1) begin : g_decode
    if (way < WAYS) begin : g_used
      logic [TAG_FIELD_WIDTH-1:0] fields;

      secded_decoder #(
        .DATA_WIDTH(TAG_FIELD_WIDTH),
        .CHECK_WIDTH(TAG_CHECK_WIDTH)
      ) u_decoder (
        .data(raw_row[way][TAG_FIELD_WIDTH-1:0]),
        .check(raw_row[way][TAG_FIELD_WIDTH +: TAG_CHECK_WIDTH]),
        .corrected_data(fields),
        .corrected(word_corrected[way]),
        .uncorrectable(word_uncorrectable[way])
      );

      assign corrected_row[way] = fields;
    end else begin : g_unused
      assign corrected_row[way] = '0;
      assign word_corrected[way] = 1'b0;
      assign word_uncorrectable[way] = 1'b0;
    end
  end

  // compare
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [MAX_WAYS-1:0] way_hit;
  logic [MAX_WAYS-1:0] hit_select;
  logic hit;
  logic [2:0] hit_way;

  assign stage1_tag = stage1_address[LINE_ADDRESS_WIDTH-1:SET_WIDTH];

  for (genvar way = 0; way < MAX_WAYS; way = way + 1) begin : g_compare
    assign way_hit[way] = corrected_row[way].valid & (corrected_row[way].tag == stage1_tag);
  end

  always_comb begin
    hit_select = '0;
    hit_way = '0;
    for (int way = MAX_WAYS - 1; way >= 0; way = way - 1) begin
      if (way_hit[way]) begin
        hit_select = '0;
        hit_select[way] = 1'b1;
        hit_way = 3'(way);
      end
    end
  end

  assign hit = |way_hit;

  // victim choice
  logic [WAYS-1:0] victim_valid;
  logic [WAYS-1:0][1:0] victim_rrpv;
  logic [WAYS-1:0] used_victim_select;
  logic [MAX_WAYS-1:0] victim_select;
  logic [2:0] victim_way;
  logic invalid_found;
  logic [1:0] age;

  for (genvar way = 0; way < WAYS; way = way + 1) begin : g_victim_input
    assign victim_valid[way] = corrected_row[way].valid;
    assign victim_rrpv[way] = corrected_row[way].rrpv;
  end

  rrip_victim #(
    .WAYS(WAYS)
  ) u_victim (
    .valid(victim_valid),
    .rrpv(victim_rrpv),
    .victim_select(used_victim_select),
    .victim_way(victim_way),
    .invalid_found(invalid_found),
    .age(age)
  );

  assign victim_select = MAX_WAYS'(used_victim_select);

  // fields of the hit and victim ways
  tag_entry_t hit_entry;
  tag_entry_t victim_entry;

  always_comb begin
    hit_entry = '0;
    victim_entry = '0;
    for (int way = 0; way < MAX_WAYS; way = way + 1) begin
      hit_entry = hit_entry | (corrected_row[way] & {TAG_FIELD_WIDTH{hit_select[way]}});
      victim_entry = victim_entry | (corrected_row[way] & {TAG_FIELD_WIDTH{victim_select[way]}});
    end
  end

  // stage 2 capture
  logic row_clock;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    stage2_row <= corrected_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_east <= stage1_east;
    stage2_address <= stage1_address;
    stage2_opcode <= stage1_opcode;
    stage2_signature <= stage1_signature;
    stage2_source <= stage1_source;
    stage2_hit <= hit;
    stage2_hit_select <= hit_select;
    stage2_hit_way <= hit_way;
    stage2_hit_dirty <= hit_entry.dirty;
    stage2_hit_reuse <= hit_entry.reuse;
    stage2_hit_signature <= hit_entry.signature;
    stage2_victim_select <= victim_select;
    stage2_victim_way <= victim_way;
    stage2_invalid_found <= invalid_found;
    stage2_victim_dirty <= ~invalid_found & victim_entry.dirty;
    stage2_victim_reuse <= victim_entry.reuse;
    stage2_victim_signature <= victim_entry.signature;
    stage2_victim_tag <= victim_entry.tag;
    stage2_age <= age;
    stage2_uncorrectable <= word_uncorrectable;
    stage2_any_uncorrectable <= |word_uncorrectable;
    stage2_any_corrected <= |word_corrected;
  end

  // decision, with the fill counter read for this lookup
  logic is_read;
  logic is_write;
  logic is_fill;
  logic is_invalidate;
  logic tag_error;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic access_hit;
  logic allocate;
  logic victim_dirty;
  logic invalidate_dirty;
  logic [1:0] insert_rrpv;

  assign is_read = stage2_opcode == OPCODE_READ;
  assign is_write = stage2_opcode == OPCODE_WRITE;
  assign is_fill = stage2_opcode == OPCODE_FILL;
  assign is_invalidate = stage2_opcode == OPCODE_INVALIDATE;
  assign tag_error = stage2_any_uncorrectable;
  assign stage2_tag = stage2_address[LINE_ADDRESS_WIDTH-1:SET_WIDTH];

  assign access_hit = stage2_valid & stage2_hit & ~tag_error & (is_read | is_write);
  assign allocate = stage2_valid & is_fill & ~stage2_hit & ~tag_error & ((fill_counter != 2'd0) | insert_distant);
  assign victim_dirty = allocate & stage2_victim_dirty;
  assign invalidate_dirty = stage2_valid & is_invalidate & stage2_hit & ~tag_error & stage2_hit_dirty;
  assign insert_rrpv = (fill_counter == 2'd0) ? RRPV_DISTANT : RRPV_INSERT;

  // training
  logic train_first_hit;
  logic train_unreused_victim;

  assign train_first_hit = access_hit & ~stage2_hit_reuse;
  assign train_unreused_victim = allocate & ~stage2_invalid_found & ~stage2_victim_reuse;
  assign train_valid = train_first_hit | train_unreused_victim;
  assign train_increment = train_first_hit;
  assign train_signature = train_first_hit ? stage2_hit_signature : stage2_victim_signature;

  // row written back
  tag_entry_t [MAX_WAYS-1:0] update_row;

  always_comb begin
    for (int way = 0; way < MAX_WAYS; way = way + 1) begin
      update_row[way] = stage2_row[way];
      if (tag_error) begin
        if (stage2_uncorrectable[way]) begin
          update_row[way] = '0;
        end
      end else if (stage2_hit_select[way]) begin
        if (is_read | is_write) begin
          update_row[way].rrpv = RRPV_HIT;
          update_row[way].reuse = 1'b1;
          update_row[way].dirty = stage2_row[way].dirty | is_write;
        end
        if (is_invalidate) begin
          update_row[way] = '0;
        end
      end else if (allocate) begin
        if (stage2_victim_select[way]) begin
          update_row[way].valid = 1'b1;
          update_row[way].dirty = 1'b0;
          update_row[way].tag = stage2_tag;
          update_row[way].signature = stage2_signature;
          update_row[way].reuse = 1'b0;
          update_row[way].rrpv = insert_rrpv;
        end else if (!stage2_invalid_found) begin
          update_row[way].rrpv = stage2_row[way].rrpv + stage2_age;
        end
      end
      if (init_write | (way >= WAYS)) begin
        update_row[way] = '0;
      end
    end
  end

  // encode, then flip the injected bits
  for (genvar way = 0; way < MAX_WAYS; way = way + 1) begin : g_encode
    logic [TAG_CHECK_WIDTH-1:0] check;
    logic [TAG_WORD_WIDTH-1:0] flip;

    secded_encoder #(
      .DATA_WIDTH(TAG_FIELD_WIDTH),
      .CHECK_WIDTH(TAG_CHECK_WIDTH)
    ) u_encoder (
      .data(update_row[way]),
      .check(check)
    );

    assign flip = (inject_armed & (inject_index == 3'(way))) ? inject_mask : '0;
    assign write_row[way] = {4'b0000, check, update_row[way]} ^ flip;
  end

  assign inject_used = inject_armed & ram_we;

  // data access
  assign access_valid = access_hit | allocate | invalidate_dirty;
  assign access_write = (access_hit & is_write) | (allocate & ~victim_dirty);
  assign access_second_write = victim_dirty;
  assign access_way = allocate ? stage2_victim_way : stage2_hit_way;
  assign access_set = stage2_address[SET_WIDTH-1:0];

  // response
  always_comb begin
    response_kind = RESPONSE_SINGLE;
    response_status = STATUS_ACK;
    response_address = stage2_address;
    if (tag_error | ~(is_read | is_write | is_fill | is_invalidate)) begin
      response_status = STATUS_ERROR;
    end else if (is_read & stage2_hit) begin
      response_kind = RESPONSE_LINE;
      response_status = STATUS_DATA;
    end else if ((is_read | is_write) & ~stage2_hit) begin
      response_status = STATUS_MISS;
    end else if (victim_dirty) begin
      response_kind = RESPONSE_VICTIM;
      response_status = STATUS_VICTIM;
      response_address = {stage2_victim_tag, stage2_address[SET_WIDTH-1:0]};
    end else if (invalidate_dirty) begin
      response_kind = RESPONSE_VICTIM;
      response_status = STATUS_VICTIM;
    end
  end

  assign response_valid = stage2_valid;
  assign response_east = stage2_east;
  assign response_source = stage2_source;

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_corrected <= 1'b0;
      tag_uncorrectable <= 1'b0;
    end else begin
      tag_corrected <= stage2_valid & stage2_any_corrected;
      tag_uncorrectable <= stage2_valid & stage2_any_uncorrectable;
    end
  end

endmodule
