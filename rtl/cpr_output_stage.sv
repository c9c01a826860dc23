module cpr_output_stage
  import cpr_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  input  logic                         bc_valid,
  input  logic                         bc_first,
  input  logic                         bc_pilot,
  input  logic [LANE_INDEX_W-1:0]      bc_pilot_lane,

  input  logic [SAMPLE_W*N-1:0]        result_x_i,
  input  logic [SAMPLE_W*N-1:0]        result_x_q,
  input  logic [SAMPLE_W*N-1:0]        result_y_i,
  input  logic [SAMPLE_W*N-1:0]        result_y_q,
  input  logic [OUT_PHASE_W*N-1:0]     result_x_phase,
  input  logic [OUT_PHASE_W*N-1:0]     result_y_phase,

  output logic                         out_valid,
  output logic                         out_sof,
  output logic [N-1:0]                 out_pilot,
  output logic [SAMPLE_W*N-1:0]        out_x_i,
  output logic [SAMPLE_W*N-1:0]        out_x_q,
  output logic [SAMPLE_W*N-1:0]        out_y_i,
  output logic [SAMPLE_W*N-1:0]        out_y_q,
  output logic [OUT_PHASE_W*N-1:0]     out_x_phase,
  output logic [OUT_PHASE_W*N-1:0]     out_y_phase
);

  // the broadcast reaches the partition pins at t+96 and the results the channel at t+173
  localparam int BROADCAST_CYCLE = FRAMING_DELAY + 3;
  localparam int FLAG_DELAY = LATENCY - 1 - BROADCAST_CYCLE;

  logic [FLAG_DELAY-1:0] valid_line;
  logic [FLAG_DELAY-1:0] first_line;
  logic [FLAG_DELAY-1:0] pilot_line;
  logic [LANE_INDEX_W-1:0] lane_line [FLAG_DELAY];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[FLAG_DELAY-2:0], bc_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    first_line <= {first_line[FLAG_DELAY-2:0], bc_first};
    pilot_line <= {pilot_line[FLAG_DELAY-2:0], bc_pilot};
    lane_line[0] <= bc_pilot_lane;
    for (int stage = 1; stage < FLAG_DELAY; stage++) begin
      lane_line[stage] <= lane_line[stage-1];
    end
  end

  // output registers, zero while out_valid is low; the reset takes part in
  // the data registers' enable so that they clear in the same cycle as out_valid
  logic              valid;
  logic [N-1:0]      pilot_lanes;

  assign valid = valid_line[FLAG_DELAY-1] & rst_core_n;

  always_comb begin
    pilot_lanes = '0;
    for (int lane = 0; lane < N; lane++) begin
      if (lane_line[FLAG_DELAY-1] == LANE_INDEX_W'(lane)) begin
        pilot_lanes[lane] = pilot_line[FLAG_DELAY-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    out_valid <= valid;
    out_sof <= valid & first_line[FLAG_DELAY-1];
    out_pilot <= valid ? pilot_lanes : '0;
    out_x_i <= valid ? result_x_i : '0;
    out_x_q <= valid ? result_x_q : '0;
    out_y_i <= valid ? result_y_i : '0;
    out_y_q <= valid ? result_y_q : '0;
    out_x_phase <= valid ? result_x_phase : '0;
    out_y_phase <= valid ? result_y_phase : '0;
  end

endmodule
