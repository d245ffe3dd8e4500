package llc_bench_pkg;

  localparam int RECORD_LIMIT = 32768;
  localparam int BUFFER_DEPTH = 16;
  localparam int SAMPLE_LIMIT = 4096;
  localparam int PHASE_LIMIT = 16;
  localparam int SLICE_SAMPLE_LIMIT = 1024;
  localparam int GROUP_LIMIT = 16;

  // case record kinds
  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_EXPECT = 4'd2;
  localparam logic [3:0] KIND_RESET = 4'd3;
  localparam logic [3:0] KIND_WAIT = 4'd4;
  localparam logic [3:0] KIND_SENSOR = 4'd5;
  localparam logic [3:0] KIND_REPORT = 4'd7;
  localparam logic [3:0] KIND_END = 4'd8;
  localparam logic [3:0] KIND_ALTERNATIVE = 4'd9;
  localparam logic [3:0] KIND_BEGIN = 4'd10;

  // request and expected data kinds
  localparam logic [3:0] DATA_ZERO = 4'd0;
  localparam logic [3:0] DATA_LINE = 4'd1;
  localparam logic [3:0] DATA_VALUE = 4'd2;

  localparam logic [1:0] CHECK_ALL = 2'd0;
  localparam logic [1:0] CHECK_NONE = 2'd1;
  localparam logic [1:0] CHECK_CHANNEL = 2'd2;

  // report kinds
  localparam logic [3:0] REPORT_PORT_BEATS = 4'd1;
  localparam logic [3:0] REPORT_SLICE_LOOKUPS = 4'd2;
  localparam logic [3:0] REPORT_HIT_LATENCY = 4'd3;
  localparam logic [3:0] REPORT_ONE_PORT_BEATS = 4'd4;
  localparam logic [3:0] REPORT_SAME_BANK = 4'd5;
  localparam logic [3:0] REPORT_DIFFERENT_BANKS = 4'd6;
  localparam logic [3:0] REPORT_BURST = 4'd7;
  localparam logic [3:0] REPORT_ISSUE_HOLD = 4'd8;
  localparam logic [3:0] REPORT_BUFFER_WORDS = 4'd9;

  // race group rules
  localparam bit RULE_ORDERED = 1'b0;
  localparam bit RULE_SAME = 1'b1;

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_FILL = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_INVALIDATE = 4'd3;
  localparam logic [3:0] OP_CONFIG_READ = 4'd4;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'd5;

  localparam logic [3:0] ST_DATA = 4'd0;
  localparam logic [3:0] ST_MISS = 4'd1;
  localparam logic [3:0] ST_ACK = 4'd2;
  localparam logic [3:0] ST_VICTIM_ADDRESS = 4'd3;
  localparam logic [3:0] ST_VICTIM = 4'd4;
  localparam logic [3:0] ST_CONFIG = 4'd5;
  localparam logic [3:0] ST_ERROR = 4'd6;
  localparam logic [3:0] ST_DATA_POISONED = 4'd7;
  localparam logic [3:0] ST_VICTIM_POISONED = 4'd8;

  localparam logic [7:0] REG_SENSOR_CONTROL = 8'h08;
  localparam logic [7:0] REG_SENSOR_STATUS = 8'h0C;

  // source identifier ranges
  localparam int SENSOR_ID_BASE = 'h8000;
  localparam int FILLER_ID_BASE = 'hC000;

  // request states
  localparam byte STATE_FREE = 0;
  localparam byte STATE_QUEUED = 1;
  localparam byte STATE_ACCEPTED = 2;
  localparam byte STATE_ANSWERED = 3;
  localparam byte STATE_DROPPED = 4;

  typedef struct {
    logic [79:0] header;
    logic [3:0] data_kind;
    logic [31:0] payload;
    int beats;
    int gap;
    int second_gap;
    int phase;
  } request_item;

  // the model's line pattern for a data tag
  function automatic logic [511:0] line_of(input logic [31:0] tag);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = tag ^ (32'h9E3779B9 * (word + 1));
    end
    return line;
  endfunction

  function automatic logic [255:0] beat_of(input logic [3:0] kind, input logic [31:0] payload, input int beat);
    logic [511:0] line;
    if (kind == DATA_LINE) begin
      line = line_of(payload);
      return beat == 0 ? line[255:0] : line[511:256];
    end
    if (kind == DATA_VALUE && beat == 0) begin
      return {224'd0, payload};
    end
    return '0;
  endfunction

  function automatic int request_length(input logic [3:0] opcode);
    return (opcode == OP_FILL || opcode == OP_WRITE) ? 2 : 1;
  endfunction

  function automatic int response_length(input logic [3:0] status);
    case (status)
      ST_DATA, ST_DATA_POISONED: return 2;
      ST_VICTIM_ADDRESS: return 3;
      ST_MISS, ST_ACK, ST_CONFIG, ST_ERROR: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      ST_DATA: return "DATA";
      ST_MISS: return "MISS";
      ST_ACK: return "ACK";
      ST_VICTIM_ADDRESS: return "VICTIM_ADDRESS";
      ST_VICTIM: return "VICTIM";
      ST_CONFIG: return "CONFIG";
      ST_ERROR: return "ERROR";
      ST_DATA_POISONED: return "DATA_POISONED";
      ST_VICTIM_POISONED: return "VICTIM_POISONED";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_READ: return "READ";
      OP_FILL: return "FILL";
      OP_WRITE: return "WRITE";
      OP_INVALIDATE: return "INVALIDATE";
      OP_CONFIG_READ: return "CONFIG_READ";
      OP_CONFIG_WRITE: return "CONFIG_WRITE";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // xorshift, so that every simulator draws the same sequence
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
