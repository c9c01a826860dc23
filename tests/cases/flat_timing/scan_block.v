module scan_block (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire clk_gated;
  wire d_buffered;
  wire q_inverted;
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d_buffered));
  SDFHx1_ASAP7_75t_R state_reg (.CLK(clk_gated), .D(d_buffered), .SI(d_buffered), .SE(scan_en), .QN(q_inverted));
  INVx2_ASAP7_75t_R output_inverter (.A(q_inverted), .Y(q));
endmodule
