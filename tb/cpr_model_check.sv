module cpr_model_check;

  import cpr_pkg::*;
  import cpr_model_pkg::*;
  import cpr_stim_pkg::*;

  int failures = 0;

  function automatic real wrap_pi(real angle);
    while (angle > TWO_PI / 2.0) angle = angle - TWO_PI;
    while (angle <= -TWO_PI / 2.0) angle = angle + TWO_PI;
    return angle;
  endfunction

  function automatic real turns16(int phase);
    return TWO_PI * phase / 65536.0;
  endfunction

  function automatic int nearest(real value, int format);
    int step;
    int amax;
    int index;
    step = format ? 32 : 64;
    amax = format ? 240 : 224;
    index = $rtoi((value + amax) / step + 0.5);
    if (index < 0) index = 0;
    if (index > (format ? 15 : 7)) index = format ? 15 : 7;
    return -amax + index * step;
  endfunction

  // error statistics of one configuration over several superframes
  task automatic check_case(input int format, input real snr_db, input real linewidth_ts,
                            input int spacing, input int frames, input int cycles);
    cfg_t cfg;
    cpr_channel channel;
    cpr_superframe frame;
    real sum_final;
    real sum_mu0;
    real sum_em;
    real sum_pilot;
    real sum_evm;
    int count;
    int pilot_count;
    int errors_final;
    int errors_pilot_only;
    int errors_ideal;
    int slips;
    int data_count;
    real rms_final;
    real rms_mu0;
    real rms_em;
    real rms_pilot;
    real ser_final;
    real ser_pilot_only;
    real ser_ideal;
    real evm;
    real evm_awgn;

    cfg = make_cfg(spacing, format, noise_var_for(format, snr_db), pn_var_for(linewidth_ts));
    channel = new(format, snr_db, linewidth_ts);
    sum_final = 0.0;
    sum_mu0 = 0.0;
    sum_em = 0.0;
    sum_pilot = 0.0;
    sum_evm = 0.0;
    count = 0;
    pilot_count = 0;
    errors_final = 0;
    errors_pilot_only = 0;
    errors_ideal = 0;
    slips = 0;
    data_count = 0;

    for (int f = 0; f < frames; f++) begin
      frame = new(cfg, cycles);
      channel.fill(frame);
      frame.run();
      for (int pol = 0; pol < 2; pol++) begin
        cpr_pol_result result;
        int rx_i[];
        int rx_q[];
        int tx_i[];
        int tx_q[];
        result = pol ? frame.y : frame.x;
        rx_i = pol ? frame.y_i : frame.x_i;
        rx_q = pol ? frame.y_q : frame.x_q;
        tx_i = pol ? channel.tx_y_i : channel.tx_x_i;
        tx_q = pol ? channel.tx_y_q : channel.tx_x_q;

        for (int k = 0; k < result.pilots; k++) begin
          real error;
          error = wrap_pi(turns16(result.pilot_phase[k]) - channel.true_phase[k * spacing]);
          sum_pilot += error * error;
          pilot_count++;
        end

        for (int n = 0; n < frame.symbols; n++) begin
          real truth;
          real error;
          real c;
          real s;
          real ideal_i;
          real ideal_q;
          int rx;
          int ry;
          int pilot_i;
          int pilot_q;
          truth = channel.true_phase[n];
          error = wrap_pi(turns16(result.theta[n]) - truth);
          sum_final += error * error;
          if (error > TWO_PI / 8.0 || error < -TWO_PI / 8.0) slips++;
          error = wrap_pi(turns16(result.mu0[n]) - truth);
          sum_mu0 += error * error;
          error = wrap_pi(turns16(phase16(result.mu0[n] + result.residual[n])) - truth);
          sum_em += error * error;
          count++;
          if (n % spacing == 0) continue;

          // hard decisions against the sent symbol
          data_count++;
          if (nearest(result.out_i[n], format) != tx_i[n] ||
              nearest(result.out_q[n], format) != tx_q[n])
            errors_final++;

          // same rotation by the interpolated pilot phase alone
          rotate(scale_sample(rx_i[n]), scale_sample(rx_q[n]), phase16(-result.mu0[n]), rx, ry);
          pilot_i = int'(sat((rx + 4) >>> 3, SAMPLE_W));
          pilot_q = int'(sat((ry + 4) >>> 3, SAMPLE_W));
          if (nearest(pilot_i, format) != tx_i[n] || nearest(pilot_q, format) != tx_q[n])
            errors_pilot_only++;
          c = $cos(truth);
          s = $sin(truth);
          ideal_i = rx_i[n] * c + rx_q[n] * s;
          ideal_q = rx_q[n] * c - rx_i[n] * s;
          if (nearest(ideal_i, format) != tx_i[n] || nearest(ideal_q, format) != tx_q[n])
            errors_ideal++;
          sum_evm += (result.out_i[n] - tx_i[n]) ** 2 + (result.out_q[n] - tx_q[n]) ** 2;
        end
      end
    end

    rms_final = $sqrt(sum_final / count);
    rms_mu0 = $sqrt(sum_mu0 / count);
    rms_em = $sqrt(sum_em / count);
    rms_pilot = $sqrt(sum_pilot / pilot_count);
    ser_final = real'(errors_final) / data_count;
    ser_pilot_only = real'(errors_pilot_only) / data_count;
    ser_ideal = real'(errors_ideal) / data_count;
    evm = 100.0 * $sqrt(sum_evm / data_count / constellation_power(format));
    evm_awgn = 100.0 / $sqrt(10.0 ** (snr_db / 10.0));
    $display("%0s %4.1f dB, linewidth*Ts %0.1e, P %0d, %0d symbols", format ? "256-QAM" : "64-QAM", snr_db,
             linewidth_ts, spacing, count);
    $display("  rms phase error: pilot %.4f, interpolated %.4f, em %.4f, final %.4f rad; slips %0d",
             rms_pilot, rms_mu0, rms_em, rms_final, slips);
    $display("  SER: final %.2e, interpolated phase alone %.2e, known phase %.2e; EVM %.2f%% (noise alone %.2f%%)",
             ser_final, ser_pilot_only, ser_ideal, evm, evm_awgn);

    if (slips > 0) begin
      $display("  FAIL: %0d symbols more than an eighth of a turn off", slips);
      failures++;
    end
    if (rms_final > 0.05) begin
      $display("  FAIL: rms phase error %.4f rad above 0.05 rad", rms_final);
      failures++;
    end
    if (rms_final > rms_mu0) begin
      $display("  FAIL: rms phase error %.4f rad above the interpolated phase's %.4f rad", rms_final,
               rms_mu0);
      failures++;
    end
    if (evm > 1.15 * evm_awgn) begin
      $display("  FAIL: EVM %.2f%% above 1.15 times the noise alone", evm);
      failures++;
    end
    if (ser_final > 1.05 * ser_pilot_only + 1e-4) begin
      $display("  FAIL: the em and moving-average stage raises the SER above the interpolated phase alone");
      failures++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // reciprocal table against its generator
    for (int c = 0; c < $size(RECIP); c++) begin
      if (int'(RECIP[c]) != (512 / (c + PRIOR_WEIGHT) + 1) / 2) begin
        $display("FAIL: RECIP[%0d] = %0d, not round(256/%0d)", c, RECIP[c], c + PRIOR_WEIGHT);
        failures++;
      end
    end

    check_case(0, 22.0, 2e-6, 99, 4, 1000);
    check_case(0, 28.0, 2e-6, 99, 4, 1000);
    check_case(1, 28.0, 2e-6, 99, 4, 1000);
    check_case(0, 22.0, 2e-6, 49, 4, 1000);
    check_case(1, 28.0, 2e-6, 49, 4, 1000);
    check_case(1, 28.0, 2e-6, 199, 4, 1000);

    // fast drift, where the set's PN_VAR saturates at 65535; the sparse case
    // runs short superframes, each ending in a tail block of 198 symbols
    check_case(0, 22.0, 1e-5, 49, 4, 1000);
    check_case(0, 22.0, 1e-5, 199, 40, 174);

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d criteria missed)", failures);
    $finish;
  end

endmodule
