module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_local;
  wire d_buffered;
  wire q_inverted;
  wire unused_output;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_local));
  BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk_local), .D(d_buffered), .QN(q_inverted));
  INVx2_ASAP7_75t_R output_inverter (.A(q_inverted), .Y(q));
  INVx1_ASAP7_75t_R dangling_inverter (.A(q_inverted), .Y(unused_output));
  INVx1_ASAP7_75t_R open_inverter (.A(q_inverted));
endmodule
