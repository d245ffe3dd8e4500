module lookup_issue #(
  parameter int RESPONSE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic init_done,
  input  logic train_hold,
  input  logic response_freed,

  input  logic west_valid,
  input  logic west_entry,
  input  logic [39:0] west_address,
  input  logic [3:0] west_opcode,
  input  logic [13:0] west_signature,
  input  logic [15:0] west_source,
  output logic west_dequeue,

  input  logic east_valid,
  input  logic east_entry,
  input  logic [39:0] east_address,
  input  logic [3:0] east_opcode,
  input  logic [13:0] east_signature,
  input  logic [15:0] east_source,
  output logic east_dequeue,

  output logic issue_slot,
  output logic issue,
  output logic [5:0] issue_set,
  output logic fill_valid,
  output logic [13:0] fill_signature,

  output logic lookup_valid,
  output logic lookup_east,
  output logic lookup_entry,
  output logic [39:0] lookup_address,
  output logic [3:0] lookup_opcode,
  output logic [13:0] lookup_signature,
  output logic [15:0] lookup_source
);

  import llc_pkg::*;

  localparam int CREDIT_WIDTH = 4;

  logic [CREDIT_WIDTH-1:0] response_credits;
  logic last_east;
  logic allowed;
  logic choose_east;
  logic [39:0] issue_address;
  logic [3:0] issue_opcode;
  logic [13:0] issue_signature;

  // issue slot and hold conditions
  assign allowed = issue_slot & init_done & ~train_hold & (response_credits != '0);

  // round robin between the two queues
  assign choose_east = east_valid & (~west_valid | ~last_east);
  assign issue = allowed & (west_valid | east_valid);
  assign west_dequeue = issue & ~choose_east;
  assign east_dequeue = issue & choose_east;

  assign issue_address = choose_east ? east_address : west_address;
  assign issue_opcode = choose_east ? east_opcode : west_opcode;
  assign issue_signature = choose_east ? east_signature : west_signature;
  assign issue_set = issue_address[SET_WIDTH-1:0];

  assign fill_valid = issue & (issue_opcode == OPCODE_FILL);
  assign fill_signature = issue_signature;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
      last_east <= 1'b0;
      response_credits <= CREDIT_WIDTH'(RESPONSE_DEPTH);
      lookup_valid <= 1'b0;
    end else begin
      issue_slot <= ~issue_slot;
      if (issue) begin
        last_east <= choose_east;
      end
      if (issue & ~response_freed) begin
        response_credits <= response_credits - 1'b1;
      end
      if (~issue & response_freed) begin
        response_credits <= response_credits + 1'b1;
      end
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_east <= choose_east;
    lookup_entry <= choose_east ? east_entry : west_entry;
    lookup_address <= issue_address;
    lookup_opcode <= issue_opcode;
    lookup_signature <= issue_signature;
    lookup_source <= choose_east ? east_source : west_source;
  end

endmodule
