module cpr_divider #(
  parameter int DIVIDEND_W = 41,
  parameter int DIVISOR_W = 25,
  parameter int QUOTIENT_W = 17
) (
  input  logic                  clk,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic [QUOTIENT_W-1:0] quotient
);

  // restoring division, one quotient bit in the first stage and two in
  // every later one; the caller keeps dividend below divisor * 2^QUOTIENT_W,
  // and QUOTIENT_W is odd
  localparam int STAGES = (QUOTIENT_W + 1) / 2;
  localparam int PART_W = DIVISOR_W + 2;
  localparam int TOP_W = DIVIDEND_W - QUOTIENT_W + 1;

  // word holds the dividend bits still to come above the quotient bits found
  logic [QUOTIENT_W-1:0] word_q [STAGES];
  logic [DIVISOR_W-1:0]  remainder_q [STAGES-1];
  logic [DIVISOR_W-1:0]  divisor_q [STAGES-1];
  logic [PART_W-1:0]     triple_q [STAGES-1];

  // first quotient bit
  logic [TOP_W-1:0]  top;
  logic [PART_W-1:0] first_difference;
  logic              first_bit;

  assign top = dividend[DIVIDEND_W-1:QUOTIENT_W-1];
  assign first_difference = PART_W'(top) - PART_W'(divisor);
  assign first_bit = ~first_difference[PART_W-1];

  // radix-4 steps against one, two and three times the divisor
  logic [1:0]           digit [1:STAGES-1];
  logic [DIVISOR_W-1:0] remainder [1:STAGES-1];

  always_comb begin
    for (int stage = 1; stage < STAGES; stage++) begin
      logic [PART_W-1:0] partial;
      logic [PART_W:0]   minus_one;
      logic [PART_W:0]   minus_two;
      logic [PART_W:0]   minus_three;
      partial = {remainder_q[stage-1], word_q[stage-1][QUOTIENT_W-1:QUOTIENT_W-2]};
      minus_one = {1'b0, partial} - {2'b00, divisor_q[stage-1]};
      minus_two = {1'b0, partial} - {1'b0, divisor_q[stage-1], 1'b0};
      minus_three = {1'b0, partial} - {1'b0, triple_q[stage-1]};
      if (!minus_three[PART_W]) begin
        digit[stage] = 2'd3;
        remainder[stage] = minus_three[DIVISOR_W-1:0];
      end else if (!minus_two[PART_W]) begin
        digit[stage] = 2'd2;
        remainder[stage] = minus_two[DIVISOR_W-1:0];
      end else if (!minus_one[PART_W]) begin
        digit[stage] = 2'd1;
        remainder[stage] = minus_one[DIVISOR_W-1:0];
      end else begin
        digit[stage] = 2'd0;
        remainder[stage] = partial[DIVISOR_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_q[0] <= {dividend[QUOTIENT_W-2:0], first_bit};
    remainder_q[0] <= first_bit ? first_difference[DIVISOR_W-1:0] : DIVISOR_W'(top);
    divisor_q[0] <= divisor;
    triple_q[0] <= PART_W'(divisor) + {1'b0, divisor, 1'b0};
    for (int stage = 1; stage < STAGES; stage++) begin
      word_q[stage] <= {word_q[stage-1][QUOTIENT_W-3:0], digit[stage]};
    end
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      remainder_q[stage] <= remainder[stage];
      divisor_q[stage] <= divisor_q[stage-1];
      triple_q[stage] <= triple_q[stage-1];
    end
  end

  assign quotient = word_q[STAGES-1];

endmodule
