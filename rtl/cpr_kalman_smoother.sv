module cpr_kalman_smoother
  import cpr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  pilot_valid,
  input  logic                  pilot_first,
  input  logic                  pilot_end,
  input  logic                  pilot_bank,
  input  logic [PHASE_W-1:0]    pilot_phase,
  input  logic [INFO_W-1:0]     pilot_info,
  input  logic [INV_P_W-1:0]    inv_p0,
  input  logic [INV_P_W-1:0]    inv_p1,

  output logic                  record_valid,
  output logic                  record_last,
  output logic [PHASE_W-1:0]    record_mu,
  output logic [SLOPE_W-1:0]    record_slope,
  output logic [PHASE_W-1:0]    record_mu_end
);

  // stage numbers count cycles after the input; the queue write is stage LAT_SMOOTH
  localparam int LAST = LAT_SMOOTH - 1;
  localparam int D_W = 17;
  localparam int MINOR_W = 17;
  localparam int WEIGHT_W = 21;
  localparam int SUM_W = 25;
  localparam int NUMERATOR_W = 45;
  localparam int MAGNITUDE_W = 41;
  localparam int QUOTIENT_W = 17;
  localparam int CORRECTION_W = QUOTIENT_W + 1;
  localparam int CHUNK = 7;
  localparam int CHUNK_PRODUCT_W = CHUNK + 1 + D_W;
  localparam int LOW_W = 23;
  localparam int HIGH_W = NUMERATOR_W - LOW_W;
  localparam int DIVIDED = 11;
  localparam int QUOTIENT_READY = DIVIDED + (QUOTIENT_W + 1) / 2;

  // pilot window, the three latest pilots of the open superframe
  logic [PHASE_W-1:0] window_phase_q [1:3];
  logic [INFO_W-1:0]  window_info_q [1:3];
  logic [1:0]         count_q;
  logic               bank_q;
  logic               close_block;
  logic               close_end;

  // pilot k+2 closes block k, the end of the superframe closes the last full block
  assign close_block = pilot_valid & ~pilot_first & count_q[1];
  assign close_end = pilot_end & (count_q == 2'd3);

  always_ff @(posedge clk_core) begin
    if (pilot_valid) begin
      window_phase_q[1] <= window_phase_q[2];
      window_phase_q[2] <= window_phase_q[3];
      window_phase_q[3] <= pilot_phase;
      window_info_q[1] <= window_info_q[2];
      window_info_q[2] <= window_info_q[3];
      window_info_q[3] <= pilot_info;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_q <= '0;
      bank_q <= 1'b0;
    end else if (pilot_valid && pilot_first) begin
      count_q <= 2'd1;
      bank_q <= pilot_bank;
    end else if (pilot_valid) begin
      if (count_q != 2'd3) begin
        count_q <= count_q + 2'd1;
      end
    end else if (pilot_end) begin
      count_q <= '0;
    end
  end

  // record flags beside the data
  logic valid_q [1:LAST];
  logic last_q [1:LAST];
  logic bank_line_q [1:LAST];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[1] <= close_block | close_end;
      for (int stage = 2; stage <= LAST; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    last_q[1] <= close_end;
    bank_line_q[1] <= bank_q;
    for (int stage = 2; stage <= LAST; stage++) begin
      last_q[stage] <= last_q[stage-1];
      bank_line_q[stage] <= bank_line_q[stage-1];
    end
  end

  // stage 1: information, diagonal and unwrapped phases; a missing pilot has E = 0 and D = 0
  logic               first_missing;
  logic [INFO_W-1:0]  info1;
  logic [INFO_W-1:0]  info4;
  logic [INFO_W-1:0]  e1_q [1:3];
  logic [INFO_W-1:0]  e2_q [1:5];
  logic [INFO_W-1:0]  e3_q [1:5];
  logic [INFO_W-1:0]  e4_q [1:3];
  logic [INFO_W:0]    d1_q [1:3];
  logic [INFO_W:0]    d2_q;
  logic [INFO_W:0]    d3_q;
  logic [INFO_W:0]    d4_q [1:3];
  logic signed [D_W-1:0] turn1_q;
  logic signed [D_W-1:0] delta1_q [2:6];
  logic signed [D_W-1:0] delta3_q [1:6];
  logic signed [D_W-1:0] delta4_q [2:6];
  logic signed [PHASE_W-1:0] step4_q;
  logic [PHASE_W-1:0] phi2_q [1:21];

  logic [PHASE_W-1:0] turn1;
  logic [PHASE_W-1:0] turn3;
  logic [PHASE_W-1:0] turn4;

  assign first_missing = ~count_q[0];
  assign turn1 = window_phase_q[1] - window_phase_q[2];
  assign turn3 = window_phase_q[3] - window_phase_q[2];
  assign turn4 = pilot_phase - window_phase_q[3];
  assign info1 = first_missing ? '0 : window_info_q[1];
  assign info4 = close_end ? '0 : pilot_info;

  always_ff @(posedge clk_core) begin
    e1_q[1] <= info1;
    e2_q[1] <= window_info_q[2];
    e3_q[1] <= window_info_q[3];
    e4_q[1] <= info4;
    d1_q[1] <= (INFO_W+1)'(info1) + (INFO_W+1)'(256);
    d2_q <= (INFO_W+1)'(window_info_q[2]) + (INFO_W+1)'(512);
    d3_q <= (INFO_W+1)'(window_info_q[3]) + (INFO_W+1)'(512);
    d4_q[1] <= (INFO_W+1)'(info4) + (INFO_W+1)'(256);
    turn1_q <= first_missing ? '0 : D_W'(signed'(turn1));
    delta3_q[1] <= D_W'(signed'(turn3));
    step4_q <= signed'(turn4);
    phi2_q[1] <= window_phase_q[2];

    // stage 2: D1 = -wrap16(phi2 - phi1) is +32768 at half a turn, where
    // wrap16(phi1 - phi2) gives -32768; D4 = D3 + wrap16(phi4 - phi3)
    if (turn1_q == -D_W'(32768)) begin
      delta1_q[2] <= D_W'(32768);
    end else begin
      delta1_q[2] <= turn1_q;
    end
    if (last_q[1]) begin
      delta4_q[2] <= '0;
    end else begin
      delta4_q[2] <= delta3_q[1] + D_W'(step4_q);
    end

    // operands held for the later stages
    for (int stage = 2; stage <= 3; stage++) begin
      e1_q[stage] <= e1_q[stage-1];
      e4_q[stage] <= e4_q[stage-1];
      d1_q[stage] <= d1_q[stage-1];
      d4_q[stage] <= d4_q[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      e2_q[stage] <= e2_q[stage-1];
      e3_q[stage] <= e3_q[stage-1];
    end
    for (int stage = 3; stage <= 6; stage++) begin
      delta1_q[stage] <= delta1_q[stage-1];
      delta4_q[stage] <= delta4_q[stage-1];
    end
    for (int stage = 2; stage <= 6; stage++) begin
      delta3_q[stage] <= delta3_q[stage-1];
    end
    for (int stage = 2; stage <= 21; stage++) begin
      phi2_q[stage] <= phi2_q[stage-1];
    end
  end

  // stages 2-3: leading and trailing minors, t2, f3, d1*d4 and the outer weights
  logic [MINOR_W-1:0] t2;
  logic [MINOR_W-1:0] f3;
  logic [MINOR_W-1:0] d1d4;
  logic [MINOR_W-1:0] g4;
  logic [MINOR_W-1:0] h1;
  logic [MINOR_W-1:0] g4_q [4:7];
  logic [MINOR_W-1:0] h1_q [4:7];

  cpr_multiplier #(.A_W(INFO_W+1), .B_W(INFO_W+1), .SPLIT(7), .SHIFT(8), .OFFSET(-65536), .PRODUCT_W(MINOR_W))
    u_t2 (.clk(clk_core), .a(d1_q[1]), .b(d2_q), .product(t2));

  cpr_multiplier #(.A_W(INFO_W+1), .B_W(INFO_W+1), .SPLIT(7), .SHIFT(8), .OFFSET(-65536), .PRODUCT_W(MINOR_W))
    u_f3 (.clk(clk_core), .a(d4_q[1]), .b(d3_q), .product(f3));

  cpr_multiplier #(.A_W(INFO_W+1), .B_W(INFO_W+1), .SPLIT(7), .SHIFT(8), .PRODUCT_W(MINOR_W))
    u_d1d4 (.clk(clk_core), .a(d1_q[1]), .b(d4_q[1]), .product(d1d4));

  cpr_multiplier #(.A_W(INFO_W+1), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(MINOR_W))
    u_g4 (.clk(clk_core), .a(d1_q[1]), .b(e4_q[1]), .product(g4));

  cpr_multiplier #(.A_W(INFO_W+1), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(MINOR_W))
    u_h1 (.clk(clk_core), .a(d4_q[1]), .b(e1_q[1]), .product(h1));

  // stages 4-5: inner weights
  logic [WEIGHT_W-1:0] g1;
  logic [WEIGHT_W-1:0] g3;
  logic [WEIGHT_W-1:0] h2;
  logic [WEIGHT_W-1:0] h4;
  logic [WEIGHT_W-1:0] g1_q [6:7];
  logic [WEIGHT_W-1:0] g3_q [6:7];
  logic [WEIGHT_W-1:0] h2_q [6:7];
  logic [WEIGHT_W-1:0] h4_q [6:7];
  logic [WEIGHT_W-1:0] d1f3;
  logic [WEIGHT_W-1:0] t2d4;

  cpr_multiplier #(.A_W(MINOR_W), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(WEIGHT_W))
    u_g1 (.clk(clk_core), .a(f3), .b(e1_q[3]), .product(g1));

  cpr_multiplier #(.A_W(MINOR_W), .B_W(INFO_W+1), .SPLIT(7), .SHIFT(8), .PRODUCT_W(WEIGHT_W))
    u_d1f3 (.clk(clk_core), .a(f3), .b(d1_q[3]), .product(d1f3));

  cpr_multiplier #(.A_W(MINOR_W), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(WEIGHT_W))
    u_g3 (.clk(clk_core), .a(d1d4), .b(e3_q[3]), .product(g3));

  cpr_multiplier #(.A_W(MINOR_W), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(WEIGHT_W))
    u_h2 (.clk(clk_core), .a(d1d4), .b(e2_q[3]), .product(h2));

  cpr_multiplier #(.A_W(MINOR_W), .B_W(INFO_W+1), .SPLIT(7), .SHIFT(8), .PRODUCT_W(WEIGHT_W))
    u_t2d4 (.clk(clk_core), .a(t2), .b(d4_q[3]), .product(t2d4));

  cpr_multiplier #(.A_W(MINOR_W), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(WEIGHT_W))
    u_h4 (.clk(clk_core), .a(t2), .b(e4_q[3]), .product(h4));

  // stages 6-7: the weights of pilot 2 for o2 and of pilot 3 for o3
  logic [SUM_W-1:0] g2;
  logic [SUM_W-1:0] h3;

  cpr_multiplier #(.A_W(WEIGHT_W), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(SUM_W))
    u_g2 (.clk(clk_core), .a(d1f3), .b(e2_q[5]), .product(g2));

  cpr_multiplier #(.A_W(WEIGHT_W), .B_W(INFO_W), .SPLIT(6), .SHIFT(8), .PRODUCT_W(SUM_W))
    u_h3 (.clk(clk_core), .a(t2d4), .b(e3_q[5]), .product(h3));

  always_ff @(posedge clk_core) begin
    g4_q[4] <= g4;
    h1_q[4] <= h1;
    for (int stage = 5; stage <= 7; stage++) begin
      g4_q[stage] <= g4_q[stage-1];
      h1_q[stage] <= h1_q[stage-1];
    end
    g1_q[6] <= g1;
    g3_q[6] <= g3;
    h2_q[6] <= h2;
    h4_q[6] <= h4;
    g1_q[7] <= g1_q[6];
    g3_q[7] <= g3_q[6];
    h2_q[7] <= h2_q[6];
    h4_q[7] <= h4_q[6];
  end

  // stage 8: weight sums and 7-bit slices of the weighted phase products
  // N2 = g1*D1 + g3*D3 + g4*D4, N3 = h1*D1 + h3*D3 + h4*D4
  localparam int TERMS = 3;
  localparam int ROWS = 10;
  localparam int ROWS2 = 9;
  localparam int ROW_TERM [ROWS] = '{0, 0, 0, 1, 1, 1, 1, 2, 2, 2};
  localparam int ROW_SLICE [ROWS] = '{0, 1, 2, 0, 1, 2, 3, 0, 1, 2};
  localparam int ROW2_TERM [ROWS2] = '{0, 0, 0, 1, 1, 1, 2, 2, 2};
  localparam int ROW2_SLICE [ROWS2] = '{0, 1, 2, 0, 1, 2, 0, 1, 2};

  logic [4*CHUNK-1:0] weight2 [TERMS];
  logic [4*CHUNK-1:0] weight3 [TERMS];
  logic signed [D_W-1:0] n2_delta_q [TERMS];
  logic signed [D_W-1:0] n3_delta_q [TERMS];
  logic signed [CHUNK_PRODUCT_W-1:0] slice2_q [ROWS2];
  logic signed [CHUNK_PRODUCT_W-1:0] slice3_q [ROWS];
  logic [SUM_W-1:0] sum2_q [8:11];
  logic [SUM_W-1:0] sum3_q [8:11];

  assign weight2[0] = (4*CHUNK)'(g1_q[7]);
  assign weight2[1] = (4*CHUNK)'(g3_q[7]);
  assign weight2[2] = (4*CHUNK)'(g4_q[7]);
  assign weight3[0] = (4*CHUNK)'(h1_q[7]);
  assign weight3[1] = (4*CHUNK)'(h3);
  assign weight3[2] = (4*CHUNK)'(h4_q[7]);
  // only h3 is wider than 21 bits, so N2 has no fourth slice of its second term;
  // N2 and N3 take separate copies of D at stage 7 to halve their fanout
  always_ff @(posedge clk_core) begin
    n2_delta_q[0] <= delta1_q[6];
    n2_delta_q[1] <= delta3_q[6];
    n2_delta_q[2] <= delta4_q[6];
    n3_delta_q[0] <= delta1_q[6];
    n3_delta_q[1] <= delta3_q[6];
    n3_delta_q[2] <= delta4_q[6];
  end

  always_ff @(posedge clk_core) begin
    for (int row = 0; row < ROWS2; row++) begin
      slice2_q[row] <= signed'({1'b0, weight2[ROW2_TERM[row]][ROW2_SLICE[row]*CHUNK +: CHUNK]}) * n2_delta_q[ROW2_TERM[row]];
    end
    for (int row = 0; row < ROWS; row++) begin
      slice3_q[row] <= signed'({1'b0, weight3[ROW_TERM[row]][ROW_SLICE[row]*CHUNK +: CHUNK]}) * n3_delta_q[ROW_TERM[row]];
    end
  end

  always_ff @(posedge clk_core) begin
    sum2_q[8] <= SUM_W'(g1_q[7]) + g2 + SUM_W'(g3_q[7]) + SUM_W'(g4_q[7]);
    sum3_q[8] <= SUM_W'(h1_q[7]) + SUM_W'(h2_q[7]) + h3 + SUM_W'(h4_q[7]);
    for (int stage = 9; stage <= 11; stage++) begin
      sum2_q[stage] <= sum2_q[stage-1];
      sum3_q[stage] <= sum3_q[stage-1];
    end
  end

  // stage 9: carry-save sum of the slices
  function automatic logic [2*NUMERATOR_W-1:0] add3(logic [NUMERATOR_W-1:0] a, logic [NUMERATOR_W-1:0] b,
                                                      logic [NUMERATOR_W-1:0] c);
    logic [NUMERATOR_W-1:0] sum;
    logic [NUMERATOR_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [2*NUMERATOR_W-1:0] reduce(logic signed [CHUNK_PRODUCT_W-1:0] slices [ROWS]);
    logic [NUMERATOR_W-1:0] rows [ROWS];
    logic [NUMERATOR_W-1:0] level1 [7];
    logic [NUMERATOR_W-1:0] level2 [5];
    logic [NUMERATOR_W-1:0] level3 [4];
    logic [NUMERATOR_W-1:0] level4 [3];
    for (int row = 0; row < ROWS; row++) begin
      rows[row] = NUMERATOR_W'(slices[row]) << (ROW_SLICE[row] * CHUNK);
    end
    {level1[0], level1[1]} = add3(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = add3(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = add3(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    {level2[0], level2[1]} = add3(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = add3(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[0], level3[1]} = add3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[0], level4[1]} = add3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  logic [NUMERATOR_W-1:0] save2_sum_q;
  logic [NUMERATOR_W-1:0] save2_carry_q;
  logic [NUMERATOR_W-1:0] save3_sum_q;
  logic [NUMERATOR_W-1:0] save3_carry_q;

  logic signed [CHUNK_PRODUCT_W-1:0] rows2 [ROWS];

  // N2's rows take N3's places, with the fourth slice of the second term empty
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      rows2[row] = '0;
    end
    for (int row = 0; row < 6; row++) begin
      rows2[row] = slice2_q[row];
    end
    for (int row = 6; row < ROWS2; row++) begin
      rows2[row+1] = slice2_q[row];
    end
  end

  always_ff @(posedge clk_core) begin
    {save2_sum_q, save2_carry_q} <= reduce(rows2);
    {save3_sum_q, save3_carry_q} <= reduce(slice3_q);
  end

  // stages 10-11: N and -N in two halves, then |N| and its sign
  logic [LOW_W-1:0]   low2_sum_inverse;
  logic [LOW_W-1:0]   low2_carry_inverse;
  logic [LOW_W-1:0]   low3_sum_inverse;
  logic [LOW_W-1:0]   low3_carry_inverse;
  logic [LOW_W:0]     low2_plus;
  logic [LOW_W+1:0]   low2_minus;
  logic [LOW_W:0]     low3_plus;
  logic [LOW_W+1:0]   low3_minus;
  logic [LOW_W:0]     low2_plus_q;
  logic [LOW_W+1:0]   low2_minus_q;
  logic [LOW_W:0]     low3_plus_q;
  logic [LOW_W+1:0]   low3_minus_q;
  logic [HIGH_W-1:0]  high2_sum_q;
  logic [HIGH_W-1:0]  high2_carry_q;
  logic [HIGH_W-1:0]  high3_sum_q;
  logic [HIGH_W-1:0]  high3_carry_q;

  assign low2_sum_inverse = ~save2_sum_q[LOW_W-1:0];
  assign low2_carry_inverse = ~save2_carry_q[LOW_W-1:0];
  assign low3_sum_inverse = ~save3_sum_q[LOW_W-1:0];
  assign low3_carry_inverse = ~save3_carry_q[LOW_W-1:0];
  assign low2_plus = (LOW_W+1)'(save2_sum_q[LOW_W-1:0]) + (LOW_W+1)'(save2_carry_q[LOW_W-1:0]);
  assign low2_minus = (LOW_W+2)'(low2_sum_inverse) + (LOW_W+2)'(low2_carry_inverse) + (LOW_W+2)'(2);
  assign low3_plus = (LOW_W+1)'(save3_sum_q[LOW_W-1:0]) + (LOW_W+1)'(save3_carry_q[LOW_W-1:0]);
  assign low3_minus = (LOW_W+2)'(low3_sum_inverse) + (LOW_W+2)'(low3_carry_inverse) + (LOW_W+2)'(2);

  always_ff @(posedge clk_core) begin
    low2_plus_q <= low2_plus;
    low2_minus_q <= low2_minus;
    low3_plus_q <= low3_plus;
    low3_minus_q <= low3_minus;
    high2_sum_q <= save2_sum_q[NUMERATOR_W-1:LOW_W];
    high2_carry_q <= save2_carry_q[NUMERATOR_W-1:LOW_W];
    high3_sum_q <= save3_sum_q[NUMERATOR_W-1:LOW_W];
    high3_carry_q <= save3_carry_q[NUMERATOR_W-1:LOW_W];
  end

  logic [HIGH_W-1:0] high2_plus;
  logic [HIGH_W-1:0] high2_minus;
  logic [HIGH_W-1:0] high3_plus;
  logic [HIGH_W-1:0] high3_minus;
  logic [MAGNITUDE_W-1:0] magnitude2_q;
  logic [MAGNITUDE_W-1:0] magnitude3_q;
  logic negative2_q [DIVIDED:QUOTIENT_READY];
  logic negative3_q [DIVIDED:QUOTIENT_READY];

  assign high2_plus = high2_sum_q + high2_carry_q + HIGH_W'(low2_plus_q[LOW_W]);
  assign high2_minus = ~high2_sum_q + ~high2_carry_q + HIGH_W'(low2_minus_q[LOW_W+1:LOW_W]);
  assign high3_plus = high3_sum_q + high3_carry_q + HIGH_W'(low3_plus_q[LOW_W]);
  assign high3_minus = ~high3_sum_q + ~high3_carry_q + HIGH_W'(low3_minus_q[LOW_W+1:LOW_W]);

  always_ff @(posedge clk_core) begin
    negative2_q[DIVIDED] <= high2_plus[HIGH_W-1];
    negative3_q[DIVIDED] <= high3_plus[HIGH_W-1];
    if (high2_plus[HIGH_W-1]) begin
      magnitude2_q <= MAGNITUDE_W'({high2_minus, low2_minus_q[LOW_W-1:0]});
    end else begin
      magnitude2_q <= MAGNITUDE_W'({high2_plus, low2_plus_q[LOW_W-1:0]});
    end
    if (high3_plus[HIGH_W-1]) begin
      magnitude3_q <= MAGNITUDE_W'({high3_minus, low3_minus_q[LOW_W-1:0]});
    end else begin
      magnitude3_q <= MAGNITUDE_W'({high3_plus, low3_plus_q[LOW_W-1:0]});
    end
    for (int stage = DIVIDED + 1; stage <= QUOTIENT_READY; stage++) begin
      negative2_q[stage] <= negative2_q[stage-1];
      negative3_q[stage] <= negative3_q[stage-1];
    end
  end

  // stages 12-20: |N| / S
  logic [QUOTIENT_W-1:0] quotient2;
  logic [QUOTIENT_W-1:0] quotient3;

  cpr_divider #(.DIVIDEND_W(MAGNITUDE_W), .DIVISOR_W(SUM_W), .QUOTIENT_W(QUOTIENT_W))
    u_divide2 (.clk(clk_core), .dividend(magnitude2_q), .divisor(sum2_q[11]), .quotient(quotient2));

  cpr_divider #(.DIVIDEND_W(MAGNITUDE_W), .DIVISOR_W(SUM_W), .QUOTIENT_W(QUOTIENT_W))
    u_divide3 (.clk(clk_core), .dividend(magnitude3_q), .divisor(sum3_q[11]), .quotient(quotient3));

  // stage 21: o2 and o3, truncated toward zero
  logic signed [CORRECTION_W-1:0] o2_q;
  logic signed [CORRECTION_W-1:0] o3_q;

  always_ff @(posedge clk_core) begin
    if (negative2_q[QUOTIENT_READY]) begin
      o2_q <= -CORRECTION_W'(quotient2);
    end else begin
      o2_q <= CORRECTION_W'(quotient2);
    end
    if (negative3_q[QUOTIENT_READY]) begin
      o3_q <= -CORRECTION_W'(quotient3);
    end else begin
      o3_q <= CORRECTION_W'(quotient3);
    end
  end

  // stage 22: smoothed phases at pilots 2 and 3, and their difference
  logic [PHASE_W-1:0]          mu_q [22:LAST];
  logic [PHASE_W-1:0]          mu_end_q [22:LAST];
  logic signed [CORRECTION_W:0]    difference_q;

  always_ff @(posedge clk_core) begin
    mu_q[22] <= phi2_q[21] + o2_q[PHASE_W-1:0];
    mu_end_q[22] <= phi2_q[21] + o3_q[PHASE_W-1:0];
    difference_q <= (CORRECTION_W+1)'(o3_q) - (CORRECTION_W+1)'(o2_q);
    for (int stage = 23; stage <= LAST; stage++) begin
      mu_q[stage] <= mu_q[stage-1];
      mu_end_q[stage] <= mu_end_q[stage-1];
    end
  end

  // stages 23-24: slope = (o3 - o2) * INV_P in two halves, with INV_P of the record's bank
  localparam int SLOPE_FULL_W = CORRECTION_W + 1 + INV_P_W;

  logic [INV_P_W-1:0]               inv_p_q;
  logic signed [CORRECTION_W+7:0]       slope_low_q;
  logic signed [CORRECTION_W+6:0]       slope_high_q;
  logic signed [SLOPE_FULL_W-1:0]   slope_full_q;

  always_ff @(posedge clk_core) begin
    inv_p_q <= bank_line_q[21] ? inv_p1 : inv_p0;
    slope_low_q <= difference_q * signed'({1'b0, inv_p_q[5:0]});
    slope_high_q <= difference_q * signed'({1'b0, inv_p_q[INV_P_W-1:6]});
    slope_full_q <= SLOPE_FULL_W'(slope_low_q) + (SLOPE_FULL_W'(slope_high_q) <<< 6);
  end

  // stage 25: sat24
  localparam logic signed [SLOPE_FULL_W-1:0] SLOPE_MAX = SLOPE_FULL_W'((1 << (SLOPE_W - 1)) - 1);
  localparam logic signed [SLOPE_FULL_W-1:0] SLOPE_MIN = -SLOPE_FULL_W'(1 << (SLOPE_W - 1));

  always_ff @(posedge clk_core) begin
    if (slope_full_q > SLOPE_MAX) begin
      record_slope <= SLOPE_MAX[SLOPE_W-1:0];
    end else if (slope_full_q < SLOPE_MIN) begin
      record_slope <= SLOPE_MIN[SLOPE_W-1:0];
    end else begin
      record_slope <= slope_full_q[SLOPE_W-1:0];
    end
  end

  assign record_valid = valid_q[LAST];
  assign record_last = last_q[LAST];
  assign record_mu = mu_q[LAST];
  assign record_mu_end = mu_end_q[LAST];

endmodule
