`timescale 1ns/1ps

module reset_top_tb;

  import cpr_pkg::*;

  localparam real CORE_PERIOD = 0.690;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.3;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 64;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;

  wire                     out_valid;
  wire                     out_sof;
  wire [N-1:0]             out_pilot;
  wire [SAMPLE_W*N-1:0]    out_x_i;
  wire [SAMPLE_W*N-1:0]    out_x_q;
  wire [SAMPLE_W*N-1:0]    out_y_i;
  wire [SAMPLE_W*N-1:0]    out_y_q;
  wire [OUT_PHASE_W*N-1:0] out_x_phase;
  wire [OUT_PHASE_W*N-1:0] out_y_phase;
  wire                     ahb_hreadyout;
  wire                     ahb_hresp;
  wire [31:0]              ahb_hrdata;
  wire [4:0]               scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // functional mode, no symbols
  cpr_top dut (
    .clk_core,
    .rst_core_n,
    .clk_fabric,
    .rst_fabric_n,
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_x_i('0),
    .in_x_q('0),
    .in_y_i('0),
    .in_y_q('0),
    .out_valid,
    .out_sof,
    .out_pilot,
    .out_x_i,
    .out_x_q,
    .out_y_i,
    .out_y_q,
    .out_x_phase,
    .out_y_phase,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout,
    .ahb_hresp,
    .ahb_hrdata,
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  int unsigned failures = 0;

  task automatic expect_known(string name, logic [255:0] value, int width, string when);
    for (int position = 0; position < width; position++) begin
      if ($isunknown(value[position])) begin
        failures++;
        if (failures <= 12) begin
          $display("%t %s: %s[%0d] is %b", $realtime, when, name, position, value[position]);
        end
      end
    end
  endtask

  // Every out_ port is a control port or, while out_valid is low, zero. The
  // AHB response is defined in reset too, read data only in a read's data
  // phase.
  task automatic check_symbols(string when);
    expect_known("out_valid", out_valid, 1, when);
    expect_known("out_sof", out_sof, 1, when);
    expect_known("out_pilot", out_pilot, N, when);
    expect_known("out_x_i", out_x_i, SAMPLE_W * N, when);
    expect_known("out_x_q", out_x_q, SAMPLE_W * N, when);
    expect_known("out_y_i", out_y_i, SAMPLE_W * N, when);
    expect_known("out_y_q", out_y_q, SAMPLE_W * N, when);
    expect_known("out_x_phase", out_x_phase, OUT_PHASE_W * N, when);
    expect_known("out_y_phase", out_y_phase, OUT_PHASE_W * N, when);
  endtask

  task automatic check_response(string when);
    expect_known("ahb_hreadyout", ahb_hreadyout, 1, when);
    expect_known("ahb_hresp", ahb_hresp, 1, when);
  endtask

  // Both resets are asserted at power-up, each for the shortest time, four
  // cycles of its own clock, and released synchronously. The core side is
  // then checked for CHECK_CYCLES cycles. The fabric side reads STATUS,
  // addressed in the first cycle after reset, and its response is checked
  // for as long.
  initial begin
    bit          skip_reset;
    int unsigned core_checks;
    int unsigned fabric_checks;

    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = skip_reset;
    rst_fabric_n = skip_reset;
    if (skip_reset) begin
      $display("NOTE the resets are never asserted");
    end

    core_checks = 0;
    fabric_checks = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        rst_core_n <= 1'b1;
        @(negedge clk_core);
        ->reset_probe_pkg::in_reset;
        repeat (CHECK_CYCLES) begin
          @(negedge clk_core);
          check_symbols("after reset");
          ->reset_probe_pkg::out_of_reset;
          core_checks++;
        end
      end
      begin
        // The response registers have no reset, so from power-up they are
        // known only after a few edges; the last cycle of reset is checked.
        repeat (RESET_CYCLES - 1) @(posedge clk_fabric);
        @(negedge clk_fabric);
        check_response("in reset");
        @(posedge clk_fabric);
        rst_fabric_n <= 1'b1;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= STATUS_ADDRESS;
        @(posedge clk_fabric);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= '0;
        @(negedge clk_fabric);
        check_response("read data phase");
        expect_known("ahb_hrdata", ahb_hrdata, 32, "read data phase");
        if (!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
          $display("NOTE STATUS read in the first cycle after reset: hreadyout %b, hresp %b, hrdata 0x%08h",
                   ahb_hreadyout, ahb_hresp, ahb_hrdata);
        end
        fabric_checks++;
        while ($realtime < (RESET_CYCLES + CHECK_CYCLES) * CORE_PERIOD) begin
          @(negedge clk_fabric);
          check_response("after reset");
          fabric_checks++;
        end
      end
    join

    failures += reset_probe_pkg::failures;
    $display("core cycles checked: %0d, fabric cycles checked: %0d", core_checks, fabric_checks);
    $display("clock gates probed: %0d, SRAMs probed: %0d, failures: %0d", reset_probe_pkg::gates,
             reset_probe_pkg::memories, failures);
    if (reset_probe_pkg::gates != 2 * PARTS * LANES + 1 || reset_probe_pkg::memories != 2 * PARTS) begin
      $error("expected %0d clock gates and %0d SRAMs", 2 * PARTS * LANES + 1, 2 * PARTS);
      $display("RESET SIM FAIL");
    end else if (core_checks != CHECK_CYCLES || fabric_checks < 2) begin
      $error("the checks after reset did not run");
      $display("RESET SIM FAIL");
    end else if (failures > 0) begin
      $error("%0d failed checks", failures);
      $display("RESET SIM FAIL");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
