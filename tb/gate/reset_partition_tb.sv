`timescale 1ns/1ps

module reset_partition_tb;

  import cpr_pkg::*;

  localparam real CORE_PERIOD = 0.690;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 64;

  logic clk_core = 1'b0;
  logic rst_core_n;

  wire [2*RES_W-1:0]          nb_prev_res_o;
  wire [2*RES_W-1:0]          nb_next_res_o;
  wire [1:0]                  nb_prev_weight_o;
  wire [1:0]                  nb_next_weight_o;
  wire [SAMPLE_W*LANES-1:0]   res_i;
  wire [SAMPLE_W*LANES-1:0]   res_q;
  wire [OUT_PHASE_W*LANES-1:0] res_phase;
  wire [3:0]                  scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // functional mode, no traffic
  cpr_partition dut (
    .clk_core,
    .rst_core_n,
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
    .nb_prev_res_o,
    .nb_prev_weight_i('0),
    .nb_prev_weight_o,
    .nb_next_res_i('0),
    .nb_next_res_o,
    .nb_next_weight_i('0),
    .nb_next_weight_o,
    .res_i,
    .res_q,
    .res_phase,
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int position = 0; position < width; position++) begin
      count += $isunknown(value[position]);
    end
    return count;
  endfunction

  initial begin
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = skip_reset;
    if (skip_reset) begin
      $display("NOTE rst_core_n is never asserted");
    end

    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    ->reset_probe_pkg::in_reset;
    rst_core_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      ->reset_probe_pkg::out_of_reset;
    end

    // unknown datapath outputs, for the record
    $display("NOTE unknown output bits: nb_prev_res_o %0d, nb_next_res_o %0d, nb_prev_weight_o %0d, nb_next_weight_o %0d, res_i %0d, res_q %0d, res_phase %0d, scan_out %0d",
             unknown_bits(nb_prev_res_o, $bits(nb_prev_res_o)), unknown_bits(nb_next_res_o, $bits(nb_next_res_o)),
             unknown_bits(nb_prev_weight_o, $bits(nb_prev_weight_o)),
             unknown_bits(nb_next_weight_o, $bits(nb_next_weight_o)),
             unknown_bits(res_i, $bits(res_i)), unknown_bits(res_q, $bits(res_q)),
             unknown_bits(res_phase, $bits(res_phase)), unknown_bits(scan_out, $bits(scan_out)));
    $display("clock gates probed: %0d, SRAMs probed: %0d, failures: %0d", reset_probe_pkg::gates,
             reset_probe_pkg::memories, reset_probe_pkg::failures);
    if (reset_probe_pkg::gates != LANES || reset_probe_pkg::memories != 1) begin
      $error("expected %0d clock gates and 1 SRAM", LANES);
      $display("RESET SIM FAIL");
    end else if (reset_probe_pkg::failures > 0) begin
      $error("%0d failed checks", reset_probe_pkg::failures);
      $display("RESET SIM FAIL");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
