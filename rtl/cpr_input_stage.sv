module cpr_input_stage
  import cpr_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  input  logic                      in_valid,
  input  logic                      in_sof,
  input  logic [SAMPLE_W*N-1:0]     in_x_i,
  input  logic [SAMPLE_W*N-1:0]     in_x_q,
  input  logic [SAMPLE_W*N-1:0]     in_y_i,
  input  logic [SAMPLE_W*N-1:0]     in_y_q,

  input  logic                      core_ready,
  input  logic                      newest_bank,
  input  logic [SPACING_W-1:0]      spacing0,
  input  logic [SPACING_W-1:0]      spacing1,
  output logic                      sf_open,
  output logic                      sf_start,

  output logic [SAMPLE_W*N-1:0]     x_i,
  output logic [SAMPLE_W*N-1:0]     x_q,
  output logic [SAMPLE_W*N-1:0]     y_i,
  output logic [SAMPLE_W*N-1:0]     y_q,

  output logic                      mark_pilot,
  output logic [LANE_INDEX_W-1:0]   mark_lane,
  output logic                      mark_first,
  output logic                      mark_end,
  output logic                      mark_bank,

  output logic                      frame_valid,
  output logic                      frame_first,
  output logic                      frame_last,
  output logic                      frame_bank,

  output logic [15:0]               sf_count,
  output logic [15:0]               drop_count,
  output logic [15:0]               stray_count
);

  // input registers
  // valid and sof are taken raw like the samples; framing qualifies them
  // with core_ready, which is low while the core is in reset
  logic valid_q;
  logic sof_q;

  always_ff @(posedge clk_core) begin
    valid_q <= in_valid;
    sof_q <= in_sof;
    x_i <= in_x_i;
    x_q <= in_x_q;
    y_i <= in_y_i;
    y_q <= in_y_q;
  end

  // framing
  logic open_q;
  logic start;
  logic continuing;
  logic member;
  logic stray;
  logic closing;

  assign start = valid_q & sof_q & core_ready;
  assign continuing = open_q & valid_q & ~sof_q;
  assign member = start | continuing;
  assign stray = core_ready & valid_q & ~sof_q & ~open_q;
  assign closing = open_q & ~continuing;

  assign sf_open = member;
  assign sf_start = start;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= member;
    end
  end

  // pilot positions
  // to_pilot_q is the distance from lane 0 to the next pilot symbol
  logic [SPACING_W-1:0] to_pilot_q;
  logic [SPACING_W-1:0] step_q;
  logic [SPACING_W-1:0] start_step;
  logic                 near;
  logic                 pilot;
  logic [1:0]           pilots_q;
  logic                 bank_q;
  logic                 bank;

  assign start_step = (newest_bank ? spacing1 : spacing0) - SPACING_W'(N);
  assign near = to_pilot_q < SPACING_W'(N);
  assign pilot = start | (continuing & near);
  assign bank = start ? newest_bank : bank_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      to_pilot_q <= '0;
      step_q <= '0;
      pilots_q <= '0;
      bank_q <= 1'b0;
    end else if (start) begin
      to_pilot_q <= start_step;
      step_q <= start_step;
      pilots_q <= 2'd1;
      bank_q <= newest_bank;
    end else if (continuing) begin
      if (near) begin
        to_pilot_q <= to_pilot_q + step_q;
      end else begin
        to_pilot_q <= to_pilot_q - SPACING_W'(N);
      end
      if (near && pilots_q != 2'd3) begin
        pilots_q <= pilots_q + 2'd1;
      end
    end
  end

  assign mark_pilot = pilot;
  assign mark_lane = start ? '0 : to_pilot_q[LANE_INDEX_W-1:0];
  assign mark_first = start;
  assign mark_end = closing;
  assign mark_bank = bank;

  // verdicts, accepted at the third pilot or dropped at the end; the events
  // are registered before they reach the fifo's write decode and the counters
  logic accept;
  logic drop;
  logic accept_q;
  logic drop_q;
  logic stray_q;

  assign accept = continuing & near & (pilots_q == 2'd2);
  assign drop = closing & (pilots_q != 2'd3);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      accept_q <= 1'b0;
      drop_q <= 1'b0;
      stray_q <= 1'b0;
    end else begin
      accept_q <= accept;
      drop_q <= drop;
      stray_q <= stray;
    end
  end

  // framing delay line, bit k-1 holds the cycle k cycles after the input registers
  logic [FRAMING_DELAY-1:0] member_line;
  logic [FRAMING_DELAY-1:0] first_line;
  logic [FRAMING_DELAY-1:0] bank_line;
  logic [FRAMING_DELAY-1:1] last_line;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      member_line <= '0;
      first_line <= '0;
      bank_line <= '0;
      last_line <= '0;
    end else begin
      member_line <= {member_line[FRAMING_DELAY-2:0], member};
      first_line <= {first_line[FRAMING_DELAY-2:0], start};
      bank_line <= {bank_line[FRAMING_DELAY-2:0], member & bank};
      last_line <= {last_line[FRAMING_DELAY-2:1], closing};
    end
  end

  // verdict fifo, read one stage before the end of the delay line
  logic                      verdict_mem [VERDICT_FIFO];
  logic [VERDICT_ADDR_W-1:0] write_pointer_q;
  logic [VERDICT_ADDR_W-1:0] read_pointer_q;
  logic                      verdict_q;
  logic                      push;
  logic                      pop;

  assign push = accept_q | drop_q;
  assign pop = member_line[FRAMING_DELAY-2] & first_line[FRAMING_DELAY-2];

  always_ff @(posedge clk_core) begin
    if (push) begin
      verdict_mem[write_pointer_q] <= accept_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      verdict_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        verdict_q <= verdict_mem[read_pointer_q];
      end
    end
  end

  assign frame_valid = member_line[FRAMING_DELAY-1] & verdict_q;
  assign frame_first = first_line[FRAMING_DELAY-1];
  assign frame_last = last_line[FRAMING_DELAY-1];
  assign frame_bank = bank_line[FRAMING_DELAY-1];

  // status counters
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sf_count <= '0;
      drop_count <= '0;
      stray_count <= '0;
    end else begin
      if (accept_q) begin
        sf_count <= sf_count + 1'b1;
      end
      if (drop_q) begin
        drop_count <= drop_count + 1'b1;
      end
      if (stray_q) begin
        stray_count <= stray_count + 1'b1;
      end
    end
  end

endmodule
