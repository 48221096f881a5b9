// ============================================================================
// npe_scan_tile_tb.sv : scan shift of the tile netlist with its lanes
// ============================================================================

`timescale 1ns / 1ps

module npe_scan_tile_tb;

  localparam int      LANES     = 8;
  localparam realtime PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic ref_clk  = 1'b0;
  wire  [7:0] pe_clk;

  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      rx_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      rx_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    #4.1;
    forever begin
      ref_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      ref_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        scan_en = 1'b1;
  wire  [21:0] scan_in;
  wire  [21:0] scan_out;
  wire  [7:0]  pmc_clk_en;
  wire  [15:0] pmc_rail_sel;
  wire  [15:0] pmc_freq_sel;

  npe_tile dut (
    .rx_clk       (rx_clk),
    .rx_data      (40'd0),
    .rx_valid     (1'b0),
    .rx_credit    (1'b0),
    .tx_clk       (),
    .tx_data      (),
    .tx_valid     (),
    .tx_credit    (),
    .core_clk     (core_clk),
    .ref_clk      (ref_clk),
    .pe_clk       (pe_clk),
    .rst_core_n   (1'b1),
    .rst_rx_n     (1'b1),
    .rst_ref_n    (1'b1),
    .rst_pe_n     (8'hff),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .pmc_clk_en   (pmc_clk_en),
    .pmc_rail_sel (pmc_rail_sel),
    .pmc_freq_sel (pmc_freq_sel),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Each lane clock comes from its PLL under the tile's own power outputs,
  // so a lost clock enable or a wrong frequency select shows on that lane's
  // chain. Run with +period_ns=2.5.
  for (genvar i = 0; i < LANES; i++) begin : g_pll
    npe_pll_model #(
      .PHASE (0.29 * i + 0.13)
    ) u_pll (
      .clk_en   (pmc_clk_en[i]),
      .freq_sel (pmc_freq_sel[2*i +: 2]),
      .hold     (1'b0),
      .clk      (pe_clk[i])
    );
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Written by scan_shift_sim.sh from the chain lists. It sets CHAINS and
  // CYCLES and holds one npe_scan_chain a scan bit, with its report, done
  // and failed flags.
  `include "scan_chains.svh"

  // ==========================================================================
  // Power controller outputs
  // ==========================================================================

  int power_faults = 0;

  initial begin
    #1.0;
    forever begin
      if (pmc_clk_en !== 8'hff || pmc_rail_sel !== {LANES{2'd2}} || pmc_freq_sel !== 16'd0) begin
        if (power_faults == 0) begin
          $display("scan_shift: at %0.1f ns pmc_clk_en %b pmc_rail_sel %b pmc_freq_sel %b",
                   $realtime, pmc_clk_en, pmc_rail_sel, pmc_freq_sel);
        end
        power_faults++;
      end
      @(pmc_clk_en or pmc_rail_sel or pmc_freq_sel);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  string failures;

  // A stopped clock leaves its chain short of bits, so the run also ends
  // on a deadline
  initial begin
    fork
      wait (&done);
      #((CYCLES + 20) * PERIOD_NS);
    join_any

    failures = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      report[chain] = 1'b1;
      #1.0;
      if (failed[chain]) begin
        failures = $sformatf("%s chain %0d", failures, chain);
      end
    end
    if (power_faults > 0) begin
      failures = $sformatf("%s power controller outputs (%0d changes)", failures, power_faults);
    end

    if (failures == "") begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL%s", failures);
    end
    $finish;
  end

endmodule
