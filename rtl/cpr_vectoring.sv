module cpr_vectoring
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic signed [CORDIC_W-1:0] x,
  input  logic signed [CORDIC_W-1:0] y,
  input  logic [PHASE_W-1:0]         z0,
  output logic [CORDIC_W-1:0]        magnitude,
  output logic [PHASE_W-1:0]         phase,
  output logic                       weight
);

  logic signed [CORDIC_W-1:0] x_q [CORDIC_STEPS+1];
  logic signed [CORDIC_W-1:0] y_q [CORDIC_STEPS];
  logic [PHASE_W-1:0]         z_q [CORDIC_STEPS+1];
  logic signed [CORDIC_W-1:0] x_next [CORDIC_STEPS];

  // fold into the right half plane
  always_ff @(posedge clk) begin
    x_q[0] <= x[CORDIC_W-1] ? ~x : x;
    y_q[0] <= x[CORDIC_W-1] ? ~y : y;
    z_q[0] <= {z0[PHASE_W-1] ^ x[CORDIC_W-1], z0[PHASE_W-2:0]};
  end

  // micro-rotations towards y = 0
  for (genvar i = 0; i < CORDIC_STEPS; i++) begin : step
    logic negative;

    assign negative = y_q[i][CORDIC_W-1];
    assign x_next[i] = negative ? x_q[i] - (y_q[i] >>> i) : x_q[i] + (y_q[i] >>> i);

    always_ff @(posedge clk) begin
      x_q[i+1] <= x_next[i];
      z_q[i+1] <= negative ? z_q[i] - ATAN[i] : z_q[i] + ATAN[i];
    end

    if (i < CORDIC_STEPS - 1) begin : next_y
      always_ff @(posedge clk) begin
        y_q[i+1] <= negative ? y_q[i] + (x_q[i] >>> i) : y_q[i] - (x_q[i] >>> i);
      end
    end
  end

  assign magnitude = x_q[CORDIC_STEPS];
  assign phase = z_q[CORDIC_STEPS];

  // the threshold is taken after the last add, so that the weight is
  // registered with the phase and not one cycle after it
  logic weight_q;

  always_ff @(posedge clk) begin
    weight_q <= x_next[CORDIC_STEPS-1] >= CORDIC_W'(WEIGHT_THRESHOLD);
  end

  assign weight = weight_q;

endmodule
