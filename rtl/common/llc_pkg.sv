package llc_pkg;

  // request header fields
  localparam int HEADER_WIDTH = 80;
  localparam int ADDRESS_LSB = 0;
  localparam int ADDRESS_WIDTH = 46;
  localparam int OPCODE_LSB = 46;
  localparam int OPCODE_WIDTH = 4;
  localparam int SIGNATURE_LSB = 50;
  localparam int SIGNATURE_WIDTH = 14;
  localparam int SOURCE_LSB = 64;
  localparam int SOURCE_WIDTH = 16;

  // opcodes
  localparam logic [3:0] OPCODE_READ = 4'd0;
  localparam logic [3:0] OPCODE_FILL = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_INVALIDATE = 4'd3;
  localparam logic [3:0] OPCODE_CONFIG_READ = 4'd4;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'd5;

  // response header fields
  localparam int RESPONSE_HEADER_WIDTH = 24;
  localparam int RESPONSE_STATUS_LSB = 16;
  localparam int RESPONSE_BEAT_BIT = 20;
  localparam int RESPONSE_SLICE_LSB = 21;

  // response status codes
  localparam logic [3:0] STATUS_DATA = 4'd0;
  localparam logic [3:0] STATUS_MISS = 4'd1;
  localparam logic [3:0] STATUS_ACK = 4'd2;
  localparam logic [3:0] STATUS_VICTIM_ADDRESS = 4'd3;
  localparam logic [3:0] STATUS_VICTIM = 4'd4;
  localparam logic [3:0] STATUS_CONFIG = 4'd5;
  localparam logic [3:0] STATUS_ERROR = 4'd6;
  localparam logic [3:0] STATUS_DATA_POISONED = 4'd7;
  localparam logic [3:0] STATUS_VICTIM_POISONED = 4'd8;

  // beats and lines
  localparam int BEAT_WIDTH = 256;
  localparam int LINE_WIDTH = 512;
  localparam int LINE_ADDRESS_WIDTH = 40;

  // slice geometry
  localparam int SETS = 64;
  localparam int SET_WIDTH = 6;
  localparam int SET_LSB = 6;
  localparam int TAG_WIDTH = 34;
  localparam int TAG_LSB = 12;
  localparam int MAX_WAYS = 8;

  // tag word, with check bits at [59:53] and bits [63:60] always zero
  localparam int TAG_WORD_WIDTH = 64;
  localparam int TAG_FIELD_WIDTH = 53;
  localparam int TAG_CHECK_WIDTH = 7;
  localparam int FIELD_VALID = 0;
  localparam int FIELD_DIRTY = 1;
  localparam int FIELD_TAG_LSB = 2;
  localparam int FIELD_SIGNATURE_LSB = 36;
  localparam int FIELD_REUSE = 50;
  localparam int FIELD_RRPV_LSB = 51;

  typedef struct packed {
    logic [1:0] rrpv;
    logic reuse;
    logic [SIGNATURE_WIDTH-1:0] signature;
    logic [TAG_WIDTH-1:0] tag;
    logic dirty;
    logic valid;
  } tag_entry_t;

  // one (72,64) code per 64-bit word of a line
  localparam int DATA_WORD_WIDTH = 64;
  localparam int DATA_CHECK_WIDTH = 8;
  localparam int LINE_WORDS = 8;

  // RRIP values
  localparam logic [1:0] RRPV_HIT = 2'd0;
  localparam logic [1:0] RRPV_INSERT = 2'd2;
  localparam logic [1:0] RRPV_DISTANT = 2'd3;

  // reuse counter value written by the init sequence
  localparam logic [31:0] COUNTER_INIT_WORD = 32'h5555_5555;

  // response kinds held in the response queue
  typedef enum logic [1:0] {
    RESPONSE_SINGLE = 2'd0,
    RESPONSE_LINE = 2'd1,
    RESPONSE_VICTIM = 2'd2
  } response_kind_t;

  function automatic int bit_count(input int value);
    int count;
    count = 0;
    for (int position = 0; position < 8; position = position + 1) begin
      count = count + ((value >> position) & 1);
    end
    return count;
  endfunction

  // columns of the SEC-DED check matrix (Hsiao code), one per data bit. The
  // columns are the odd-weight values of three or more bits in order of weight
  // and then value, so none equals the single-bit column of a check bit. The
  // whole table is built in one pass, because a call per bit made elaboration
  // take minutes.
  function automatic logic [63:0][7:0] secded_columns(input int check_width);
    int count;
    logic [63:0][7:0] columns;
    count = 0;
    columns = '0;
    for (int weight = 3; weight <= 7; weight = weight + 2) begin
      for (int value = 0; value < (1 << check_width); value = value + 1) begin
        if (bit_count(value) == weight) begin
          if (count < 64) begin
            columns[count] = 8'(value);
          end
          count = count + 1;
        end
      end
    end
    return columns;
  endfunction

endpackage
