// ============================================================================
// npe_transmit.sv : spike channels to transmit packets, round robin
// ============================================================================

module npe_transmit (
  input  logic            clk,
  input  logic            rst,
  input  logic            cross_rst,
  input  logic [7:0]      lane_rst,

  input  logic [7:0]      spk_req,
  input  logic [7:0][7:0] spk_neuron,
  output logic [7:0]      spk_ack,

  input  logic            key_base_toggle,
  input  logic [20:0]     key_base_hold,
  output logic            key_base_ack,

  input  logic [7:0]      credits,
  output logic            consume,

  output logic [39:0]     tx_data,
  output logic            tx_valid,
  output logic [31:0]     tx_packets
);

  // ==========================================================================
  // Key base from ref_clk
  // ==========================================================================

  logic        key_base_sync;
  logic        key_base_seen_q;
  logic        key_base_valid_q;
  logic [20:0] key_base_q;
  logic        key_base_ack_q;
  logic        key_base_arrived;

  npe_sync2 #(
    .WIDTH (1)
  ) u_key_base_sync (
    .clk (clk),
    .rst (cross_rst),
    .d   (key_base_toggle),
    .q   (key_base_sync)
  );

  assign key_base_arrived = key_base_sync ^ key_base_seen_q;

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      key_base_seen_q  <= 1'b0;
      key_base_valid_q <= 1'b0;
      key_base_ack_q   <= 1'b0;
    end else if (key_base_arrived) begin
      key_base_seen_q  <= key_base_sync;
      key_base_valid_q <= 1'b1;
      key_base_ack_q   <= ~key_base_ack_q;
    end
  end

  // Kept through the crossing's reset, which is asserted at once but clears
  // flops only at the next edge: a spike granted up to that edge is still
  // built with this value two edges later.
  always_ff @(posedge clk) begin
    if (key_base_arrived && !cross_rst) begin
      key_base_q <= key_base_hold;
    end
  end

  assign key_base_ack = key_base_ack_q;

  // ==========================================================================
  // Spike channels
  // ==========================================================================

  logic [7:0]      request_sync;
  logic [7:0]      request_q;
  logic [7:0]      request_seen_q;
  logic [7:0][7:0] neuron_q;
  logic [7:0] ack_q;
  logic [7:0] waiting;
  logic [7:0] grant_q;
  logic [7:0] served;

  for (genvar lane = 0; lane < 8; lane++) begin : g_channel
    npe_sync2 #(
      .WIDTH (1)
    ) u_request_sync (
      .clk (clk),
      .rst (lane_rst[lane]),
      .d   (spk_req[lane]),
      .q   (request_sync[lane])
    );

    // The synchronizer sits by its lane, up to 600 um from the round robin,
    // so the request takes one more register to cross the tile
    always_ff @(posedge clk) begin
      if (lane_rst[lane]) begin
        request_q[lane] <= 1'b0;
      end else begin
        request_q[lane] <= request_sync[lane];
      end
    end

    // The lane holds the neuron from before its toggle until the
    // acknowledge, so it is taken here once the toggle has been synchronized
    // and the round robin then selects among flops beside it.
    // The neuron has no reset. The round robin can still grant the old
    // request at the first edge of a lane reset, and the pick register
    // reads the neuron one edge later.
    always_ff @(posedge clk) begin
      if (request_sync[lane] != request_q[lane]) begin
        neuron_q[lane] <= spk_neuron[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_rst[lane]) begin
        request_seen_q[lane] <= 1'b0;
        ack_q[lane]          <= 1'b0;
      end else if (served[lane]) begin
        request_seen_q[lane] <= request_q[lane];
        ack_q[lane]          <= ~ack_q[lane];
      end
    end
  end

  // The channel granted in the previous cycle takes its request at this edge
  assign waiting = (request_q ^ request_seen_q) & ~grant_q;
  assign spk_ack = ack_q;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // The grant is registered, and the pick after it, because arbitration,
  // the neuron select and the packet build together missed the cycle
  logic       grant_valid_q;
  logic [2:0] grant_lane_q;
  logic [2:0] last_q;
  logic       found;
  logic [2:0] chosen;
  logic       send;

  always_comb begin
    found  = 1'b0;
    chosen = last_q;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!found && waiting[3'(last_q + 3'(offset))]) begin
        found  = 1'b1;
        chosen = 3'(last_q + 3'(offset));
      end
    end
  end

  // A granted or picked spike holds one credit until it is launched
  logic       pick_valid_q;
  logic [1:0] in_flight;
  logic       credit_free;

  assign in_flight   = 2'(grant_valid_q) + 2'(pick_valid_q);
  assign credit_free = credits > 8'(in_flight);
  assign send        = found & credit_free & key_base_valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q        <= 3'd7;
      grant_q       <= 8'd0;
      grant_valid_q <= 1'b0;
      grant_lane_q  <= 3'd0;
    end else begin
      grant_valid_q <= send;
      grant_q       <= send ? 8'd1 << chosen : 8'd0;
      if (send) begin
        last_q       <= chosen;
        grant_lane_q <= chosen;
      end
    end
  end

  assign served = grant_q;

  // ==========================================================================
  // Pick register
  // ==========================================================================

  logic [2:0] pick_lane_q;
  logic [7:0] pick_neuron_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q  <= 1'b0;
      pick_lane_q   <= 3'd0;
      pick_neuron_q <= 8'd0;
    end else begin
      pick_valid_q <= grant_valid_q;
      if (grant_valid_q) begin
        pick_lane_q   <= grant_lane_q;
        pick_neuron_q <= neuron_q[grant_lane_q];
      end
    end
  end

  // The credit is taken when the packet is launched, so a reset between grant
  // and launch drops the spike but keeps the credit
  assign consume = pick_valid_q & ~rst;

  // ==========================================================================
  // Packet register
  // ==========================================================================

  logic [39:0] tx_data_q;
  logic        tx_valid_q;
  logic [31:0] tx_packets_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data_q    <= 40'd0;
      tx_valid_q   <= 1'b0;
      tx_packets_q <= 32'd0;
    end else begin
      tx_valid_q <= pick_valid_q;
      tx_data_q  <= pick_valid_q ? {8'h00, key_base_q, pick_lane_q, pick_neuron_q} : 40'd0;
      if (pick_valid_q) begin
        tx_packets_q <= tx_packets_q + 32'd1;
      end
    end
  end

  assign tx_data    = tx_data_q;
  assign tx_valid   = tx_valid_q;
  assign tx_packets = tx_packets_q;

endmodule
