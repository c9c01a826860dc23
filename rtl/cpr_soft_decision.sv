module cpr_soft_decision
  import cpr_pkg::*;
(
  input  logic                         clk,
  input  logic                         bank,
  input  logic signed [SAMPLE_W-1:0]   sample_i,
  input  logic signed [SAMPLE_W-1:0]   sample_q,
  input  logic [1:0]                   cfg_format,
  input  logic [2*SOFT_GAIN_W-1:0]     cfg_soft_gain,
  output logic signed [DECISION_W-1:0] decision_i,
  output logic signed [DECISION_W-1:0] decision_q
);

  localparam int AMAX_64 = 224;
  localparam int AMAX_256 = 240;
  localparam int LEVEL_W = DECISION_W - 5;

  logic format;
  logic format_q [1:2];
  logic [SOFT_GAIN_W-1:0] gain_q;

  assign format = cfg_format[bank];

  always_ff @(posedge clk) begin
    format_q[1] <= format;
    format_q[2] <= format_q[1];
    gain_q <= bank ? cfg_soft_gain[2*SOFT_GAIN_W-1:SOFT_GAIN_W] : cfg_soft_gain[SOFT_GAIN_W-1:0];
  end

  logic signed [SAMPLE_W-1:0]   sample [2];
  logic signed [DECISION_W-1:0] decision [2];

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;
  assign decision_i = decision[0];
  assign decision_q = decision[1];

  for (genvar d = 0; d < 2; d++) begin : dimension
    logic signed [SAMPLE_W-1:0]   r;
    logic                         above;
    logic                         below;
    logic signed [6:0]            fine;
    logic signed [6:0]            offset;
    logic signed [LEVEL_W-1:0]    nearest;
    logic signed [LEVEL_W-1:0]    midpoint;

    assign r = sample[d];

    // midpoint between the two nearest levels, in units of 32, and the
    // distance to it
    assign above = format ? r >= SAMPLE_W'(AMAX_256) : r >= SAMPLE_W'(AMAX_64);
    assign below = format ? r < -SAMPLE_W'(AMAX_256) : r < -SAMPLE_W'(AMAX_64);
    assign fine = format ? 7'(signed'(r[4:0])) : 7'(signed'(r[5:0]));
    assign nearest = format ? LEVEL_W'(r[SAMPLE_W-1:5] + 5'(r[4]))
                            : LEVEL_W'({(r[SAMPLE_W-1:6] + 4'(r[5])), 1'b0});

    always_comb begin
      if (above) begin
        offset = format ? 7'sd16 : 7'sd32;
        midpoint = format ? LEVEL_W'((AMAX_256 - 16) / 32) : LEVEL_W'((AMAX_64 - 32) / 32);
      end else if (below) begin
        offset = format ? -7'sd16 : -7'sd32;
        midpoint = format ? -LEVEL_W'((AMAX_256 - 16) / 32) : -LEVEL_W'((AMAX_64 - 32) / 32);
      end else begin
        offset = fine;
        midpoint = nearest;
      end
    end

    logic [5:0]                   distance_q;
    logic                         positive_q [1:2];
    logic signed [LEVEL_W-1:0]    midpoint_q [1:2];

    always_ff @(posedge clk) begin
      distance_q <= offset[6] ? 6'(-offset) : 6'(offset);
      positive_q[1] <= ~offset[6];
      midpoint_q[1] <= midpoint;
    end

    // tanh argument, limited to 31 in the next stage
    logic [SOFT_GAIN_W+5:0] product;
    logic [SOFT_GAIN_W-7:0] argument_q;

    assign product = distance_q * gain_q;

    always_ff @(posedge clk) begin
      argument_q <= product[SOFT_GAIN_W+5:12];
      positive_q[2] <= positive_q[1];
      midpoint_q[2] <= midpoint_q[1];
    end

    // expected level
    logic [8:0] tanh_value;
    logic [5:0] step;

    assign tanh_value = |argument_q[SOFT_GAIN_W-7:5] ? TANH[31] : TANH[argument_q[4:0]];
    assign step = format_q[2] ? 6'(tanh_value >> 4) : 6'(tanh_value >> 3);

    always_ff @(posedge clk) begin
      decision[d] <= positive_q[2] ? {midpoint_q[2], 5'b0} + DECISION_W'(step) : {midpoint_q[2], 5'b0} - DECISION_W'(step);
    end
  end

endmodule
