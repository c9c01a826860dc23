package cpr_stim_pkg;

  import cpr_pkg::*;
  import cpr_model_pkg::*;

  localparam real TWO_PI = 6.283185307179586;

  // mean power of the complex constellation in LSB squared
  function automatic real constellation_power(int format);
    return format ? 43520.0 : 43008.0;
  endfunction

  function automatic int noise_var_for(int format, real snr_db);
    int value;
    value = int'(constellation_power(format) / (10.0 ** (snr_db / 10.0)));
    return value < 1 ? 1 : value;
  endfunction

  // per-symbol phase-noise variance in 2^-32 rad squared
  function automatic int pn_var_for(real linewidth_ts);
    real value;
    value = TWO_PI * linewidth_ts * 4294967296.0;
    return value > 65535.0 ? 65535 : int'(value);
  endfunction

  class cpr_channel;
    real snr_db;
    real linewidth_ts;
    real frequency;
    real drift;
    real phase;
    real noise_sigma;
    real gain;
    int format;
    bit noiseless;
    real inner_share;

    // symbols and phase of the last superframe
    int tx_x_i[];
    int tx_x_q[];
    int tx_y_i[];
    int tx_y_q[];
    real true_phase[];

    function new(int format, real snr_db, real linewidth_ts);
      this.format = format;
      this.snr_db = snr_db;
      this.linewidth_ts = linewidth_ts;
      frequency = 0.0;
      drift = 0.0;
      phase = TWO_PI * uniform();
      gain = 1.0;
      noiseless = 0;
      inner_share = -1.0;
      set_snr(snr_db);
    endfunction

    function void set_snr(real snr_db);
      this.snr_db = snr_db;
      noise_sigma = $sqrt(constellation_power(format) / (10.0 ** (snr_db / 10.0)) / 2.0);
    endfunction

    function void set_format(int format);
      this.format = format;
      set_snr(snr_db);
    endfunction

    function real uniform();
      return (real'($urandom) + 0.5) / 4294967296.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
    endfunction

    function int level();
      if (format)
        return -240 + 32 * int'($urandom_range(15, 0));
      return -224 + 64 * int'($urandom_range(7, 0));
    endfunction

    // Where the share is set, that share of the data points is drawn from
    // below 20,000 LSB squared and the rest from above, which splits 64-QAM
    // between its 16 innermost points (weight 0) and the others.
    function void data_point(output int point_i, output int point_q);
      bit inner;
      if (inner_share < 0.0) begin
        point_i = level();
        point_q = level();
        return;
      end
      inner = uniform() < inner_share;
      do begin
        point_i = level();
        point_q = level();
      end while ((point_i * point_i + point_q * point_q < 20000) != inner);
    endfunction

    // pilots at half amplitude for weight 0, as the first cycle's lane 0
    function int pilot_amplitude();
      if (inner_share < 0.0) return PILOT_LEVEL;
      return uniform() < inner_share ? PILOT_LEVEL / 2 : PILOT_LEVEL;
    endfunction

    function int quantize(real value);
      int sample;
      sample = $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
      if (sample > 511) sample = 511;
      if (sample < -512) sample = -512;
      return sample;
    endfunction

    function void receive(int tx_i, int tx_q, real theta, output int rx_i, output int rx_q);
      real c;
      real s;
      real noise_i;
      real noise_q;
      c = $cos(theta);
      s = $sin(theta);
      noise_i = noiseless ? 0.0 : noise_sigma * gauss();
      noise_q = noiseless ? 0.0 : noise_sigma * gauss();
      rx_i = quantize(gain * (tx_i * c - tx_q * s) + noise_i);
      rx_q = quantize(gain * (tx_i * s + tx_q * c) + noise_q);
    endfunction

    // fill a superframe: pilots from the prbs, random data, wiener phase
    // noise shared by both polarizations, awgn, frequency offset and drift
    function void fill(cpr_superframe frame);
      int symbols;
      int pilots;
      int signs_x[];
      int signs_y[];
      real step_sigma;
      symbols = frame.symbols;
      pilots = (symbols - 1) / frame.cfg.spacing + 1;
      pilot_signs(0, pilots, signs_x);
      pilot_signs(1, pilots, signs_y);
      step_sigma = $sqrt(TWO_PI * linewidth_ts);
      tx_x_i = new[symbols];
      tx_x_q = new[symbols];
      tx_y_i = new[symbols];
      tx_y_q = new[symbols];
      true_phase = new[symbols];
      for (int n = 0; n < symbols; n++) begin
        if (n % frame.cfg.spacing == 0) begin
          int k;
          int amplitude;
          k = n / frame.cfg.spacing;
          amplitude = pilot_amplitude();
          tx_x_i[n] = amplitude * signs_x[2 * k];
          tx_x_q[n] = amplitude * signs_x[2 * k + 1];
          amplitude = pilot_amplitude();
          tx_y_i[n] = amplitude * signs_y[2 * k];
          tx_y_q[n] = amplitude * signs_y[2 * k + 1];
        end else begin
          data_point(tx_x_i[n], tx_x_q[n]);
          data_point(tx_y_i[n], tx_y_q[n]);
        end
        true_phase[n] = phase;
        receive(tx_x_i[n], tx_x_q[n], phase, frame.x_i[n], frame.x_q[n]);
        receive(tx_y_i[n], tx_y_q[n], phase, frame.y_i[n], frame.y_q[n]);
        phase = phase + frequency + step_sigma * gauss();
        frequency = frequency + drift;
        if (phase > TWO_PI) phase = phase - TWO_PI;
        if (phase < 0.0) phase = phase + TWO_PI;
      end
    endfunction

    // arbitrary samples for framing tests, uniform over the 10-bit range
    function void fill_random(cpr_superframe frame);
      for (int n = 0; n < frame.symbols; n++) begin
        frame.x_i[n] = int'($urandom_range(1023, 0)) - 512;
        frame.x_q[n] = int'($urandom_range(1023, 0)) - 512;
        frame.y_i[n] = int'($urandom_range(1023, 0)) - 512;
        frame.y_q[n] = int'($urandom_range(1023, 0)) - 512;
      end
    endfunction
  endclass

  // one superframe as driven, with the model's result for each set it may use

  class cpr_frame;
    int id;
    int cycles;
    bit accepted;
    cpr_superframe candidate[$];
    string label[$];
    int errors[$];
    longint sof_cycle;
    realtime sof_time;
    bit killed;
    bit resolved;
    int choice;

    function new(int id, cpr_superframe first, string label);
      this.id = id;
      cycles = first.cycles;
      accepted = first.accepted;
      candidate.push_back(first);
      this.label.push_back(label);
      errors.push_back(0);
      sof_cycle = -1;
      sof_time = 0;
      killed = 0;
      resolved = 0;
      choice = -1;
    endfunction

    // same samples, another configuration set
    function void add_candidate(cfg_t cfg, string label);
      cpr_superframe other;
      other = new(cfg, cycles);
      other.x_i = candidate[0].x_i;
      other.x_q = candidate[0].x_q;
      other.y_i = candidate[0].y_i;
      other.y_q = candidate[0].y_q;
      other.run();
      candidate.push_back(other);
      this.label.push_back(label);
      errors.push_back(0);
    endfunction
  endclass

  typedef enum int {
    SEGMENT_FRAME,
    SEGMENT_IDLE,
    SEGMENT_STRAY,
    SEGMENT_WAIT_CORE_RELEASE,
    SEGMENT_WAIT_FABRIC_RELEASE
  } segment_kind_t;

  class cpr_segment;
    segment_kind_t kind;
    int cycles;
    cpr_frame frame;
    int target;

    function new(segment_kind_t kind, int cycles, cpr_frame frame, int target);
      this.kind = kind;
      this.cycles = cycles;
      this.frame = frame;
      this.target = target;
    endfunction
  endclass

endpackage
