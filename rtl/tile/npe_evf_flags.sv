// ============================================================================
// npe_evf_flags.sv : event FIFO full and empty, beside the staging decision
// ============================================================================

module npe_evf_flags (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  output logic        accept,
  output logic        full,
  output logic        empty,

  input  logic [7:0]  rptr_sync
);

  // The staging decision reads full, empty and accept in the cycle that it
  // makes them count, so they are made here, beside it, and nothing that
  // they are made from comes from far away in that cycle: this unit counts
  // the words that staging writes itself, as the write side by the FIFO
  // macro does, and takes the write side's synchronized read pointer into a
  // register of its own. The flags then see the reader one cycle later than
  // the write side does, which can only make the FIFO look fuller or less
  // empty for that cycle; no word is lost and the fill still reaches every
  // word. On tile-19 the flags came from the write side, up to 330 um away,
  // and the decision's round trip to it missed setup at SS; on tile-21 the
  // placer put a unit that shared the write side's pointer beside the write
  // side again, since the pointer and the read pointer went there.

  // ==========================================================================
  // Words written, and the reader as seen a cycle later
  // ==========================================================================

  logic [7:0] wptr_q;
  logic [7:0] wptr_next;
  logic [7:0] wptr_gray_q;
  logic [7:0] rptr_q;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      rptr_q <= 8'd0;
    end else begin
      rptr_q <= rptr_sync;
    end
  end

  // ==========================================================================
  // Flags
  // ==========================================================================

  // The word on its way in counts already, because staging decides a cycle
  // ahead of the write
  logic [7:0] wptr_next_gray;
  logic [7:0] full_gray;

  assign wptr_next_gray = wptr_next ^ (wptr_next >> 1);
  assign full_gray      = {~rptr_q[7:6], rptr_q[5:0]};

  assign full  = write ? wptr_next_gray == full_gray : wptr_gray_q == full_gray;
  assign empty = ~write & (wptr_gray_q == rptr_q);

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
