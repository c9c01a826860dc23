module cpr_partition
  import cpr_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic [SAMPLE_W*LANES-1:0]   smp_i,
  input  logic [SAMPLE_W*LANES-1:0]   smp_q,
  input  logic                        bc_valid,
  input  logic                        bc_first,
  input  logic                        bc_last,
  input  logic                        bc_bank,
  input  logic [PHASE_W-1:0]          bc_mu_a,
  input  logic [SLOPE_W-1:0]          bc_slope_a,
  input  logic [OFFSET_W-1:0]         bc_off_a,
  input  logic                        bc_pilot,
  input  logic [LANE_INDEX_W-1:0]     bc_pilot_lane,
  input  logic [PHASE_W-1:0]          bc_mu_b,
  input  logic [SLOPE_W-1:0]          bc_slope_b,
  input  logic [1:0]                  cfg_format,
  input  logic [2*SOFT_GAIN_W-1:0]    cfg_soft_gain,
  input  logic [1:0]                  cfg_index,
  input  logic [2*RES_W-1:0]          nb_prev_res_i,
  output logic [2*RES_W-1:0]          nb_prev_res_o,
  input  logic [1:0]                  nb_prev_weight_i,
  output logic [1:0]                  nb_prev_weight_o,
  input  logic [2*RES_W-1:0]          nb_next_res_i,
  output logic [2*RES_W-1:0]          nb_next_res_o,
  input  logic [1:0]                  nb_next_weight_i,
  output logic [1:0]                  nb_next_weight_o,
  output logic [SAMPLE_W*LANES-1:0]   res_i,
  output logic [SAMPLE_W*LANES-1:0]   res_q,
  output logic [OUT_PHASE_W*LANES-1:0] res_phase,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  localparam int WORD_W = 2 * SAMPLE_W * LANES;

  // one lane per partition would need estimates from two partitions away, so
  // any count but 2 or 3 stops elaboration at a module that does not exist
  if (LANES != 2 && LANES != 3) begin : lanes_unsupported
    cpr_lanes_must_be_2_or_3 u_refuse ();
  end

  // reset, registered at the pin
  logic rst_n_q;

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_core_n;
  end

  // port registers
  logic [SAMPLE_W*LANES-1:0] smp_i_q;
  logic [SAMPLE_W*LANES-1:0] smp_q_q;
  logic                      bc_valid_q;
  logic                      bc_first_q;
  logic                      bc_last_q;
  logic                      bc_bank_q;
  logic [PHASE_W-1:0]        bc_mu_a_q;
  logic [SLOPE_W-1:0]        bc_slope_a_q;
  logic [OFFSET_W-1:0]       bc_off_a_q;
  logic                      bc_pilot_q;
  logic [LANE_INDEX_W-1:0]   bc_pilot_lane_q;
  logic [PHASE_W-1:0]        bc_mu_b_q;
  logic [SLOPE_W-1:0]        bc_slope_b_q;
  logic [1:0]                cfg_format_q;
  logic [2*SOFT_GAIN_W-1:0]  cfg_soft_gain_q;
  logic [1:0]                cfg_index_q;
  logic [2*RES_W-1:0]        nb_prev_res_q;
  logic [1:0]                nb_prev_weight_q;
  logic [2*RES_W-1:0]        nb_next_res_q;
  logic [1:0]                nb_next_weight_q;

  always_ff @(posedge clk_core) begin
    bc_valid_q <= bc_valid;
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
    bc_first_q <= bc_first;
    bc_last_q <= bc_last;
    bc_bank_q <= bc_bank;
    bc_mu_a_q <= bc_mu_a;
    bc_slope_a_q <= bc_slope_a;
    bc_off_a_q <= bc_off_a;
    bc_pilot_q <= bc_pilot;
    bc_pilot_lane_q <= bc_pilot_lane;
    bc_mu_b_q <= bc_mu_b;
    bc_slope_b_q <= bc_slope_b;
    cfg_format_q <= cfg_format;
    cfg_soft_gain_q <= cfg_soft_gain;
    cfg_index_q <= cfg_index;
    nb_prev_res_q <= nb_prev_res_i;
    nb_prev_weight_q <= nb_prev_weight_i;
    nb_next_res_q <= nb_next_res_i;
    nb_next_weight_q <= nb_next_weight_i;
  end

  // sample memory, lane j in bits 20j+19:20j as {q, i}
  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] read_word;

  for (genvar j = 0; j < LANES; j++) begin : pack
    assign write_word[2*SAMPLE_W*j +: 2*SAMPLE_W] = {smp_q_q[SAMPLE_W*j +: SAMPLE_W], smp_i_q[SAMPLE_W*j +: SAMPLE_W]};
  end

  cpr_sample_ram u_sample_ram (
    .clk(clk_core),
    .rst_n(rst_n_q),
    .write_data(write_word),
    .read_data(read_word)
  );

  // lanes
  logic [RES_W*LANES-1:0] residual;
  logic [LANES-1:0]       weight;
  logic [RES_W*LANES-1:0] average;

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [LANE_INDEX_W-1:0] global_lane_q;

    always_ff @(posedge clk_core) begin
      global_lane_q <= LANE_INDEX_W'(LANES * cfg_index_q + j);
    end

    cpr_lane u_lane (
      .clk(clk_core),
      .rst_n(rst_n_q),
      .scan_en,
      .lane(global_lane_q),
      .valid(bc_valid_q),
      .bank(bc_bank_q),
      .pilot(bc_pilot_q),
      .pilot_lane(bc_pilot_lane_q),
      .mu_a(bc_mu_a_q),
      .slope_a(bc_slope_a_q),
      .off_a(bc_off_a_q),
      .mu_b(bc_mu_b_q),
      .slope_b(bc_slope_b_q),
      .sample_i(read_word[2*SAMPLE_W*j +: SAMPLE_W]),
      .sample_q(read_word[2*SAMPLE_W*j+SAMPLE_W +: SAMPLE_W]),
      .cfg_format(cfg_format_q),
      .cfg_soft_gain(cfg_soft_gain_q),
      .residual(residual[RES_W*j +: RES_W]),
      .weight(weight[j]),
      .average(average[RES_W*j +: RES_W]),
      .result_i(res_i[SAMPLE_W*j +: SAMPLE_W]),
      .result_q(res_q[SAMPLE_W*j +: SAMPLE_W]),
      .result_phase(res_phase[OUT_PHASE_W*j +: OUT_PHASE_W])
    );
  end

  // moving average with the neighbors
  cpr_ma_filter u_ma_filter (
    .clk(clk_core),
    .index(cfg_index_q),
    .first(bc_first_q),
    .last(bc_last_q),
    .residual,
    .weight,
    .prev_residual(nb_prev_res_q),
    .prev_weight(nb_prev_weight_q),
    .next_residual(nb_next_res_q),
    .next_weight(nb_next_weight_q),
    .average
  );

  // lower lane in the lower half
  assign nb_prev_res_o = residual[2*RES_W-1:0];
  assign nb_next_res_o = residual[RES_W*LANES-1 -: 2*RES_W];
  assign nb_prev_weight_o = weight[1:0];
  assign nb_next_weight_o = weight[LANES-1 -: 2];

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
