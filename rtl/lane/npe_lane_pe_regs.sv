// ============================================================================
// npe_lane_pe_regs.sv : lane counters and pe_clk handshake ends
// ============================================================================

module npe_lane_pe_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         handshake_rst,

  input  logic         param_req,
  input  logic [35:0]  param_data,
  output logic         param_ack,
  input  logic         lif_quiet,
  output logic         params_loaded,
  output logic [15:0]  thresh,
  output logic [3:0]   leak,
  output logic [15:0]  vreset,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [159:0] snap_data,

  input  logic         count_event,
  input  logic         count_drop,
  input  logic         count_overrun,
  input  logic         count_spike,
  input  logic         count_update
);

  // ==========================================================================
  // Parameter load
  // ==========================================================================

  // A load waits while an update runs, so every neuron of one update sees the
  // same parameters.
  logic param_req_sync;
  logic param_ack_q;
  logic param_take;

  npe_sync2 #(
    .WIDTH (1)
  ) u_param_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (param_req),
    .q   (param_req_sync)
  );

  assign param_take = ~handshake_rst & (param_req_sync != param_ack_q) & lif_quiet;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      param_ack_q <= 1'b0;
    end else if (param_take) begin
      param_ack_q <= param_req_sync;
    end
  end

  assign param_ack = param_ack_q;

  logic        loaded_q;
  logic [15:0] thresh_q;
  logic [3:0]  leak_q;
  logic [15:0] vreset_q;

  // Either lane reset clears the loaded flag, so the first update waits for
  // the parameters sent again. It is masked by the handshake reset as well,
  // since with pe_clk stopped through the reset it clears only at the
  // restart's first edge, where an update could start.
  always_ff @(posedge clk) begin
    if (rst || handshake_rst) begin
      loaded_q <= 1'b0;
    end else if (param_take) begin
      loaded_q <= 1'b1;
    end
  end

  // Copies reset to the lane register reset values
  always_ff @(posedge clk) begin
    if (rst) begin
      thresh_q <= 16'h0100;
      leak_q   <= 4'h4;
      vreset_q <= 16'h0000;
    end else if (param_take) begin
      thresh_q <= param_data[35:20];
      leak_q   <= param_data[19:16];
      vreset_q <= param_data[15:0];
    end
  end

  assign params_loaded = loaded_q & ~handshake_rst;
  assign thresh        = thresh_q;
  assign leak          = leak_q;
  assign vreset        = vreset_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] events_q;
  logic [31:0] drops_q;
  logic [31:0] overruns_q;
  logic [31:0] spikes_q;
  logic [31:0] updates_q;

  npe_lane_counter u_events (
    .clk   (clk),
    .rst   (rst),
    .inc   (count_event),
    .count (events_q)
  );

  npe_lane_counter u_drops (
    .clk   (clk),
    .rst   (rst),
    .inc   (count_drop),
    .count (drops_q)
  );

  npe_lane_counter u_overruns (
    .clk   (clk),
    .rst   (rst),
    .inc   (count_overrun),
    .count (overruns_q)
  );

  npe_lane_counter u_spikes (
    .clk   (clk),
    .rst   (rst),
    .inc   (count_spike),
    .count (spikes_q)
  );

  npe_lane_counter u_updates (
    .clk   (clk),
    .rst   (rst),
    .inc   (count_update),
    .count (updates_q)
  );

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic         snap_req_sync;
  logic         snap_ack_q;
  logic         snap_take;
  logic [159:0] snap_q;

  npe_sync2 #(
    .WIDTH (1)
  ) u_snap_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  assign snap_take = ~handshake_rst & (snap_req_sync != snap_ack_q);

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      snap_ack_q <= 1'b0;
    end else if (snap_take) begin
      snap_ack_q <= snap_req_sync;
    end
  end

  // Held for the ref_clk side until the next request
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      snap_q <= 160'd0;
    end else if (snap_take) begin
      snap_q <= {updates_q, spikes_q, overruns_q, drops_q, events_q};
    end
  end

  assign snap_ack  = snap_ack_q;
  assign snap_data = snap_q;

endmodule
