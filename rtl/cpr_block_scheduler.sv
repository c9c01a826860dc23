module cpr_block_scheduler
  import cpr_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  input  logic                    record_valid,
  input  logic                    record_last,
  input  logic [PHASE_W-1:0]      record_mu,
  input  logic [SLOPE_W-1:0]      record_slope,
  input  logic [PHASE_W-1:0]      record_mu_end,

  input  logic                    frame_valid,
  input  logic                    frame_first,
  input  logic                    frame_last,
  input  logic                    frame_bank,
  input  logic [SPACING_W-1:0]    spacing0,
  input  logic [SPACING_W-1:0]    spacing1,

  output logic                    bc_valid,
  output logic                    bc_first,
  output logic                    bc_last,
  output logic                    bc_bank,
  output logic [PHASE_W-1:0]      bc_mu_a,
  output logic [SLOPE_W-1:0]      bc_slope_a,
  output logic [OFFSET_W-1:0]     bc_off_a,
  output logic                    bc_pilot,
  output logic [LANE_INDEX_W-1:0] bc_pilot_lane,
  output logic [PHASE_W-1:0]      bc_mu_b,
  output logic [SLOPE_W-1:0]      bc_slope_b
);

  // record queue
  logic [PHASE_W-1:0]      queue_mu [RECORD_QUEUE];
  logic [SLOPE_W-1:0]      queue_slope [RECORD_QUEUE];
  logic [PHASE_W-1:0]      queue_mu_end [RECORD_QUEUE];
  logic                    queue_last [RECORD_QUEUE];
  logic [QUEUE_ADDR_W-1:0] write_pointer_q;
  logic [QUEUE_ADDR_W-1:0] read_pointer_q;

  always_ff @(posedge clk_core) begin
    if (record_valid) begin
      queue_mu[write_pointer_q] <= record_mu;
      queue_slope[write_pointer_q] <= record_slope;
      queue_mu_end[write_pointer_q] <= record_mu_end;
      queue_last[write_pointer_q] <= record_last;
    end
  end

  // spacing less N per bank; a bank never changes while its data is in flight
  logic [SPACING_W-1:0] step0_q;
  logic [SPACING_W-1:0] step1_q;

  always_ff @(posedge clk_core) begin
    step0_q <= spacing0 - SPACING_W'(N);
    step1_q <= spacing1 - SPACING_W'(N);
  end

  // block in progress at lane 0
  logic [SPACING_W-1:0] to_pilot_q;
  logic [OFFSET_W-1:0]  offset_q;
  logic [PHASE_W-1:0]   current_mu_q;
  logic [SLOPE_W-1:0]   current_slope_q;
  logic [PHASE_W-1:0]   current_mu_end_q;
  logic                 current_last_q;

  logic                 start;
  logic                 pilot;
  logic [LANE_INDEX_W-1:0] lane;
  logic                 tail;
  logic                 lane_zero;
  logic [SPACING_W-1:0] step;
  logic [PHASE_W-1:0]   next_mu;
  logic [SLOPE_W-1:0]   next_slope;

  assign start = frame_valid & frame_first;
  assign pilot = start | (frame_valid & (to_pilot_q < SPACING_W'(N)));
  assign lane = start ? '0 : to_pilot_q[LANE_INDEX_W-1:0];
  assign lane_zero = lane == '0;
  assign step = frame_bank ? step1_q : step0_q;

  // after the last record's block the tail keeps mu_end with slope 0
  assign tail = ~start & current_last_q;
  assign next_mu = tail ? current_mu_end_q : queue_mu[read_pointer_q];
  assign next_slope = tail ? '0 : queue_slope[read_pointer_q];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      to_pilot_q <= '0;
      offset_q <= '0;
      current_last_q <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pilot && !tail) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        current_last_q <= queue_last[read_pointer_q];
      end
      if (pilot) begin
        to_pilot_q <= SPACING_W'(lane) + step;
        offset_q <= OFFSET_W'(N) - OFFSET_W'(lane);
      end else if (frame_valid) begin
        to_pilot_q <= to_pilot_q - SPACING_W'(N);
        offset_q <= offset_q + OFFSET_W'(N);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pilot) begin
      current_mu_q <= next_mu;
      current_slope_q <= next_slope;
      if (!tail) begin
        current_mu_end_q <= queue_mu_end[read_pointer_q];
      end
    end
  end

  // broadcast register, zero apart from the framing flags when not valid;
  // the reset takes part in the data registers' enable so that they clear with bc_valid
  logic active;

  assign active = frame_valid & rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_bank <= 1'b0;
      bc_pilot <= 1'b0;
      bc_pilot_lane <= '0;
      bc_off_a <= '0;
    end else begin
      bc_valid <= frame_valid;
      bc_first <= frame_first;
      bc_last <= frame_last;
      bc_bank <= frame_bank;
      bc_pilot <= pilot;
      bc_pilot_lane <= pilot ? lane : '0;
      if (!frame_valid || (pilot && lane_zero)) begin
        bc_off_a <= '0;
      end else begin
        bc_off_a <= offset_q;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!active) begin
      bc_mu_a <= '0;
      bc_slope_a <= '0;
    end else if (pilot && lane_zero) begin
      bc_mu_a <= next_mu;
      bc_slope_a <= next_slope;
    end else begin
      bc_mu_a <= current_mu_q;
      bc_slope_a <= current_slope_q;
    end
    if (active && pilot) begin
      bc_mu_b <= next_mu;
      bc_slope_b <= next_slope;
    end else begin
      bc_mu_b <= '0;
      bc_slope_b <= '0;
    end
  end

endmodule
