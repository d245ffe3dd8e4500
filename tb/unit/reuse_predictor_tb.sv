module reuse_predictor_tb;

  logic        clk;
  logic        rst_n;
  logic        issue_slot;
  logic        fill_valid;
  logic [13:0] fill_signature;
  logic [1:0]  fill_counter;
  logic        train_valid;
  logic        train_increment;
  logic [13:0] train_signature;
  logic        train_hold;
  logic        init_valid;
  logic [7:0]  init_row;

  reuse_predictor dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_slot      (issue_slot),
    .fill_valid      (fill_valid),
    .fill_signature  (fill_signature),
    .fill_counter    (fill_counter),
    .train_valid     (train_valid),
    .train_increment (train_increment),
    .train_signature (train_signature),
    .train_hold      (train_hold),
    .init_valid      (init_valid),
    .init_row        (init_row)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference counters, trainings applied in the order they are sampled
  logic [1:0]  reference [16384];

  int          edge_number;
  logic        scheduled_train [16];
  logic [13:0] scheduled_train_signature [16];
  logic        scheduled_train_increment [16];
  logic        scheduled_check [16];
  logic [13:0] scheduled_check_signature [16];

  // watchdog
  initial begin
    #5_000_000;
    $display("watchdog expired at edge %0d", edge_number);
    $display("BENCH FAIL");
    $finish;
  end

  int    errors;
  int    fill_checks;
  int    trainings;
  int    lookups;
  int    held_lookups;
  int    hold_cycles;
  int    bank_writes;
  bit    init_phase;
  bit    hold_forbidden;
  string case_name;

  function automatic logic [13:0] make_signature(int bank, int row, int counter);
    return {4'(counter), 8'(row), 2'(bank)};
  endfunction

  function automatic logic [1:0] step_counter(logic [1:0] value, logic increment);
    if (increment && value != 2'd3) begin
      return value + 2'd1;
    end
    if (!increment && value != 2'd0) begin
      return value - 2'd1;
    end
    return value;
  endfunction

  // bank port monitor
  logic [31:0] shadow [4][256];

  for (genvar bank = 0; bank < 4; bank++) begin : g_monitor
    always @(posedge clk) begin
      if (dut.g_bank[bank].ce && dut.g_bank[bank].we) begin
        if (!init_phase) begin
          bank_writes++;
          if (issue_slot) begin
            $display("ERROR %s: bank %0d written at an even edge", case_name, bank);
            errors++;
          end
          if (dut.g_bank[bank].wdata == shadow[bank][dut.g_bank[bank].addr]) begin
            $display("ERROR %s: bank %0d row %0d written with an unchanged word", case_name, bank, dut.g_bank[bank].addr);
            errors++;
          end
        end
        shadow[bank][dut.g_bank[bank].addr] = dut.g_bank[bank].wdata;
      end
      if (dut.g_bank[bank].ce && !dut.g_bank[bank].we && issue_slot && !init_phase) begin
        if (!(fill_valid && fill_signature[1:0] == 2'(bank))) begin
          $display("ERROR %s: bank %0d read at an even edge without a fill", case_name, bank);
          errors++;
        end
      end
    end
  end

  // one cycle: check results of the last edge, drive trainings due at the next
  task automatic cycle_begin();
    int slot;
    slot = edge_number % 16;
    if (scheduled_check[slot]) begin
      fill_checks++;
      if (fill_counter !== reference[scheduled_check_signature[slot]]) begin
        $display("ERROR %s: fill of %h at edge %0d gave %0d, expected %0d", case_name,
                 scheduled_check_signature[slot], edge_number - 2, fill_counter,
                 reference[scheduled_check_signature[slot]]);
        errors++;
      end
      scheduled_check[slot] = 1'b0;
    end
    if (train_hold) begin
      hold_cycles++;
      if (hold_forbidden) begin
        $display("ERROR %s: train_hold high after edge %0d", case_name, edge_number);
        errors++;
      end
    end
    slot = (edge_number + 1) % 16;
    train_valid = 1'b0;
    fill_valid = 1'b0;
    if (scheduled_train[slot]) begin
      train_valid = 1'b1;
      train_signature = scheduled_train_signature[slot];
      train_increment = scheduled_train_increment[slot];
      reference[train_signature] = step_counter(reference[train_signature], train_increment);
      scheduled_train[slot] = 1'b0;
      trainings++;
    end
  endtask

  task automatic cycle_end();
    @(posedge clk);
    edge_number++;
    @(negedge clk);
  endtask

  // two cycles from a negedge before an even edge; a held lookup is dropped
  task automatic lookup_slot(input bit lookup, input bit fill, input logic [13:0] fill_sig,
                             input bit train, input logic [13:0] train_sig, input bit train_inc);
    int issue_edge;
    cycle_begin();
    issue_slot = 1'b1;
    issue_edge = edge_number + 1;
    if (lookup && train_hold) begin
      held_lookups++;
    end
    if (lookup && !train_hold) begin
      lookups++;
      if (fill) begin
        fill_valid = 1'b1;
        fill_signature = fill_sig;
        scheduled_check[(issue_edge + 2) % 16] = 1'b1;
        scheduled_check_signature[(issue_edge + 2) % 16] = fill_sig;
      end
      if (train) begin
        scheduled_train[(issue_edge + 3) % 16] = 1'b1;
        scheduled_train_signature[(issue_edge + 3) % 16] = train_sig;
        scheduled_train_increment[(issue_edge + 3) % 16] = train_inc;
      end
    end
    cycle_end();
    cycle_begin();
    issue_slot = 1'b0;
    cycle_end();
  endtask

  task automatic idle(int slots);
    for (int count = 0; count < slots; count++) begin
      lookup_slot(0, 0, 14'd0, 0, 14'd0, 0);
    end
  endtask

  // every counter seen by a fill, then every bank word against the reference
  task automatic final_sweep(logic [13:0] signatures [$]);
    case_name = "final sweep";
    idle(12);
    foreach (signatures[index]) begin
      lookup_slot(1, 1, signatures[index], 0, 14'd0, 0);
    end
    idle(4);
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++) begin
        logic [31:0] expected;
        for (int counter = 0; counter < 16; counter++) begin
          expected[2 * counter +: 2] = reference[make_signature(bank, row, counter)];
        end
        if (shadow[bank][row] !== expected) begin
          $display("ERROR final sweep: bank %0d row %0d holds %h, expected %h", bank, row, shadow[bank][row], expected);
          errors++;
        end
      end
    end
  endtask

  logic [13:0] used [$];

  task automatic note_used(logic [13:0] signature);
    used.push_back(signature);
  endtask

  // saturation at both ends
  task automatic saturation_case();
    logic [13:0] signature;
    case_name = "saturation";
    signature = make_signature(2, 40, 7);
    note_used(signature);
    for (int count = 0; count < 8; count++) begin
      lookup_slot(1, 1, signature, 1, signature, 1);
    end
    idle(3);
    for (int count = 0; count < 10; count++) begin
      lookup_slot(1, 1, signature, 1, signature, 0);
    end
    idle(3);
    for (int count = 0; count < 6; count++) begin
      lookup_slot(1, 1, signature, 1, signature, 1);
      lookup_slot(1, 1, signature, 0, 14'd0, 0);
    end
    idle(4);
  endtask

  // two trainings of new words in one bank, then a fill of that bank some cycles later
  task automatic collision_case();
    case_name = "bank collision";
    for (int delay = 1; delay <= 6; delay++) begin
      for (int choice = 0; choice < 3; choice++) begin
        logic [13:0] first;
        logic [13:0] second;
        logic [13:0] other;
        logic [13:0] target;
        int row;
        row = 64 + 3 * (delay * 3 + choice);
        first = make_signature(0, row, 3);
        second = make_signature(0, row + 1, 5);
        other = make_signature(0, row + 2, 9);
        target = choice == 0 ? first : choice == 1 ? second : other;
        note_used(first);
        note_used(second);
        note_used(other);
        lookup_slot(1, 0, 14'd0, 1, first, 1);
        lookup_slot(1, 0, 14'd0, 1, second, 0);
        if (delay > 1) begin
          idle(delay - 1);
        end
        lookup_slot(1, 1, target, 0, 14'd0, 0);
        lookup_slot(1, 1, target, 0, 14'd0, 0);
        idle(4);
      end
    end
  endtask

  // fills of one signature and trainings of another in one bank, every slot
  task automatic throughput_case(logic [13:0] fill_sig, logic [13:0] train_sig, bit alternate, int slots);
    note_used(fill_sig);
    note_used(train_sig);
    hold_forbidden = 1'b1;
    for (int count = 0; count < slots; count++) begin
      lookup_slot(1, 1, fill_sig, 1, train_sig, alternate && count % 2 == 0);
    end
    idle(3);
    hold_forbidden = 1'b0;
  endtask

  // new words every slot: one bank must hold, alternating banks must not
  task automatic miss_case();
    int holds_before;
    case_name = "misses alternating banks";
    hold_forbidden = 1'b1;
    for (int count = 0; count < 40; count++) begin
      logic [13:0] signature;
      signature = make_signature(count % 2, 128 + count, count % 16);
      note_used(signature);
      lookup_slot(1, 0, 14'd0, 1, signature, 1);
    end
    idle(4);
    case_name = "new words trained twice, alternating banks";
    for (int count = 0; count < 40; count++) begin
      logic [13:0] signature;
      signature = make_signature(count / 2 % 2, 200 + count / 2, count % 16);
      note_used(signature);
      lookup_slot(1, 0, 14'd0, 1, signature, 1);
    end
    idle(4);
    hold_forbidden = 1'b0;
    case_name = "misses one bank";
    holds_before = hold_cycles;
    for (int count = 0; count < 40; count++) begin
      logic [13:0] signature;
      signature = make_signature(3, 170 + count, count % 16);
      note_used(signature);
      lookup_slot(1, 1, signature, 1, signature, 0);
    end
    idle(6);
    if (hold_cycles == holds_before) begin
      $display("ERROR %s: train_hold never rose", case_name);
      errors++;
    end
  endtask

  // random lookups over a small pool of signatures
  task automatic random_case(int phase, int slots);
    logic [13:0] pool [8];
    int size;
    int kind;
    int bank;
    int row;
    int issue_percent;
    int fill_percent;
    int train_percent;
    int increment_percent;
    kind = phase % 5;
    size = kind == 4 ? $urandom_range(5, 8) : $urandom_range(2, 4);
    bank = $urandom_range(0, 3);
    row = $urandom_range(0, 7);
    for (int index = 0; index < size; index++) begin
      case (kind)
        0: pool[index] = make_signature(bank, row, $urandom_range(0, 15));
        1: pool[index] = make_signature(bank, $urandom_range(0, 7), $urandom_range(0, 15));
        2: pool[index] = make_signature(index, $urandom_range(0, 3), $urandom_range(0, 15));
        4: pool[index] = make_signature(bank ^ (phase % 2 == 1 ? index % 2 : 0), index + 8, $urandom_range(0, 15));
        default: pool[index] = make_signature($urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 15));
      endcase
      note_used(pool[index]);
    end
    $sformat(case_name, "random phase %0d kind %0d", phase, kind);
    issue_percent = $urandom_range(50, 100);
    fill_percent = $urandom_range(30, 90);
    train_percent = $urandom_range(30, 100);
    increment_percent = $urandom_range(0, 4) * 25;
    for (int count = 0; count < slots; count++) begin
      lookup_slot($urandom_range(0, 99) < issue_percent,
                  $urandom_range(0, 99) < fill_percent, pool[$urandom_range(0, size - 1)],
                  $urandom_range(0, 99) < train_percent, pool[$urandom_range(0, size - 1)],
                  $urandom_range(0, 99) < increment_percent);
    end
  endtask

  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    edge_number = 0;
    init_phase = 1'b1;
    hold_forbidden = 1'b0;
    case_name = "reset";
    for (int slot = 0; slot < 16; slot++) begin
      scheduled_train[slot] = 1'b0;
      scheduled_check[slot] = 1'b0;
    end
    for (int index = 0; index < 16384; index++) begin
      reference[index] = 2'd1;
    end
    rst_n = 1'b0;
    issue_slot = 1'b0;
    fill_valid = 1'b0;
    fill_signature = 14'd0;
    train_valid = 1'b0;
    train_increment = 1'b0;
    train_signature = 14'd0;
    init_valid = 1'b0;
    init_row = 8'd0;
    repeat (4) begin
      cycle_end();
    end
    rst_n = 1'b1;

    // initialization, slots running as in the slice
    case_name = "initialization";
    for (int row = 0; row < 256; row++) begin
      init_valid = 1'b1;
      init_row = 8'(row);
      issue_slot = (edge_number + 1) % 2 == 0;
      cycle_end();
    end
    init_valid = 1'b0;
    if (edge_number % 2 == 0) begin
      issue_slot = 1'b0;
      cycle_end();
    end
    init_phase = 1'b0;
    idle(2);

    saturation_case();
    collision_case();
    case_name = "throughput, different rows";
    throughput_case(make_signature(1, 10, 4), make_signature(1, 11, 4), 1, 120);
    case_name = "throughput, one row";
    throughput_case(make_signature(1, 12, 4), make_signature(1, 12, 9), 1, 120);
    case_name = "throughput, DR2 pair";
    throughput_case(14'h0100, 14'h0200, 0, 120);
    miss_case();
    for (int phase = 0; phase < 80; phase++) begin
      random_case(phase, 150);
      if (phase % 8 == 7) begin
        idle(10);
      end
    end
    final_sweep(used);

    $display("seed %0d: %0d lookups, %0d held, %0d trainings, %0d fill checks, %0d bank writes, %0d hold cycles",
             seed, lookups, held_lookups, trainings, fill_checks, bank_writes, hold_cycles);
    if (errors == 0 && fill_checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
