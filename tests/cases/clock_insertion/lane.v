// =============================================================================
// lane.v : two-flop lane on a one-buffer clock
// =============================================================================

module npe_lane (pe_clk, d, q);
  input  pe_clk;
  input  d;
  output q;
  wire   clock, q0, n0, n1;

  BUFx2_ASAP7_75t_R    u_clock (.A(pe_clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clock), .D(d), .QN(q0));
  INVx1_ASAP7_75t_R    u_inv0 (.A(q0), .Y(n0));
  INVx1_ASAP7_75t_R    u_inv1 (.A(n0), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clock), .D(n1), .QN(q));
endmodule
