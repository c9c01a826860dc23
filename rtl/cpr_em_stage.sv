module cpr_em_stage
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       bank,
  input  logic signed [CORDIC_W-1:0] sample_i,
  input  logic signed [CORDIC_W-1:0] sample_q,
  input  logic [PHASE_W-1:0]         phase,
  input  logic [PHASE_W-1:0]         increment,
  input  logic [PHASE_W-1:0]         base,
  input  logic [1:0]                 cfg_format,
  input  logic [2*SOFT_GAIN_W-1:0]   cfg_soft_gain,
  output logic [PHASE_W-1:0]         estimate,
  output logic                       weight,
  output logic                       bank_delayed
);

  localparam int PRODUCT_W = SAMPLE_W + DECISION_W;

  // derotation by the current phase
  logic signed [SAMPLE_W-1:0] rotated_i;
  logic signed [SAMPLE_W-1:0] rotated_q;

  cpr_rotator u_rotator (
    .clk,
    .x(sample_i),
    .y(sample_q),
    .phase,
    .increment,
    .rotated_x(rotated_i),
    .rotated_y(rotated_q)
  );

  // soft decision in the bank of the symbol
  logic                         decision_bank;
  logic signed [DECISION_W-1:0] decision_i;
  logic signed [DECISION_W-1:0] decision_q;

  cpr_delay #(.WIDTH(1), .DEPTH(LAT_ROTATE)) u_bank_delay (
    .clk,
    .d(bank),
    .q(decision_bank)
  );

  cpr_delay #(.WIDTH(1), .DEPTH(LAT_EM - LAT_ROTATE)) u_bank_through (
    .clk,
    .d(decision_bank),
    .q(bank_delayed)
  );

  cpr_soft_decision u_soft_decision (
    .clk,
    .bank(decision_bank),
    .sample_i(rotated_i),
    .sample_q(rotated_q),
    .cfg_format,
    .cfg_soft_gain,
    .decision_i,
    .decision_q
  );

  logic [2*SAMPLE_W-1:0] received;

  cpr_delay #(.WIDTH(2 * SAMPLE_W), .DEPTH(LAT_SOFT)) u_received_delay (
    .clk,
    .d({rotated_q, rotated_i}),
    .q(received)
  );

  // r * conj(decision), each decision split into its multiple of 32 and the
  // rest so that the four products fit one stage and their sums the next
  localparam int HIGH_W = DECISION_W - 5;

  logic signed [SAMPLE_W-1:0] received_i;
  logic signed [SAMPLE_W-1:0] received_q;
  logic signed [HIGH_W-1:0]   high_i;
  logic signed [HIGH_W-1:0]   high_q;
  logic signed [5:0]          low_i;
  logic signed [5:0]          low_q;

  assign received_i = received[SAMPLE_W-1:0];
  assign received_q = received[2*SAMPLE_W-1:SAMPLE_W];
  assign high_i = decision_i[DECISION_W-1:5];
  assign high_q = decision_q[DECISION_W-1:5];
  assign low_i = {1'b0, decision_i[4:0]};
  assign low_q = {1'b0, decision_q[4:0]};

  logic signed [SAMPLE_W+HIGH_W-1:0] ii_high_q;
  logic signed [SAMPLE_W+HIGH_W-1:0] qq_high_q;
  logic signed [SAMPLE_W+HIGH_W-1:0] qi_high_q;
  logic signed [SAMPLE_W+HIGH_W-1:0] iq_high_q;
  logic signed [SAMPLE_W+5:0]        ii_low_q;
  logic signed [SAMPLE_W+5:0]        qq_low_q;
  logic signed [SAMPLE_W+5:0]        qi_low_q;
  logic signed [SAMPLE_W+5:0]        iq_low_q;

  always_ff @(posedge clk) begin
    ii_high_q <= received_i * high_i;
    qq_high_q <= received_q * high_q;
    qi_high_q <= received_q * high_i;
    iq_high_q <= received_i * high_q;
    ii_low_q <= received_i * low_i;
    qq_low_q <= received_q * low_q;
    qi_low_q <= received_q * low_i;
    iq_low_q <= received_i * low_q;
  end

  logic signed [PRODUCT_W:0]  cosine;
  logic signed [PRODUCT_W:0]  sine;
  logic signed [CORDIC_W-1:0] cosine_q;
  logic signed [CORDIC_W-1:0] sine_q;

  assign cosine = (((PRODUCT_W+1)'(ii_high_q) + (PRODUCT_W+1)'(qq_high_q)) <<< 5)
                  + (PRODUCT_W+1)'(ii_low_q) + (PRODUCT_W+1)'(qq_low_q);
  assign sine = (((PRODUCT_W+1)'(qi_high_q) - (PRODUCT_W+1)'(iq_high_q)) <<< 5)
                + (PRODUCT_W+1)'(qi_low_q) - (PRODUCT_W+1)'(iq_low_q);

  always_ff @(posedge clk) begin
    cosine_q <= CORDIC_W'(cosine >>> 6);
    sine_q <= CORDIC_W'(sine >>> 6);
  end

  // phase of the product, added to the base, which the caller presents with
  // the product, LAT_EM - LAT_VECTOR cycles after the sample, and the weight
  // of its magnitude
  cpr_vectoring u_vectoring (
    .clk,
    .x(cosine_q),
    .y(sine_q),
    .z0(base),
    .magnitude(),
    .phase(estimate),
    .weight
  );

endmodule
