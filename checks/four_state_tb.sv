`define SLICE_CONTROLS(s) {s.west_req_credit, s.east_req_credit, s.rsp_west_request, s.rsp_east_request, \
    s.rsp_valid, s.cfg_init_done, s.cfg_error_tag_corrected, s.cfg_error_tag_uncorrectable, \
    s.cfg_error_data_corrected, s.cfg_error_data_uncorrectable, s.scan_out}

module four_state_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RESET_END = 18;
  localparam int CHECK_CYCLES = 1000;
  localparam int SLICE_CONTROL_BITS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         west_req_ready;
  logic         west_rsp_valid;
  logic [23:0]  west_rsp_header;
  logic [255:0] west_rsp_data;
  logic         east_req_ready;
  logic         east_rsp_valid;
  logic [23:0]  east_rsp_header;
  logic [255:0] east_rsp_data;
  logic [15:0]  scan_out;

  // idle mesh and functional mode
  llc_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .west_req_valid(1'b0),
    .west_req_ready(west_req_ready),
    .west_req_header(80'h0),
    .west_req_data(256'h0),
    .west_rsp_valid(west_rsp_valid),
    .west_rsp_ready(1'b1),
    .west_rsp_header(west_rsp_header),
    .west_rsp_data(west_rsp_data),
    .east_req_valid(1'b0),
    .east_req_ready(east_req_ready),
    .east_req_header(80'h0),
    .east_req_data(256'h0),
    .east_rsp_valid(east_rsp_valid),
    .east_rsp_ready(1'b1),
    .east_rsp_header(east_rsp_header),
    .east_rsp_data(east_rsp_data)
  );

  always #5 clk = ~clk;

  // control outputs under watch
  logic [3:0] port_controls;
  logic [SLICE_CONTROL_BITS*8-1:0] slice_controls;
  logic sensor_start;

  assign port_controls = {west_req_ready, west_rsp_valid, east_req_ready, east_rsp_valid};
  assign slice_controls = {`SLICE_CONTROLS(dut.u_slice_7), `SLICE_CONTROLS(dut.u_slice_6),
                           `SLICE_CONTROLS(dut.u_slice_5), `SLICE_CONTROLS(dut.u_slice_4),
                           `SLICE_CONTROLS(dut.u_slice_3), `SLICE_CONTROLS(dut.u_slice_2),
                           `SLICE_CONTROLS(dut.u_slice_1), `SLICE_CONTROLS(dut.u_slice_0)};
  assign sensor_start = dut.u_sensor.start;

  int unknown_cycles = 0;
  int last_unknown_cycle = -1;
  int west_ready_cycle = -1;
  int east_ready_cycle = -1;

  task automatic report_unknown(int cycle);
    if ($isunknown(port_controls)) begin
      $display("cycle %0d: {west_req_ready, west_rsp_valid, east_req_ready, east_rsp_valid} = %b",
               cycle, port_controls);
    end
    if ($isunknown(scan_out)) begin
      $display("cycle %0d: scan_out = %b", cycle, scan_out);
    end
    if ($isunknown(sensor_start)) begin
      $display("cycle %0d: u_sensor.start = %b", cycle, sensor_start);
    end
    for (int slice = 0; slice < 8; slice++) begin
      if ($isunknown(slice_controls[slice*SLICE_CONTROL_BITS +: SLICE_CONTROL_BITS])) begin
        $display("cycle %0d: u_slice_%0d {credits, requests, rsp_valid, init_done, error pulses, scan_out} = %b",
                 cycle, slice, slice_controls[slice*SLICE_CONTROL_BITS +: SLICE_CONTROL_BITS]);
      end
    end
  endtask

  // Every register starts unknown. The reset ends RESET_END cycles after the release of rst_n
  // (two synchronizer stages and the 16-cycle stretch), and from then on every control output
  // must be known. Unknowns inside the stretch are listed but pass.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({port_controls, slice_controls, scan_out, sensor_start})) begin
        if (cycle < RESET_END || unknown_cycles < 10) begin
          report_unknown(cycle);
        end
        if (cycle >= RESET_END) begin
          unknown_cycles++;
        end
        last_unknown_cycle = cycle;
      end
      if (west_ready_cycle < 0 && west_req_ready === 1'b1) begin
        west_ready_cycle = cycle;
      end
      if (east_ready_cycle < 0 && east_req_ready === 1'b1) begin
        east_ready_cycle = cycle;
      end
    end

    if (last_unknown_cycle == CHECK_CYCLES - 1) begin
      $display("control outputs still unknown at the end of the run, reset ends at cycle %0d", RESET_END);
    end else begin
      $display("control outputs known from cycle %0d after the release of rst_n, reset ends at cycle %0d",
               last_unknown_cycle + 1, RESET_END);
    end
    $display("west_req_ready first high at cycle %0d, east_req_ready at %0d", west_ready_cycle, east_ready_cycle);
    if (unknown_cycles == 0) begin
      $display("FOUR-STATE PASS: no control output unknown in the %0d cycles after reset", CHECK_CYCLES - RESET_END);
    end else begin
      $error("FOUR-STATE FAIL: control outputs unknown in %0d of the %0d cycles after reset", unknown_cycles,
             CHECK_CYCLES - RESET_END);
    end
    $finish;
  end

endmodule
