module sensor_interface (
  input  logic        sample_clk,
  input  logic        rst_n,

  input  logic        start_request,
  input  logic [3:0]  channel_request,
  output logic        start_taken,

  output logic [3:0]  sensor_channel,
  output logic        sensor_start,
  input  logic [11:0] sensor_code,
  input  logic        sensor_done,

  output logic [11:0] code,
  output logic [3:0]  code_channel,
  output logic        done,
  output logic        busy,
  output logic        flush_pending
);

  typedef enum logic [2:0] {
    WAIT,
    ISSUE,
    CONVERT,
    CAPTURE,
    IDLE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       done_seen_low;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      state <= WAIT;
      wait_count <= '0;
      done_seen_low <= 1'b0;
      sensor_channel <= '0;
      sensor_start <= 1'b0;
      start_taken <= 1'b0;
      code <= '0;
      code_channel <= '0;
      done <= 1'b0;
      busy <= 1'b0;
      flush_pending <= 1'b1;
    end else begin
      start_taken <= 1'b0;
      case (state)
        // start stays low for eight cycles after a reset before the flush start is raised
        WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            sensor_start <= 1'b1;
            state <= ISSUE;
          end
        end

        // the sensor samples start on this edge, and takes it unless a conversion is running
        ISSUE: begin
          sensor_start <= 1'b0;
          done_seen_low <= 1'b0;
          state <= CONVERT;
        end

        // A done is ours only after a low sample later than the start edge. A taken start
        // lowers done on that edge, so done high before any low means that the start met
        // the end of a conversion (the sensor has no reset) and was ignored: it is issued
        // again. A start ignored earlier in a conversion waits for its end, after which the
        // sensor is idle.
        CONVERT: begin
          if (!sensor_done) begin
            done_seen_low <= 1'b1;
          end
          if (sensor_done & done_seen_low) begin
            state <= CAPTURE;
          end else if (sensor_done) begin
            sensor_start <= 1'b1;
            state <= ISSUE;
          end
        end

        // code is taken one cycle after done, while the sensor holds it
        CAPTURE: begin
          if (flush_pending) begin
            flush_pending <= 1'b0;
          end else begin
            code <= sensor_code;
            code_channel <= sensor_channel;
            done <= 1'b1;
            busy <= 1'b0;
          end
          state <= IDLE;
        end

        IDLE: begin
          if (start_request) begin
            sensor_channel <= channel_request;
            sensor_start <= 1'b1;
            start_taken <= 1'b1;
            done <= 1'b0;
            busy <= 1'b1;
            state <= ISSUE;
          end
        end
      endcase
    end
  end

endmodule
