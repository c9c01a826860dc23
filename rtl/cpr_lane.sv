module cpr_lane
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [LANE_INDEX_W-1:0]    lane,
  input  logic                       valid,
  input  logic                       bank,
  input  logic                       pilot,
  input  logic [LANE_INDEX_W-1:0]    pilot_lane,
  input  logic [PHASE_W-1:0]         mu_a,
  input  logic signed [SLOPE_W-1:0]  slope_a,
  input  logic [OFFSET_W-1:0]        off_a,
  input  logic [PHASE_W-1:0]         mu_b,
  input  logic signed [SLOPE_W-1:0]  slope_b,
  input  logic signed [SAMPLE_W-1:0] sample_i,
  input  logic signed [SAMPLE_W-1:0] sample_q,
  input  logic [1:0]                 cfg_format,
  input  logic [2*SOFT_GAIN_W-1:0]   cfg_soft_gain,
  output logic [RES_W-1:0]           residual,
  output logic                       weight,
  input  logic [RES_W-1:0]           average,
  output logic signed [SAMPLE_W-1:0] result_i,
  output logic signed [SAMPLE_W-1:0] result_q,
  output logic [OUT_PHASE_W-1:0]     result_phase
);

  localparam int SCALED_W = 13;
  localparam int BUSY_W = 7;

  // clock gate, open while an accepted cycle is in the pipeline
  logic [BUSY_W-1:0] busy_q;
  logic              lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else if (valid) begin
      busy_q <= BUSY_W'(LAT_LANE - 1);
    end else if (busy_q != '0) begin
      busy_q <= busy_q - BUSY_W'(1);
    end
  end

  cpr_clock_gate u_clock_gate (
    .clk,
    .enable(valid || busy_q != '0),
    .rst_n,
    .scan_en,
    .gated_clk(lane_clk)
  );

  // scaled sample, (y * 19898) >>> 12 with 19898 = 77 * 256 + 93 * 2
  logic signed [SAMPLE_W+7:0]  high_i_q;
  logic signed [SAMPLE_W+7:0]  high_q_q;
  logic signed [SAMPLE_W+7:0]  low_i_q;
  logic signed [SAMPLE_W+7:0]  low_q_q;
  logic signed [SCALED_W-1:0]  scaled_i_q;
  logic signed [SCALED_W-1:0]  scaled_q_q;

  always_ff @(posedge lane_clk) begin
    high_i_q <= sample_i * 8'sd77;
    high_q_q <= sample_q * 8'sd77;
    low_i_q <= sample_i * 8'sd93;
    low_q_q <= sample_q * 8'sd93;
  end

  always_ff @(posedge lane_clk) begin
    scaled_i_q <= SCALED_W'(((27'(high_i_q) <<< 8) + (27'(low_i_q) <<< 1)) >>> 12);
    scaled_q_q <= SCALED_W'(((27'(high_q_q) <<< 8) + (27'(low_q_q) <<< 1)) >>> 12);
  end

  // initial phase
  logic [PHASE_W-1:0] block_phase;
  logic [PHASE_W-1:0] block_increment;
  logic [PHASE_W-1:0] initial_phase_q;

  cpr_interpolator u_interpolator (
    .clk(lane_clk),
    .lane,
    .pilot,
    .pilot_lane,
    .mu_a,
    .slope_a,
    .off_a,
    .mu_b,
    .slope_b,
    .phase(block_phase),
    .increment(block_increment)
  );

  // the first rotator adds the two parts itself, the later steps take the sum
  always_ff @(posedge lane_clk) begin
    initial_phase_q <= block_phase + block_increment;
  end

  logic first_bank;

  cpr_delay #(.WIDTH(1), .DEPTH(LAT_INTERP)) u_first_bank_delay (
    .clk(lane_clk),
    .d(bank),
    .q(first_bank)
  );

  // first iteration
  logic [PHASE_W-1:0] first_estimate;
  logic               second_bank;

  cpr_em_stage u_first_iteration (
    .clk(lane_clk),
    .bank(first_bank),
    .sample_i(CORDIC_W'(scaled_i_q)),
    .sample_q(CORDIC_W'(scaled_q_q)),
    .phase(block_phase),
    .increment(block_increment),
    .base('0),
    .cfg_format,
    .cfg_soft_gain,
    .estimate(first_estimate),
    .weight(),
    .bank_delayed(second_bank)
  );

  // second iteration
  logic [2*SCALED_W-1:0] second_sample;
  logic [PHASE_W-1:0]    second_phase;
  logic [PHASE_W-1:0]    second_base;

  cpr_delay #(.WIDTH(2 * SCALED_W), .DEPTH(LAT_EM)) u_second_sample_delay (
    .clk(lane_clk),
    .d({scaled_q_q, scaled_i_q}),
    .q(second_sample)
  );

  cpr_delay #(.WIDTH(PHASE_W), .DEPTH(LAT_EM - 1)) u_second_phase_delay (
    .clk(lane_clk),
    .d(initial_phase_q),
    .q(second_phase)
  );

  cpr_delay #(.WIDTH(PHASE_W), .DEPTH(LAT_EM - LAT_VECTOR)) u_second_base_delay (
    .clk(lane_clk),
    .d(first_estimate),
    .q(second_base)
  );

  cpr_em_stage u_second_iteration (
    .clk(lane_clk),
    .bank(second_bank),
    .sample_i(CORDIC_W'(signed'(second_sample[SCALED_W-1:0]))),
    .sample_q(CORDIC_W'(signed'(second_sample[2*SCALED_W-1:SCALED_W]))),
    .phase(second_phase),
    .increment(first_estimate),
    .base(second_base),
    .cfg_format,
    .cfg_soft_gain,
    .estimate(residual),
    .weight,
    .bank_delayed()
  );

  // final rotation by the filtered phase
  logic [2*SCALED_W-1:0] final_sample;
  logic [PHASE_W-1:0]    final_phase;
  logic [PHASE_W-1:0]    final_theta;

  cpr_delay #(.WIDTH(2 * SCALED_W), .DEPTH(LAT_EM + LAT_MA)) u_final_sample_delay (
    .clk(lane_clk),
    .d(second_sample),
    .q(final_sample)
  );

  cpr_delay #(.WIDTH(PHASE_W), .DEPTH(LAT_EM + LAT_MA)) u_final_phase_delay (
    .clk(lane_clk),
    .d(second_phase),
    .q(final_phase)
  );

  cpr_rotator u_final_rotator (
    .clk(lane_clk),
    .x(CORDIC_W'(signed'(final_sample[SCALED_W-1:0]))),
    .y(CORDIC_W'(signed'(final_sample[2*SCALED_W-1:SCALED_W]))),
    .phase(final_phase),
    .increment(average),
    .rotated_x(result_i),
    .rotated_y(result_q)
  );

  assign final_theta = final_phase + average;

  cpr_delay #(.WIDTH(OUT_PHASE_W), .DEPTH(LAT_ROTATE)) u_output_phase_delay (
    .clk(lane_clk),
    .d(final_theta[PHASE_W-1:PHASE_W-OUT_PHASE_W]),
    .q(result_phase)
  );

endmodule
