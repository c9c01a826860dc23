module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // held open in reset so that synchronous resets reach the flops
  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk),
    .ENA(enable | ~rst_n),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
