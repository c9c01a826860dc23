`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WALKING_BITS = 32;
  localparam int RANDOM_BITS = 192;
  localparam int PATTERN_BITS = 2 * WALKING_BITS + RANDOM_BITS;
  localparam real SHIFT_PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // every functional input low, both clocks on the shift clock
`ifdef TOP_LEVEL
  cpr_top dut (
    .clk_core(clock),
    .rst_core_n(1'b0),
    .clk_fabric(clock),
    .rst_fabric_n(1'b0),
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_x_i('0),
    .in_x_q('0),
    .in_y_i('0),
    .in_y_q('0),
    .out_valid(),
    .out_sof(),
    .out_pilot(),
    .out_x_i(),
    .out_x_q(),
    .out_y_i(),
    .out_y_q(),
    .out_x_phase(),
    .out_y_phase(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );
`else
  cpr_partition dut (
    .clk_core(clock),
    .rst_core_n(1'b0),
    .smp_i('0),
    .smp_q('0),
    .bc_valid(1'b0),
    .bc_first(1'b0),
    .bc_last(1'b0),
    .bc_bank(1'b0),
    .bc_mu_a('0),
    .bc_slope_a('0),
    .bc_off_a('0),
    .bc_pilot(1'b0),
    .bc_pilot_lane('0),
    .bc_mu_b('0),
    .bc_slope_b('0),
    .cfg_format('0),
    .cfg_soft_gain('0),
    .cfg_index('0),
    .nb_prev_res_i('0),
    .nb_prev_res_o(),
    .nb_prev_weight_i('0),
    .nb_prev_weight_o(),
    .nb_next_res_i('0),
    .nb_next_res_o(),
    .nb_next_weight_i('0),
    .nb_next_weight_o(),
    .res_i(),
    .res_q(),
    .res_phase(),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );
`endif

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][PATTERN_BITS];
  int          first_known [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned unknown [CHAINS];
  int unsigned mismatches [CHAINS];

  // Every register starts unknown, so scan_out stays X until the first bit
  // driven in has passed the whole chain. The cycle of the first known bit is
  // the measured length.
  task automatic observe(int chain, int cycle, logic value);
    int offset;

    if (first_known[chain] < 0 && !$isunknown(value)) begin
      first_known[chain] = cycle;
    end
    offset = cycle - int'(length[chain]);
    if (offset < 0 || offset >= PATTERN_BITS) begin
      return;
    end
    compared[chain]++;
    if ($isunknown(value)) begin
      unknown[chain]++;
      if (unknown[chain] <= 4) begin
        $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, value);
      end
    end else if (value !== (pattern[chain][offset] ^ inverted[chain])) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 4) begin
        $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)", chain, cycle, value,
                 pattern[chain][offset] ^ inverted[chain], offset);
      end
    end
  endtask

  initial begin
    int unsigned seed;
    int unsigned longest;
    int          failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        $error("no +chain_length_%0d or +chain_inverted_%0d", chain, chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
    end

    // walking one, walking zero, then random bits, different on each chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < PATTERN_BITS; position++) begin
        if (position < WALKING_BITS) begin
          pattern[chain][position] = position == chain;
        end else if (position < 2 * WALKING_BITS) begin
          pattern[chain][position] = position != WALKING_BITS + chain;
        end else begin
          pattern[chain][position] = 1'($urandom);
        end
      end
    end

    // scan_out is read and scan_in driven before each rising edge, the
    // first at time 0
    for (int cycle = 0; cycle < int'(longest) + PATTERN_BITS; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, cycle, scan_out[chain]);
        scan_in[chain] <= cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit pass = first_known[chain] == int'(length[chain]) && compared[chain] == PATTERN_BITS
                           && unknown[chain] == 0 && mismatches[chain] == 0;
      $display("chain %0d: length %0d traced, %0d measured, %s, %0d bits compared, %0d unknown, %0d mismatches: %s",
               chain, length[chain], first_known[chain], inverted[chain] ? "inverting" : "not inverting",
               compared[chain], unknown[chain], mismatches[chain], pass ? "pass" : "FAIL");
      failed += !pass;
    end
    if (failed > 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
