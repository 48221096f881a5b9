// ============================================================================
// npe_evf_flags.sv : event FIFO write pointer, full and empty, beside staging
// ============================================================================

module npe_evf_flags (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  output logic        accept,
  output logic        full,
  output logic        empty,

  output logic [7:0]  wptr,
  output logic [7:0]  wptr_gray,
  input  logic [7:0]  rptr_gray
);

  // The staging decision reads full, empty and accept in the cycle it makes
  // them count, so they are made here, beside it, from its own write and
  // the read pointer's synchronizer. The write side by the FIFO macro takes
  // the pointer from here and only registers the word. On tile-19 the flags
  // came from the write side, up to 330 um away, and the decision's round
  // trip to it missed setup at SS.

  // ==========================================================================
  // Word pointer
  // ==========================================================================

  logic [7:0] wptr_q;
  logic [7:0] wptr_next;
  logic [7:0] wptr_gray_q;
  logic [7:0] rptr_sync;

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

  npe_sync2 #(
    .WIDTH (8)
  ) u_rptr_sync (
    .clk (clk),
    .rst (rst),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  // ==========================================================================
  // Flags
  // ==========================================================================

  // The word on its way in counts already, because staging decides a cycle
  // ahead of the write
  logic [7:0] wptr_next_gray;
  logic [7:0] full_gray;

  assign wptr_next_gray = wptr_next ^ (wptr_next >> 1);
  assign full_gray      = {~rptr_sync[7:6], rptr_sync[5:0]};

  assign full      = write ? wptr_next_gray == full_gray : wptr_gray_q == full_gray;
  assign empty     = ~write & (wptr_gray_q == rptr_sync);
  assign wptr      = wptr_q;
  assign wptr_gray = wptr_gray_q;

  // Taken from the reset itself as well, so the staging logic counts as
  // discarded every event of the cycle in which the reset arrives
  logic accept_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= 1'b1;
    end
  end

  assign accept = accept_q & ~rst;

endmodule
