package cpr_model_pkg;

  import cpr_pkg::*;

  typedef struct {
    int spacing;
    int format;
    int noise_var;
    int pn_var;
    int egain;
    int soft_gain;
    int inv_p;
  } cfg_t;

  // integer helpers

  function automatic longint wrap(longint value, int width);
    longint modulus;
    longint result;
    modulus = longint'(1) << width;
    result = value & (modulus - 1);
    if (result >= (modulus >> 1)) result = result - modulus;
    return result;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    high = (longint'(1) << (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int phase16(longint value);
    return int'(value & 64'hffff);
  endfunction

  function automatic longint min64(longint a, longint b);
    return a < b ? a : b;
  endfunction

  // configuration set and derived constants

  function automatic cfg_t make_cfg(int spacing, int format, int noise_var, int pn_var);
    cfg_t cfg;
    longint scaled;
    longint step;
    cfg.spacing = spacing;
    cfg.format = format;
    cfg.noise_var = noise_var;
    cfg.pn_var = pn_var;
    scaled = (longint'(spacing) * longint'(pn_var) * EGAIN_SCALE) >> 16;
    cfg.egain = int'(min64(65535, scaled / noise_var));
    step = format ? 32 : 64;
    cfg.soft_gain = int'(min64(262143, (longint'(32768) * step) / noise_var));
    cfg.inv_p = 65536 / spacing;
    return cfg;
  endfunction

  function automatic cfg_t default_cfg();
    return make_cfg(DEFAULT_SPACING, DEFAULT_FORMAT, DEFAULT_NOISE_VAR, DEFAULT_PN_VAR);
  endfunction

  function automatic string cfg_name(cfg_t cfg);
    return $sformatf("P=%0d %0s noise_var=%0d pn_var=%0d", cfg.spacing,
                     cfg.format ? "256-QAM" : "64-QAM", cfg.noise_var, cfg.pn_var);
  endfunction

  function automatic bit cfg_equal(cfg_t a, cfg_t b);
    return a.spacing == b.spacing && a.format == b.format && a.egain == b.egain &&
           a.soft_gain == b.soft_gain && a.inv_p == b.inv_p;
  endfunction

  // cordic

  function automatic void rotate(input int x_in, input int y_in, input int phase,
                                 output int x_out, output int y_out);
    int quadrant;
    int z;
    int x;
    int y;
    int x_next;
    int y_next;
    phase = phase & 'hffff;
    quadrant = ((phase >> 14) + ((phase >> 13) & 1)) & 3;
    z = int'(wrap(phase & 'h3fff, 14));
    x_in = int'(wrap(x_in, CORDIC_W));
    y_in = int'(wrap(y_in, CORDIC_W));

    // quarter turns, one's complement
    case (quadrant)
      0: begin x = x_in; y = y_in; end
      1: begin x = ~y_in; y = x_in; end
      2: begin x = ~x_in; y = ~y_in; end
      default: begin x = y_in; y = ~x_in; end
    endcase
    x = int'(wrap(x, CORDIC_W));
    y = int'(wrap(y, CORDIC_W));

    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - int'(ATAN[i]);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + int'(ATAN[i]);
      end
      x = int'(wrap(x_next, CORDIC_W));
      y = int'(wrap(y_next, CORDIC_W));
    end
    x_out = x;
    y_out = y;
  endfunction

  function automatic void vector(input int x_in, input int y_in, input int z_in,
                                 output int magnitude, output int phase);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    x_in = int'(wrap(x_in, CORDIC_W));
    y_in = int'(wrap(y_in, CORDIC_W));
    if (x_in < 0) begin
      x = int'(wrap(~x_in, CORDIC_W));
      y = int'(wrap(~y_in, CORDIC_W));
      z = z_in + 32768;
    end else begin
      x = x_in;
      y = y_in;
      z = z_in;
    end

    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + int'(ATAN[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - int'(ATAN[i]);
      end
      x = int'(wrap(x_next, CORDIC_W));
      y = int'(wrap(y_next, CORDIC_W));
    end
    magnitude = x;
    phase = phase16(z);
  endfunction

  // pilot signs, two per pilot (sx, sy), +1 or -1

  function automatic void pilot_signs(input int pol, input int pilots, output int signs[]);
    logic [14:0] state;
    logic bit_out;
    state = pol ? PRBS_SEED_Y : PRBS_SEED_X;
    signs = new[2 * pilots];
    for (int n = 0; n < 2 * pilots; n++) begin
      bit_out = state[14] ^ state[13];
      state = {state[13:0], bit_out};
      signs[n] = bit_out ? -1 : 1;
    end
  endfunction

  // soft decision of one dimension

  function automatic int soft_decision(int r, int format, int soft_gain);
    int step;
    int levels;
    int amax;
    int clipped;
    int index;
    int middle;
    int distance;
    longint scaled;
    int lookup;
    int shift;
    step = format ? 32 : 64;
    levels = format ? 16 : 8;
    amax = (levels - 1) * step / 2;
    clipped = r < -amax ? -amax : (r > amax ? amax : r);
    index = (clipped + amax) / step;
    if (index > levels - 2) index = levels - 2;
    middle = -amax + index * step + step / 2;
    distance = clipped - middle;
    scaled = (longint'(distance < 0 ? -distance : distance) * soft_gain) >> 12;
    lookup = scaled > 31 ? 31 : int'(scaled);
    shift = ((step / 2) * int'(TANH[lookup])) >> 8;
    return distance >= 0 ? middle + shift : middle - shift;
  endfunction

  // one em iteration, returns z_in plus the measured phase increment and the
  // magnitude of r * conj(x_hat)

  function automatic int em_iteration(input int ys_i, input int ys_q, input int theta,
                                      input int z_in, input int format, input int soft_gain,
                                      output int magnitude);
    int rx;
    int ry;
    int ri;
    int rq;
    int xi;
    int xq;
    int c;
    int s;
    int phase;
    rotate(ys_i, ys_q, phase16(-theta), rx, ry);
    ri = int'(sat((rx + 4) >>> 3, SAMPLE_W));
    rq = int'(sat((ry + 4) >>> 3, SAMPLE_W));
    xi = soft_decision(ri, format, soft_gain);
    xq = soft_decision(rq, format, soft_gain);
    c = ri * xi + rq * xq;
    s = rq * xi - ri * xq;
    vector(c >>> 6, s >>> 6, z_in, magnitude, phase);
    return phase;
  endfunction

  function automatic int scale_sample(int sample);
    return (sample * K_INV_Q15) >>> 12;
  endfunction

  // one polarization of one superframe

  class cpr_pol_result;
    int symbols;
    int pilots;
    int pilot_phase[];
    int pilot_info[];
    int block_mu[];
    int block_slope[];
    int mu_end;
    int mu0[];
    int residual[];
    bit weight[];
    int average[];
    int theta[];
    int out_i[];
    int out_q[];
    int out_phase[];
  endclass

  function automatic void smooth_block(input cfg_t cfg, input int phase[], input int info[],
                                       input int block, output int mu, output int slope,
                                       output int mu_end);
    longint e[4];
    longint phi[4];
    bit present[4];
    longint d1, d2, d3, d4;
    longint t2, f3;
    longint g1, g2, g3, g4;
    longint h1, h2, h3, h4;
    longint delta1, delta3, delta4;
    longint s2, n2, s3, n3;
    longint o2, o3;
    int pilots;
    pilots = phase.size();

    // window of pilots block-1 .. block+2
    for (int j = 0; j < 4; j++) begin
      int index;
      index = block - 1 + j;
      present[j] = index >= 0 && index < pilots;
      e[j] = present[j] ? info[index] : 0;
      phi[j] = present[j] ? phase[index] : 0;
    end

    // unwrap relative to pilot 2
    delta1 = present[0] ? -wrap(phi[1] - phi[0], 16) : 0;
    delta3 = present[2] ? wrap(phi[2] - phi[1], 16) : 0;
    delta4 = present[3] ? delta3 + wrap(phi[3] - phi[2], 16) : 0;

    // weights from leading and trailing minors
    d1 = e[0] + 256;
    d2 = e[1] + 512;
    d3 = e[2] + 512;
    d4 = e[3] + 256;
    t2 = ((d1 * d2) >> 8) - 256;
    f3 = ((d3 * d4) >> 8) - 256;
    g1 = (f3 * e[0]) >> 8;
    g2 = (((d1 * f3) >> 8) * e[1]) >> 8;
    g3 = (((d1 * d4) >> 8) * e[2]) >> 8;
    g4 = (d1 * e[3]) >> 8;
    h1 = (d4 * e[0]) >> 8;
    h2 = (((d1 * d4) >> 8) * e[1]) >> 8;
    h3 = (((t2 * d4) >> 8) * e[2]) >> 8;
    h4 = (t2 * e[3]) >> 8;

    // weighted means, quotients truncated toward zero
    s2 = g1 + g2 + g3 + g4;
    n2 = g1 * delta1 + g3 * delta3 + g4 * delta4;
    s3 = h1 + h2 + h3 + h4;
    n3 = h1 * delta1 + h3 * delta3 + h4 * delta4;
    o2 = n2 / s2;
    o3 = n3 / s3;

    mu = phase16(phi[1] + o2);
    slope = int'(sat((o3 - o2) * cfg.inv_p, SLOPE_W));
    mu_end = phase16(phi[1] + o3);
  endfunction

  function automatic cpr_pol_result run_polarization(cfg_t cfg, int pol, int sample_i[],
                                                     int sample_q[]);
    cpr_pol_result result;
    int symbols;
    int pilots;
    int signs[];
    int ys_i[];
    int ys_q[];
    result = new();
    symbols = sample_i.size();
    pilots = (symbols - 1) / cfg.spacing + 1;
    result.symbols = symbols;
    result.pilots = pilots;
    pilot_signs(pol, pilots, signs);

    // pilot phase and information
    result.pilot_phase = new[pilots];
    result.pilot_info = new[pilots];
    for (int k = 0; k < pilots; k++) begin
      int n;
      int zi;
      int zq;
      int magnitude;
      int phase;
      longint info;
      n = k * cfg.spacing;
      zi = int'(wrap(signs[2 * k] * sample_i[n] + signs[2 * k + 1] * sample_q[n], 12));
      zq = int'(wrap(signs[2 * k] * sample_q[n] - signs[2 * k + 1] * sample_i[n], 12));
      vector(8 * zi, 8 * zq, 0, magnitude, phase);
      info = (longint'(magnitude) * cfg.egain) >> 16;
      if (info < 1) info = 1;
      if (info > 4095) info = 4095;
      result.pilot_phase[k] = phase;
      result.pilot_info[k] = int'(info);
    end

    // block records, the last full block also gives mu_end
    result.block_mu = new[pilots > 1 ? pilots - 1 : 0];
    result.block_slope = new[pilots > 1 ? pilots - 1 : 0];
    result.mu_end = 0;
    for (int k = 0; k + 1 < pilots; k++) begin
      int mu;
      int slope;
      int mu_end;
      smooth_block(cfg, result.pilot_phase, result.pilot_info, k, mu, slope, mu_end);
      result.block_mu[k] = mu;
      result.block_slope[k] = slope;
      if (k == pilots - 2) result.mu_end = mu_end;
    end

    // interpolation and em per symbol
    result.mu0 = new[symbols];
    result.residual = new[symbols];
    result.weight = new[symbols];
    ys_i = new[symbols];
    ys_q = new[symbols];
    for (int n = 0; n < symbols; n++) begin
      int block;
      int offset;
      int delta;
      int magnitude;
      block = n / cfg.spacing;
      offset = n - block * cfg.spacing;
      if (block < pilots - 1)
        result.mu0[n] = phase16(result.block_mu[block] +
                                ((longint'(result.block_slope[block]) * offset) >>> 16));
      else
        result.mu0[n] = result.mu_end;
      ys_i[n] = scale_sample(sample_i[n]);
      ys_q[n] = scale_sample(sample_q[n]);
      delta = em_iteration(ys_i[n], ys_q[n], result.mu0[n], 0, cfg.format, cfg.soft_gain,
                           magnitude);
      result.residual[n] = em_iteration(ys_i[n], ys_q[n], phase16(result.mu0[n] + delta),
                                        delta, cfg.format, cfg.soft_gain, magnitude);
      result.weight[n] = magnitude >= WEIGHT_THRESHOLD;
    end

    // weighted moving average and final rotation
    result.average = new[symbols];
    result.theta = new[symbols];
    result.out_i = new[symbols];
    result.out_q = new[symbols];
    result.out_phase = new[symbols];
    for (int n = 0; n < symbols; n++) begin
      longint sum;
      int count;
      int fx;
      int fy;
      sum = 0;
      count = 0;
      for (int m = n - 2; m <= n + 2; m++) begin
        if (m >= 0 && m < symbols && result.weight[m]) begin
          sum += wrap(result.residual[m], RES_W);
          count++;
        end
      end
      result.average[n] = int'((sum * longint'(RECIP[count])) >>> RECIP_SHIFT);
      result.theta[n] = phase16(result.mu0[n] + result.average[n]);
      rotate(ys_i[n], ys_q[n], phase16(-result.theta[n]), fx, fy);
      result.out_i[n] = int'(sat((fx + 4) >>> 3, SAMPLE_W));
      result.out_q[n] = int'(sat((fy + 4) >>> 3, SAMPLE_W));
      result.out_phase[n] = result.theta[n] >> 4;
    end
    return result;
  endfunction

  // whole superframe, both polarizations

  class cpr_superframe;
    cfg_t cfg;
    int cycles;
    int symbols;
    bit accepted;
    int x_i[];
    int x_q[];
    int y_i[];
    int y_q[];
    cpr_pol_result x;
    cpr_pol_result y;

    function new(cfg_t cfg, int cycles);
      this.cfg = cfg;
      this.cycles = cycles;
      symbols = cycles * N;
      accepted = symbols >= 2 * cfg.spacing + 1;
      x_i = new[symbols];
      x_q = new[symbols];
      y_i = new[symbols];
      y_q = new[symbols];
    endfunction

    function void run();
      if (!accepted) return;
      x = run_polarization(cfg, 0, x_i, x_q);
      y = run_polarization(cfg, 1, y_i, y_q);
    endfunction

    function bit is_pilot(int n);
      return n % cfg.spacing == 0;
    endfunction
  endclass

endpackage
