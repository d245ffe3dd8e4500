module reuse_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_slot,
  input  logic        fill_valid,
  input  logic [13:0] fill_signature,
  output logic [1:0]  fill_counter,
  input  logic        train_valid,
  input  logic        train_increment,
  input  logic [13:0] train_signature,
  output logic        train_hold,
  input  logic        init_valid,
  input  logic [7:0]  init_row
);

  localparam int QueueDepth = 4;
  localparam int BufferEntries = 4;
  localparam logic [31:0] InitWord = 32'h5555_5555;

  // training work happens only in cycles that end in an odd edge
  logic odd_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_slot <= 1'b0;
    end else begin
      odd_slot <= issue_slot;
    end
  end

  // update queue, entry 0 oldest
  logic [13:0] queue_signature [QueueDepth];
  logic        queue_increment [QueueDepth];
  logic [2:0]  queue_count;

  logic        head_valid;
  logic [13:0] head_signature;

  assign head_valid = queue_count != 3'd0;
  assign head_signature = queue_signature[0];

  // update stage: dequeued at odd edge r, applied at r+2
  logic        update_valid;
  logic [13:0] update_signature;
  logic        update_increment;

  // word buffer
  // a changed word is written to its bank at the edge it enters the buffer, so an entry can be
  // replaced at any time without a write-back
  logic        buffer_valid [BufferEntries];
  logic [9:0]  buffer_address [BufferEntries];
  logic [31:0] buffer_word [BufferEntries];
  logic [1:0]  replace_pointer;

  // raw read word, registered the edge after any bank read
  logic [31:0] read_word;
  logic [1:0]  read_bank;
  logic [31:0] bank_rdata [4];

  // buffer lookups
  logic [BufferEntries-1:0] head_match;
  logic [BufferEntries-1:0] update_match;
  logic [BufferEntries-1:0] fill_match;
  logic [13:0]              fill_signature_held;

  always_comb begin
    for (int entry = 0; entry < BufferEntries; entry++) begin
      head_match[entry] = head_valid && buffer_valid[entry] && buffer_address[entry] == head_signature[9:0];
      update_match[entry] = buffer_valid[entry] && buffer_address[entry] == update_signature[9:0];
      fill_match[entry] = buffer_valid[entry] && buffer_address[entry] == fill_signature_held[9:0];
    end
  end

  // apply the update stage
  logic        apply;
  logic        update_hit;
  logic [31:0] update_source;
  logic [1:0]  update_old;
  logic [1:0]  update_new;
  logic [31:0] update_word;
  logic        write_valid;

  assign apply = odd_slot && update_valid;
  assign update_hit = |update_match;

  always_comb begin
    update_source = update_hit ? 32'd0 : read_word;
    for (int entry = 0; entry < BufferEntries; entry++) begin
      if (update_match[entry]) begin
        update_source = update_source | buffer_word[entry];
      end
    end
  end

  assign update_old = update_source[2 * update_signature[13:10] +: 2];

  counter_step u_update_step (
    .value     (update_old),
    .enable    (1'b1),
    .increment (update_increment),
    .result    (update_new)
  );

  // the counter is replaced by a loop over constant positions, because one front end dropped the
  // upper bit of a variable part-select write
  always_comb begin
    update_word = update_source;
    for (int counter = 0; counter < 16; counter++) begin
      if (update_signature[13:10] == 4'(counter)) begin
        update_word[2 * counter +: 2] = update_new;
      end
    end
  end

  assign write_valid = apply && update_new != update_old;

  // dequeue and training read
  logic head_hit;
  logic read_blocked;
  logic dequeue;
  logic train_read;

  assign head_hit = |head_match || (update_valid && update_signature[9:0] == head_signature[9:0]);
  assign read_blocked = write_valid && update_signature[1:0] == head_signature[1:0];
  assign dequeue = odd_slot && head_valid && (head_hit || !read_blocked);
  assign train_read = dequeue && !head_hit;

  // queue
  logic       enqueue;
  logic [2:0] queue_count_next;

  assign enqueue = train_valid;
  assign queue_count_next = queue_count + {2'd0, enqueue} - {2'd0, dequeue};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QueueDepth; entry++) begin
      if (enqueue && queue_count_next == 3'(entry + 1)) begin
        queue_signature[entry] <= train_signature;
        queue_increment[entry] <= train_increment;
      end else if (dequeue && entry < QueueDepth - 1) begin
        queue_signature[entry] <= queue_signature[entry + 1];
        queue_increment[entry] <= queue_increment[entry + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // update stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (odd_slot) begin
      update_valid <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      update_signature <= head_signature;
      update_increment <= queue_increment[0];
    end
  end

  // allocation skips the entry the queue head is about to use
  logic [1:0]               victim;
  logic [BufferEntries-1:0] buffer_target;

  assign victim = head_match[replace_pointer] ? replace_pointer + 2'd1 : replace_pointer;

  always_comb begin
    for (int entry = 0; entry < BufferEntries; entry++) begin
      buffer_target[entry] = update_hit ? update_match[entry] : victim == 2'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= 2'd0;
      for (int entry = 0; entry < BufferEntries; entry++) begin
        buffer_valid[entry] <= 1'b0;
      end
    end else if (apply) begin
      if (!update_hit) begin
        replace_pointer <= victim + 2'd1;
      end
      for (int entry = 0; entry < BufferEntries; entry++) begin
        if (buffer_target[entry]) begin
          buffer_valid[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BufferEntries; entry++) begin
      if (apply && buffer_target[entry]) begin
        buffer_address[entry] <= update_signature[9:0];
        buffer_word[entry] <= update_word;
      end
    end
  end

  // counter banks
  logic fill_read;

  assign fill_read = !odd_slot && fill_valid;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_train_read;
    logic       bank_fill_read;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic [31:0] wdata;

    assign bank_write = write_valid && update_signature[1:0] == 2'(bank);
    assign bank_train_read = train_read && head_signature[1:0] == 2'(bank);
    assign bank_fill_read = fill_read && fill_signature[1:0] == 2'(bank);

    assign ce = init_valid || bank_write || bank_train_read || bank_fill_read;
    assign we = init_valid || bank_write;

    always_comb begin
      addr = fill_signature[9:2];
      if (init_valid) begin
        addr = init_row;
      end else if (bank_write) begin
        addr = update_signature[9:2];
      end else if (odd_slot) begin
        addr = head_signature[9:2];
      end
    end

    assign wdata = init_valid ? InitWord : update_word;

    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_bank <= odd_slot ? head_signature[1:0] : fill_signature[1:0];
    read_word <= bank_rdata[read_bank];
  end

  // fill: read at t, word registered at t+1, counter registered at t+2
  logic fill_read_done;
  logic fill_word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_done <= 1'b0;
      fill_word_ready <= 1'b0;
    end else begin
      fill_read_done <= fill_read;
      fill_word_ready <= fill_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read) begin
      fill_signature_held <= fill_signature;
    end
  end

  // fill value: newest copy, then every unapplied older training in order
  logic [31:0] fill_source;
  logic [1:0]  fill_chain [QueueDepth + 2];
  logic        fill_step_enable [QueueDepth + 1];
  logic        fill_step_increment [QueueDepth + 1];

  always_comb begin
    fill_source = |fill_match ? 32'd0 : read_word;
    for (int entry = 0; entry < BufferEntries; entry++) begin
      if (fill_match[entry]) begin
        fill_source = fill_source | buffer_word[entry];
      end
    end
  end

  assign fill_chain[0] = fill_source[2 * fill_signature_held[13:10] +: 2];
  assign fill_step_enable[0] = update_valid && update_signature == fill_signature_held;
  assign fill_step_increment[0] = update_increment;

  for (genvar entry = 0; entry < QueueDepth; entry++) begin : g_fill_queue
    assign fill_step_enable[entry + 1] = queue_count > 3'(entry) && queue_signature[entry] == fill_signature_held;
    assign fill_step_increment[entry + 1] = queue_increment[entry];
  end

  for (genvar step = 0; step <= QueueDepth; step++) begin : g_fill_step
    counter_step u_step (
      .value     (fill_chain[step]),
      .enable    (fill_step_enable[step]),
      .increment (fill_step_increment[step]),
      .result    (fill_chain[step + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_counter <= 2'd0;
    end else if (fill_word_ready) begin
      fill_counter <= fill_chain[QueueDepth + 1];
    end
  end

  // hold once three trainings wait, so the two lookups that can still train both fit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_hold <= 1'b0;
    end else begin
      train_hold <= queue_count_next >= 3'(QueueDepth - 1);
    end
  end

endmodule
