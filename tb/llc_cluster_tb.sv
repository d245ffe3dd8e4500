`timescale 1ns/1ps

module llc_cluster_tb;
  import llc_bench_pkg::*;

  localparam int POWER_UP_CYCLES = 5;
  // a conversion takes about eight cycles on clk, so this bound still fails a slower sample clock
  localparam int TEST_MODE_CONVERSION_CYCLES = 12;
  // cycles from a start's write to a main reset that stops the sample clock after the interface takes it
  localparam int FLUSH_MAIN_OFFSET = 16;

  real period_ns;
  string test_name;
  int seed;
  logic clk;
  logic rst_n;
  logic test_mode;
  int cycle;

  // ports, index 0 is west and 1 is east
  logic req_valid [2];
  logic req_ready [2];
  logic [79:0] req_header [2];
  logic [255:0] req_data [2];
  logic rsp_valid [2];
  logic rsp_ready [2];
  logic [23:0] rsp_header [2];
  logic [255:0] rsp_data [2];
  logic [15:0] scan_out;

  llc_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .west_req_valid(req_valid[0]),
    .west_req_ready(req_ready[0]),
    .west_req_header(req_header[0]),
    .west_req_data(req_data[0]),
    .west_rsp_valid(rsp_valid[0]),
    .west_rsp_ready(rsp_ready[0]),
    .west_rsp_header(rsp_header[0]),
    .west_rsp_data(rsp_data[0]),
    .east_req_valid(req_valid[1]),
    .east_req_ready(req_ready[1]),
    .east_req_header(req_header[1]),
    .east_req_data(req_data[1]),
    .east_rsp_valid(rsp_valid[1]),
    .east_rsp_ready(rsp_ready[1]),
    .east_rsp_header(rsp_header[1]),
    .east_rsp_data(rsp_data[1])
  );

  // run settings
  int gap_percent;
  int second_gap_percent;
  int ready_percent [2];
  int cycle_limit;
  int unsigned random_state;

  // cases
  logic [127:0] records [0:RECORD_LIMIT-1];
  int record_count;

  // request bookkeeping, by source identifier
  byte request_state [0:65535];
  bit request_port [0:65535];
  int request_expect [0:65535];
  int request_accept_cycle [0:65535];
  bit request_latency [0:65535];
  int request_phase [0:65535];
  int request_order [0:65535];
  int accepted_order [2];
  int answered_order [2][8];
  logic [3:0] request_status [0:65535];
  logic [31:0] request_value [0:65535];
  int request_answer_cycle [0:65535];
  bit request_alternative [0:65535];
  bit request_choice [0:65535];
  int outstanding;
  int accepted_requests;
  int answered_requests;
  int last_progress;

  // send buffers and drivers
  request_item send_buffer [2][BUFFER_DEPTH];
  int send_head [2];
  int send_tail [2];
  request_item current [2];
  bit driving [2];
  bit presented [2];
  int beat_index [2];
  int gap_left [2];
  bit flush_request [2];

  // response monitors
  int rsp_left [2];
  int rsp_index [2];
  logic [15:0] rsp_id [2];
  logic [2:0] rsp_slice [2];

  // reset windows
  int reset_window_start;
  int reset_window_end;
  int reset_grace_end;
  bit checks_on;
  int reset_request;
  int reset_left;
  bit reset_released;
  int reset_release_cycle;

  // measurements
  int beat_cycles [PHASE_LIMIT][2][SAMPLE_LIMIT];
  int beat_count [PHASE_LIMIT][2];
  int response_cycles [PHASE_LIMIT][SAMPLE_LIMIT];
  int response_count [PHASE_LIMIT];
  int port_response_cycles [PHASE_LIMIT][2][SAMPLE_LIMIT];
  int port_response_order [PHASE_LIMIT][2][SAMPLE_LIMIT];
  int port_response_count [PHASE_LIMIT][2];
  int slice_response_cycles [PHASE_LIMIT][8][SLICE_SAMPLE_LIMIT];
  int slice_response_count [PHASE_LIMIT][8];
  int hit_latency;
  int latency_samples;

  // sensor and filler traffic
  int sensor_next;
  int filler_next;
  bit filler_active;
  logic [11:0] last_code;
  bit last_code_valid;
  logic [3:0] status_channel;
  bit status_channel_known;
  int done_windows;
  int sensor_conversion_cycles;

  // order-free races
  int group_choice [GROUP_LIMIT];
  int group_last_primary [GROUP_LIMIT];
  int group_first_alternative [GROUP_LIMIT];

  // run control
  bit flush_sweep;
  string case_name;
  int cursor_at [2];
  int barrier_done;
  bit east_finished;
  int failures;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random(random_state) % limit);
  endfunction

  function automatic int random_gap(input int percent, input int limit);
    if (percent == 0 || random_below(100) >= percent) begin
      return 0;
    end
    return 1 + random_below(limit);
  endfunction

  function automatic string describe(input int id);
    logic [127:0] request;
    if (id >= SENSOR_ID_BASE) begin
      return $sformatf("id %0h (%s)", id, id >= FILLER_ID_BASE ? "filler" : "sensor");
    end
    if (request_expect[id] == 0) begin
      return $sformatf("id %0h (not sent by the bench)", id);
    end
    request = records[request_expect[id] - 1];
    return $sformatf("id %0h record %0d %s %s address %0h signature %0h", id, request_expect[id] - 1,
                     request[123] ? "east" : "west", opcode_name(request[49:46]), request[45:0],
                     request[63:50]);
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // request drivers
  function automatic void beat_accepted(input int p);
    int id;
    int phase;
    id = int'(current[p].header[79:64]);
    phase = current[p].phase;
    if (beat_index[p] == 0) begin
      request_accept_cycle[id] = cycle;
    end
    if (phase != 0 && beat_count[phase][p] < SAMPLE_LIMIT) begin
      beat_cycles[phase][p][beat_count[phase][p]] = cycle;
      beat_count[phase][p]++;
    end
    if (beat_index[p] + 1 == current[p].beats) begin
      request_state[id] = STATE_ACCEPTED;
      request_order[id] = accepted_order[p];
      accepted_order[p]++;
      accepted_requests++;
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (flush_request[p]) begin
        req_valid[p] <= 1'b0;
        driving[p] = 1'b0;
        presented[p] = 1'b0;
        send_head[p] = send_tail[p];
        flush_request[p] = 1'b0;
      end else begin
        if (presented[p] && req_ready[p] === 1'b1) begin
          beat_accepted(p);
          presented[p] = 1'b0;
          if (beat_index[p] + 1 < current[p].beats) begin
            beat_index[p]++;
            gap_left[p] = current[p].second_gap;
          end else begin
            driving[p] = 1'b0;
          end
        end
        if (!presented[p]) begin
          if (!driving[p] && send_tail[p] != send_head[p]) begin
            current[p] = send_buffer[p][send_head[p] % BUFFER_DEPTH];
            send_head[p]++;
            driving[p] = 1'b1;
            beat_index[p] = 0;
            gap_left[p] = current[p].gap;
          end
          if (driving[p] && gap_left[p] == 0) begin
            req_valid[p] <= 1'b1;
            req_header[p] <= current[p].header;
            req_data[p] <= beat_of(current[p].data_kind, current[p].payload, beat_index[p]);
            presented[p] = 1'b1;
          end else begin
            if (driving[p]) begin
              gap_left[p]--;
            end
            req_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  task automatic push_item(input int p, input request_item item);
    while (send_tail[p] - send_head[p] >= BUFFER_DEPTH) begin
      @(posedge clk);
    end
    send_buffer[p][send_tail[p] % BUFFER_DEPTH] = item;
    send_tail[p]++;
  endtask

  function automatic int buffered(input int p);
    return send_tail[p] - send_head[p] + int'(driving[p]);
  endfunction

  task automatic push_record(input int p, input int index);
    logic [127:0] request;
    request_item item;
    int id;
    request = records[index];
    if (records[index + 1][127:124] != KIND_EXPECT) begin
      fail($sformatf("record %0d has no expected response", index));
    end
    id = int'(request[79:64]);
    if (request_state[id] != STATE_FREE) begin
      fail($sformatf("source identifier %0h used twice", id));
    end
    request_state[id] = STATE_QUEUED;
    request_port[id] = p[0];
    request_expect[id] = index + 1;
    request_latency[id] = request[121];
    request_phase[id] = int'(request[119:116]);
    request_alternative[id] = records[index + 2][127:124] == KIND_ALTERNATIVE;
    outstanding++;
    item.header = request[79:0];
    item.data_kind = request[115:112];
    item.payload = request[111:80];
    item.beats = request_length(request[49:46]);
    item.phase = int'(request[119:116]);
    if (request[120]) begin
      item.gap = 1;
      item.second_gap = 0;
    end else if (item.phase != 0 || request[121]) begin
      item.gap = 0;
      item.second_gap = 0;
    end else begin
      item.gap = random_gap(gap_percent, 4);
      item.second_gap = random_gap(second_gap_percent, 3);
    end
    push_item(p, item);
  endtask

  task automatic send_own(input int p, input int id, input logic [3:0] opcode, input logic [45:0] address,
                          input logic [3:0] data_kind, input logic [31:0] payload);
    request_item item;
    request_state[id] = STATE_QUEUED;
    request_port[id] = p[0];
    request_latency[id] = 1'b0;
    request_phase[id] = 0;
    request_alternative[id] = 1'b0;
    outstanding++;
    item.header = {id[15:0], 14'(next_random(random_state)), opcode, address};
    item.data_kind = data_kind;
    item.payload = payload;
    item.beats = request_length(opcode);
    item.gap = 0;
    item.second_gap = 0;
    item.phase = 0;
    push_item(p, item);
  endtask

  // response monitors
  function automatic string beat_fault(input logic [127:0] expected, input int id, input int index,
                                       input logic [23:0] header, input logic [255:0] data);
    logic [3:0] status;
    logic [3:0] data_kind;
    logic [255:0] wanted;
    logic [255:0] care;
    int beat;
    int half;
    status = expected[123:120];
    data_kind = expected[103:100];
    beat = index;
    half = index;
    if (expected[123:120] == ST_VICTIM_ADDRESS) begin
      if (index > 0) begin
        status = expected[119:116];
        beat = index - 1;
        half = index - 1;
      end else begin
        data_kind = DATA_ZERO;
      end
    end
    if (header[19:16] != status) begin
      return $sformatf("%s beat %0d: status %s, expected %s", describe(id), index, status_name(header[19:16]),
                       status_name(status));
    end
    if (header[20] != beat[0]) begin
      return $sformatf("%s beat %0d: beat field %0d, expected %0d", describe(id), index, header[20], beat);
    end
    if (header[23:21] != expected[115:113]) begin
      return $sformatf("%s: slice %0d, expected %0d", describe(id), header[23:21], expected[115:113]);
    end

    care = '1;
    if (expected[123:120] == ST_VICTIM_ADDRESS && index == 0) begin
      wanted = {216'd0, expected[95:56]};
    end else if (data_kind == DATA_LINE) begin
      wanted = beat_of(DATA_LINE, expected[55:24], half);
      for (int word = 0; word < 4; word++) begin
        if (expected[104 + 4 * half + word]) begin
          care[64*word +: 64] = '0;
        end
      end
    end else if (data_kind == DATA_VALUE) begin
      wanted = {224'd0, expected[55:24]};
      if (expected[99:98] == CHECK_NONE) begin
        care[31:0] = '0;
      end else if (expected[99:98] == CHECK_CHANNEL) begin
        care[31:4] = '0;
      end
    end else begin
      wanted = '0;
    end
    for (int word = 0; word < 8; word++) begin
      if (((data[32*word +: 32] ^ wanted[32*word +: 32]) & care[32*word +: 32]) !== 32'd0) begin
        return $sformatf("%s beat %0d word %0d: data %h, expected %h", describe(id), index, word,
                         data[32*word +: 32], wanted[32*word +: 32]);
      end
    end
    return "";
  endfunction

  // a race group either keeps to one order, or switches once from the first order to the other
  function automatic void race_outcome(input int id);
    logic [127:0] alternative;
    int group;
    alternative = records[request_expect[id] + 1];
    group = int'(alternative[19:16]);
    if (alternative[20] == RULE_SAME) begin
      if (group_choice[group] < 0) begin
        group_choice[group] = int'(request_choice[id]);
      end else if (group_choice[group] != int'(request_choice[id])) begin
        fail($sformatf("%s: race group %0d took both orders", describe(id), group));
      end
    end else begin
      if (!request_choice[id] && id > group_last_primary[group]) begin
        group_last_primary[group] = id;
      end
      if (request_choice[id] && id < group_first_alternative[group]) begin
        group_first_alternative[group] = id;
      end
      if (group_last_primary[group] > group_first_alternative[group]) begin
        fail($sformatf("race group %0d: id %0h took the first order after id %0h took the other", group,
                       group_last_primary[group], group_first_alternative[group]));
      end
    end
  endfunction

  function automatic void race_summary();
    for (int group = 1; group < GROUP_LIMIT; group++) begin
      if (group_choice[group] >= 0) begin
        $display("INFO race group %0d took the %s order", group, group_choice[group] == 0 ? "first" : "other");
      end else if (group_last_primary[group] >= 0 || group_first_alternative[group] < 1 << 30) begin
        $display("INFO race group %0d: %s", group, group_last_primary[group] < 0 ? "every request took the other order"
                 : group_first_alternative[group] == 1 << 30 ? "every request took the first order"
                 : $sformatf("first order up to id %0h, the other from id %0h", group_last_primary[group],
                             group_first_alternative[group]));
      end
    end
  endfunction

  function automatic void expect_beat(input int p, input int id, input int index, input logic [23:0] header,
                                      input logic [255:0] data);
    string fault;
    string other;
    if (index == 0) begin
      request_choice[id] = 1'b0;
    end
    fault = beat_fault(records[request_expect[id] + int'(request_choice[id])], id, index, header, data);
    if (index == 0 && request_alternative[id]) begin
      if (fault != "") begin
        other = beat_fault(records[request_expect[id] + 1], id, index, header, data);
        if (other == "") begin
          request_choice[id] = 1'b1;
          fault = "";
        end else begin
          fault = {fault, ", and in the other order: ", other};
        end
      end
      if (fault == "") begin
        race_outcome(id);
      end
    end
    if (fault != "") begin
      fail(fault);
    end
  endfunction

  function automatic void other_beat(input int id, input int index, input logic [23:0] header,
                                     input logic [255:0] data);
    logic [3:0] status;
    logic [3:0] first;
    bit victim_data;
    status = header[19:16];
    if (index == 0) begin
      request_status[id] = status;
      request_value[id] = data[31:0];
    end
    first = request_status[id];
    if (id < FILLER_ID_BASE) begin
      if (status != ST_CONFIG || data[255:32] != '0 || header[23:21] != 0) begin
        fail($sformatf("%s: %s response from slice %0d", describe(id), status_name(status), header[23:21]));
      end
    end else if (index > 0) begin
      victim_data = status == ST_VICTIM || status == ST_VICTIM_POISONED;
      if (first == ST_VICTIM_ADDRESS ? !victim_data : status != first) begin
        fail($sformatf("%s beat %0d: status %s after %s", describe(id), index, status_name(status),
                       status_name(first)));
      end
    end
  endfunction

  function automatic void response_started(input int p, input int id, input logic [23:0] header);
    bit lookup;
    if (request_port[id] != p[0] && request_state[id] != STATE_FREE) begin
      fail($sformatf("%s: response on the %s port", describe(id), p == 0 ? "west" : "east"));
    end
    case (request_state[id])
      STATE_ACCEPTED: ;
      STATE_DROPPED: begin
        if (cycle > reset_grace_end) begin
          fail($sformatf("%s: response after the reset that dropped the request", describe(id)));
        end
      end
      STATE_ANSWERED: fail($sformatf("%s: second response", describe(id)));
      default: fail($sformatf("id %0h: response with no accepted request (header %h)", id, header));
    endcase
    lookup = id < SENSOR_ID_BASE && request_expect[id] > 0;
    if (lookup) begin
      lookup = records[request_expect[id] - 1][49:46] < OP_CONFIG_READ;
    end
    if (request_state[id] == STATE_ACCEPTED && lookup) begin
      if (request_order[id] < answered_order[p][header[23:21]]) begin
        fail($sformatf("%s: answered after a later request from the same port to slice %0d", describe(id),
                       header[23:21]));
      end
      answered_order[p][header[23:21]] = request_order[id];
    end
    request_answer_cycle[id] = cycle;
    if (request_state[id] == STATE_ACCEPTED || request_state[id] == STATE_DROPPED) begin
      if (request_latency[id]) begin
        if (cycle - request_accept_cycle[id] > hit_latency) begin
          hit_latency = cycle - request_accept_cycle[id];
        end
        latency_samples++;
      end
      if (request_phase[id] != 0 && response_count[request_phase[id]] < SAMPLE_LIMIT) begin
        response_cycles[request_phase[id]][response_count[request_phase[id]]] = cycle;
        response_count[request_phase[id]]++;
      end
      if (request_phase[id] != 0 && slice_response_count[request_phase[id]][header[23:21]] < SLICE_SAMPLE_LIMIT) begin
        slice_response_cycles[request_phase[id]][header[23:21]][slice_response_count[request_phase[id]][header[23:21]]]
            = cycle;
        slice_response_count[request_phase[id]][header[23:21]]++;
      end
      if (request_phase[id] != 0 && port_response_count[request_phase[id]][p] < SAMPLE_LIMIT) begin
        port_response_cycles[request_phase[id]][p][port_response_count[request_phase[id]][p]] = cycle;
        port_response_order[request_phase[id]][p][port_response_count[request_phase[id]][p]] = request_order[id];
        port_response_count[request_phase[id]][p]++;
      end
    end
  endfunction

  function automatic void response_finished(input int id);
    if (request_state[id] == STATE_ACCEPTED) begin
      outstanding--;
    end
    if (request_state[id] == STATE_ACCEPTED || request_state[id] == STATE_DROPPED) begin
      request_state[id] = STATE_ANSWERED;
      answered_requests++;
    end
    last_progress = cycle;
  endfunction

  function automatic void take_beat(input int p, input logic [23:0] header, input logic [255:0] data);
    int id;
    int length;
    if (rsp_left[p] == 0) begin
      id = int'(header[15:0]);
      length = response_length(header[19:16]);
      if (length == 0) begin
        fail($sformatf("id %0h: a response cannot start with %s", id, status_name(header[19:16])));
        length = 1;
      end
      if (header[20] != 1'b0) begin
        fail($sformatf("id %0h: first beat has beat field 1", id));
      end
      rsp_left[p] = length;
      rsp_index[p] = 0;
      rsp_id[p] = header[15:0];
      rsp_slice[p] = header[23:21];
      response_started(p, id, header);
    end else begin
      id = int'(rsp_id[p]);
      if (header[15:0] != rsp_id[p] || header[23:21] != rsp_slice[p]) begin
        fail($sformatf("%s beat %0d: interleaved with id %0h slice %0d", describe(id), rsp_index[p], header[15:0],
                       header[23:21]));
      end
    end
    if (id < SENSOR_ID_BASE && request_expect[id] > 0) begin
      expect_beat(p, id, rsp_index[p], header, data);
    end else begin
      other_beat(id, rsp_index[p], header, data);
    end
    rsp_index[p]++;
    rsp_left[p]--;
    if (rsp_left[p] == 0) begin
      response_finished(id);
    end
  endfunction

  // outputs hold their power-up values until the first reset has acted, so they are not judged
  // before the first reset window opens
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (cycle > POWER_UP_CYCLES && rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
        take_beat(p, rsp_header[p], rsp_data[p]);
      end
      if (ready_percent[p] >= 100 || random_below(100) < ready_percent[p]) begin
        rsp_ready[p] <= 1'b1;
      end else begin
        rsp_ready[p] <= 1'b0;
      end
    end
  end

  // no transfer while a reset is in effect
  always @(posedge clk) begin
    if (checks_on) begin
      if (cycle == reset_window_start + 1) begin
        rsp_left[0] = 0;
        rsp_left[1] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        if (cycle >= reset_window_start && cycle <= reset_window_end) begin
          if (req_ready[p] !== 1'b0) begin
            fail($sformatf("%s request ready is %b in reset", p == 0 ? "west" : "east", req_ready[p]));
          end
          if (rsp_valid[p] !== 1'b0 && cycle > reset_window_start) begin
            fail($sformatf("%s response valid is %b in reset", p == 0 ? "west" : "east", rsp_valid[p]));
          end
        end else if (cycle > reset_window_end && ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))) begin
          fail($sformatf("%s port handshake unknown after reset", p == 0 ? "west" : "east"));
        end
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end
    if (outstanding > 0 && cycle - last_progress > 3000) begin
      fail("watchdog: no response for 3000 cycles");
      report_missing();
      finish_run();
    end
    if (failures >= 20) begin
      finish_run();
    end
  end

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int id = 0; id < 65536 && shown < 8; id++) begin
      if (request_state[id] == STATE_QUEUED || request_state[id] == STATE_ACCEPTED) begin
        fail($sformatf("%s: no response (%s)", describe(id),
                       request_state[id] == STATE_QUEUED ? "never accepted" : "accepted"));
        shown++;
      end
    end
  endfunction

  function automatic void finish_run();
    $display("INFO %0d requests accepted, %0d answered, %0d cycles", accepted_requests, answered_requests, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // resets
  function automatic void drop_outstanding();
    for (int id = 0; id < 65536; id++) begin
      if (request_state[id] == STATE_QUEUED || request_state[id] == STATE_ACCEPTED) begin
        request_state[id] = STATE_DROPPED;
      end
    end
    outstanding = 0;
  endfunction

  // The pulse is driven from a clocked block because simulators differ in when a task resumes
  // after an edge, and the reset windows are counted from the edge that drives rst_n low.
  always @(posedge clk) begin
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        reset_release_cycle = cycle;
        if (cycle + 3 > reset_window_end) begin
          reset_window_end = cycle + 3;
        end
        reset_released = 1'b1;
      end
    end else if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      filler_active = 1'b0;
      flush_request[0] = 1'b1;
      flush_request[1] = 1'b1;
      drop_outstanding();
      reset_grace_end = cycle + 4;
      reset_window_start = cycle + 4;
      reset_window_end = cycle + 19;
    end
  end

  task automatic main_reset(input int pulse);
    reset_released = 1'b0;
    status_channel = '0;
    status_channel_known = 1'b1;
    reset_request = pulse;
    while (!reset_released) begin
      @(posedge clk);
    end

    // A beat offered before the synchronized reset acts may be taken and then lost, so the next
    // requests wait until ready must be low.
    while (cycle <= reset_window_start) begin
      @(posedge clk);
    end
    last_progress = cycle;
  endtask

  task automatic filler(input int cycles);
    int stop;
    logic [3:0] opcode;
    stop = cycle + cycles;
    filler_active = 1'b1;
    while (filler_active && cycle < stop) begin
      for (int p = 0; p < 2; p++) begin
        if (send_tail[p] - send_head[p] < 2) begin
          opcode = 4'(random_below(4));
          send_own(p, FILLER_ID_BASE + filler_next, opcode, 46'(next_random(random_state)) << 6, DATA_LINE,
                   next_random(random_state));
          filler_next++;
        end
      end
      @(posedge clk);
    end
  endtask

  // sensor
  task automatic sensor_send(input int p, input logic [3:0] opcode, input logic [7:0] register,
                             input logic [31:0] value, output int id);
    // identifiers are reused once the range is spent, long after their responses
    id = SENSOR_ID_BASE + sensor_next % (FILLER_ID_BASE - SENSOR_ID_BASE);
    sensor_next++;
    send_own(p, id, opcode, {38'd0, register}, DATA_VALUE, value);
  endtask

  task automatic sensor_wait(input int id, output logic [31:0] value);
    int start;
    start = cycle;
    while (request_state[id] != STATE_ANSWERED && cycle - start < 2000) begin
      @(posedge clk);
    end
    if (request_state[id] != STATE_ANSWERED) begin
      fail($sformatf("sensor request %0h has no response (state %0d, accepted at cycle %0d)", id, request_state[id],
                     request_accept_cycle[id]));
    end
    value = request_value[id];
  endtask

  task automatic sensor_write(input int p, input logic [31:0] value, output int id);
    sensor_send(p, OP_CONFIG_WRITE, REG_SENSOR_CONTROL, value, id);
  endtask

  task automatic sensor_echo(input int id, input logic [31:0] value);
    logic [31:0] seen;
    sensor_wait(id, seen);
    if (seen != value) begin
      fail($sformatf("sensor control write answered %h, expected %h", seen, value));
    end
  endtask

  task automatic sensor_cleared(input int p, input bit flush_pending);
    int id;
    logic [31:0] status;
    sensor_send(p, OP_CONFIG_READ, REG_SENSOR_STATUS, 0, id);
    sensor_wait(id, status);
    if (status[16] || status[15:0] != 0 || (flush_pending && !status[18])) begin
      fail($sformatf("sensor status %h after a reset: expected code, channel and done clear%s", status,
                     flush_pending ? " and flush pending" : ""));
    end
    status_channel = '0;
    status_channel_known = 1'b1;
  endtask

  // status read every cycle the port allows, until the conversions end
  task automatic sensor_convert(input int p, input logic [3:0] channel, input bit busy_start,
                                input logic [3:0] busy_channel, input bit start_sent, input bit stop_when_busy);
    int ids [0:2047];
    int issued;
    int checked;
    int state;
    int conversion;
    int done_reads;
    int start;
    int write_id;
    int busy_id;
    int done_index [2];
    int busy_cycle;
    int done_cycle;
    bit finished;
    logic [3:0] channels [2];
    logic [31:0] status;
    logic [11:0] done_code;
    if (!start_sent) begin
      sensor_write(p, 32'h100 | channel, write_id);
      sensor_echo(write_id, 32'h100 | channel);
    end
    channels[0] = channel;
    channels[1] = busy_channel;
    issued = 0;
    checked = 0;
    state = 0;
    conversion = 0;
    done_reads = 0;
    busy_id = -1;
    finished = 1'b0;
    start = cycle;
    while (!finished || checked < issued) begin
      if (!finished && issued - checked < 12 && buffered(p) < 2 && issued < 2048) begin
        sensor_send(p, OP_CONFIG_READ, REG_SENSOR_STATUS, 0, ids[issued]);
        issued++;
      end
      while (checked < issued && request_state[ids[checked]] == STATE_ANSWERED) begin
        status = request_value[ids[checked]];
        checked++;
        if (status[16] && status[17]) begin
          fail($sformatf("sensor status %h: done and busy together", status));
        end

        // Status [15:12] changes only on the capture edge, to the channel this bench started with.
        // The sensor model puts the channel in code [11:8] too, so the code is no reference.
        if (state == 1 && status[16]) begin
          if (status[15:12] != channels[conversion]) begin
            fail($sformatf("sensor done with status %h, expected channel %0d in [15:12]", status,
                           channels[conversion]));
          end
          status_channel = channels[conversion];
          status_channel_known = 1'b1;
        end else if (status_channel_known && status[15:12] != status_channel) begin
          fail($sformatf("sensor status %h: channel %0d in [15:12] should stand until the next capture",
                         status, status_channel));
          status_channel_known = 1'b0;
        end

        case (state)
          0: begin
            if (status[17]) begin
              state = 1;
              busy_cycle = request_accept_cycle[ids[checked - 1]];
              if (stop_when_busy) begin
                finished = 1'b1;
              end
              if (busy_start && busy_id < 0) begin
                sensor_write(p, 32'h100 | busy_channel, busy_id);
              end
            end
          end
          1: begin
            if (status[16]) begin
              if (status[11:8] != channels[conversion]) begin
                fail($sformatf("sensor done with code %h, expected channel %0d", status[11:0],
                               channels[conversion]));
              end
              if (last_code_valid && status[11:0] == last_code) begin
                fail($sformatf("sensor done with the previous conversion's code %h", status[11:0]));
              end
              done_code = status[11:0];
              if (conversion == 0) begin
                done_cycle = request_accept_cycle[ids[checked - 1]];
              end
              last_code = done_code;
              last_code_valid = 1'b1;
              state = 2;
              done_reads = 1;
              done_index[conversion] = checked - 1;
            end
          end
          default: begin
            if (status[16] && status[11:0] == done_code) begin
              done_reads++;
              if (done_reads >= 12 && conversion == int'(busy_start)) begin
                finished = 1'b1;
              end
            end else if (conversion < int'(busy_start) && status[17] && !status[16]) begin
              conversion++;
              state = 1;
            end else if (!finished) begin
              fail($sformatf("sensor status %h changed after done with code %h", status, done_code));
              finished = 1'b1;
            end
          end
        endcase
      end
      @(posedge clk);
      if (!finished && cycle - start > 1500) begin
        fail($sformatf("sensor conversion on channel %0d did not complete", channels[conversion]));
        finished = 1'b1;
      end
    end
    if (busy_id >= 0) begin
      sensor_echo(busy_id, 32'h100 | busy_channel);
    end
    // a conversion left busy is captured later, unseen, unless a reset drops it first
    if (stop_when_busy && state != 2) begin
      status_channel_known = 1'b0;
    end
    if (test_mode && state == 2) begin
      $display("INFO test mode: conversion on channel %0d done %0d cycles after busy", channel,
               done_cycle - busy_cycle);
      if (done_cycle - busy_cycle > TEST_MODE_CONVERSION_CYCLES) begin
        fail($sformatf("test mode: conversion took %0d cycles from busy to done, at most %0d on clk",
                       done_cycle - busy_cycle, TEST_MODE_CONVERSION_CYCLES));
      end
    end
    if (ready_percent[p] >= 100) begin
      for (int index = 0; index <= conversion && state == 2; index++) begin
        status_reads_around_done(ids, done_index[index]);
      end
    end
  endtask

  // With response ready high, the read before done and the eight after it must have been accepted and
  // answered on consecutive cycles, so that a read was taken in every cycle of the sample period.
  function automatic void status_reads_around_done(ref int ids [0:2047], input int first_done);
    int first;
    first = ids[first_done - 1];
    for (int index = first_done; index < first_done + 8; index++) begin
      if (request_accept_cycle[ids[index]] != request_accept_cycle[first] + index - first_done + 1
          || request_answer_cycle[ids[index]] != request_answer_cycle[first] + index - first_done + 1) begin
        fail($sformatf("status read %0d after done accepted at cycle %0d and answered at %0d, read before done at %0d and %0d",
                       index - first_done, request_accept_cycle[ids[index]], request_answer_cycle[ids[index]],
                       request_accept_cycle[first], request_answer_cycle[first]));
        return;
      end
    end
    done_windows++;
  endfunction

  task automatic run_sensor(input int p, input logic [127:0] record);
    int set_id;
    int clear_id;
    if (record[17]) begin
      sensor_convert(p, record[3:0], 1'b0, 4'd0, 1'b0, 1'b1);
      return;
    end
    if (record[11]) begin
      sensor_convert(p, record[15:12], 1'b0, 4'd0, 1'b0, 1'b1);
    end
    if (record[9]) begin
      sensor_write(p, 32'h10000, set_id);
      if (record[10]) begin
        sensor_write(p, 32'h0, clear_id);
      end
      sensor_echo(set_id, 32'h10000);
      if (record[10]) begin
        sensor_echo(clear_id, 32'h0);
      end
      if (record[16]) begin
        repeat (20) @(posedge clk);
        sensor_cleared(p, 1'b1);
      end else begin
        status_channel_known = 1'b0;
      end
    end
    sensor_convert(p, record[3:0], record[8], record[7:4], 1'b0, 1'b0);
  endtask

  task automatic sensor_after_reset(input int p, input logic [3:0] channel, input bit check_cleared);
    int write_id;
    sensor_write(p, 32'h100 | channel, write_id);
    if (check_cleared) begin
      sensor_cleared(p, 1'b0);
    end
    sensor_echo(write_id, 32'h100 | channel);
    sensor_convert(p, channel, 1'b0, 4'd0, 1'b1, 1'b0);
  endtask

  // Once the interface leaves reset at sample edge R, the flush ends 11 to N + 12 sample cycles later:
  // 8 with start low, the start, a low and a high sample of done and the capture, or for a start that
  // met the end of a conversion 2 more to issue it again and N converting. R is 21 to 28 cycles after
  // a sensor-domain reset's write executes (16-cycle pulse and crossing) and 46 after rst_n rises
  // (synchronizer, stretch, sensor count and crossing). The bounds apply to the responses of status
  // reads, which leave 4 cycles after the read executes, as the reset write's response does. The first
  // read after a main reset waits for the slices, too late for the lower bound.
  function automatic int flush_earliest();
    return 21 + 8 * 11;
  endfunction

  function automatic int flush_latest(input bit main);
    return (main ? 46 + 4 : 28) + 8 * (sensor_conversion_cycles + 12);
  endfunction

  // Status read every cycle until the flush ends, with code, channel, done and busy clear while it lasts.
  // A read answered by cycle earliest must find the flush pending, and one answered after cycle latest
  // must find it ended.
  task automatic sensor_flush_end(input int p, input int earliest, input int latest, input string where,
                                  output int last_pending, output int first_clear);
    int ids [0:4095];
    int issued;
    int checked;
    int answer;
    bit ended;
    bit early;
    bit late;
    logic [31:0] status;
    issued = 0;
    checked = 0;
    ended = 1'b0;
    early = 1'b0;
    late = 1'b0;
    last_pending = -1;
    first_clear = -1;
    while (!ended || checked < issued) begin
      if (!ended && issued - checked < 12 && buffered(p) < 2 && issued < 4096) begin
        sensor_send(p, OP_CONFIG_READ, REG_SENSOR_STATUS, 0, ids[issued]);
        issued++;
      end
      while (checked < issued && request_state[ids[checked]] == STATE_ANSWERED) begin
        status = request_value[ids[checked]];
        answer = request_answer_cycle[ids[checked]];
        checked++;
        if (status[18]) begin
          last_pending = answer;
          if (status[17:0] != 0) begin
            fail($sformatf("%s: sensor status %h in the flush, expected code, channel, done and busy clear", where,
                           status));
          end
          if (first_clear >= 0) begin
            fail($sformatf("%s: flush pending again in a read at cycle %0d", where, answer));
          end else if (answer > latest && !late) begin
            fail($sformatf("%s: flush still pending in a read at cycle %0d, %0d cycles past its bound", where,
                           answer, answer - latest));
            late = 1'b1;
          end
        end else begin
          ended = 1'b1;
          if (first_clear < 0) begin
            first_clear = answer;
          end
          if (answer <= earliest && !early) begin
            fail($sformatf("%s: flush ended in a read at cycle %0d, %0d cycles before it can", where, answer,
                           earliest + 1 - answer));
            early = 1'b1;
          end
        end
      end
      @(posedge clk);
      if (!ended && cycle > latest + 400) begin
        fail($sformatf("%s: flush did not end", where));
        ended = 1'b1;
      end
    end
  endtask

  // One start, then a reset placed step sample edges later. A sensor-domain reset first holds the
  // interface at sample edge step - 1 of the conversion, edge 0 being the one at which the sensor takes
  // the start, and a main reset stops the sample clock within an edge of that one. Both writes cross to
  // the sample clock on the same phase, so 8 cycles more between them move the reset by exactly one
  // sample edge. At step 0 the two writes may cross together, and the start then waits through the reset.
  task automatic sensor_flush_trial(input int p, input bit main, input int step, input int trial,
                                    output int pending, output int clear);
    int start_id;
    int reset_id;
    int second_id;
    int start_cycle;
    int reference;
    int earliest;
    int latest;
    int last_pending;
    int first_clear;
    int failures_before;
    string where;
    logic [3:0] first;
    logic [3:0] second;
    logic [7:0] advance;
    logic [11:0] previous_code;
    first = 4'(3 * trial + 2);
    second = first ^ 4'h8;
    previous_code = last_code;
    failures_before = failures;
    where = main ? "main reset about" : "sensor-domain reset at";
    where = $sformatf("%s sample edge %0d of a conversion", where, step - 1);

    // each trial moves the writes by one more cycle against the sample clock
    repeat (trial % 8) @(posedge clk);
    sensor_write(p, 32'h100 | first, start_id);
    start_cycle = cycle;

    if (main) begin
      sensor_echo(start_id, 32'h100 | first);
      while (cycle < start_cycle + FLUSH_MAIN_OFFSET + 8 * step) begin
        @(posedge clk);
      end
      main_reset(4);
      reference = reset_release_cycle;
      earliest = -1;
      latest = reference + flush_latest(1'b1);
      sensor_cleared(p, 1'b0);
      sensor_write(p, 32'h100 | second, second_id);
      sensor_echo(second_id, 32'h100 | second);
    end else begin
      while (cycle < start_cycle + 8 * step) begin
        @(posedge clk);
      end
      sensor_write(p, 32'h10000 | second, reset_id);
      sensor_write(p, 32'h100 | second, second_id);
      sensor_echo(start_id, 32'h100 | first);
      sensor_echo(reset_id, 32'h10000 | second);
      sensor_echo(second_id, 32'h100 | second);
      reference = request_answer_cycle[reset_id];
      earliest = reference + flush_earliest();
      latest = reference + flush_latest(1'b0);
      repeat (20) @(posedge clk);
      sensor_cleared(p, 1'b1);
    end
    sensor_flush_end(p, earliest, latest, where, last_pending, first_clear);
    pending = last_pending < 0 ? -1 : last_pending - reference;
    clear = first_clear < 0 ? 1 << 30 : first_clear - reference;

    // The start written with the reset is taken after the flush. Since the last capture the sensor has
    // converted it, the flush and perhaps the first start, so the model's count moves on by 1 to 3.
    sensor_convert(p, second, 1'b0, 4'd0, 1'b1, 1'b0);
    advance = last_code[7:0] - previous_code[7:0];
    if (last_code[11:8] == second && (advance < 1 || advance > 3)) begin
      fail($sformatf("%s: sensor code %h after %h, the model counts 1 to 3 conversions between them", where,
                     last_code, previous_code));
    end
    if (failures > failures_before) begin
      $display("INFO the errors above followed a %s", where);
    end
  endtask

  // every placement of a sensor-domain reset, then of a main reset, from the edge before the sensor
  // takes a start to the edge after the conversion's end
  task automatic sensor_flush_sweep();
    int trial;
    int pending;
    int clear;
    int last_pending [2];
    int first_clear [2];
    string seen;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    sensor_convert(0, 4'd1, 1'b0, 4'd0, 1'b0, 1'b0);
    trial = 0;
    for (int main = 0; main < 2; main++) begin
      last_pending[main] = -1;
      first_clear[main] = 1 << 30;
      for (int step = 0; step < sensor_conversion_cycles + 3; step++) begin
        sensor_flush_trial(0, main[0], step, trial, pending, clear);
        if (pending > last_pending[main]) begin
          last_pending[main] = pending;
        end
        if (clear < first_clear[main]) begin
          first_clear[main] = clear;
        end
        trial++;
      end
    end
    sensor_convert(1, 4'(3 * trial + 2), 1'b0, 4'd0, 1'b0, 1'b0);

    $display("INFO sensor flush: %0d placements of each reset; after a sensor-domain reset's response the reads found the flush pending up to %0d cycles (bound %0d) and ended from %0d (bound %0d)",
             sensor_conversion_cycles + 3, last_pending[0], flush_latest(1'b0), first_clear[0], flush_earliest());
    if (last_pending[1] < 0) begin
      seen = "no read found the flush pending";
    end else begin
      seen = $sformatf("the reads found the flush pending up to %0d cycles after rst_n rose", last_pending[1]);
    end
    $display("INFO sensor flush after main resets: %s (bound %0d)", seen, flush_latest(1'b1));
  endtask

  // figures
  function automatic int per_thousand(input int events, input int cycles);
    if (cycles <= 0) begin
      return 0;
    end
    return (1000 * events + cycles / 2) / cycles;
  endfunction

  function automatic void port_beats(input int phase, input int ports, output int rate, output int window);
    int first;
    int last;
    int count;
    first = 0;
    last = 1 << 30;
    rate = 1 << 30;
    for (int p = 0; p < ports; p++) begin
      if (beat_count[phase][p] == 0) begin
        fail($sformatf("phase %0d: no request beats on port %0d", phase, p));
        rate = 0;
        window = 0;
        return;
      end
      if (beat_cycles[phase][p][0] > first) begin
        first = beat_cycles[phase][p][0];
      end
      if (beat_cycles[phase][p][beat_count[phase][p] - 1] < last) begin
        last = beat_cycles[phase][p][beat_count[phase][p] - 1];
      end
    end
    window = last - first + 1;
    for (int p = 0; p < ports; p++) begin
      count = 0;
      for (int index = 0; index < beat_count[phase][p]; index++) begin
        if (beat_cycles[phase][p][index] >= first && beat_cycles[phase][p][index] <= last) begin
          count++;
        end
      end
      if (per_thousand(count, window) < rate) begin
        rate = per_thousand(count, window);
      end
    end
  endfunction

  function automatic void lookup_rate(input int phase, output int rate, output int hold);
    int first;
    int last;
    int span;
    int count;
    count = response_count[phase] - 64;
    if (count < 100) begin
      fail($sformatf("phase %0d: only %0d responses", phase, response_count[phase]));
      rate = 0;
      hold = 0;
      return;
    end
    first = response_cycles[phase][32];
    last = response_cycles[phase][32 + count - 1];
    span = last - first;
    rate = per_thousand(count - 1, span);
    hold = span - 2 * (count - 1);
    if (hold < 0) begin
      hold = 0;
    end
  endfunction

  // every request beat of the phase accepted on consecutive cycles, on each port that sent any, and
  // optionally every response leaving on consecutive cycles in the order of the requests
  function automatic void burst(input int phase, input bit responses);
    string name;
    int ports;
    ports = 0;
    for (int p = 0; p < 2; p++) begin
      name = p == 0 ? "west" : "east";
      if (beat_count[phase][p] == 0) begin
        continue;
      end
      ports++;
      for (int index = 1; index < beat_count[phase][p]; index++) begin
        if (beat_cycles[phase][p][index] != beat_cycles[phase][p][0] + index) begin
          fail($sformatf("phase %0d: %s request beat %0d accepted at cycle %0d, %0d cycles after the first",
                         phase, name, index, beat_cycles[phase][p][index],
                         beat_cycles[phase][p][index] - beat_cycles[phase][p][0]));
          break;
        end
      end
      if (responses) begin
        if (port_response_count[phase][p] != beat_count[phase][p]) begin
          fail($sformatf("phase %0d: %0d %s responses for %0d request beats", phase,
                         port_response_count[phase][p], name, beat_count[phase][p]));
        end
        for (int index = 1; index < port_response_count[phase][p]; index++) begin
          if (port_response_cycles[phase][p][index] != port_response_cycles[phase][p][0] + index
              || port_response_order[phase][p][index] != port_response_order[phase][p][0] + index) begin
            fail($sformatf("phase %0d: %s response %0d left at cycle %0d for request %0d, after request %0d at %0d",
                           phase, name, index, port_response_cycles[phase][p][index],
                           port_response_order[phase][p][index], port_response_order[phase][p][index - 1],
                           port_response_cycles[phase][p][index - 1]));
            break;
          end
        end
      end
      $display("INFO phase %0d: %0d %s request beats from cycle %0d%s", phase, beat_count[phase][p], name,
               beat_cycles[phase][p][0], responses ? $sformatf(", responses from cycle %0d",
               port_response_cycles[phase][p][0]) : "");
    end
    if (ports == 0) begin
      fail($sformatf("phase %0d: no request beats", phase));
    end
  endfunction

  // lookups of one slice in a phase, the first and last eight left out
  function automatic void slice_hold(input int phase, input int slice_number, output int rate, output int hold);
    int count;
    int span;
    count = slice_response_count[phase][slice_number] - 16;
    if (count < 32) begin
      fail($sformatf("phase %0d: only %0d responses from slice %0d", phase,
                     slice_response_count[phase][slice_number], slice_number));
      rate = 0;
      hold = 0;
      return;
    end
    span = slice_response_cycles[phase][slice_number][8 + count - 1] - slice_response_cycles[phase][slice_number][8];
    rate = per_thousand(count - 1, span);
    hold = span > 2 * (count - 1) ? span - 2 * (count - 1) : 0;
  endfunction

  task automatic report(input logic [127:0] record);
    string banks;
    int rate;
    int window;
    int hold;
    case (record[7:4])
      REPORT_PORT_BEATS: begin
        port_beats(int'(record[3:0]), 2, rate, window);
        $display("FIGURE port_beats_per_1000_cycles %0d", rate);
        if (window < 2000) begin
          fail($sformatf("port window of %0d cycles is shorter than 2000", window));
        end
        if (rate < 1000) begin
          fail($sformatf("port took %0d beats per 1000 cycles, 1000 required", rate));
        end
      end
      REPORT_ONE_PORT_BEATS: begin
        port_beats(int'(record[3:0]), 1, rate, window);
        $display("INFO one port: %0d request beats per 1000 cycles over %0d cycles", rate, window);
        if (window < 2000 || rate < 1000) begin
          fail("one port with a mixed load must take a request beat every cycle for 2000 cycles");
        end
      end
      REPORT_SLICE_LOOKUPS: begin
        lookup_rate(int'(record[3:0]), rate, hold);
        $display("FIGURE slice_lookups_per_1000_cycles %0d", rate);
        if (rate < 500) begin
          fail($sformatf("slice did %0d lookups per 1000 cycles, 500 required", rate));
        end
      end
      REPORT_SAME_BANK, REPORT_DIFFERENT_BANKS: begin
        lookup_rate(int'(record[3:0]), rate, hold);
        banks = record[7:4] == REPORT_SAME_BANK ? "one bank" : "different banks";
        $display("INFO counter pair in %s: %0d lookups per 1000 cycles, %0d issue-hold cycles", banks, rate,
                 hold);
        if (rate < 500 || hold > 0) begin
          fail("a counter pair that stays in the predictor buffer must not slow the slice");
        end
      end
      REPORT_BUFFER_WORDS: begin
        lookup_rate(int'(record[3:0]), rate, hold);
        $display("INFO four counter words in one bank: %0d lookups per 1000 cycles, %0d issue-hold cycles", rate,
                 hold);
        if (rate < 500 || hold > 0) begin
          fail("four counter words that fit the predictor buffer must not slow the slice");
        end
      end
      REPORT_ISSUE_HOLD: begin
        slice_hold(int'(record[3:0]), int'(record[10:8]), rate, hold);
        $display("INFO slice %0d with buffer-missing trainings in one bank: %0d lookups per 1000 cycles, %0d issue-hold cycles",
                 record[10:8], rate, hold);
        if (hold == 0) begin
          fail("the trainings did not make the slice hold issue");
        end
      end
      REPORT_BURST: begin
        burst(int'(record[3:0]), record[11]);
      end
      REPORT_HIT_LATENCY: begin
        $display("FIGURE hit_latency_cycles %0d", hit_latency);
        if (latency_samples < 8) begin
          fail($sformatf("only %0d hit latency samples", latency_samples));
        end
        if (hit_latency > 12) begin
          fail($sformatf("hit latency %0d cycles, at most 12 allowed", hit_latency));
        end
      end
      default: fail("unknown report");
    endcase
  endtask

  // case replay
  task automatic drain();
    while (outstanding > 0 || buffered(0) > 0 || buffered(1) > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic barrier_action(input int index);
    logic [127:0] record;
    record = records[index];
    case (record[127:124])
      KIND_REQUEST: begin
        drain();
        push_record(int'(record[123]), index);
      end
      KIND_RESET: begin
        filler(int'(record[63:32]));
        main_reset(int'(record[31:0]));
      end
      KIND_WAIT: begin
        drain();
        repeat (record[31:0]) @(posedge clk);
      end
      KIND_REPORT: begin
        drain();
        report(record);
      end
      default: drain();
    endcase
  endtask

  task automatic barrier(input int p, input int index);
    cursor_at[p] = index;
    if (p == 0) begin
      while (cursor_at[1] != index) begin
        @(posedge clk);
      end
      barrier_action(index);
      barrier_done = index;
    end else begin
      while (barrier_done != index) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic run_cursor(input int p);
    int index;
    logic [127:0] record;
    index = 1;
    while (index < record_count) begin
      record = records[index];
      case (record[127:124])
        KIND_REQUEST: begin
          if (record[122]) begin
            barrier(p, index);
          end else if (int'(record[123]) == p) begin
            push_record(p, index);
          end
          index += records[index + 2][127:124] == KIND_ALTERNATIVE ? 3 : 2;
        end
        KIND_SENSOR: begin
          if (int'(record[123]) == p) begin
            run_sensor(p, record);
          end
          index += 1;
        end
        KIND_RESET, KIND_WAIT, KIND_REPORT: begin
          barrier(p, index);
          if (record[127:124] == KIND_RESET && p == 1 && record[68]) begin
            sensor_after_reset(p, record[67:64], record[69]);
          end
          index += 1;
        end
        KIND_END: begin
          barrier(p, index);
          index = record_count;
        end
        default: begin
          fail($sformatf("record %0d has kind %0d", index, record[127:124]));
          index = record_count;
        end
      endcase
    end
  endtask

  // settings by case file
  function automatic bit choose_settings();
    gap_percent = 0;
    second_gap_percent = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    cycle_limit = 60000;
    if (case_name == "random") begin
      gap_percent = 30;
      second_gap_percent = 25;
      ready_percent[0] = 70;
      ready_percent[1] = 60;
    end else if (case_name == "dr1") begin
      gap_percent = 10;
    end else if (case_name == "dr3") begin
      ready_percent[1] = 45;
    end else if (case_name == "reset") begin
      gap_percent = 20;
      second_gap_percent = 20;
      ready_percent[0] = 80;
      ready_percent[1] = 80;
    end else if (case_name != "directed" && case_name != "errors" && case_name != "sensor"
                 && case_name != "throughput" && case_name != "workload" && case_name != "races"
                 && case_name != "testmode" && !(flush_sweep && case_name == "")) begin
      return 1'b0;
    end
    if (flush_sweep) begin
      cycle_limit += 2 * (sensor_conversion_cycles + 3) * (32 * sensor_conversion_cycles + 1000);
    end
    return 1'b1;
  endfunction

  initial begin
    string path;
    rst_n = 1'b0;
    test_mode = 1'b0;
    cycle = 0;
    failures = 0;
    outstanding = 0;
    accepted_requests = 0;
    answered_requests = 0;
    last_progress = 0;
    hit_latency = 0;
    latency_samples = 0;
    sensor_next = 0;
    filler_next = 0;
    filler_active = 1'b0;
    last_code = '0;
    last_code_valid = 1'b0;
    status_channel = '0;
    status_channel_known = 1'b1;
    done_windows = 0;
    reset_release_cycle = 0;
    barrier_done = -1;
    east_finished = 1'b0;
    reset_grace_end = 4;
    reset_window_start = 5;
    reset_window_end = 24;
    reset_request = 0;
    reset_left = 20;
    reset_released = 1'b0;
    checks_on = 1'b1;
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_header[p] = '0;
      req_data[p] = '0;
      rsp_ready[p] = 1'b0;
      send_head[p] = 0;
      send_tail[p] = 0;
      driving[p] = 1'b0;
      presented[p] = 1'b0;
      beat_index[p] = 0;
      gap_left[p] = 0;
      flush_request[p] = 1'b0;
      rsp_left[p] = 0;
      rsp_index[p] = 0;
      cursor_at[p] = -1;
      accepted_order[p] = 0;
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        answered_order[p][slice_number] = 0;
      end
    end
    for (int id = 0; id < 65536; id++) begin
      request_state[id] = STATE_FREE;
      request_expect[id] = 0;
      request_latency[id] = 1'b0;
      request_phase[id] = 0;
      request_alternative[id] = 1'b0;
      request_choice[id] = 1'b0;
    end
    for (int phase = 0; phase < PHASE_LIMIT; phase++) begin
      response_count[phase] = 0;
      for (int p = 0; p < 2; p++) begin
        beat_count[phase][p] = 0;
        port_response_count[phase][p] = 0;
      end
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        slice_response_count[phase][slice_number] = 0;
      end
    end
    for (int group = 0; group < GROUP_LIMIT; group++) begin
      group_choice[group] = -1;
      group_last_primary[group] = -1;
      group_first_alternative[group] = 1 << 30;
    end
    for (int index = 0; index < RECORD_LIMIT; index++) begin
      records[index] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("sensor_conversion_cycles=%d", sensor_conversion_cycles)) begin
      sensor_conversion_cycles = 6;
    end

    // the flush sweep may follow the cases of another test, with that test's settings
    flush_sweep = test_name == "sensor_flush";
    case_name = test_name;
    if (flush_sweep && !$value$plusargs("cases=%s", case_name)) begin
      case_name = "";
    end
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!choose_settings()) begin
      fail($sformatf("unknown test %s", case_name == test_name ? test_name : {test_name, " with cases ", case_name}));
      finish_run();
    end

    // held from power-up, so every clock gate is open and the sensor side runs on clk
    test_mode = case_name == "testmode";

    record_count = 0;
    if (case_name != "") begin
      path = {"tests/cases/", case_name, ".hex"};
      $readmemh(path, records);
      record_count = int'(records[0][31:0]);
      if (records[0][127:124] != KIND_BEGIN || record_count < 2 || record_count > RECORD_LIMIT
          || records[record_count - 1][127:124] != KIND_END) begin
        fail($sformatf("cannot read the cases in %s", path));
        finish_run();
      end
    end
    $display("INFO test %s seed %0d, %0d records, clock %0.3f ns, sensor conversion %0d sample cycles", test_name,
             seed, record_count, period_ns, sensor_conversion_cycles);

    while (!reset_released) begin
      @(posedge clk);
    end
    if (case_name != "") begin
      fork
        begin
          run_cursor(1);
          east_finished = 1'b1;
        end
      join_none
      run_cursor(0);
      while (!east_finished) begin
        @(posedge clk);
      end
      drain();
      repeat (20) @(posedge clk);
      if (outstanding != 0) begin
        report_missing();
      end
      race_summary();
    end
    if (flush_sweep) begin
      sensor_flush_sweep();
    end
    if (test_name == "sensor") begin
      $display("INFO %0d conversions read in every cycle around done", done_windows);
      if (done_windows == 0) begin
        fail("no conversion was read in every cycle around done");
      end
    end
    finish_run();
  end

endmodule
