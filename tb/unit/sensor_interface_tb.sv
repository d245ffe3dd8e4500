// The sensor interface alone with the sensor's behavioural model: for each conversion time from
// 6 to 20 sample cycles and each placement of a reset from the edge that takes a start to two
// edges past the conversion's end, the flush must end and the next start must be captured with
// its channel.
module sensor_interface_tb;

  logic        sample_clk;
  logic        rst_n;
  logic        start_request;
  logic [3:0]  channel_request;
  logic        start_taken;
  logic [3:0]  sensor_channel;
  logic        sensor_start;
  logic [11:0] sensor_code;
  logic        sensor_done;
  logic [11:0] code;
  logic [3:0]  code_channel;
  logic        done;
  logic        busy;
  logic        flush_pending;

  sensor_interface dut (.*);

  thermal_voltage_sensor sensor (
    .sample_clk (sample_clk),
    .channel    (sensor_channel),
    .start      (sensor_start),
    .code       (sensor_code),
    .done       (sensor_done)
  );

  initial begin
    sample_clk = 1'b0;
    forever #5 sample_clk = ~sample_clk;
  end

  int failures;
  int trials;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  // wait for the flush to end, within a bound that any conversion time here allows
  task automatic flush_ends(input string where);
    int cycles;
    cycles = 0;
    while (flush_pending && cycles < 200) begin
      @(posedge sample_clk);
      cycles++;
    end
    #1;
    if (flush_pending) fail($sformatf("%s: flush still pending after 200 cycles", where));
  endtask

  // one start on the channel, captured with it
  task automatic convert(input logic [3:0] channel, input string where);
    int cycles;
    cycles = 0;
    start_request = 1'b1;
    channel_request = channel;
    while (!start_taken && cycles < 200) begin
      @(posedge sample_clk);
      #1;
      cycles++;
    end
    start_request = 1'b0;
    if (!start_taken) begin
      fail($sformatf("%s: start on channel %0d not taken", where, channel));
      return;
    end
    cycles = 0;
    while (!done && cycles < 200) begin
      @(posedge sample_clk);
      #1;
      cycles++;
    end
    if (!done) fail($sformatf("%s: no capture of channel %0d", where, channel));
    else if (code_channel != channel || code[11:8] != channel)
      fail($sformatf("%s: captured code %h channel %0d, expected channel %0d", where, code, code_channel, channel));
  endtask

  initial begin
    rst_n = 1'b0;
    start_request = 1'b0;
    channel_request = '0;
    failures = 0;
    trials = 0;
    repeat (3) @(posedge sample_clk);
    #1 rst_n = 1'b1;
    flush_ends("power-up");
    for (int cycles = 6; cycles <= 20; cycles++) begin
      sensor.conversion_cycles = cycles;
      for (int offset = 0; offset <= cycles + 2; offset++) begin
        automatic string where = $sformatf("conversion %0d cycles, reset %0d edges after the take", cycles, offset);
        // a start, and a reset that many edges after the edge at which the sensor takes it
        start_request = 1'b1;
        channel_request = 4'(offset);
        for (int wait_cycles = 0; wait_cycles < 200 && !start_taken; wait_cycles++) begin
          @(posedge sample_clk);
          #1;
        end
        start_request = 1'b0;
        if (!start_taken) begin
          fail($sformatf("%s: start not taken, the interface hangs", where));
          break;
        end
        @(posedge sample_clk);  // the sensor takes start on this edge
        repeat (offset) @(posedge sample_clk);
        #1 rst_n = 1'b0;
        repeat (2) @(posedge sample_clk);
        #1 rst_n = 1'b1;
        flush_ends(where);
        convert(4'(cycles), where);
        trials++;
      end
    end
    $display("%0d trials, %0d failures", trials, failures);
    if (failures != 0) $error("sensor interface: %0d failures", failures);
    else $display("PASS sensor interface");
    $finish;
  end

endmodule
