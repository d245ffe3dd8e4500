module data_pipeline #(
  parameter int ENTRY_WIDTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic line_load,
  input  logic [511:0] line_in,

  input  logic access_valid,
  input  logic access_write,
  input  logic access_second_write,
  input  logic [2:0] access_way,
  input  logic [5:0] access_set,
  input  logic [ENTRY_WIDTH-1:0] access_entry,

  input  logic inject_armed,
  input  logic [2:0] inject_index,
  input  logic [63:0] inject_mask,
  output logic inject_used,

  output logic line_valid,
  output logic [ENTRY_WIDTH-1:0] line_entry,
  output logic [511:0] line_data,
  output logic line_poisoned,

  output logic data_corrected,
  output logic data_uncorrectable
);

  import llc_pkg::*;

  // request line held for the write slots
  logic [LINE_WIDTH-1:0] write_line;
  logic write_line_clock;

  clock_gate u_write_line_gate (
    .clk(clk),
    .enable(line_load),
    .test_enable(test_enable),
    .gated_clk(write_line_clock)
  );

  always_ff @(posedge write_line_clock) begin
    write_line <= line_in;
  end

  // second access of a fill that first reads its dirty victim
  logic stage3_read;
  logic stage3_second_write;
  logic [2:0] stage3_way;
  logic [5:0] stage3_set;
  logic [ENTRY_WIDTH-1:0] stage3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_read <= 1'b0;
      stage3_second_write <= 1'b0;
    end else begin
      stage3_read <= access_valid & ~access_write;
      stage3_second_write <= access_second_write;
    end
  end

  always_ff @(posedge clk) begin
    stage3_way <= access_way;
    stage3_set <= access_set;
    stage3_entry <= access_entry;
  end

  // macro control
  logic first_access;
  logic second_access;
  logic ram_we;
  logic ram_group;
  logic [7:0] ram_addr;
  logic [1:0] group_ce;

  assign first_access = access_valid;
  assign second_access = stage3_second_write;
  assign ram_we = (first_access & access_write) | second_access;
  assign ram_group = second_access ? stage3_way[0] : access_way[0];
  assign ram_addr = second_access ? {stage3_set, stage3_way[2:1]} : {access_set, access_way[2:1]};
  assign group_ce[0] = (first_access | second_access) & ~ram_group;
  assign group_ce[1] = (first_access | second_access) & ram_group;

  // write data with its check bits, injected flips on the data bits only
  logic [LINE_WIDTH-1:0] ram_wdata;
  logic [LINE_WORDS*DATA_CHECK_WIDTH-1:0] ram_wcheck;

  for (genvar word = 0; word < LINE_WORDS; word = word + 1) begin : g_encode
    logic [DATA_WORD_WIDTH-1:0] flip;

    secded_encoder #(
      .DATA_WIDTH(DATA_WORD_WIDTH),
      .CHECK_WIDTH(DATA_CHECK_WIDTH)
    ) u_encoder (
      .data(write_line[DATA_WORD_WIDTH*word +: DATA_WORD_WIDTH]),
      .check(ram_wcheck[DATA_CHECK_WIDTH*word +: DATA_CHECK_WIDTH])
    );

    assign flip = (inject_armed & (inject_index == 3'(word))) ? inject_mask : '0;
    assign ram_wdata[DATA_WORD_WIDTH*word +: DATA_WORD_WIDTH] = write_line[DATA_WORD_WIDTH*word +: DATA_WORD_WIDTH] ^ flip;
  end

  assign inject_used = inject_armed & ram_we;

  // data and check macros
  logic [1:0][LINE_WIDTH-1:0] group_rdata;
  logic [1:0][LINE_WORDS*DATA_CHECK_WIDTH-1:0] group_rcheck;

  for (genvar group = 0; group < 2; group = group + 1) begin : g_group
    for (genvar part = 0; part < 4; part = part + 1) begin : g_data
      sram_256x128 u_ram (
        .clk(clk),
        .ce(group_ce[group]),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(ram_wdata[128*part +: 128]),
        .rdata(group_rdata[group][128*part +: 128])
      );
    end

    sram_256x64 u_check_ram (
      .clk(clk),
      .ce(group_ce[group]),
      .we(ram_we),
      .addr(ram_addr),
      .wdata(ram_wcheck),
      .rdata(group_rcheck[group])
    );
  end

  // raw line register
  logic stage4_valid;
  logic [ENTRY_WIDTH-1:0] stage4_entry;
  logic [LINE_WIDTH-1:0] raw_data;
  logic [LINE_WORDS*DATA_CHECK_WIDTH-1:0] raw_check;
  logic raw_clock;

  clock_gate u_raw_gate (
    .clk(clk),
    .enable(stage3_read),
    .test_enable(test_enable),
    .gated_clk(raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_data <= group_rdata[stage3_way[0]];
    raw_check <= group_rcheck[stage3_way[0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_read;
    end
  end

  always_ff @(posedge clk) begin
    stage4_entry <= stage3_entry;
  end

  // correction
  logic [LINE_WORDS-1:0] word_corrected;
  logic [LINE_WORDS-1:0] word_uncorrectable;

  for (genvar word = 0; word < LINE_WORDS; word = word + 1) begin : g_decode
    secded_decoder #(
      .DATA_WIDTH(DATA_WORD_WIDTH),
      .CHECK_WIDTH(DATA_CHECK_WIDTH)
    ) u_decoder (
      .data(raw_data[DATA_WORD_WIDTH*word +: DATA_WORD_WIDTH]),
      .check(raw_check[DATA_CHECK_WIDTH*word +: DATA_CHECK_WIDTH]),
      .corrected_data(line_data[DATA_WORD_WIDTH*word +: DATA_WORD_WIDTH]),
      .corrected(word_corrected[word]),
      .uncorrectable(word_uncorrectable[word])
    );
  end

  assign line_valid = stage4_valid;
  assign line_entry = stage4_entry;
  assign line_poisoned = |word_uncorrectable;

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_corrected <= 1'b0;
      data_uncorrectable <= 1'b0;
    end else begin
      data_corrected <= stage4_valid & (|word_corrected);
      data_uncorrectable <= stage4_valid & (|word_uncorrectable);
    end
  end

endmodule
