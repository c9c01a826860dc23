module cpr_ma_filter
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic [1:0]               index,
  input  logic                     first,
  input  logic                     last,
  input  logic [LANES*RES_W-1:0]   residual,
  input  logic [2*RES_W-1:0]       prev_residual,
  input  logic [2*RES_W-1:0]       next_residual,
  output logic [LANES*RES_W-1:0]   average
);

  localparam int SUM_W = RES_W + 3;
  localparam int SCALED_W = SUM_W + 7;
  localparam int FACTOR3 = int'(RECIP3) / 257;
  localparam int FACTOR4 = int'(RECIP4) / 256;
  localparam int FACTOR5 = int'(RECIP5) / 257;

  logic wrap_prev_q;
  logic wrap_next_q;

  always_ff @(posedge clk) begin
    wrap_prev_q <= index == 2'd0;
    wrap_next_q <= index == 2'(PARTS - 1);
  end

  // window cuts of the same cycle
  logic first_held;
  logic last_held;
  logic first_q [1:2];
  logic last_q [1:2];

  cpr_delay #(.WIDTH(2), .DEPTH(LAT_INTERP + 2 * LAT_EM)) u_flag_delay (
    .clk,
    .d({last, first}),
    .q({last_held, first_held})
  );

  always_ff @(posedge clk) begin
    first_q[1] <= first_held;
    last_q[1] <= last_held;
    first_q[2] <= first_q[1];
    last_q[2] <= last_q[1];
  end

  // index 0 takes its previous residuals one register later and index 3 its
  // next ones one register earlier, because across the wrap the bordering
  // lanes belong to the cycle before or after. The held previous residuals
  // are cleared at a first cycle.
  logic [2*RES_W-1:0] prev_held_q;
  logic [2*RES_W-1:0] next_held_q;

  always_ff @(posedge clk) begin
    prev_held_q <= first_held ? '0 : prev_residual;
    next_held_q <= next_residual;
  end

  // own lanes
  logic signed [SUM_W-1:0] own_sum;
  logic signed [SUM_W-1:0] own_sum_q;

  always_comb begin
    own_sum = '0;
    for (int j = 0; j < LANES; j++) begin
      own_sum = own_sum + SUM_W'(signed'(residual[RES_W*j +: RES_W]));
    end
  end

  always_ff @(posedge clk) begin
    own_sum_q <= own_sum;
  end

  // both candidate sums are formed and the static index picks one after
  // the adders, which keeps its fan-out off the adder paths
  for (genvar j = 0; j < LANES; j++) begin : lane
    localparam int PREV_COUNT = j < 2 ? 2 - j : 0;
    localparam int NEXT_COUNT = j + 3 > LANES ? j + 3 - LANES : 0;

    // previous partition
    logic signed [SUM_W-1:0] partial_near;
    logic signed [SUM_W-1:0] partial_wrap;
    logic signed [SUM_W-1:0] partial_q;

    always_comb begin
      partial_near = own_sum_q;
      partial_wrap = own_sum_q;
      for (int k = 2 - PREV_COUNT; k < 2; k++) begin
        partial_near = partial_near + SUM_W'(signed'(prev_residual[RES_W*k +: RES_W]));
        partial_wrap = partial_wrap + SUM_W'(signed'(prev_held_q[RES_W*k +: RES_W]));
      end
    end

    always_ff @(posedge clk) begin
      partial_q <= wrap_prev_q ? partial_wrap : partial_near;
    end

    // next partition
    logic signed [SUM_W-1:0] total_near;
    logic signed [SUM_W-1:0] total_wrap;
    logic signed [SUM_W-1:0] total_q;
    logic [2:0]              count_q;

    always_comb begin
      total_near = partial_q;
      total_wrap = partial_q;
      for (int k = 0; k < NEXT_COUNT; k++) begin
        total_near = total_near + SUM_W'(signed'(next_held_q[RES_W*k +: RES_W]));
        total_wrap = total_wrap + SUM_W'(signed'(next_residual[RES_W*k +: RES_W]));
      end
    end

    always_ff @(posedge clk) begin
      if (!wrap_next_q) begin
        total_q <= total_near;
      end else if (last_q[2]) begin
        total_q <= partial_q;
      end else begin
        total_q <= total_wrap;
      end
      count_q <= 3'(5 - (wrap_prev_q && first_q[2] ? PREV_COUNT : 0) - (wrap_next_q && last_q[2] ? NEXT_COUNT : 0));
    end

    // mean, with RECIP3 = 85 * 257, RECIP4 = 64 * 256 and RECIP5 = 51 * 257
    logic signed [SCALED_W-1:0] scaled_q;
    logic                       even_q;

    always_ff @(posedge clk) begin
      case (count_q)
        3'd3: scaled_q <= total_q * SCALED_W'(FACTOR3);
        3'd4: scaled_q <= total_q * SCALED_W'(FACTOR4);
        default: scaled_q <= total_q * SCALED_W'(FACTOR5);
      endcase
      even_q <= count_q == 3'd4;
    end

    logic signed [SCALED_W+7:0] mean;

    assign mean = ((SCALED_W+8)'(scaled_q) <<< 8) + (even_q ? '0 : (SCALED_W+8)'(scaled_q));

    always_ff @(posedge clk) begin
      average[RES_W*j +: RES_W] <= mean[RES_W+15:16];
    end
  end

endmodule
