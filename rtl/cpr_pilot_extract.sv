module cpr_pilot_extract
  import cpr_pkg::*;
#(
  parameter logic [14:0] SEED = PRBS_SEED_X
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  input  logic [SAMPLE_W*N-1:0]     sample_i,
  input  logic [SAMPLE_W*N-1:0]     sample_q,
  input  logic                      mark_pilot,
  input  logic [LANE_INDEX_W-1:0]   mark_lane,
  input  logic                      mark_first,
  input  logic                      mark_end,
  input  logic                      mark_bank,
  input  logic [EGAIN_W-1:0]        egain0,
  input  logic [EGAIN_W-1:0]        egain1,

  output logic                      pilot_valid,
  output logic                      pilot_first,
  output logic                      pilot_end,
  output logic                      pilot_bank,
  output logic [PHASE_W-1:0]        pilot_phase,
  output logic [INFO_W-1:0]         pilot_info
);

  localparam int VECTOR_DONE = 2 + LAT_VECTOR;

  // marks travel beside the data: {valid, first, end, bank}
  logic [3:0] marks_q [1:LAT_EXTRACT];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int stage = 1; stage <= LAT_EXTRACT; stage++) begin
        marks_q[stage] <= '0;
      end
    end else begin
      marks_q[1] <= {mark_pilot, mark_first & mark_pilot, mark_end, mark_bank};
      for (int stage = 2; stage <= LAT_EXTRACT; stage++) begin
        marks_q[stage] <= marks_q[stage-1];
      end
    end
  end

  // lane select
  logic [SAMPLE_W-1:0] pick_i;
  logic [SAMPLE_W-1:0] pick_q;
  logic signed [SAMPLE_W-1:0] pilot_i_q;
  logic signed [SAMPLE_W-1:0] pilot_q_q;

  always_comb begin
    pick_i = '0;
    pick_q = '0;
    for (int lane = 0; lane < N; lane++) begin
      if (mark_lane == LANE_INDEX_W'(lane)) begin
        pick_i = sample_i[lane*SAMPLE_W +: SAMPLE_W];
        pick_q = sample_q[lane*SAMPLE_W +: SAMPLE_W];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    pilot_i_q <= pick_i;
    pilot_q_q <= pick_q;
  end

  // pilot signs, two prbs bits per pilot
  logic [14:0] prbs_q;
  logic [14:0] prbs;
  logic        flip_x;
  logic        flip_y;

  assign prbs = marks_q[1][2] ? SEED : prbs_q;
  assign flip_x = prbs[14] ^ prbs[13];
  assign flip_y = prbs[13] ^ prbs[12];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      prbs_q <= SEED;
    end else if (marks_q[1][3]) begin
      prbs_q <= {prbs[12:0], flip_x, flip_y};
    end
  end

  // remove the pilot symbol, y * conj(sx + j*sy)
  logic signed [SAMPLE_W+1:0] wide_i;
  logic signed [SAMPLE_W+1:0] wide_q;
  logic signed [SAMPLE_W+1:0] term_ii;
  logic signed [SAMPLE_W+1:0] term_qq;
  logic signed [SAMPLE_W+1:0] term_qi;
  logic signed [SAMPLE_W+1:0] term_iq;
  logic signed [SAMPLE_W+1:0] pilot_zi_q;
  logic signed [SAMPLE_W+1:0] pilot_zq_q;

  assign wide_i = (SAMPLE_W+2)'(pilot_i_q);
  assign wide_q = (SAMPLE_W+2)'(pilot_q_q);
  assign term_ii = flip_x ? -wide_i : wide_i;
  assign term_qq = flip_y ? -wide_q : wide_q;
  assign term_qi = flip_x ? -wide_q : wide_q;
  assign term_iq = flip_y ? wide_i : -wide_i;

  always_ff @(posedge clk_core) begin
    pilot_zi_q <= term_ii + term_qq;
    pilot_zq_q <= term_qi + term_iq;
  end

  // phase and magnitude
  logic [CORDIC_W-1:0] vector_x;
  logic [CORDIC_W-1:0] vector_y;
  logic [CORDIC_W-1:0] magnitude;
  logic [PHASE_W-1:0]  phase;

  assign vector_x = CORDIC_W'(pilot_zi_q) << 3;
  assign vector_y = CORDIC_W'(pilot_zq_q) << 3;

  cpr_vectoring u_vectoring (
    .clk(clk_core),
    .x(vector_x),
    .y(vector_y),
    .z0('0),
    .magnitude(magnitude),
    .phase(phase),
    .weight()
  );

  // information, (mag * EGAIN) >> 16 in two product halves
  logic [EGAIN_W-1:0]          egain_q;
  logic [CORDIC_W+7:0]         product_low;
  logic [CORDIC_W-1:0]         product_low_q;
  logic [CORDIC_W+7:0]         product_high_q;
  logic [CORDIC_W+8:0]         scaled;
  logic [CORDIC_W:0]           scaled_q;
  logic [PHASE_W-1:0]          phase_q [1:3];

  assign product_low = magnitude * egain_q[7:0];
  assign scaled = (CORDIC_W+9)'(product_high_q) + (CORDIC_W+9)'(product_low_q);

  // EGAIN of the pilot's bank, taken a cycle ahead of the products
  always_ff @(posedge clk_core) begin
    egain_q <= marks_q[VECTOR_DONE-1][0] ? egain1 : egain0;
    product_low_q <= product_low[CORDIC_W+7:8];
    product_high_q <= magnitude * egain_q[15:8];
    scaled_q <= scaled[CORDIC_W+8:8];
    phase_q[1] <= phase;
    phase_q[2] <= phase_q[1];
    phase_q[3] <= phase_q[2];
  end

  always_ff @(posedge clk_core) begin
    if (scaled_q[CORDIC_W:INFO_W] != '0) begin
      pilot_info <= '1;
    end else if (scaled_q[INFO_W-1:0] == '0) begin
      pilot_info <= INFO_W'(1);
    end else begin
      pilot_info <= scaled_q[INFO_W-1:0];
    end
  end

  assign pilot_phase = phase_q[3];
  assign pilot_valid = marks_q[LAT_EXTRACT][3];
  assign pilot_first = marks_q[LAT_EXTRACT][2];
  assign pilot_end = marks_q[LAT_EXTRACT][1];
  assign pilot_bank = marks_q[LAT_EXTRACT][0];

endmodule
