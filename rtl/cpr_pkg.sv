package cpr_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int N = 4 * LANES;
  localparam int PARTS = 4;

  // latency budget, cycles
  localparam int LATENCY = 174;
  localparam int D_MEM = 92;
  localparam int LAT_EXTRACT = 16;
  localparam int LAT_SMOOTH = 26;
  localparam int LAT_INTERP = 2;
  localparam int LAT_EM = 28;
  localparam int LAT_MA = 5;
  localparam int LAT_ROTATE = 12;
  localparam int LAT_LANE = LAT_INTERP + 2 * LAT_EM + LAT_MA + LAT_ROTATE;
  localparam int FRAMING_DELAY = 93;
  localparam int RECORD_QUEUE = 16;
  localparam int VERDICT_FIFO = 128;
  localparam int READY_CYCLES = 32;
  localparam int CORE_RESET_STAGES = 2;

  // word widths
  localparam int SAMPLE_W = 10;
  localparam int PHASE_W = 16;
  localparam int OUT_PHASE_W = 12;
  localparam int CORDIC_W = 15;
  localparam int CORDIC_STEPS = 10;
  localparam int SLOPE_W = 24;
  localparam int OFFSET_W = 8;
  localparam int INFO_W = 12;
  localparam int RES_W = 16;

  // committed set, packed as {inv_p, soft_gain, egain, format, spacing}
  localparam int SPACING_W = 8;
  localparam int EGAIN_W = 16;
  localparam int SOFT_GAIN_W = 18;
  localparam int INV_P_W = 11;
  localparam int CFG_W = SPACING_W + 1 + EGAIN_W + SOFT_GAIN_W + INV_P_W;
  localparam int CFG_SPACING_LSB = 0;
  localparam int CFG_FORMAT_BIT = 8;
  localparam int CFG_EGAIN_LSB = 9;
  localparam int CFG_SOFT_GAIN_LSB = 25;
  localparam int CFG_INV_P_LSB = 43;

  // defaults after reset
  localparam logic [SPACING_W-1:0] DEFAULT_SPACING = 8'd99;
  localparam logic DEFAULT_FORMAT = 1'b0;
  localparam logic [15:0] DEFAULT_NOISE_VAR = 16'd256;
  localparam logic [15:0] DEFAULT_PN_VAR = 16'd42950;
  localparam logic [EGAIN_W-1:0] DEFAULT_EGAIN = 16'd1575;
  localparam logic [SOFT_GAIN_W-1:0] DEFAULT_SOFT_GAIN = 18'd8192;
  localparam logic [INV_P_W-1:0] DEFAULT_INV_P = 11'd661;
  localparam logic [CFG_W-1:0] DEFAULT_CFG = {DEFAULT_INV_P, DEFAULT_SOFT_GAIN, DEFAULT_EGAIN, DEFAULT_FORMAT, DEFAULT_SPACING};

  // pilots
  localparam logic [14:0] PRBS_SEED_X = 15'h7FFF;
  localparam logic [14:0] PRBS_SEED_Y = 15'h2AAA;
  localparam int PILOT_LEVEL = 160;
  localparam int K_INV_Q15 = 19898;
  localparam int EGAIN_SCALE = 6218;

  // cordic micro-rotation angles, 2^-16 turn
  localparam logic [15:0] ATAN [CORDIC_STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651,
    16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  // round(256*tanh(u/8))
  localparam logic [8:0] TANH [32] = '{
    9'd0, 9'd32, 9'd63, 9'd92, 9'd118, 9'd142, 9'd163, 9'd180,
    9'd195, 9'd207, 9'd217, 9'd225, 9'd232, 9'd237, 9'd241, 9'd244,
    9'd247, 9'd249, 9'd250, 9'd252, 9'd253, 9'd253, 9'd254, 9'd254,
    9'd255, 9'd255, 9'd255, 9'd255, 9'd256, 9'd256, 9'd256, 9'd256
  };

  // weighted moving average, RECIP[c] = round(256 / (c + PRIOR_WEIGHT))
  localparam int WEIGHT_THRESHOLD = 512;
  localparam int PRIOR_WEIGHT = 2;
  localparam int RECIP_SHIFT = 8;
  localparam logic [7:0] RECIP [6] = '{8'd128, 8'd85, 8'd64, 8'd51, 8'd43, 8'd37};

  // partition datapath
  localparam int LANE_INDEX_W = 4;
  localparam int DECISION_W = 9;
  localparam int LAT_SOFT = 3;
  localparam int LAT_VECTOR = 11;

  // top datapath
  localparam int QUEUE_ADDR_W = 4;
  localparam int VERDICT_ADDR_W = 7;

endpackage
