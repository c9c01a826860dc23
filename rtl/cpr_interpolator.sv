module cpr_interpolator
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic [LANE_INDEX_W-1:0]   lane,
  input  logic                      pilot,
  input  logic [LANE_INDEX_W-1:0]   pilot_lane,
  input  logic [PHASE_W-1:0]        mu_a,
  input  logic signed [SLOPE_W-1:0] slope_a,
  input  logic [OFFSET_W-1:0]       off_a,
  input  logic [PHASE_W-1:0]        mu_b,
  input  logic signed [SLOPE_W-1:0] slope_b,
  output logic [PHASE_W-1:0]        phase,
  output logic [PHASE_W-1:0]        increment
);

  localparam int PRODUCT_W = SLOPE_W + OFFSET_W;

  // block of this lane and the offset in it
  logic                      next_block;
  logic signed [SLOPE_W-1:0] slope;
  logic [OFFSET_W-1:0]       offset;

  assign next_block = pilot && lane >= pilot_lane;
  assign slope = next_block ? slope_b : slope_a;
  assign offset = next_block ? OFFSET_W'(lane - pilot_lane) : off_a + OFFSET_W'(lane);

  // slope * offset is reduced to three rows here and added in the next
  // stage, so that the product spreads over both stages
  logic [PRODUCT_W-1:0] row [OFFSET_W];

  for (genvar k = 0; k < OFFSET_W; k++) begin : partial_product
    assign row[k] = offset[k] ? PRODUCT_W'(slope) << k : '0;
  end

  function automatic logic [PRODUCT_W-1:0] majority(input logic [PRODUCT_W-1:0] a,
                                                    input logic [PRODUCT_W-1:0] b,
                                                    input logic [PRODUCT_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [PRODUCT_W-1:0] sum_1a;
  logic [PRODUCT_W-1:0] carry_1a;
  logic [PRODUCT_W-1:0] sum_1b;
  logic [PRODUCT_W-1:0] carry_1b;
  logic [PRODUCT_W-1:0] sum_2a;
  logic [PRODUCT_W-1:0] carry_2a;
  logic [PRODUCT_W-1:0] sum_2b;
  logic [PRODUCT_W-1:0] carry_2b;
  logic [PRODUCT_W-1:0] sum_3;
  logic [PRODUCT_W-1:0] carry_3;

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = majority(row[0], row[1], row[2]);
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = majority(row[3], row[4], row[5]);

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = majority(sum_1a, carry_1a, sum_1b);
  assign sum_2b = carry_1b ^ row[6] ^ row[7];
  assign carry_2b = majority(carry_1b, row[6], row[7]);

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = majority(sum_2a, carry_2a, sum_2b);

  logic [PHASE_W-1:0]   mu_q;
  logic [PRODUCT_W-1:0] sum_q;
  logic [PRODUCT_W-1:0] carry_q;
  logic [PRODUCT_W-1:0] rest_q;

  always_ff @(posedge clk) begin
    mu_q <= next_block ? mu_b : mu_a;
    sum_q <= sum_3;
    carry_q <= carry_3;
    rest_q <= carry_2b;
  end

  // the caller adds phase and increment
  logic [PRODUCT_W-1:0] product;

  assign product = sum_q + carry_q + rest_q;

  always_ff @(posedge clk) begin
    phase <= mu_q;
    increment <= product[PHASE_W+15:16];
  end

endmodule
