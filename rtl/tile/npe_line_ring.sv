// ============================================================================
// npe_line_ring.sv : line buffer between the banks and staging
// ============================================================================

module npe_line_ring #(
  parameter  int LINES      = 6,
  localparam int SLOT_WIDTH = $clog2(LINES)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  issue_valid,
  input  logic                  issue_marker,
  input  logic [1:0]            issue_bank,
  input  logic [3:0][127:0]     bank_rdata,

  output logic [SLOT_WIDTH:0]              count,
  output logic [LINES-1:0]                 head_mask,
  output logic [LINES-1:0]                 marker,
  output logic [LINES-1:0][3:0][23:0]      event_word,
  output logic [LINES-1:0][7:0][3:0]       pending,

  input  logic [7:0][LINES-1:0]            take_slot,
  input  logic [7:0][3:0]                  take_mask
);

  // ==========================================================================
  // Line decode
  // ==========================================================================

  // A line holds four events, each lane keeps a mask of the words it has
  // still to take, and the line leaves once every mask is clear. A marker
  // line gives every lane one slot, word 0. Six lines let two lanes each
  // work through a row's lines at one word a cycle while the next lines
  // arrive, since a line's release reaches the streamer a cycle late.
  logic [127:0]      line;
  logic [7:0][3:0]   line_pending;
  logic [3:0][23:0]  line_word;

  assign line = bank_rdata[issue_bank];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar word = 0; word < 4; word++) begin : g_word
      assign line_pending[lane][word] = issue_marker ? word == 0 : line[32 * word + 31] & (line[32 * word + 28 +: 3] == 3'(lane));
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      line_word[word] = {line[32 * word + 16 +: 8], line[32 * word +: 16]};
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [LINES-1:0]                marker_q;
  logic [LINES-1:0][3:0][23:0]     word_q;
  logic [LINES-1:0][7:0][3:0]      pending_q;
  logic [LINES-1:0][7:0][3:0]      pending_next;
  logic [SLOT_WIDTH-1:0]           head_q;
  logic [SLOT_WIDTH-1:0]           head_next;
  logic [LINES-1:0]                head_mask_q;
  logic [SLOT_WIDTH-1:0]           tail_q;
  logic [SLOT_WIDTH-1:0]           tail_next;
  logic [SLOT_WIDTH:0]             count_q;
  logic                            retire;

  // Slot numbers wrap at LINES, which need not be a power of two. The tail
  // is a register of its own, so the slot write enables come from flops.
  assign head_next = head_q == SLOT_WIDTH'(LINES - 1) ? '0 : head_q + 1'b1;
  assign tail_next = tail_q == SLOT_WIDTH'(LINES - 1) ? '0 : tail_q + 1'b1;

  for (genvar slot = 0; slot < LINES; slot++) begin : g_slot
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign pending_next[slot][lane] = take_slot[lane][slot] ? pending_q[slot][lane] & ~take_mask[lane] : pending_q[slot][lane];
    end
  end

  // A line leaves in the cycle after its last take, from registered state,
  // so the takes of the staging decision stay out of the head and count
  assign retire = (count_q != '0) & (pending_q[head_q] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_next;
      if (issue_valid) begin
        pending_q[tail_q] <= line_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_q <= '0;
      word_q   <= '0;
    end else if (issue_valid) begin
      marker_q[tail_q] <= issue_marker;
      word_q[tail_q]   <= line_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q      <= '0;
      head_mask_q <= '1;
      tail_q      <= '0;
      count_q     <= '0;
    end else begin
      if (retire) begin
        head_q      <= head_next;
        head_mask_q <= head_q == SLOT_WIDTH'(LINES - 1) ? '1 : {head_mask_q[LINES-2:0], 1'b0};
      end
      if (issue_valid) begin
        tail_q <= tail_next;
      end
      count_q <= count_q + (SLOT_WIDTH + 1)'(issue_valid) - (SLOT_WIDTH + 1)'(retire);
    end
  end

  assign count      = count_q;
  assign head_mask  = head_mask_q;
  assign marker     = marker_q;
  assign event_word = word_q;
  assign pending    = pending_q;

endmodule
