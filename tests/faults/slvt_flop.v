// Netlist with one SLVT flop
// deliberate test bug: DFFHQNx1_ASAP7_75t_SL is outside the approved list, and SLVT is a third of the cells.

module slvt_flop (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buf;
  wire q_n;

  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(d_buf), .QN(q_n));
  INVx2_ASAP7_75t_L u_out (.A(q_n), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
