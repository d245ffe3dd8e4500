module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = 2 * LONGEST + 16;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // test mode out of reset, every other input left open
  `SCAN_DESIGN dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  bit applied [CHAINS][SHIFT_CYCLES];
  bit [31:0] state [CHAINS];
  int known_from [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  bit failed = 1'b0;

  function automatic bit next_bit(ref bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value[0];
  endfunction

  // the bit of each chain for the next edge
  task automatic apply(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain][edge_count] = next_bit(state[chain]);
      scan_in[chain] = applied[chain][edge_count];
    end
  endtask

  // After edge t a chain of LENGTH flops shows the bit applied before edge t - LENGTH + 1,
  // complemented when the chain inverts an odd number of times. Its output stays unknown
  // until the first applied bit arrives.
  task automatic check_chains(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known_from[chain] < 0 && !$isunknown(scan_out[chain])) begin
        known_from[chain] = edge_count;
      end
      if (edge_count >= LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (applied[chain][edge_count - LENGTH[chain]] ^ INVERTED[chain])) begin
          if (errors[chain] < 5) begin
            $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                     scan_out[chain], applied[chain][edge_count - LENGTH[chain]] ^ INVERTED[chain]);
          end
          errors[chain]++;
        end
      end
    end
  endtask

`ifdef SENSOR_PROBES
  localparam int SENSOR_INPUTS = 5;
  localparam int SENSOR_OUTPUTS = 13;

  int input_errors [SENSOR_INPUTS];
  int input_toggles [SENSOR_INPUTS];
  logic input_previous [SENSOR_INPUTS];
  int found_edge [SENSOR_OUTPUTS];
  int found_capture [SENSOR_OUTPUTS];
  logic [SENSOR_OUTPUTS-1:0] found_value [SENSOR_OUTPUTS];
  bit [31:0] force_state = 32'h1234_5678;

  function automatic logic [SENSOR_INPUTS-1:0] sensor_inputs();
    return {dut.u_sensor.channel, dut.u_sensor.start};
  endfunction

  // the sensor's outputs in bit order {code, done}
  logic [SENSOR_OUTPUTS-1:0] forced_outputs;

  task automatic force_outputs(logic [SENSOR_OUTPUTS-1:0] value);
    forced_outputs = value;
    force dut.u_sensor.done = forced_outputs[0];
    force dut.u_sensor.code = forced_outputs[12:1];
  endtask

  task automatic release_outputs();
    release dut.u_sensor.done;
    release dut.u_sensor.code;
  endtask

  // Each sensor input follows the bit that the pattern puts into its scan flop.
  task automatic check_sensor_inputs(int edge_count);
    logic [SENSOR_INPUTS-1:0] pins;
    logic expected;
    pins = sensor_inputs();
    for (int pin = 0; pin < SENSOR_INPUTS; pin++) begin
      if (SENSOR_INPUT_POSITION[pin] >= 0 && edge_count > SENSOR_INPUT_POSITION[pin]) begin
        expected = applied[SENSOR_INPUT_CHAIN[pin]][edge_count - SENSOR_INPUT_POSITION[pin] - 1] ^
                   SENSOR_INPUT_PARITY[pin];
        if (pins[pin] !== expected) begin
          input_errors[pin]++;
        end
        if (pins[pin] !== input_previous[pin]) begin
          input_toggles[pin]++;
        end
        input_previous[pin] = pins[pin];
      end
    end
  endtask

  // Between shift edges the sensor outputs are forced to a value and to that value with one pin
  // flipped. Where a capture flop's D follows the flip, the chain state of this edge observes the pin.
  task automatic screen_sensor_outputs(int edge_count);
    logic [SENSOR_OUTPUTS-1:0] base;
    logic [CAPTURES-1:0] base_inputs;
    logic [CAPTURES-1:0] flipped_inputs;
    bit pending = 1'b0;
    for (int pin = 0; pin < SENSOR_OUTPUTS; pin++) begin
      pending |= found_edge[pin] < 0;
    end
    if (!pending) begin
      return;
    end
    for (int bit_index = 0; bit_index < SENSOR_OUTPUTS; bit_index++) begin
      base[bit_index] = next_bit(force_state);
    end
    force_outputs(base);
    #0.1;
    base_inputs = capture_inputs();
    for (int pin = 0; pin < SENSOR_OUTPUTS; pin++) begin
      if (found_edge[pin] >= 0) begin
        continue;
      end
      force_outputs(base ^ (SENSOR_OUTPUTS'(1) << pin));
      #0.1;
      flipped_inputs = capture_inputs();
      for (int entry = 0; entry < CAPTURES; entry++) begin
        if (CAPTURE_PIN[entry] == pin && found_edge[pin] < 0 && !$isunknown(base_inputs[entry]) &&
            !$isunknown(flipped_inputs[entry]) && base_inputs[entry] != flipped_inputs[entry]) begin
          found_edge[pin] = edge_count;
          found_capture[pin] = entry;
          found_value[pin] = base;
        end
      end
    end
    release_outputs();
    #0.1;
  endtask

  // Shift LONGEST edges with the bits applied before edges first + 1 .. first + LONGEST, which
  // rebuilds the chain state after edge first + LONGEST, and record what leaves each chain.
  logic unloaded [CHAINS][LONGEST];

  task automatic reload(int first);
    for (int shift = 0; shift < LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][shift] = scan_out[chain];
        scan_in[chain] = applied[chain][first + shift];
      end
      @(negedge clk);
    end
  endtask

  // one functional edge with the sensor outputs held
  task automatic capture(logic [SENSOR_OUTPUTS-1:0] value);
    force_outputs(value);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    release_outputs();
  endtask

  // The captured bit of flop p leaves a chain of LENGTH flops after LENGTH - 1 - p shift edges.
  function automatic logic captured_bit(int entry);
    return unloaded[CAPTURE_CHAIN[entry]][LENGTH[CAPTURE_CHAIN[entry]] - 1 - CAPTURE_POSITION[entry]];
  endfunction

  task automatic observe_sensor_outputs();
    logic base_bit;
    logic flipped_bit;
    int chosen;
    for (int pin = 0; pin < SENSOR_OUTPUTS; pin++) begin
      if (found_edge[pin] < 0) begin
        $display("sensor %s: no chain state seen in which a scan flop captures it", SENSOR_OUTPUT_NAME[pin]);
        failed = 1'b1;
        continue;
      end
      chosen = found_capture[pin];
      reload(found_edge[pin] - LONGEST);
      capture(found_value[pin]);
      reload(found_edge[pin] - LONGEST);
      base_bit = captured_bit(chosen);
      capture(found_value[pin] ^ (SENSOR_OUTPUTS'(1) << pin));
      reload(found_edge[pin] - LONGEST);
      flipped_bit = captured_bit(chosen);
      $display("sensor %s: captured by %s (chain %0d, position %0d), shifted out %b with the pin at %b and %b with it at %b",
               SENSOR_OUTPUT_NAME[pin], CAPTURE_FLOP[chosen], CAPTURE_CHAIN[chosen], CAPTURE_POSITION[chosen],
               base_bit, found_value[pin][pin], flipped_bit, !found_value[pin][pin]);
      if ($isunknown({base_bit, flipped_bit}) || base_bit == flipped_bit) begin
        $display("sensor %s: not observed in shift", SENSOR_OUTPUT_NAME[pin]);
        failed = 1'b1;
      end
    end
  endtask

  task automatic report_sensor_inputs();
    for (int pin = 0; pin < SENSOR_INPUTS; pin++) begin
      $display("sensor %s: driven by %s (chain %0d, position %0d), %0d toggles in shift, %0d errors",
               SENSOR_INPUT_NAME[pin], SENSOR_INPUT_FLOP[pin], SENSOR_INPUT_CHAIN[pin], SENSOR_INPUT_POSITION[pin],
               input_toggles[pin], input_errors[pin]);
      if (SENSOR_INPUT_POSITION[pin] < 0 || input_errors[pin] != 0 || input_toggles[pin] == 0) begin
        $display("sensor %s: not controlled in shift", SENSOR_INPUT_NAME[pin]);
        failed = 1'b1;
      end
    end
  endtask
`endif

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      known_from[chain] = -1;
    end
`ifdef SENSOR_PROBES
    for (int pin = 0; pin < SENSOR_OUTPUTS; pin++) begin
      found_edge[pin] = -1;
    end
`endif

    // shift
    apply(0);
    for (int edge_count = 1; edge_count <= SHIFT_CYCLES; edge_count++) begin
      @(negedge clk);
      check_chains(edge_count);
`ifdef SENSOR_PROBES
      check_sensor_inputs(edge_count);
      if (edge_count >= LONGEST) begin
        screen_sensor_outputs(edge_count);
      end
`endif
      if (edge_count < SHIFT_CYCLES) begin
        apply(edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverting %0d, output known from edge %0d, %0d bits compared, %0d errors",
               chain, LENGTH[chain], INVERTED[chain], known_from[chain], compared[chain], errors[chain]);
      if (known_from[chain] != LENGTH[chain] || errors[chain] != 0 || compared[chain] <= LENGTH[chain]) begin
        failed = 1'b1;
      end
    end

    // sensor pins controlled and observed
`ifdef SENSOR_PROBES
    report_sensor_inputs();
    observe_sensor_outputs();
`endif

    if (failed) begin
      $error("SCAN SHIFT FAIL: %s", DESIGN);
    end else begin
      $display("SCAN SHIFT PASS: %s, %0d chains, %0d shift cycles", DESIGN, CHAINS, SHIFT_CYCLES);
    end
    $finish;
  end

endmodule
