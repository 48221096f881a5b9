// ============================================================================
// npe_fourstate_tb.sv : unknown outputs after reset, tile and lane
// ============================================================================

`timescale 1ns / 1ps

module npe_fourstate_tb;

  localparam int      RESET_CYCLES = 12;
  localparam realtime WATCH_NS     = 2000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_clk   = 1'b0;
  logic       rx_clk     = 1'b0;
  logic       ref_clk    = 1'b0;
  logic [7:0] pe_clk     = 8'h00;
  logic       rst_core_n = 1'b0;
  logic       rst_rx_n   = 1'b0;
  logic       rst_ref_n  = 1'b0;
  logic [7:0] rst_pe_n   = 8'h00;
  logic       watch      = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever begin
      rx_clk = 1'b1;
      #0.498;
      rx_clk = 1'b0;
      #0.499;
    end
  end

  // Lane clocks run free here, so pmc_clk_en gates nothing
  for (genvar lane = 0; lane < 8; lane++) begin : g_pe_clk
    initial begin
      #(0.07 * (lane + 1));
      forever begin
        pe_clk[lane] = 1'b1;
        #0.5;
        pe_clk[lane] = 1'b0;
        #0.5;
      end
    end
  end

  initial begin
    #2.3;
    forever begin
      ref_clk = 1'b1;
      #5.0;
      ref_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Tile
  // ==========================================================================

  wire         tx_clk;
  wire  [39:0] tx_data;
  wire         tx_valid;
  wire         tx_credit;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  pmc_clk_en;
  wire  [15:0] pmc_rail_sel;
  wire  [15:0] pmc_freq_sel;
  wire  [21:0] scan_out;

  npe_tile u_tile (
    .rx_clk       (rx_clk),
    .rx_data      (40'd0),
    .rx_valid     (1'b0),
    .rx_credit    (1'b0),
    .tx_clk       (tx_clk),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_credit    (tx_credit),
    .core_clk     (core_clk),
    .ref_clk      (ref_clk),
    .pe_clk       (pe_clk),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_ref_n    (rst_ref_n),
    .rst_pe_n     (rst_pe_n),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pmc_clk_en   (pmc_clk_en),
    .pmc_rail_sel (pmc_rail_sel),
    .pmc_freq_sel (pmc_freq_sel),
    .scan_en      (1'b0),
    .scan_in      (22'd0),
    .scan_out     (scan_out)
  );

  npe_fourstate_probe #(.WIDTH(1),  .NAME("tile.tx_valid"),       .CONTROL(1)) u_tile_tx_valid      (.watch(watch), .value(tx_valid));
  npe_fourstate_probe #(.WIDTH(1),  .NAME("tile.tx_credit"),      .CONTROL(1)) u_tile_tx_credit     (.watch(watch), .value(tx_credit));
  npe_fourstate_probe #(.WIDTH(1),  .NAME("tile.tx_clk"),         .CONTROL(1)) u_tile_tx_clk        (.watch(watch), .value(tx_clk));
  npe_fourstate_probe #(.WIDTH(1),  .NAME("tile.reg_ack"),        .CONTROL(1)) u_tile_reg_ack       (.watch(watch), .value(reg_ack));
  npe_fourstate_probe #(.WIDTH(8),  .NAME("tile.pmc_clk_en"),     .CONTROL(1)) u_tile_pmc_clk_en    (.watch(watch), .value(pmc_clk_en));
  npe_fourstate_probe #(.WIDTH(16), .NAME("tile.pmc_rail_sel"),   .CONTROL(1)) u_tile_pmc_rail_sel  (.watch(watch), .value(pmc_rail_sel));
  npe_fourstate_probe #(.WIDTH(16), .NAME("tile.pmc_freq_sel"),   .CONTROL(1)) u_tile_pmc_freq_sel  (.watch(watch), .value(pmc_freq_sel));
  npe_fourstate_probe #(.WIDTH(40), .NAME("tile.tx_data"),        .CONTROL(0)) u_tile_tx_data       (.watch(watch), .value(tx_data));
  npe_fourstate_probe #(.WIDTH(32), .NAME("tile.reg_rdata"),      .CONTROL(0)) u_tile_reg_rdata     (.watch(watch), .value(reg_rdata));
  npe_fourstate_probe #(.WIDTH(22), .NAME("tile.scan_out"),       .CONTROL(0)) u_tile_scan_out      (.watch(watch), .value(scan_out));

  // ==========================================================================
  // Lane alone
  // ==========================================================================

  // The FIFO looks empty and its macro reads 0, so only the lane's own
  // flops can produce an unknown.
  wire        lane_evf_ren;
  wire  [6:0] lane_evf_raddr;
  wire  [7:0] lane_evf_rptr_gray;
  wire        lane_spk_req;
  wire  [7:0] lane_spk_neuron;
  wire        lane_lreg_ack;
  wire [31:0] lane_lreg_rdata;
  wire        lane_pmc_clk_en;
  wire  [1:0] lane_pmc_rail_sel;
  wire  [1:0] lane_pmc_freq_sel;
  wire  [1:0] lane_scan_out;

  npe_lane u_lane (
    .pe_clk        (pe_clk[0]),
    .ref_clk       (ref_clk),
    .rst_pe_n      (rst_pe_n[0]),
    .rst_ref_n     (rst_ref_n),
    .rst_core_n    (rst_core_n),
    .evf_ren       (lane_evf_ren),
    .evf_raddr     (lane_evf_raddr),
    .evf_rdata     (64'd0),
    .evf_wptr_gray (8'd0),
    .evf_rptr_gray (lane_evf_rptr_gray),
    .evf_wevt_gray (9'd0),
    .spk_req       (lane_spk_req),
    .spk_neuron    (lane_spk_neuron),
    .spk_ack       (1'b0),
    .tick          (1'b0),
    .lreg_req      (1'b0),
    .lreg_we       (1'b0),
    .lreg_addr     (8'd0),
    .lreg_wdata    (32'd0),
    .lreg_ack      (lane_lreg_ack),
    .lreg_rdata    (lane_lreg_rdata),
    .pmc_clk_en    (lane_pmc_clk_en),
    .pmc_rail_sel  (lane_pmc_rail_sel),
    .pmc_freq_sel  (lane_pmc_freq_sel),
    .scan_en       (1'b0),
    .scan_in       (2'd0),
    .scan_out      (lane_scan_out)
  );

  npe_fourstate_probe #(.WIDTH(1),  .NAME("lane.evf_ren"),        .CONTROL(1)) u_lane_evf_ren       (.watch(watch), .value(lane_evf_ren));
  npe_fourstate_probe #(.WIDTH(8),  .NAME("lane.evf_rptr_gray"),  .CONTROL(1)) u_lane_evf_rptr_gray (.watch(watch), .value(lane_evf_rptr_gray));
  npe_fourstate_probe #(.WIDTH(1),  .NAME("lane.spk_req"),        .CONTROL(1)) u_lane_spk_req       (.watch(watch), .value(lane_spk_req));
  npe_fourstate_probe #(.WIDTH(1),  .NAME("lane.lreg_ack"),       .CONTROL(1)) u_lane_lreg_ack      (.watch(watch), .value(lane_lreg_ack));
  npe_fourstate_probe #(.WIDTH(1),  .NAME("lane.pmc_clk_en"),     .CONTROL(1)) u_lane_pmc_clk_en    (.watch(watch), .value(lane_pmc_clk_en));
  npe_fourstate_probe #(.WIDTH(2),  .NAME("lane.pmc_rail_sel"),   .CONTROL(1)) u_lane_pmc_rail_sel  (.watch(watch), .value(lane_pmc_rail_sel));
  npe_fourstate_probe #(.WIDTH(2),  .NAME("lane.pmc_freq_sel"),   .CONTROL(1)) u_lane_pmc_freq_sel  (.watch(watch), .value(lane_pmc_freq_sel));
  npe_fourstate_probe #(.WIDTH(7),  .NAME("lane.evf_raddr"),      .CONTROL(0)) u_lane_evf_raddr     (.watch(watch), .value(lane_evf_raddr));
  npe_fourstate_probe #(.WIDTH(8),  .NAME("lane.spk_neuron"),     .CONTROL(0)) u_lane_spk_neuron    (.watch(watch), .value(lane_spk_neuron));
  npe_fourstate_probe #(.WIDTH(32), .NAME("lane.lreg_rdata"),     .CONTROL(0)) u_lane_lreg_rdata    (.watch(watch), .value(lane_lreg_rdata));
  npe_fourstate_probe #(.WIDTH(2),  .NAME("lane.scan_out"),       .CONTROL(0)) u_lane_scan_out      (.watch(watch), .value(lane_scan_out));

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures = 0;

  // Every reset is held for 12 ref_clk cycles, 8 being the minimum, and is
  // released away from any clock edge. Outputs are watched from the release
  // on, and the result is taken after the power controllers have settled.
  initial begin
    repeat (RESET_CYCLES) @(posedge ref_clk);
    #3.3;
    rst_core_n = 1'b1;
    rst_rx_n   = 1'b1;
    rst_ref_n  = 1'b1;
    rst_pe_n   = 8'hFF;
    watch      = 1'b1;
    $display("fourstate: resets released at %0.3f ns, outputs watched to %0.3f ns", $realtime, $realtime + WATCH_NS);
    #(WATCH_NS);

    failures += u_tile_tx_valid.report();
    failures += u_tile_tx_credit.report();
    failures += u_tile_tx_clk.report();
    failures += u_tile_reg_ack.report();
    failures += u_tile_pmc_clk_en.report();
    failures += u_tile_pmc_rail_sel.report();
    failures += u_tile_pmc_freq_sel.report();
    failures += u_tile_tx_data.report();
    failures += u_tile_reg_rdata.report();
    failures += u_tile_scan_out.report();
    failures += u_lane_evf_ren.report();
    failures += u_lane_evf_rptr_gray.report();
    failures += u_lane_spk_req.report();
    failures += u_lane_lreg_ack.report();
    failures += u_lane_pmc_clk_en.report();
    failures += u_lane_pmc_rail_sel.report();
    failures += u_lane_pmc_freq_sel.report();
    failures += u_lane_evf_raddr.report();
    failures += u_lane_spk_neuron.report();
    failures += u_lane_lreg_rdata.report();
    failures += u_lane_scan_out.report();

    if (failures == 0) begin
      $display("fourstate: PASS");
      $finish;
    end else begin
      $display("fourstate: FAIL %0d unknown outputs", failures);
      $fatal(1, "unknown control outputs after reset");
    end
  end

endmodule

// ============================================================================
// Unknown-bit watch on one output
// ============================================================================

module npe_fourstate_probe #(
  parameter int WIDTH   = 1,
  parameter     NAME    = "",
  parameter bit CONTROL = 1'b1
) (
  input logic             watch,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] unknown_seen  = '0;
  logic [WIDTH-1:0] unknown_now;
  logic             unknown_q     = 1'b0;
  realtime          first_unknown = 0.0;
  realtime          last_unknown  = 0.0;

  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      unknown_now[index] = value[index] !== 1'b0 && value[index] !== 1'b1;
    end
  end

  always @(unknown_now or watch) begin
    if (watch && unknown_now != '0) begin
      if (unknown_seen == '0) begin
        first_unknown = $realtime;
      end
      unknown_seen = unknown_seen | unknown_now;
      unknown_q    = 1'b1;
    end else if (watch && unknown_q) begin
      last_unknown = $realtime;
      unknown_q    = 1'b0;
    end
  end

  // Returns 1 for a control output that was unknown at any time
  function automatic int report();
    string kind;
    string cleared;
    kind    = "data";
    cleared = $sformatf("%0.3f ns", last_unknown);
    if (CONTROL) begin
      kind = "control";
    end
    if (unknown_q) begin
      cleared = "the end";
    end
    if (unknown_seen == '0) begin
      $display("fourstate: %-22s %-7s %2d-bit  known, now 0x%0h", NAME, kind, WIDTH, value);
      return 0;
    end
    $display("fourstate: %-22s %-7s %2d-bit  unknown bits 0x%0h from %0.3f ns to %s, now %b", NAME, kind, WIDTH, unknown_seen, first_unknown, cleared, value);
    return CONTROL ? 1 : 0;
  endfunction

endmodule
