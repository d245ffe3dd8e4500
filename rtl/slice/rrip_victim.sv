module rrip_victim #(
  parameter int WAYS = 8
) (
  input  logic [WAYS-1:0] valid,
  input  logic [WAYS-1:0][1:0] rrpv,
  output logic [WAYS-1:0] victim_select,
  output logic [2:0] victim_way,
  output logic invalid_found,
  output logic [1:0] age
);

  logic [1:0] max_rrpv;
  logic [WAYS-1:0] oldest;
  logic [WAYS-1:0] invalid_select;
  logic [WAYS-1:0] oldest_select;

  always_comb begin
    max_rrpv = '0;
    for (int way = 0; way < WAYS; way = way + 1) begin
      if (rrpv[way] > max_rrpv) begin
        max_rrpv = rrpv[way];
      end
    end
  end

  for (genvar way = 0; way < WAYS; way = way + 1) begin : g_oldest
    assign oldest[way] = rrpv[way] == max_rrpv;
  end

  // lowest invalid way, else lowest way holding the largest value
  always_comb begin
    invalid_select = '0;
    oldest_select = '0;
    for (int way = WAYS - 1; way >= 0; way = way - 1) begin
      if (!valid[way]) begin
        invalid_select = '0;
        invalid_select[way] = 1'b1;
      end
      if (oldest[way]) begin
        oldest_select = '0;
        oldest_select[way] = 1'b1;
      end
    end
  end

  assign invalid_found = ~&valid;
  assign victim_select = invalid_found ? invalid_select : oldest_select;

  always_comb begin
    victim_way = '0;
    for (int way = 0; way < WAYS; way = way + 1) begin
      if (victim_select[way]) begin
        victim_way = 3'(way);
      end
    end
  end

  assign age = 2'd3 - max_rrpv;

endmodule
