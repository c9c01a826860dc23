module cpr_multiplier #(
  parameter int A_W = 13,
  parameter int B_W = 13,
  parameter int SPLIT = 7,
  parameter int SHIFT = 8,
  parameter int OFFSET = 0,
  parameter int PRODUCT_W = 17
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [PRODUCT_W-1:0] product
);

  localparam int FULL_W = A_W + B_W;

  // two halves of b in the first cycle, their sum in the second
  logic [A_W+SPLIT-1:0]     low_q;
  logic [FULL_W-SPLIT-1:0]  high_q;
  logic [FULL_W-1:0]        sum;
  logic [FULL_W-1:0]        shifted;

  always_ff @(posedge clk) begin
    low_q <= a * b[SPLIT-1:0];
    high_q <= a * b[B_W-1:SPLIT];
  end

  assign sum = FULL_W'(low_q) + {high_q, SPLIT'(0)} + FULL_W'(OFFSET);
  assign shifted = sum >> SHIFT;

  always_ff @(posedge clk) begin
    product <= shifted[PRODUCT_W-1:0];
  end

endmodule
