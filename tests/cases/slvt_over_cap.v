module slvt_over_cap (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q;
  wire inverted;
  wire gated;
  wire capture_q;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_q));
  INVx1_ASAP7_75t_SL invert (.A(launch_q), .Y(inverted));
  NAND2xp5_ASAP7_75t_SL gate (.A(inverted), .B(d), .Y(gated));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(gated), .QN(capture_q));
  BUFx2_ASAP7_75t_L drive (.A(capture_q), .Y(q));
endmodule
