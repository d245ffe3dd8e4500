module response_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      request,
  input  logic [8:0][1:0] beats,
  input  logic            credit_return,
  output logic [8:0]      grant
);

  localparam int DECODER = 8;

  logic [2:0] credits;
  logic [8:0] eligible;
  logic [8:0] last_mask;
  logic [8:0] upper;
  logic [8:0] pick;
  logic [1:0] pick_beats;
  logic [3:0] last;
  logic [1:0] hold;

  // A slice sees its grant one cycle late, so it is masked for that cycle. The decoder takes the
  // grant into its request in the same cycle and is never masked.
  always_comb begin
    for (int source = 0; source < 9; source++) begin
      eligible[source] = request[source] & ~(grant[source] & (source != DECODER))
                         & ({1'b0, beats[source]} <= credits) & (hold == 2'd0);
    end
  end

  // round robin from the last grant
  always_comb begin
    for (int source = 0; source < 9; source++) begin
      last_mask[source] = 4'(source) > last;
    end
    upper = eligible & last_mask;
    pick = '0;
    if (upper != '0) begin
      pick = upper & (~upper + 9'd1);
    end else begin
      pick = eligible & (~eligible + 9'd1);
    end
  end

  always_comb begin
    pick_beats = 2'd0;
    for (int source = 0; source < 9; source++) begin
      pick_beats = pick_beats | (beats[source] & {2{pick[source]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last <= 4'd8;
      hold <= '0;
    end else begin
      grant <= pick;
      // the port bus carries the granted beats on consecutive cycles
      if (pick != '0) begin
        hold <= pick_beats - 2'd1;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      for (int source = 0; source < 9; source++) begin
        if (pick[source]) begin
          last <= 4'(source);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd6;
    end else begin
      credits <= credits - {1'b0, pick_beats} + {2'b00, credit_return};
    end
  end

endmodule
