module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_top;
  wire din_buffered;
  wire launch_qn;
  wire hop_0;
  wire hop_1;
  wire capture_qn;
  BUFx4_ASAP7_75t_R root_buffer (.A(clk), .Y(clk_top));
  BUFx2_ASAP7_75t_R din_buffer (.A(din), .Y(din_buffered));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_top), .D(din_buffered), .QN(launch_qn));
  flat_block u_block0 (.clk(clk_top), .d(launch_qn), .q(hop_0));
  flat_block u_block1 (.clk(clk_top), .d(hop_0), .q(hop_1));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_top), .D(hop_1), .QN(capture_qn));
  BUFx2_ASAP7_75t_R dout_buffer (.A(capture_qn), .Y(dout));
endmodule
