module cpr_ma_filter
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic [1:0]               index,
  input  logic                     first,
  input  logic                     last,
  input  logic [LANES*RES_W-1:0]   residual,
  input  logic [LANES-1:0]         weight,
  input  logic [2*RES_W-1:0]       prev_residual,
  input  logic [1:0]               prev_weight,
  input  logic [2*RES_W-1:0]       next_residual,
  input  logic [1:0]               next_weight,
  output logic [LANES*RES_W-1:0]   average
);

  localparam int SUM_W = RES_W + 3;
  localparam int COUNT_W = 3;
  localparam int RECIP_W = $bits(RECIP[0]);
  localparam int HALF_W = RECIP_W / 2;
  localparam int PART_W = SUM_W + HALF_W;
  localparam int PRODUCT_W = SUM_W + RECIP_W;

  // a member's residual, read as signed, counts only with its weight set
  function automatic logic signed [SUM_W-1:0] member(input logic [RES_W-1:0] value, input logic present);
    return present ? SUM_W'(signed'(value)) : '0;
  endfunction

  logic wrap_prev_q;
  logic wrap_next_q;

  always_ff @(posedge clk) begin
    wrap_prev_q <= index == 2'd0;
    wrap_next_q <= index == 2'(PARTS - 1);
  end

  // window cuts of the same cycle
  logic first_held;
  logic last_held;
  logic last_q [1:2];

  cpr_delay #(.WIDTH(2), .DEPTH(LAT_INTERP + 2 * LAT_EM)) u_flag_delay (
    .clk,
    .d({last, first}),
    .q({last_held, first_held})
  );

  always_ff @(posedge clk) begin
    last_q[1] <= last_held;
    last_q[2] <= last_q[1];
  end

  // index 0 takes its previous members one register later and index 3 its
  // next ones one register earlier, because across the wrap the bordering
  // lanes belong to the cycle before or after. The held previous weights are
  // cleared at a first cycle, which cuts the window there.
  logic [2*RES_W-1:0] prev_held_q;
  logic [1:0]         prev_weight_held_q;
  logic [2*RES_W-1:0] next_held_q;
  logic [1:0]         next_weight_held_q;

  always_ff @(posedge clk) begin
    prev_held_q <= prev_residual;
    prev_weight_held_q <= first_held ? 2'b00 : prev_weight;
    next_held_q <= next_residual;
    next_weight_held_q <= next_weight;
  end

  // own lanes
  logic signed [SUM_W-1:0] own_sum;
  logic [COUNT_W-1:0]      own_count;
  logic signed [SUM_W-1:0] own_sum_q;
  logic [COUNT_W-1:0]      own_count_q;

  always_comb begin
    own_sum = '0;
    own_count = '0;
    for (int j = 0; j < LANES; j++) begin
      own_sum = own_sum + member(residual[RES_W*j +: RES_W], weight[j]);
      own_count = own_count + COUNT_W'(weight[j]);
    end
  end

  always_ff @(posedge clk) begin
    own_sum_q <= own_sum;
    own_count_q <= own_count;
  end

  // both candidate sums are formed and the static index picks one after
  // the adders, which keeps its fan-out off the adder paths
  for (genvar j = 0; j < LANES; j++) begin : lane
    localparam int PREV_COUNT = j < 2 ? 2 - j : 0;
    localparam int NEXT_COUNT = j + 3 > LANES ? j + 3 - LANES : 0;

    // previous partition
    logic signed [SUM_W-1:0] partial_near;
    logic signed [SUM_W-1:0] partial_wrap;
    logic [COUNT_W-1:0]      partial_count_near;
    logic [COUNT_W-1:0]      partial_count_wrap;
    logic signed [SUM_W-1:0] partial_q;
    logic [COUNT_W-1:0]      partial_count_q;

    always_comb begin
      partial_near = own_sum_q;
      partial_wrap = own_sum_q;
      partial_count_near = own_count_q;
      partial_count_wrap = own_count_q;
      for (int k = 2 - PREV_COUNT; k < 2; k++) begin
        partial_near = partial_near + member(prev_residual[RES_W*k +: RES_W], prev_weight[k]);
        partial_wrap = partial_wrap + member(prev_held_q[RES_W*k +: RES_W], prev_weight_held_q[k]);
        partial_count_near = partial_count_near + COUNT_W'(prev_weight[k]);
        partial_count_wrap = partial_count_wrap + COUNT_W'(prev_weight_held_q[k]);
      end
    end

    always_ff @(posedge clk) begin
      partial_q <= wrap_prev_q ? partial_wrap : partial_near;
      partial_count_q <= wrap_prev_q ? partial_count_wrap : partial_count_near;
    end

    // next partition
    logic signed [SUM_W-1:0] total_near;
    logic signed [SUM_W-1:0] total_wrap;
    logic [COUNT_W-1:0]      total_count_near;
    logic [COUNT_W-1:0]      total_count_wrap;
    logic [COUNT_W-1:0]      total_count;
    logic signed [SUM_W-1:0] total_q;
    logic [RECIP_W-1:0]      recip_q;

    always_comb begin
      total_near = partial_q;
      total_wrap = partial_q;
      total_count_near = partial_count_q;
      total_count_wrap = partial_count_q;
      for (int k = 0; k < NEXT_COUNT; k++) begin
        total_near = total_near + member(next_held_q[RES_W*k +: RES_W], next_weight_held_q[k]);
        total_wrap = total_wrap + member(next_residual[RES_W*k +: RES_W], next_weight[k]);
        total_count_near = total_count_near + COUNT_W'(next_weight_held_q[k]);
        total_count_wrap = total_count_wrap + COUNT_W'(next_weight[k]);
      end
    end

    always_comb begin
      if (!wrap_next_q) begin
        total_count = total_count_near;
      end else if (last_q[2]) begin
        total_count = partial_count_q;
      end else begin
        total_count = total_count_wrap;
      end
    end

    // the reciprocal is looked up a stage ahead of its product, which keeps
    // the lookup off the multiply's path
    always_ff @(posedge clk) begin
      if (!wrap_next_q) begin
        total_q <= total_near;
      end else if (last_q[2]) begin
        total_q <= partial_q;
      end else begin
        total_q <= total_wrap;
      end
      recip_q <= RECIP[total_count];
    end

    // weighted mean, from two half products of the reciprocal
    logic signed [HALF_W:0]     recip_high;
    logic signed [HALF_W:0]     recip_low;
    logic signed [PART_W-1:0]   high_q;
    logic signed [PART_W-1:0]   low_q;
    logic signed [PRODUCT_W-1:0] product;

    assign recip_high = {1'b0, recip_q[RECIP_W-1:HALF_W]};
    assign recip_low = {1'b0, recip_q[HALF_W-1:0]};

    always_ff @(posedge clk) begin
      high_q <= total_q * recip_high;
      low_q <= total_q * recip_low;
    end

    assign product = (PRODUCT_W'(high_q) <<< HALF_W) + PRODUCT_W'(low_q);

    always_ff @(posedge clk) begin
      average[RES_W*j +: RES_W] <= product[RES_W+RECIP_SHIFT-1:RECIP_SHIFT];
    end
  end

endmodule
