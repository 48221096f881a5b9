// ============================================================================
// npe_scan_chain.sv : drives and checks one scan chain
// ============================================================================

`timescale 1ns / 1ps

module npe_scan_chain #(
  parameter int      BIT       = 0,
  parameter string   DOMAIN    = "clk",
  parameter int      LENGTH    = 1,
  parameter int      CYCLES    = 1,
  parameter realtime PERIOD_NS = 10.0
) (
  input  logic clk,
  input  logic report,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  localparam int EXPECTED = CYCLES - LENGTH + 1;

  bit          sent [CYCLES];
  logic [31:0] state;
  logic        armed;
  logic        expected;
  int          cycle;
  int          edges;
  int          compared;
  int          mismatches;
  int          unknowns;
  int          first_miss;
  realtime     first_edge;
  realtime     last_edge;
  realtime     period;

  // xorshift32, seeded from the bit so that no two chains carry the same data
  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    state      = 32'h2545_f491 ^ (32'(BIT + 1) * 32'h9e37_79b9);
    armed      = 1'b0;
    cycle      = 0;
    edges      = 0;
    compared   = 0;
    mismatches = 0;
    unknowns   = 0;
    first_miss = -1;
    first_edge = 0.0;
    last_edge  = 0.0;
    done       = 1'b0;
    failed     = 1'b1;
    state      = advance(state);
    sent[0]    = state[0];
    scan_in    = state[0];
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Rising edges shift. Each falling edge samples the chain's output and
  // presents the next input bit. A falling edge seen before the first rising
  // one (the clock leaving X at time 0) is ignored.
  always @(posedge clk) begin
    armed = 1'b1;
    if (edges < CYCLES) begin
      edges++;
      if (edges == 1) begin
        first_edge = $realtime;
      end
      last_edge = $realtime;
    end
  end

  always @(negedge clk) begin
    if (armed && cycle < CYCLES) begin
      armed = 1'b0;
      cycle++;

      // Each stage inverts, so an odd chain returns the complement
      if (cycle >= LENGTH) begin
        expected = sent[cycle - LENGTH] ^ LENGTH[0];
        compared++;
        if (scan_out !== expected) begin
          mismatches++;
          if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
            unknowns++;
          end
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end

      if (cycle < CYCLES) begin
        state       = advance(state);
        sent[cycle] = state[0];
        scan_in     = state[0];
      end else begin
        done = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always @(posedge report) begin
    string note;

    period = (edges > 1) ? (last_edge - first_edge) / (edges - 1) : 0.0;
    note   = "";
    if (compared != EXPECTED) begin
      note = $sformatf("%s  expected %0d compared bits", note, EXPECTED);
    end
    if (unknowns > 0) begin
      note = $sformatf("%s  %0d X or Z", note, unknowns);
    end
    if (first_miss >= 0) begin
      note = $sformatf("%s  first mismatch at shift %0d", note, first_miss);
    end
    if (period < 0.99 * PERIOD_NS || period > 1.01 * PERIOD_NS) begin
      note = $sformatf("%s  clock period %0.3f ns", note, period);
    end

    failed = (note != "") || (mismatches != 0) || (compared == 0);
    $display("scan_chain %2d  %-10s  length %5d  compared %5d  mismatches %5d%s",
             BIT, DOMAIN, LENGTH, compared, mismatches, note);
  end

endmodule
