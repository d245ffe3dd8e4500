module config_decoder
  import llc_pkg::*;
#(
  parameter int REQUEST_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       request_valid,
  input  logic [1:0][79:0] request_header,
  input  logic [1:0][31:0] request_data,
  output logic [1:0]       request_credit,

  output logic [1:0]       response_request,
  input  logic [1:0]       response_grant,
  output logic [1:0]       response_valid,
  output logic [1:0][23:0] response_header,
  output logic [1:0][31:0] response_data,

  output logic             insert_distant,
  output logic [7:0]       inject_valid,
  output logic             inject_data,
  output logic [2:0]       inject_index,
  output logic [63:0]      inject_mask,
  input  logic [7:0]       error_tag_corrected,
  input  logic [7:0]       error_tag_uncorrectable,
  input  logic [7:0]       error_data_corrected,
  input  logic [7:0]       error_data_uncorrectable,
  input  logic             slices_ready,

  input  logic             crossing_enable,
  output logic [3:0]       sensor_channel,
  output logic             sensor_start,
  input  logic             sensor_start_taken,
  output logic             sensor_reset,
  input  logic [11:0]      sensor_code,
  input  logic [3:0]       sensor_code_channel,
  input  logic             sensor_done,
  input  logic             sensor_busy,
  input  logic             sensor_flush_pending
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C4C_4338;
  localparam int POINTER_WIDTH = $clog2(REQUEST_DEPTH);
  localparam int COUNT_WIDTH = $clog2(REQUEST_DEPTH + 1);
  localparam int RESPONSE_DEPTH = 2;

  // request queue per port, filled from the bus and freed on execution
  logic [3:0]               request_opcode [2][REQUEST_DEPTH];
  logic [7:0]               request_address [2][REQUEST_DEPTH];
  logic [15:0]              request_source [2][REQUEST_DEPTH];
  logic [31:0]              request_value [2][REQUEST_DEPTH];
  logic [POINTER_WIDTH-1:0] request_write_pointer [2];
  logic [POINTER_WIDTH-1:0] request_read_pointer [2];
  logic [COUNT_WIDTH-1:0]   request_count [2];

  logic [1:0]       head_valid;
  logic [1:0][3:0]  head_opcode;
  logic [1:0][7:0]  head_address;
  logic [1:0][15:0] head_source;
  logic [1:0][31:0] head_value;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      head_valid[port] = request_count[port] != '0;
      head_opcode[port] = request_opcode[port][request_read_pointer[port]];
      head_address[port] = request_address[port][request_read_pointer[port]];
      head_source[port] = request_source[port][request_read_pointer[port]];
      head_value[port] = request_value[port][request_read_pointer[port]];
    end
  end

  // response queue per port
  logic        response_error [2][RESPONSE_DEPTH];
  logic [15:0] response_source [2][RESPONSE_DEPTH];
  logic [31:0] response_value [2][RESPONSE_DEPTH];
  logic [1:0]  response_write_pointer;
  logic [1:0]  response_read_pointer;
  logic [1:0]  response_count [2];
  logic [1:0]  response_space;

  // the decoder sits beside the arbiters, so its request already leaves out the response granted in
  // this cycle. The earliest beat leaves two edges after execution, one edge after every slice has
  // registered a new control value or inject pulse.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      response_request[port] = (response_count[port] != 2'd0)
                                & ~(response_grant[port] & (response_count[port] == 2'd1));
      response_space[port] = (response_count[port] != 2'(RESPONSE_DEPTH)) | response_grant[port];
    end
  end

  // execution, both ports in one cycle
  logic [1:0]       execute;
  logic [1:0]       is_read;
  logic [1:0]       is_write;
  logic [1:0]       mapped;
  logic [1:0][31:0] read_value;
  logic [1:0]       write_enable;
  logic [1:0]       write_control;
  logic [1:0]       write_sensor;
  logic [1:0]       write_errors;
  logic [1:0]       write_inject;
  logic [1:0]       write_mask_low;
  logic [1:0]       write_mask_high;

  // registers
  logic [3:0]      channel;
  logic            start_pending;
  logic            start_taken_previous;
  logic [3:0]      sensor_reset_count;
  logic [3:0][7:0] error_counts;
  logic [2:0]      inject_slice;
  logic [31:0]     inject_mask_low;
  logic [31:0]     inject_mask_high;

  // a requested sensor reset means a flush is coming
  logic status_flush_pending;

  assign status_flush_pending = sensor_flush_pending | sensor_reset;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      is_read[port] = head_opcode[port] == OPCODE_CONFIG_READ;
      is_write[port] = head_opcode[port] == OPCODE_CONFIG_WRITE;
      mapped[port] = 1'b1;
      read_value[port] = '0;
      case (head_address[port])
        8'h00: read_value[port] = IDENTIFICATION;
        8'h04: read_value[port] = {31'd0, insert_distant};
        8'h08: read_value[port] = {15'd0, sensor_reset, 7'd0, start_pending, 4'd0, channel};
        8'h0C: read_value[port] = {13'd0, status_flush_pending, sensor_busy, sensor_done, sensor_code_channel, sensor_code};
        8'h10: read_value[port] = error_counts;
        8'h14: read_value[port] = {21'd0, inject_slice, 1'b0, inject_index, 2'd0, inject_data, 1'b0};
        8'h18: read_value[port] = inject_mask_low;
        8'h1C: read_value[port] = inject_mask_high;
        8'h20: read_value[port] = {31'd0, slices_ready};
        default: mapped[port] = 1'b0;
      endcase
    end
  end

  // Two INJECT_CONTROL writes in one cycle could arm two slices with different targets over the one
  // set of inject wires, so the east write waits a cycle. Any other pair of writes to one register
  // keeps the east value, as if the west write came first.
  always_comb begin
    execute[0] = head_valid[0] & response_space[0];
    execute[1] = head_valid[1] & response_space[1];
    for (int port = 0; port < 2; port++) begin
      write_inject[port] = execute[port] & is_write[port] & (head_address[port] == 8'h14);
    end
    if (write_inject == 2'b11) begin
      execute[1] = 1'b0;
      write_inject[1] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      write_enable[port] = execute[port] & is_write[port] & mapped[port];
      write_control[port] = write_enable[port] & (head_address[port] == 8'h04);
      write_sensor[port] = write_enable[port] & (head_address[port] == 8'h08);
      write_errors[port] = write_enable[port] & (head_address[port] == 8'h10);
      write_mask_low[port] = write_enable[port] & (head_address[port] == 8'h18);
      write_mask_high[port] = write_enable[port] & (head_address[port] == 8'h1C);
    end
  end

  logic [31:0] control_value;
  logic [31:0] sensor_value;
  logic [31:0] inject_value;
  logic [31:0] mask_low_value;
  logic [31:0] mask_high_value;
  logic        sensor_start_write;
  logic        sensor_reset_write;

  assign control_value = write_control[1] ? head_value[1] : head_value[0];
  assign sensor_value = write_sensor[1] ? head_value[1] : head_value[0];
  assign inject_value = write_inject[1] ? head_value[1] : head_value[0];
  assign mask_low_value = write_mask_low[1] ? head_value[1] : head_value[0];
  assign mask_high_value = write_mask_high[1] ? head_value[1] : head_value[0];
  assign sensor_start_write = (write_sensor[0] & head_value[0][8]) | (write_sensor[1] & head_value[1][8]);
  assign sensor_reset_write = (write_sensor[0] & head_value[0][16]) | (write_sensor[1] & head_value[1][16]);

  // queue pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit <= '0;
      response_valid <= '0;
      response_write_pointer <= '0;
      response_read_pointer <= '0;
      for (int port = 0; port < 2; port++) begin
        request_write_pointer[port] <= '0;
        request_read_pointer[port] <= '0;
        request_count[port] <= '0;
        response_count[port] <= '0;
      end
    end else begin
      request_credit <= execute;
      response_valid <= response_grant;
      for (int port = 0; port < 2; port++) begin
        if (request_valid[port]) begin
          request_write_pointer[port] <= (request_write_pointer[port] == POINTER_WIDTH'(REQUEST_DEPTH - 1))
                                         ? '0 : request_write_pointer[port] + 1'b1;
        end
        if (execute[port]) begin
          request_read_pointer[port] <= (request_read_pointer[port] == POINTER_WIDTH'(REQUEST_DEPTH - 1))
                                        ? '0 : request_read_pointer[port] + 1'b1;
          response_write_pointer[port] <= ~response_write_pointer[port];
        end
        if (response_grant[port]) begin
          response_read_pointer[port] <= ~response_read_pointer[port];
        end
        request_count[port] <= request_count[port] + COUNT_WIDTH'(request_valid[port])
                               - COUNT_WIDTH'(execute[port]);
        response_count[port] <= response_count[port] + 2'(execute[port]) - 2'(response_grant[port]);
      end
    end
  end

  // queue contents
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (request_valid[port]) begin
        request_opcode[port][request_write_pointer[port]] <= request_header[port][OPCODE_LSB +: OPCODE_WIDTH];
        request_address[port][request_write_pointer[port]] <= request_header[port][7:0];
        request_source[port][request_write_pointer[port]] <= request_header[port][SOURCE_LSB +: SOURCE_WIDTH];
        request_value[port][request_write_pointer[port]] <= request_data[port];
      end
      if (execute[port]) begin
        response_error[port][response_write_pointer[port]] <= ~((is_read[port] | is_write[port]) & mapped[port]);
        response_source[port][response_write_pointer[port]] <= head_source[port];
        if (~(is_read[port] | is_write[port]) | ~mapped[port]) begin
          response_value[port][response_write_pointer[port]] <= '0;
        end else if (is_write[port]) begin
          response_value[port][response_write_pointer[port]] <= head_value[port];
        end else begin
          response_value[port][response_write_pointer[port]] <= read_value[port];
        end
      end
      if (response_grant[port]) begin
        response_header[port] <= {4'd0, response_error[port][response_read_pointer[port]] ? STATUS_ERROR : STATUS_CONFIG,
                                  response_source[port][response_read_pointer[port]]};
        response_data[port] <= response_value[port][response_read_pointer[port]];
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_distant <= 1'b0;
    end else if (write_control != 2'b00) begin
      insert_distant <= control_value[0];
    end
  end

  // sensor control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= '0;
      start_pending <= 1'b0;
      start_taken_previous <= 1'b0;
      sensor_reset <= 1'b0;
      sensor_reset_count <= '0;
    end else begin
      start_taken_previous <= sensor_start_taken;
      if (write_sensor != 2'b00) begin
        channel <= sensor_value[3:0];
      end
      if (sensor_start_write) begin
        start_pending <= 1'b1;
      end else if (sensor_start_taken & ~start_taken_previous & ~sensor_reset) begin
        // a start taken just before a sensor reset is lost with the reset, so it stays pending
        start_pending <= 1'b0;
      end
      if (sensor_reset_write) begin
        sensor_reset <= 1'b1;
        sensor_reset_count <= '0;
      end else if (sensor_reset) begin
        sensor_reset_count <= sensor_reset_count + 4'd1;
        if (sensor_reset_count == 4'd15) begin
          sensor_reset <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_channel <= '0;
      sensor_start <= 1'b0;
    end else if (crossing_enable) begin
      sensor_channel <= channel;
      sensor_start <= start_pending;
    end
  end

  // error counts
  logic [3:0][7:0] error_pulses;
  logic [3:0][3:0] error_sum;
  logic [3:0][8:0] error_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulses <= '0;
    end else begin
      error_pulses <= {error_data_uncorrectable, error_data_corrected, error_tag_uncorrectable, error_tag_corrected};
    end
  end

  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      error_sum[kind] = '0;
      for (int slice = 0; slice < 8; slice++) begin
        error_sum[kind] = error_sum[kind] + {3'd0, error_pulses[kind][slice]};
      end
      error_total[kind] = {1'b0, error_counts[kind]} + {5'd0, error_sum[kind]};
    end
  end

  // a clear keeps the errors of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_counts <= '0;
    end else begin
      for (int kind = 0; kind < 4; kind++) begin
        if (write_errors != 2'b00) begin
          error_counts[kind] <= {4'd0, error_sum[kind]};
        end else if (error_total[kind][8]) begin
          error_counts[kind] <= 8'd255;
        end else begin
          error_counts[kind] <= error_total[kind][7:0];
        end
      end
    end
  end

  // error injection, the pulse leaves with the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_data <= 1'b0;
      inject_index <= '0;
      inject_slice <= '0;
      inject_mask_low <= '0;
      inject_mask_high <= '0;
      inject_valid <= '0;
    end else begin
      inject_valid <= '0;
      if (write_inject != 2'b00) begin
        inject_valid[inject_value[10:8]] <= inject_value[0];
        inject_data <= inject_value[1];
        inject_index <= inject_value[6:4];
        inject_slice <= inject_value[10:8];
      end
      if (write_mask_low != 2'b00) begin
        inject_mask_low <= mask_low_value;
      end
      if (write_mask_high != 2'b00) begin
        inject_mask_high <= mask_high_value;
      end
    end
  end

  assign inject_mask = {inject_mask_high, inject_mask_low};

endmodule
