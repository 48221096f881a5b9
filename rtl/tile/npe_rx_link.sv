// ============================================================================
// npe_rx_link.sv : receive capture and 16-entry receive FIFO
// ============================================================================

module npe_rx_link (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [39:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_credit,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        pop,
  output logic        packet_valid,
  output logic [33:0] packet,

  output logic [3:0]  credit_gray,
  output logic [31:0] drop_credit_count
);

  // ==========================================================================
  // Capture flops
  // ==========================================================================

  // The reset is written as one AND on each D input and nothing else may go
  // ahead of these flops, so every link lane sees the same pin-to-flop path.
  // The reserved bits [37:32] are captured for the link timing and not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] capture_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        capture_valid_q;
  logic        capture_credit_q;
  logic [4:0]  rptr_gray_q;

  always_ff @(posedge rx_clk) begin
    capture_data_q   <= rx_data & {40{~rx_rst}};
    capture_valid_q  <= rx_valid & ~rx_rst;
    capture_credit_q <= rx_credit & ~rx_rst;
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [33:0] entry [16];
  logic [4:0]  wptr_q;
  logic [4:0]  wptr_gray_q;
  logic [4:0]  wptr_next;
  logic [4:0]  rptr_gray_rx;
  logic        full;
  logic        write;
  logic        drop;

  npe_sync2 #(
    .WIDTH (5)
  ) u_rptr_sync (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (rptr_gray_q),
    .q   (rptr_gray_rx)
  );

  assign full      = wptr_gray_q == {~rptr_gray_rx[4:3], rptr_gray_rx[2:0]};
  assign write     = capture_valid_q & ~full;
  assign drop      = capture_valid_q & full;
  assign wptr_next = wptr_q + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      wptr_q      <= 5'd0;
      wptr_gray_q <= 5'd0;
    end else if (write) begin
      wptr_q      <= wptr_next;
      wptr_gray_q <= wptr_next ^ (wptr_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int index = 0; index < 16; index++) begin
        entry[index] <= 34'd0;
      end
    end else if (write) begin
      entry[wptr_q[3:0]] <= {capture_data_q[39:38], capture_data_q[31:0]};
    end
  end

  // ==========================================================================
  // Gray counts of drops and transmit credits
  // ==========================================================================

  logic [3:0] drop_count_q;
  logic [3:0] drop_gray_q;
  logic [3:0] drop_next;
  logic [3:0] credit_count_q;
  logic [3:0] credit_gray_q;
  logic [3:0] credit_next;

  assign drop_next   = drop_count_q + 4'd1;
  assign credit_next = credit_count_q + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      drop_count_q <= 4'd0;
      drop_gray_q  <= 4'd0;
    end else if (drop) begin
      drop_count_q <= drop_next;
      drop_gray_q  <= drop_next ^ (drop_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      credit_count_q <= 4'd0;
      credit_gray_q  <= 4'd0;
    end else if (capture_credit_q) begin
      credit_count_q <= credit_next;
      credit_gray_q  <= credit_next ^ (credit_next >> 1);
    end
  end

  assign credit_gray = credit_gray_q;

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [4:0] rptr_q;
  logic [4:0] rptr_next;
  logic [4:0] wptr_gray_core;

  npe_sync2 #(
    .WIDTH (5)
  ) u_wptr_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (wptr_gray_q),
    .q   (wptr_gray_core)
  );

  // The link reset clears the entries at an rx_clk edge, and this side's
  // pointers only at its next core_clk edge. The reset synchronizer's output
  // clears at once, so no entry is offered from the moment of reset.
  assign packet_valid = ~core_rst & (rptr_gray_q != wptr_gray_core);
  assign packet       = entry[rptr_q[3:0]];
  assign rptr_next    = rptr_q + 5'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rptr_q      <= 5'd0;
      rptr_gray_q <= 5'd0;
    end else if (pop) begin
      rptr_q      <= rptr_next;
      rptr_gray_q <= rptr_next ^ (rptr_next >> 1);
    end
  end

  // ==========================================================================
  // RX_DROP_CREDIT
  // ==========================================================================

  logic [3:0]  drop_gray_core;
  logic [3:0]  drop_seen;
  logic [3:0]  drop_seen_q;
  logic [31:0] drop_total_q;

  npe_sync2 #(
    .WIDTH (4)
  ) u_drop_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (drop_gray_q),
    .q   (drop_gray_core)
  );

  assign drop_seen[3] = drop_gray_core[3];
  assign drop_seen[2] = ^drop_gray_core[3:2];
  assign drop_seen[1] = ^drop_gray_core[3:1];
  assign drop_seen[0] = ^drop_gray_core[3:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_seen_q  <= 4'd0;
      drop_total_q <= 32'd0;
    end else begin
      drop_seen_q  <= drop_seen;
      drop_total_q <= drop_total_q + 32'(drop_seen - drop_seen_q);
    end
  end

  assign drop_credit_count = drop_total_q;

endmodule
