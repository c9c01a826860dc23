module cpr_rotator
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic signed [CORDIC_W-1:0] x,
  input  logic signed [CORDIC_W-1:0] y,
  input  logic [PHASE_W-1:0]         phase,
  input  logic [PHASE_W-1:0]         increment,
  output logic signed [SAMPLE_W-1:0] rotated_x,
  output logic signed [SAMPLE_W-1:0] rotated_y
);

  localparam int ZW = PHASE_W - 2;

  logic [PHASE_W-1:0]         angle;
  logic [1:0]                 quarter_q;
  logic signed [ZW-1:0]       z_first_q;
  logic signed [CORDIC_W-1:0] sum_q;
  logic signed [CORDIC_W-1:0] sum_plus_q;
  logic signed [CORDIC_W-1:0] difference_q;
  logic signed [CORDIC_W-1:0] reverse_q;

  // angle -(phase + increment) and quarter turn
  assign angle = ~phase + ~increment + PHASE_W'(2);

  // the quarter turn and micro-rotation 0 only choose among these four sums,
  // so the next stage needs no adder
  always_ff @(posedge clk) begin
    quarter_q <= angle[PHASE_W-1:PHASE_W-2] + {1'b0, angle[PHASE_W-3]};
    z_first_q <= angle[ZW-1:0];
    sum_q <= x + y;
    sum_plus_q <= x + y + CORDIC_W'(1);
    difference_q <= x - y;
    reverse_q <= y - x;
  end

  logic signed [CORDIC_W-1:0] x_q [1:CORDIC_STEPS];
  logic signed [CORDIC_W-1:0] y_q [1:CORDIC_STEPS];
  logic signed [ZW-1:0]       z_q [1:CORDIC_STEPS-1];

  // quarter turn with micro-rotation 0
  always_ff @(posedge clk) begin
    case ({quarter_q, z_first_q[ZW-1]})
      3'b000: begin
        x_q[1] <= difference_q;
        y_q[1] <= sum_q;
      end
      3'b001: begin
        x_q[1] <= sum_q;
        y_q[1] <= reverse_q;
      end
      3'b010: begin
        x_q[1] <= ~sum_q;
        y_q[1] <= ~reverse_q;
      end
      3'b011: begin
        x_q[1] <= ~reverse_q;
        y_q[1] <= sum_plus_q;
      end
      3'b100: begin
        x_q[1] <= reverse_q;
        y_q[1] <= ~sum_plus_q;
      end
      3'b101: begin
        x_q[1] <= ~sum_plus_q;
        y_q[1] <= difference_q;
      end
      3'b110: begin
        x_q[1] <= sum_plus_q;
        y_q[1] <= ~difference_q;
      end
      default: begin
        x_q[1] <= ~difference_q;
        y_q[1] <= ~sum_q;
      end
    endcase
    z_q[1] <= {~z_first_q[ZW-1], z_first_q[ZW-2:0]};
  end

  // micro-rotations 1 to 9
  for (genvar i = 1; i < CORDIC_STEPS; i++) begin : step
    logic negative;

    assign negative = z_q[i][ZW-1];

    always_ff @(posedge clk) begin
      x_q[i+1] <= negative ? x_q[i] + (y_q[i] >>> i) : x_q[i] - (y_q[i] >>> i);
      y_q[i+1] <= negative ? y_q[i] - (x_q[i] >>> i) : y_q[i] + (x_q[i] >>> i);
    end

    if (i < CORDIC_STEPS - 1) begin : next_z
      always_ff @(posedge clk) begin
        z_q[i+1] <= negative ? z_q[i] + ZW'(ATAN[i]) : z_q[i] - ZW'(ATAN[i]);
      end
    end
  end

  // round and saturate to the sample width, the limits compared before rounding
  localparam int LIMIT = 2 ** (SAMPLE_W - 1);

  function automatic logic signed [SAMPLE_W-1:0] round_sample(input logic signed [CORDIC_W-1:0] value);
    logic signed [CORDIC_W:0] rounded;
    rounded = (CORDIC_W+1)'(value) + (CORDIC_W+1)'(4);
    if (value >= CORDIC_W'(8 * LIMIT - 4)) begin
      return SAMPLE_W'(LIMIT - 1);
    end
    if (value < -CORDIC_W'(8 * LIMIT + 4)) begin
      return SAMPLE_W'(-LIMIT);
    end
    return SAMPLE_W'(rounded >>> 3);
  endfunction

  always_ff @(posedge clk) begin
    rotated_x <= round_sample(x_q[CORDIC_STEPS]);
    rotated_y <= round_sample(y_q[CORDIC_STEPS]);
  end

endmodule
