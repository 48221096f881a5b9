// ============================================================================
// npe_scan_lane_tb.sv : scan shift of the lane netlist
// ============================================================================

`timescale 1ns / 1ps

module npe_scan_lane_tb;

  localparam realtime PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic pe_clk  = 1'b0;
  logic ref_clk = 1'b0;

  initial begin
    #1.3;
    forever begin
      pe_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      pe_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    #3.7;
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

  logic       scan_en = 1'b1;
  wire  [1:0] scan_in;
  wire  [1:0] scan_out;
  wire        pmc_clk_en;
  wire  [1:0] pmc_rail_sel;
  wire  [1:0] pmc_freq_sel;

  npe_lane dut (
    .pe_clk        (pe_clk),
    .ref_clk       (ref_clk),
    .rst_pe_n      (1'b1),
    .rst_ref_n     (1'b1),
    .rst_core_n    (1'b1),
    .evf_ren       (),
    .evf_raddr     (),
    .evf_rdata     (64'd0),
    .evf_wptr_gray (8'd0),
    .evf_rptr_gray (),
    .evf_wevt_gray (9'd0),
    .spk_req       (),
    .spk_neuron    (),
    .spk_ack       (1'b0),
    .tick          (1'b0),
    .lreg_req      (1'b0),
    .lreg_we       (1'b0),
    .lreg_addr     (8'd0),
    .lreg_wdata    (32'd0),
    .lreg_ack      (),
    .lreg_rdata    (),
    .pmc_clk_en    (pmc_clk_en),
    .pmc_rail_sel  (pmc_rail_sel),
    .pmc_freq_sel  (pmc_freq_sel),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Written by scan_shift_sim.sh from the chain list. It sets CHAINS and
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
      if (pmc_clk_en !== 1'b1 || pmc_rail_sel !== 2'd2 || pmc_freq_sel !== 2'd0) begin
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
