// ============================================================================
// npe_evf_write.sv : event FIFO write side and Gray counts
// ============================================================================

module npe_evf_write (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [63:0] word,

  output logic        mem_wen,
  output logic [6:0]  mem_waddr,
  output logic [63:0] mem_wdata,

  output logic [7:0]  wptr_gray,
  output logic [8:0]  wevt_gray,
  input  logic [7:0]  rptr_gray,
  output logic [7:0]  rptr_sync
);

  // ==========================================================================
  // Word pointer
  // ==========================================================================

  logic [7:0] wptr_q;
  logic [7:0] wptr_next;
  logic [7:0] wptr_gray_q;
  logic [7:0] wptr_out_q;

  assign wptr_next = wptr_q + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr_q      <= 8'd0;
      wptr_gray_q <= 8'd0;
    end else if (write) begin
      wptr_q      <= wptr_next;
      wptr_gray_q <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // The pointer goes out one cycle after the write register, in the cycle
  // that the macro stores the word
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr_out_q <= 8'd0;
    end else begin
      wptr_out_q <= wptr_gray_q;
    end
  end

  npe_sync2 #(
    .WIDTH (8)
  ) u_rptr_sync (
    .clk (clk),
    .rst (rst),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  // The full and empty flags are made beside the staging decision
  // (npe_evf_flags), from its own count of the words it writes and this
  // read pointer, which it takes into a register of its own
  assign wptr_gray = wptr_out_q;

  // ==========================================================================
  // Write register
  // ==========================================================================

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wen_q <= 1'b0;
    end else begin
      wen_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waddr_q <= 7'd0;
      wdata_q <= 64'd0;
    end else if (write) begin
      waddr_q <= wptr_q[6:0];
      wdata_q <= word;
    end
  end

  assign mem_wen   = wen_q;
  assign mem_waddr = waddr_q;
  assign mem_wdata = wdata_q;

  // ==========================================================================
  // Events written
  // ==========================================================================

  // A word may add two slots, which would move two Gray bits at once. The
  // published count therefore follows the true count one step a cycle. The
  // count is taken from the write register, out of the staging decision's
  // path.
  logic [8:0] slots_q;
  logic [8:0] shown_q;
  logic [8:0] shown_next;
  logic [8:0] shown_gray_q;

  assign shown_next = shown_q + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_q      <= 9'd0;
      shown_q      <= 9'd0;
      shown_gray_q <= 9'd0;
    end else begin
      if (wen_q) begin
        slots_q <= slots_q + 9'(wdata_q[31]) + 9'(wdata_q[63]);
      end
      if (shown_q != slots_q) begin
        shown_q      <= shown_next;
        shown_gray_q <= shown_next ^ (shown_next >> 1);
      end
    end
  end

  assign wevt_gray = shown_gray_q;

  // One Gray bit a cycle, from the end of the first reset on. The flag has
  // no load but the assertion, so synthesis removes it; its initial value
  // keeps a simulation that starts from random state quiet until reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Icarus, which runs the four-state check, parses no concurrent assertion
`ifndef __ICARUS__
  assert property (@(posedge clk) disable iff (rst) reset_seen && !$past(rst) |-> $countones(wevt_gray ^ $past(wevt_gray)) <= 1);
`endif

endmodule
