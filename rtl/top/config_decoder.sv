module config_decoder
  import llc_pkg::*;
(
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
  input  logic             sensor_done,
  input  logic             sensor_busy,
  input  logic             sensor_flush_pending
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C4C_4338;

  // one request per port
  logic [1:0]       entry_valid;
  logic [1:0]       entry_executed;
  logic [1:0][3:0]  entry_opcode;
  logic [1:0][7:0]  entry_address;
  logic [1:0][15:0] entry_source;
  logic [1:0][31:0] entry_data;
  logic [1:0][3:0]  result_status;
  logic [1:0][31:0] result_data;
  logic [1:0]       settle;
  logic             turn;

  // execute one port per cycle
  logic [1:0]  pending;
  logic        execute;
  logic        port;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        mapped;
  logic        is_read;
  logic        is_write;
  logic        write_enable;
  logic [31:0] read_value;

  assign pending = entry_valid & ~entry_executed;
  assign execute = pending != 2'b00;
  assign port = pending[turn] ? turn : ~turn;
  assign opcode = entry_opcode[port];
  assign address = entry_address[port];
  assign write_data = entry_data[port];
  assign is_read = opcode == OPCODE_CONFIG_READ;
  assign is_write = opcode == OPCODE_CONFIG_WRITE;
  assign write_enable = execute & is_write & mapped;

  // registers
  logic [3:0]      channel;
  logic            start_pending;
  logic            start_taken_previous;
  logic [3:0]      sensor_reset_count;
  logic [3:0][7:0] error_counts;
  logic            inject_arm;
  logic [2:0]      inject_slice;
  logic [31:0]     inject_mask_low;
  logic [31:0]     inject_mask_high;

  // a requested sensor reset means a flush is coming
  logic status_flush_pending;

  assign status_flush_pending = sensor_flush_pending | sensor_reset;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (address)
      8'h00: read_value = IDENTIFICATION;
      8'h04: read_value = {31'd0, insert_distant};
      8'h08: read_value = {15'd0, sensor_reset, 7'd0, start_pending, 4'd0, channel};
      8'h0C: read_value = {13'd0, status_flush_pending, sensor_busy, sensor_done, 4'd0, sensor_code};
      8'h10: read_value = error_counts;
      8'h14: read_value = {21'd0, inject_slice, 1'b0, inject_index, 2'd0, inject_data, inject_arm};
      8'h18: read_value = inject_mask_low;
      8'h1C: read_value = inject_mask_high;
      8'h20: read_value = {31'd0, slices_ready};
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_executed <= '0;
      settle <= '0;
      turn <= 1'b0;
      response_request <= '0;
      response_valid <= '0;
      request_credit <= '0;
    end else begin
      if (execute) begin
        entry_executed[port] <= 1'b1;
        settle[port] <= write_enable & (address == 8'h04);
        turn <= ~port;
      end
      for (int index = 0; index < 2; index++) begin
        request_credit[index] <= 1'b0;
        response_valid[index] <= 1'b0;
        if (request_valid[index]) begin
          entry_valid[index] <= 1'b1;
        end
        if (entry_executed[index] & settle[index]) begin
          settle[index] <= 1'b0;
        end
        // beat out on the grant
        if (response_grant[index]) begin
          response_valid[index] <= 1'b1;
          response_request[index] <= 1'b0;
          entry_valid[index] <= 1'b0;
          entry_executed[index] <= 1'b0;
          request_credit[index] <= 1'b1;
        end else begin
          response_request[index] <= entry_executed[index] & ~settle[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (request_valid[index]) begin
        entry_opcode[index] <= request_header[index][OPCODE_LSB +: OPCODE_WIDTH];
        entry_address[index] <= request_header[index][7:0];
        entry_source[index] <= request_header[index][SOURCE_LSB +: SOURCE_WIDTH];
        entry_data[index] <= request_data[index];
      end
      if (response_grant[index]) begin
        response_header[index] <= {4'd0, result_status[index], entry_source[index]};
        response_data[index] <= result_data[index];
      end
    end
    if (execute) begin
      if ((is_read | is_write) & mapped) begin
        result_status[port] <= STATUS_CONFIG;
        result_data[port] <= is_write ? write_data : read_value;
      end else begin
        result_status[port] <= STATUS_ERROR;
        result_data[port] <= '0;
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_distant <= 1'b0;
    end else if (write_enable & (address == 8'h04)) begin
      insert_distant <= write_data[0];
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
      if (write_enable & (address == 8'h08)) begin
        channel <= write_data[3:0];
      end
      if (write_enable & (address == 8'h08) & write_data[8]) begin
        start_pending <= 1'b1;
      end else if (sensor_start_taken & ~start_taken_previous & ~sensor_reset) begin
        // a start taken just before a sensor reset is lost with the reset, so it stays pending
        start_pending <= 1'b0;
      end
      if (write_enable & (address == 8'h08) & write_data[16]) begin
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
        if (write_enable & (address == 8'h10)) begin
          error_counts[kind] <= {4'd0, error_sum[kind]};
        end else if (error_total[kind][8]) begin
          error_counts[kind] <= 8'd255;
        end else begin
          error_counts[kind] <= error_total[kind][7:0];
        end
      end
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_data <= 1'b0;
      inject_index <= '0;
      inject_slice <= '0;
      inject_mask_low <= '0;
      inject_mask_high <= '0;
      inject_valid <= '0;
    end else begin
      inject_valid <= '0;
      if (inject_arm) begin
        inject_valid[inject_slice] <= 1'b1;
        inject_arm <= 1'b0;
      end
      if (write_enable & (address == 8'h14)) begin
        inject_arm <= write_data[0];
        inject_data <= write_data[1];
        inject_index <= write_data[6:4];
        inject_slice <= write_data[10:8];
      end
      if (write_enable & (address == 8'h18)) begin
        inject_mask_low <= write_data;
      end
      if (write_enable & (address == 8'h1C)) begin
        inject_mask_high <= write_data;
      end
    end
  end

  assign inject_mask = {inject_mask_high, inject_mask_low};

endmodule
