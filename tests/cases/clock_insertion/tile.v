// =============================================================================
// tile.v : eight lanes, FIFO macros and one core_clk flop, short trees
// =============================================================================

module npe_tile (core_clk, pe_clk, d, q);
  input        core_clk;
  input  [7:0] pe_clk;
  input        d;
  output [7:0] q;
  wire         clock, unused;

  BUFx2_ASAP7_75t_R    u_clock (.A(core_clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_R u_core (.CLK(clock), .D(d), .QN(unused));

  npe_lane           u_lane0 (.pe_clk(pe_clk[0]), .d(d), .q(q[0]));
  npe_lane           u_lane1 (.pe_clk(pe_clk[1]), .d(d), .q(q[1]));
  npe_lane           u_lane2 (.pe_clk(pe_clk[2]), .d(d), .q(q[2]));
  npe_lane           u_lane3 (.pe_clk(pe_clk[3]), .d(d), .q(q[3]));
  npe_lane           u_lane4 (.pe_clk(pe_clk[4]), .d(d), .q(q[4]));
  npe_lane           u_lane5 (.pe_clk(pe_clk[5]), .d(d), .q(q[5]));
  npe_lane           u_lane6 (.pe_clk(pe_clk[6]), .d(d), .q(q[6]));
  npe_lane           u_lane7 (.pe_clk(pe_clk[7]), .d(d), .q(q[7]));

  fakeregfile_128x64 \u_evf0.u_ram  (.wclk(core_clk), .rclk(pe_clk[0]));
  fakeregfile_128x64 \u_evf1.u_ram  (.wclk(core_clk), .rclk(pe_clk[1]));
  fakeregfile_128x64 \u_evf2.u_ram  (.wclk(core_clk), .rclk(pe_clk[2]));
  fakeregfile_128x64 \u_evf3.u_ram  (.wclk(core_clk), .rclk(pe_clk[3]));
  fakeregfile_128x64 \u_evf4.u_ram  (.wclk(core_clk), .rclk(pe_clk[4]));
  fakeregfile_128x64 \u_evf5.u_ram  (.wclk(core_clk), .rclk(pe_clk[5]));
  fakeregfile_128x64 \u_evf6.u_ram  (.wclk(core_clk), .rclk(pe_clk[6]));
  fakeregfile_128x64 \u_evf7.u_ram  (.wclk(core_clk), .rclk(pe_clk[7]));
endmodule
