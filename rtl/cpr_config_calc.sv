module cpr_config_calc
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [SPACING_W-1:0]   spacing,
  input  logic                   format,
  input  logic [15:0]            noise_var,
  input  logic [15:0]            pn_var,
  output logic                   done,
  output logic [EGAIN_W-1:0]     egain,
  output logic [SOFT_GAIN_W-1:0] soft_gain,
  output logic [INV_P_W-1:0]     inv_p
);

  localparam int SCALED_W = 16 + 13;
  localparam int PRODUCT_W = SPACING_W + SCALED_W;
  localparam int REMAINDER_W = 16;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    EGAIN_DIVIDE,
    SOFT_GAIN_DIVIDE,
    INV_P_DIVIDE
  } phase_t;

  phase_t phase_q;
  logic [4:0] step_q;
  logic [4:0] last_step;
  logic phase_end;

  logic [SCALED_W-1:0] scaled_pn_var;
  logic [PRODUCT_W-1:0] product_q;
  logic multiplier_bit;

  logic compare_step;
  logic [5:0] initial_remainder;
  logic [REMAINDER_W-1:0] divisor;
  logic next_bit;
  logic [REMAINDER_W:0] trial;
  logic [REMAINDER_W+1:0] difference;
  logic fits;
  logic [REMAINDER_W-1:0] remainder_q;
  logic [SOFT_GAIN_W-2:0] quotient_q;
  logic [SOFT_GAIN_W-1:0] quotient_next;
  logic overflow_q;
  logic [EGAIN_W-1:0] egain_q;
  logic [SOFT_GAIN_W-1:0] soft_gain_q;
  logic [INV_P_W-1:0] inv_p_q;

  // sequence
  always_comb begin
    case (phase_q)
      MULTIPLY:         last_step = 5'(SPACING_W - 1);
      EGAIN_DIVIDE:     last_step = 5'(EGAIN_W);
      SOFT_GAIN_DIVIDE: last_step = 5'(SOFT_GAIN_W);
      default:          last_step = 5'(INV_P_W);
    endcase
  end

  assign phase_end = (step_q == last_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      step_q <= '0;
    end else if (phase_q == IDLE) begin
      if (start) begin
        phase_q <= MULTIPLY;
      end
    end else if (phase_end) begin
      step_q <= '0;
      case (phase_q)
        MULTIPLY:         phase_q <= EGAIN_DIVIDE;
        EGAIN_DIVIDE:     phase_q <= SOFT_GAIN_DIVIDE;
        SOFT_GAIN_DIVIDE: phase_q <= INV_P_DIVIDE;
        default:          phase_q <= IDLE;
      endcase
    end else begin
      step_q <= step_q + 5'd1;
    end
  end

  assign done = (phase_q == INV_P_DIVIDE) & phase_end;

  // p * pn_var * 6218, msb of p first
  assign scaled_pn_var = SCALED_W'(pn_var) * SCALED_W'(EGAIN_SCALE);
  assign multiplier_bit = spacing[~step_q[2:0]];

  always_ff @(posedge clk) begin
    if (phase_q == IDLE) begin
      product_q <= '0;
    end else if (phase_q == MULTIPLY) begin
      product_q <= {product_q[PRODUCT_W-2:0], 1'b0} + (multiplier_bit ? PRODUCT_W'(scaled_pn_var) : '0);
    end else if (phase_q == EGAIN_DIVIDE && !compare_step) begin
      product_q <= {product_q[PRODUCT_W-2:0], 1'b0};
    end
  end

  // restoring division, one quotient bit a step
  // the first step of each division only compares the dividend's bits above
  // the quotient with the divisor, which flags a quotient that saturates
  assign compare_step = (step_q == '0);

  always_comb begin
    case (phase_q)
      EGAIN_DIVIDE:     initial_remainder = {1'b0, product_q[PRODUCT_W-1:PRODUCT_W-5]};
      SOFT_GAIN_DIVIDE: initial_remainder = format ? 6'd4 : 6'd8;
      default:          initial_remainder = 6'd32;
    endcase
  end

  assign divisor = (phase_q == INV_P_DIVIDE) ? REMAINDER_W'(spacing) : noise_var;
  assign next_bit = (phase_q == EGAIN_DIVIDE) & product_q[PRODUCT_W-6];
  assign trial = compare_step ? (REMAINDER_W+1)'(initial_remainder) : {remainder_q, next_bit};
  assign difference = {1'b0, trial} - (REMAINDER_W+2)'(divisor);
  assign fits = ~difference[REMAINDER_W+1];
  assign quotient_next = {quotient_q, fits};

  always_ff @(posedge clk) begin
    if (phase_q != IDLE && phase_q != MULTIPLY) begin
      if (compare_step) begin
        remainder_q <= trial[REMAINDER_W-1:0];
        overflow_q <= fits;
      end else begin
        remainder_q <= fits ? difference[REMAINDER_W-1:0] : trial[REMAINDER_W-1:0];
        quotient_q <= quotient_next[SOFT_GAIN_W-2:0];
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (phase_end) begin
      if (phase_q == EGAIN_DIVIDE) begin
        egain_q <= overflow_q ? '1 : quotient_next[EGAIN_W-1:0];
      end
      if (phase_q == SOFT_GAIN_DIVIDE) begin
        soft_gain_q <= overflow_q ? '1 : quotient_next;
      end
      if (phase_q == INV_P_DIVIDE) begin
        inv_p_q <= quotient_next[INV_P_W-1:0];
      end
    end
  end

  assign egain = egain_q;
  assign soft_gain = soft_gain_q;
  assign inv_p = inv_p_q;

endmodule
