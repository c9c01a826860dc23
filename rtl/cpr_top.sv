module cpr_top
  import cpr_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_fabric,
  input  logic                      rst_fabric_n,

  input  logic                      in_valid,
  input  logic                      in_sof,
  input  logic [SAMPLE_W*N-1:0]     in_x_i,
  input  logic [SAMPLE_W*N-1:0]     in_x_q,
  input  logic [SAMPLE_W*N-1:0]     in_y_i,
  input  logic [SAMPLE_W*N-1:0]     in_y_q,

  output logic                      out_valid,
  output logic                      out_sof,
  output logic [N-1:0]              out_pilot,
  output logic [SAMPLE_W*N-1:0]     out_x_i,
  output logic [SAMPLE_W*N-1:0]     out_x_q,
  output logic [SAMPLE_W*N-1:0]     out_y_i,
  output logic [SAMPLE_W*N-1:0]     out_y_q,
  output logic [OUT_PHASE_W*N-1:0]  out_x_phase,
  output logic [OUT_PHASE_W*N-1:0]  out_y_phase,

  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  input  logic                      scan_en,
  input  logic [4:0]                scan_in,
  output logic [4:0]                scan_out
);

  localparam int PART_SAMPLE_W = SAMPLE_W * LANES;
  localparam int PART_PHASE_W = OUT_PHASE_W * LANES;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic bank;
    logic pilot;
  } flags_t;

  typedef struct packed {
    logic [PHASE_W-1:0]      mu_a;
    logic [SLOPE_W-1:0]      slope_a;
    logic [OFFSET_W-1:0]     off_a;
    logic [LANE_INDEX_W-1:0] pilot_lane;
    logic [PHASE_W-1:0]      mu_b;
    logic [SLOPE_W-1:0]      slope_b;
  } words_t;

  // core reset
  // registered at its pin and again next to every unit, so that no reset net
  // crosses the die within one cycle. the core acts on its reset two cycles
  // after the pin.
  logic rst_core_pin_q;
  logic rst_config_q;
  logic rst_status_core_q;
  logic rst_input_q;
  logic rst_extract_x_q;
  logic rst_extract_y_q;
  logic rst_smoother_x_q;
  logic rst_smoother_y_q;
  logic rst_scheduler_x_q;
  logic rst_scheduler_y_q;
  logic rst_channel_q;
  logic rst_output_q;
  logic [2*PARTS-1:0] rst_part_q;

  always_ff @(posedge clk_core) begin
    rst_core_pin_q <= rst_core_n;
    rst_config_q <= rst_core_pin_q;
    rst_status_core_q <= rst_core_pin_q;
    rst_input_q <= rst_core_pin_q;
    rst_extract_x_q <= rst_core_pin_q;
    rst_extract_y_q <= rst_core_pin_q;
    rst_smoother_x_q <= rst_core_pin_q;
    rst_smoother_y_q <= rst_core_pin_q;
    rst_scheduler_x_q <= rst_core_pin_q;
    rst_scheduler_y_q <= rst_core_pin_q;
    rst_channel_q <= rst_core_pin_q;
    rst_output_q <= rst_core_pin_q;
    rst_part_q <= {2*PARTS{rst_core_pin_q}};
  end

  // configuration and status
  logic             cfg_req;
  logic [CFG_W-1:0] cfg_set;
  logic             cfg_ack;
  logic             cfg_fetch;
  logic             sf_open;
  logic             sf_start;
  logic             core_ready;
  logic             newest_bank;
  logic [CFG_W-1:0] bank0;
  logic [CFG_W-1:0] bank1;
  logic [15:0]      sf_count;
  logic [15:0]      drop_count;
  logic [15:0]      stray_count;
  logic             fab_core_ready;
  logic [15:0]      fab_sf_count;
  logic [15:0]      fab_drop_count;
  logic [15:0]      fab_stray_count;

  cpr_ahb_slave u_ahb (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_req(cfg_req),
    .cfg_set(cfg_set),
    .cfg_ack(cfg_ack),
    .cfg_fetch(cfg_fetch),
    .fab_core_ready(fab_core_ready),
    .fab_sf_count(fab_sf_count),
    .fab_drop_count(fab_drop_count),
    .fab_stray_count(fab_stray_count)
  );

  cpr_config_sync u_config (
    .clk_core(clk_core),
    .rst_core_n(rst_config_q),
    .cfg_req(cfg_req),
    .cfg_set(cfg_set),
    .cfg_ack(cfg_ack),
    .cfg_fetch(cfg_fetch),
    .sf_open(sf_open),
    .sf_start(sf_start),
    .core_ready(core_ready),
    .newest_bank(newest_bank),
    .bank0(bank0),
    .bank1(bank1)
  );

  cpr_status_sync u_status (
    .clk_core(clk_core),
    .rst_core_n(rst_status_core_q),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .core_ready(core_ready),
    .sf_count(sf_count),
    .drop_count(drop_count),
    .stray_count(stray_count),
    .fab_core_ready(fab_core_ready),
    .fab_sf_count(fab_sf_count),
    .fab_drop_count(fab_drop_count),
    .fab_stray_count(fab_stray_count)
  );

  // bank fields
  logic [SPACING_W-1:0] spacing0;
  logic [SPACING_W-1:0] spacing1;
  logic [EGAIN_W-1:0]   egain0;
  logic [EGAIN_W-1:0]   egain1;
  logic [INV_P_W-1:0]   inv_p0;
  logic [INV_P_W-1:0]   inv_p1;
  logic [1:0]           cfg_format;
  logic [2*SOFT_GAIN_W-1:0] cfg_soft_gain;

  assign spacing0 = bank0[CFG_SPACING_LSB +: SPACING_W];
  assign spacing1 = bank1[CFG_SPACING_LSB +: SPACING_W];
  assign egain0 = bank0[CFG_EGAIN_LSB +: EGAIN_W];
  assign egain1 = bank1[CFG_EGAIN_LSB +: EGAIN_W];
  assign inv_p0 = bank0[CFG_INV_P_LSB +: INV_P_W];
  assign inv_p1 = bank1[CFG_INV_P_LSB +: INV_P_W];
  assign cfg_format = {bank1[CFG_FORMAT_BIT], bank0[CFG_FORMAT_BIT]};
  assign cfg_soft_gain = {bank1[CFG_SOFT_GAIN_LSB +: SOFT_GAIN_W], bank0[CFG_SOFT_GAIN_LSB +: SOFT_GAIN_W]};

  // input registers, framing and pilot marks
  logic [SAMPLE_W*N-1:0]   x_i;
  logic [SAMPLE_W*N-1:0]   x_q;
  logic [SAMPLE_W*N-1:0]   y_i;
  logic [SAMPLE_W*N-1:0]   y_q;
  logic                    mark_pilot;
  logic [LANE_INDEX_W-1:0] mark_lane;
  logic                    mark_first;
  logic                    mark_end;
  logic                    mark_bank;
  logic                    frame_valid;
  logic                    frame_first;
  logic                    frame_last;
  logic                    frame_bank;

  cpr_input_stage u_input (
    .clk_core(clk_core),
    .rst_core_n(rst_input_q),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_x_i(in_x_i),
    .in_x_q(in_x_q),
    .in_y_i(in_y_i),
    .in_y_q(in_y_q),
    .core_ready(core_ready),
    .newest_bank(newest_bank),
    .spacing0(spacing0),
    .spacing1(spacing1),
    .sf_open(sf_open),
    .sf_start(sf_start),
    .x_i(x_i),
    .x_q(x_q),
    .y_i(y_i),
    .y_q(y_q),
    .mark_pilot(mark_pilot),
    .mark_lane(mark_lane),
    .mark_first(mark_first),
    .mark_end(mark_end),
    .mark_bank(mark_bank),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_bank(frame_bank),
    .sf_count(sf_count),
    .drop_count(drop_count),
    .stray_count(stray_count)
  );

  // polarization X: pilot extraction, smoother and block scheduler
  logic                  pilot_x_valid;
  logic                  pilot_x_first;
  logic                  pilot_x_end;
  logic                  pilot_x_bank;
  logic [PHASE_W-1:0]    pilot_x_phase;
  logic [INFO_W-1:0]     pilot_x_info;
  logic                  record_x_valid;
  logic                  record_x_last;
  logic [PHASE_W-1:0]    record_x_mu;
  logic [SLOPE_W-1:0]    record_x_slope;
  logic [PHASE_W-1:0]    record_x_mu_end;
  flags_t                flags_x;
  words_t                words_x;

  cpr_pilot_extract #(.SEED(PRBS_SEED_X)) u_extract_x (
    .clk_core(clk_core),
    .rst_core_n(rst_extract_x_q),
    .sample_i(x_i),
    .sample_q(x_q),
    .mark_pilot(mark_pilot),
    .mark_lane(mark_lane),
    .mark_first(mark_first),
    .mark_end(mark_end),
    .mark_bank(mark_bank),
    .egain0(egain0),
    .egain1(egain1),
    .pilot_valid(pilot_x_valid),
    .pilot_first(pilot_x_first),
    .pilot_end(pilot_x_end),
    .pilot_bank(pilot_x_bank),
    .pilot_phase(pilot_x_phase),
    .pilot_info(pilot_x_info)
  );

  cpr_kalman_smoother u_smoother_x (
    .clk_core(clk_core),
    .rst_core_n(rst_smoother_x_q),
    .pilot_valid(pilot_x_valid),
    .pilot_first(pilot_x_first),
    .pilot_end(pilot_x_end),
    .pilot_bank(pilot_x_bank),
    .pilot_phase(pilot_x_phase),
    .pilot_info(pilot_x_info),
    .inv_p0(inv_p0),
    .inv_p1(inv_p1),
    .record_valid(record_x_valid),
    .record_last(record_x_last),
    .record_mu(record_x_mu),
    .record_slope(record_x_slope),
    .record_mu_end(record_x_mu_end)
  );

  cpr_block_scheduler u_scheduler_x (
    .clk_core(clk_core),
    .rst_core_n(rst_scheduler_x_q),
    .record_valid(record_x_valid),
    .record_last(record_x_last),
    .record_mu(record_x_mu),
    .record_slope(record_x_slope),
    .record_mu_end(record_x_mu_end),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_bank(frame_bank),
    .spacing0(spacing0),
    .spacing1(spacing1),
    .bc_valid(flags_x.valid),
    .bc_first(flags_x.first),
    .bc_last(flags_x.last),
    .bc_bank(flags_x.bank),
    .bc_mu_a(words_x.mu_a),
    .bc_slope_a(words_x.slope_a),
    .bc_off_a(words_x.off_a),
    .bc_pilot(flags_x.pilot),
    .bc_pilot_lane(words_x.pilot_lane),
    .bc_mu_b(words_x.mu_b),
    .bc_slope_b(words_x.slope_b)
  );

  // polarization Y: pilot extraction, smoother and block scheduler
  logic                  pilot_y_valid;
  logic                  pilot_y_first;
  logic                  pilot_y_end;
  logic                  pilot_y_bank;
  logic [PHASE_W-1:0]    pilot_y_phase;
  logic [INFO_W-1:0]     pilot_y_info;
  logic                  record_y_valid;
  logic                  record_y_last;
  logic [PHASE_W-1:0]    record_y_mu;
  logic [SLOPE_W-1:0]    record_y_slope;
  logic [PHASE_W-1:0]    record_y_mu_end;
  flags_t                flags_y;
  words_t                words_y;

  cpr_pilot_extract #(.SEED(PRBS_SEED_Y)) u_extract_y (
    .clk_core(clk_core),
    .rst_core_n(rst_extract_y_q),
    .sample_i(y_i),
    .sample_q(y_q),
    .mark_pilot(mark_pilot),
    .mark_lane(mark_lane),
    .mark_first(mark_first),
    .mark_end(mark_end),
    .mark_bank(mark_bank),
    .egain0(egain0),
    .egain1(egain1),
    .pilot_valid(pilot_y_valid),
    .pilot_first(pilot_y_first),
    .pilot_end(pilot_y_end),
    .pilot_bank(pilot_y_bank),
    .pilot_phase(pilot_y_phase),
    .pilot_info(pilot_y_info)
  );

  cpr_kalman_smoother u_smoother_y (
    .clk_core(clk_core),
    .rst_core_n(rst_smoother_y_q),
    .pilot_valid(pilot_y_valid),
    .pilot_first(pilot_y_first),
    .pilot_end(pilot_y_end),
    .pilot_bank(pilot_y_bank),
    .pilot_phase(pilot_y_phase),
    .pilot_info(pilot_y_info),
    .inv_p0(inv_p0),
    .inv_p1(inv_p1),
    .record_valid(record_y_valid),
    .record_last(record_y_last),
    .record_mu(record_y_mu),
    .record_slope(record_y_slope),
    .record_mu_end(record_y_mu_end)
  );

  cpr_block_scheduler u_scheduler_y (
    .clk_core(clk_core),
    .rst_core_n(rst_scheduler_y_q),
    .record_valid(record_y_valid),
    .record_last(record_y_last),
    .record_mu(record_y_mu),
    .record_slope(record_y_slope),
    .record_mu_end(record_y_mu_end),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_bank(frame_bank),
    .spacing0(spacing0),
    .spacing1(spacing1),
    .bc_valid(flags_y.valid),
    .bc_first(flags_y.first),
    .bc_last(flags_y.last),
    .bc_bank(flags_y.bank),
    .bc_mu_a(words_y.mu_a),
    .bc_slope_a(words_y.slope_a),
    .bc_off_a(words_y.off_a),
    .bc_pilot(flags_y.pilot),
    .bc_pilot_lane(words_y.pilot_lane),
    .bc_mu_b(words_y.mu_b),
    .bc_slope_b(words_y.slope_b)
  );

  // channel registers between the partitions: samples (t+2), broadcast (t+96)
  // and results (t+173)
  logic [PART_SAMPLE_W-1:0] smp_x_i_q [PARTS];
  logic [PART_SAMPLE_W-1:0] smp_x_q_q [PARTS];
  logic [PART_SAMPLE_W-1:0] smp_y_i_q [PARTS];
  logic [PART_SAMPLE_W-1:0] smp_y_q_q [PARTS];
  flags_t                   flags_x_q;
  flags_t                   flags_y_q;
  words_t                   words_x_q;
  words_t                   words_y_q;
  wire  [PART_SAMPLE_W-1:0] res_x_i [PARTS];
  wire  [PART_SAMPLE_W-1:0] res_x_q [PARTS];
  wire  [PART_SAMPLE_W-1:0] res_y_i [PARTS];
  wire  [PART_SAMPLE_W-1:0] res_y_q [PARTS];
  wire  [PART_PHASE_W-1:0]  res_x_phase [PARTS];
  wire  [PART_PHASE_W-1:0]  res_y_phase [PARTS];
  logic [SAMPLE_W*N-1:0]    result_x_i_q;
  logic [SAMPLE_W*N-1:0]    result_x_q_q;
  logic [SAMPLE_W*N-1:0]    result_y_i_q;
  logic [SAMPLE_W*N-1:0]    result_y_q_q;
  logic [OUT_PHASE_W*N-1:0] result_x_phase_q;
  logic [OUT_PHASE_W*N-1:0] result_y_phase_q;

  always_ff @(posedge clk_core) begin
    for (int part = 0; part < PARTS; part++) begin
      smp_x_i_q[part] <= x_i[part*PART_SAMPLE_W +: PART_SAMPLE_W];
      smp_x_q_q[part] <= x_q[part*PART_SAMPLE_W +: PART_SAMPLE_W];
      smp_y_i_q[part] <= y_i[part*PART_SAMPLE_W +: PART_SAMPLE_W];
      smp_y_q_q[part] <= y_q[part*PART_SAMPLE_W +: PART_SAMPLE_W];
      result_x_i_q[part*PART_SAMPLE_W +: PART_SAMPLE_W] <= res_x_i[part];
      result_x_q_q[part*PART_SAMPLE_W +: PART_SAMPLE_W] <= res_x_q[part];
      result_y_i_q[part*PART_SAMPLE_W +: PART_SAMPLE_W] <= res_y_i[part];
      result_y_q_q[part*PART_SAMPLE_W +: PART_SAMPLE_W] <= res_y_q[part];
      result_x_phase_q[part*PART_PHASE_W +: PART_PHASE_W] <= res_x_phase[part];
      result_y_phase_q[part*PART_PHASE_W +: PART_PHASE_W] <= res_y_phase[part];
    end
    words_x_q <= words_x;
    words_y_q <= words_y;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_channel_q) begin
      flags_x_q <= '0;
      flags_y_q <= '0;
    end else begin
      flags_x_q <= flags_x;
      flags_y_q <= flags_y;
    end
  end

  // configuration copies next to each partition
  // a bank is loaded only while no superframe uses it, and a lane first reads
  // it about 100 cycles after its superframe starts, so this cycle of delay
  // changes no result
  logic [1:0]               part_format_q [2*PARTS];
  logic [2*SOFT_GAIN_W-1:0] part_soft_gain_q [2*PARTS];

  always_ff @(posedge clk_core) begin
    for (int part = 0; part < 2*PARTS; part++) begin
      part_format_q[part] <= cfg_format;
      part_soft_gain_q[part] <= cfg_soft_gain;
    end
  end

  // partitions, four per polarization in a ring; the scan chains pass through
  // them in the order x0, x3, x2, x1, y0, y3, y2, y1, each to its neighbor,
  // and reach the top's own flops in the layout
  wire  [2*RES_W-1:0] prev_x_res [PARTS];
  wire  [2*RES_W-1:0] next_x_res [PARTS];
  wire  [2*RES_W-1:0] prev_y_res [PARTS];
  wire  [2*RES_W-1:0] next_y_res [PARTS];
  wire  [1:0]         prev_x_weight [PARTS];
  wire  [1:0]         next_x_weight [PARTS];
  wire  [1:0]         prev_y_weight [PARTS];
  wire  [1:0]         next_y_weight [PARTS];
  wire  [3:0]         chain [2*PARTS+1];

  assign chain[0] = scan_in[3:0];

  cpr_partition u_part_x0 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[0]),
    .smp_i(smp_x_i_q[0]),
    .smp_q(smp_x_q_q[0]),
    .bc_valid(flags_x_q.valid),
    .bc_first(flags_x_q.first),
    .bc_last(flags_x_q.last),
    .bc_bank(flags_x_q.bank),
    .bc_mu_a(words_x_q.mu_a),
    .bc_slope_a(words_x_q.slope_a),
    .bc_off_a(words_x_q.off_a),
    .bc_pilot(flags_x_q.pilot),
    .bc_pilot_lane(words_x_q.pilot_lane),
    .bc_mu_b(words_x_q.mu_b),
    .bc_slope_b(words_x_q.slope_b),
    .cfg_format(part_format_q[0]),
    .cfg_soft_gain(part_soft_gain_q[0]),
    .cfg_index(2'd0),
    .nb_prev_res_i(next_x_res[3]),
    .nb_prev_res_o(prev_x_res[0]),
    .nb_prev_weight_i(next_x_weight[3]),
    .nb_prev_weight_o(prev_x_weight[0]),
    .nb_next_res_i(prev_x_res[1]),
    .nb_next_res_o(next_x_res[0]),
    .nb_next_weight_i(prev_x_weight[1]),
    .nb_next_weight_o(next_x_weight[0]),
    .res_i(res_x_i[0]),
    .res_q(res_x_q[0]),
    .res_phase(res_x_phase[0]),
    .scan_en(scan_en),
    .scan_in(chain[0]),
    .scan_out(chain[1])
  );

  cpr_partition u_part_x1 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[1]),
    .smp_i(smp_x_i_q[1]),
    .smp_q(smp_x_q_q[1]),
    .bc_valid(flags_x_q.valid),
    .bc_first(flags_x_q.first),
    .bc_last(flags_x_q.last),
    .bc_bank(flags_x_q.bank),
    .bc_mu_a(words_x_q.mu_a),
    .bc_slope_a(words_x_q.slope_a),
    .bc_off_a(words_x_q.off_a),
    .bc_pilot(flags_x_q.pilot),
    .bc_pilot_lane(words_x_q.pilot_lane),
    .bc_mu_b(words_x_q.mu_b),
    .bc_slope_b(words_x_q.slope_b),
    .cfg_format(part_format_q[1]),
    .cfg_soft_gain(part_soft_gain_q[1]),
    .cfg_index(2'd1),
    .nb_prev_res_i(next_x_res[0]),
    .nb_prev_res_o(prev_x_res[1]),
    .nb_prev_weight_i(next_x_weight[0]),
    .nb_prev_weight_o(prev_x_weight[1]),
    .nb_next_res_i(prev_x_res[2]),
    .nb_next_res_o(next_x_res[1]),
    .nb_next_weight_i(prev_x_weight[2]),
    .nb_next_weight_o(next_x_weight[1]),
    .res_i(res_x_i[1]),
    .res_q(res_x_q[1]),
    .res_phase(res_x_phase[1]),
    .scan_en(scan_en),
    .scan_in(chain[3]),
    .scan_out(chain[4])
  );

  cpr_partition u_part_x2 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[2]),
    .smp_i(smp_x_i_q[2]),
    .smp_q(smp_x_q_q[2]),
    .bc_valid(flags_x_q.valid),
    .bc_first(flags_x_q.first),
    .bc_last(flags_x_q.last),
    .bc_bank(flags_x_q.bank),
    .bc_mu_a(words_x_q.mu_a),
    .bc_slope_a(words_x_q.slope_a),
    .bc_off_a(words_x_q.off_a),
    .bc_pilot(flags_x_q.pilot),
    .bc_pilot_lane(words_x_q.pilot_lane),
    .bc_mu_b(words_x_q.mu_b),
    .bc_slope_b(words_x_q.slope_b),
    .cfg_format(part_format_q[2]),
    .cfg_soft_gain(part_soft_gain_q[2]),
    .cfg_index(2'd2),
    .nb_prev_res_i(next_x_res[1]),
    .nb_prev_res_o(prev_x_res[2]),
    .nb_prev_weight_i(next_x_weight[1]),
    .nb_prev_weight_o(prev_x_weight[2]),
    .nb_next_res_i(prev_x_res[3]),
    .nb_next_res_o(next_x_res[2]),
    .nb_next_weight_i(prev_x_weight[3]),
    .nb_next_weight_o(next_x_weight[2]),
    .res_i(res_x_i[2]),
    .res_q(res_x_q[2]),
    .res_phase(res_x_phase[2]),
    .scan_en(scan_en),
    .scan_in(chain[2]),
    .scan_out(chain[3])
  );

  cpr_partition u_part_x3 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[3]),
    .smp_i(smp_x_i_q[3]),
    .smp_q(smp_x_q_q[3]),
    .bc_valid(flags_x_q.valid),
    .bc_first(flags_x_q.first),
    .bc_last(flags_x_q.last),
    .bc_bank(flags_x_q.bank),
    .bc_mu_a(words_x_q.mu_a),
    .bc_slope_a(words_x_q.slope_a),
    .bc_off_a(words_x_q.off_a),
    .bc_pilot(flags_x_q.pilot),
    .bc_pilot_lane(words_x_q.pilot_lane),
    .bc_mu_b(words_x_q.mu_b),
    .bc_slope_b(words_x_q.slope_b),
    .cfg_format(part_format_q[3]),
    .cfg_soft_gain(part_soft_gain_q[3]),
    .cfg_index(2'd3),
    .nb_prev_res_i(next_x_res[2]),
    .nb_prev_res_o(prev_x_res[3]),
    .nb_prev_weight_i(next_x_weight[2]),
    .nb_prev_weight_o(prev_x_weight[3]),
    .nb_next_res_i(prev_x_res[0]),
    .nb_next_res_o(next_x_res[3]),
    .nb_next_weight_i(prev_x_weight[0]),
    .nb_next_weight_o(next_x_weight[3]),
    .res_i(res_x_i[3]),
    .res_q(res_x_q[3]),
    .res_phase(res_x_phase[3]),
    .scan_en(scan_en),
    .scan_in(chain[1]),
    .scan_out(chain[2])
  );

  cpr_partition u_part_y0 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[4]),
    .smp_i(smp_y_i_q[0]),
    .smp_q(smp_y_q_q[0]),
    .bc_valid(flags_y_q.valid),
    .bc_first(flags_y_q.first),
    .bc_last(flags_y_q.last),
    .bc_bank(flags_y_q.bank),
    .bc_mu_a(words_y_q.mu_a),
    .bc_slope_a(words_y_q.slope_a),
    .bc_off_a(words_y_q.off_a),
    .bc_pilot(flags_y_q.pilot),
    .bc_pilot_lane(words_y_q.pilot_lane),
    .bc_mu_b(words_y_q.mu_b),
    .bc_slope_b(words_y_q.slope_b),
    .cfg_format(part_format_q[4]),
    .cfg_soft_gain(part_soft_gain_q[4]),
    .cfg_index(2'd0),
    .nb_prev_res_i(next_y_res[3]),
    .nb_prev_res_o(prev_y_res[0]),
    .nb_prev_weight_i(next_y_weight[3]),
    .nb_prev_weight_o(prev_y_weight[0]),
    .nb_next_res_i(prev_y_res[1]),
    .nb_next_res_o(next_y_res[0]),
    .nb_next_weight_i(prev_y_weight[1]),
    .nb_next_weight_o(next_y_weight[0]),
    .res_i(res_y_i[0]),
    .res_q(res_y_q[0]),
    .res_phase(res_y_phase[0]),
    .scan_en(scan_en),
    .scan_in(chain[4]),
    .scan_out(chain[5])
  );

  cpr_partition u_part_y1 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[5]),
    .smp_i(smp_y_i_q[1]),
    .smp_q(smp_y_q_q[1]),
    .bc_valid(flags_y_q.valid),
    .bc_first(flags_y_q.first),
    .bc_last(flags_y_q.last),
    .bc_bank(flags_y_q.bank),
    .bc_mu_a(words_y_q.mu_a),
    .bc_slope_a(words_y_q.slope_a),
    .bc_off_a(words_y_q.off_a),
    .bc_pilot(flags_y_q.pilot),
    .bc_pilot_lane(words_y_q.pilot_lane),
    .bc_mu_b(words_y_q.mu_b),
    .bc_slope_b(words_y_q.slope_b),
    .cfg_format(part_format_q[5]),
    .cfg_soft_gain(part_soft_gain_q[5]),
    .cfg_index(2'd1),
    .nb_prev_res_i(next_y_res[0]),
    .nb_prev_res_o(prev_y_res[1]),
    .nb_prev_weight_i(next_y_weight[0]),
    .nb_prev_weight_o(prev_y_weight[1]),
    .nb_next_res_i(prev_y_res[2]),
    .nb_next_res_o(next_y_res[1]),
    .nb_next_weight_i(prev_y_weight[2]),
    .nb_next_weight_o(next_y_weight[1]),
    .res_i(res_y_i[1]),
    .res_q(res_y_q[1]),
    .res_phase(res_y_phase[1]),
    .scan_en(scan_en),
    .scan_in(chain[7]),
    .scan_out(chain[8])
  );

  cpr_partition u_part_y2 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[6]),
    .smp_i(smp_y_i_q[2]),
    .smp_q(smp_y_q_q[2]),
    .bc_valid(flags_y_q.valid),
    .bc_first(flags_y_q.first),
    .bc_last(flags_y_q.last),
    .bc_bank(flags_y_q.bank),
    .bc_mu_a(words_y_q.mu_a),
    .bc_slope_a(words_y_q.slope_a),
    .bc_off_a(words_y_q.off_a),
    .bc_pilot(flags_y_q.pilot),
    .bc_pilot_lane(words_y_q.pilot_lane),
    .bc_mu_b(words_y_q.mu_b),
    .bc_slope_b(words_y_q.slope_b),
    .cfg_format(part_format_q[6]),
    .cfg_soft_gain(part_soft_gain_q[6]),
    .cfg_index(2'd2),
    .nb_prev_res_i(next_y_res[1]),
    .nb_prev_res_o(prev_y_res[2]),
    .nb_prev_weight_i(next_y_weight[1]),
    .nb_prev_weight_o(prev_y_weight[2]),
    .nb_next_res_i(prev_y_res[3]),
    .nb_next_res_o(next_y_res[2]),
    .nb_next_weight_i(prev_y_weight[3]),
    .nb_next_weight_o(next_y_weight[2]),
    .res_i(res_y_i[2]),
    .res_q(res_y_q[2]),
    .res_phase(res_y_phase[2]),
    .scan_en(scan_en),
    .scan_in(chain[6]),
    .scan_out(chain[7])
  );

  cpr_partition u_part_y3 (
    .clk_core(clk_core),
    .rst_core_n(rst_part_q[7]),
    .smp_i(smp_y_i_q[3]),
    .smp_q(smp_y_q_q[3]),
    .bc_valid(flags_y_q.valid),
    .bc_first(flags_y_q.first),
    .bc_last(flags_y_q.last),
    .bc_bank(flags_y_q.bank),
    .bc_mu_a(words_y_q.mu_a),
    .bc_slope_a(words_y_q.slope_a),
    .bc_off_a(words_y_q.off_a),
    .bc_pilot(flags_y_q.pilot),
    .bc_pilot_lane(words_y_q.pilot_lane),
    .bc_mu_b(words_y_q.mu_b),
    .bc_slope_b(words_y_q.slope_b),
    .cfg_format(part_format_q[7]),
    .cfg_soft_gain(part_soft_gain_q[7]),
    .cfg_index(2'd3),
    .nb_prev_res_i(next_y_res[2]),
    .nb_prev_res_o(prev_y_res[3]),
    .nb_prev_weight_i(next_y_weight[2]),
    .nb_prev_weight_o(prev_y_weight[3]),
    .nb_next_res_i(prev_y_res[0]),
    .nb_next_res_o(next_y_res[3]),
    .nb_next_weight_i(prev_y_weight[0]),
    .nb_next_weight_o(next_y_weight[3]),
    .res_i(res_y_i[3]),
    .res_q(res_y_q[3]),
    .res_phase(res_y_phase[3]),
    .scan_en(scan_en),
    .scan_in(chain[5]),
    .scan_out(chain[6])
  );

  // outputs, with the flags of the broadcast delayed to the results
  cpr_output_stage u_output (
    .clk_core(clk_core),
    .rst_core_n(rst_output_q),
    .bc_valid(flags_x_q.valid),
    .bc_first(flags_x_q.first),
    .bc_pilot(flags_x_q.pilot),
    .bc_pilot_lane(words_x_q.pilot_lane),
    .result_x_i(result_x_i_q),
    .result_x_q(result_x_q_q),
    .result_y_i(result_y_i_q),
    .result_y_q(result_y_q_q),
    .result_x_phase(result_x_phase_q),
    .result_y_phase(result_y_phase_q),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_pilot(out_pilot),
    .out_x_i(out_x_i),
    .out_x_q(out_x_q),
    .out_y_i(out_y_i),
    .out_y_q(out_y_q),
    .out_x_phase(out_x_phase),
    .out_y_phase(out_y_phase)
  );

  // scan_in[4] and the chain ends are left to the layout, which stitches the
  // top's own flops into the chains
  assign scan_out = '0;

endmodule
