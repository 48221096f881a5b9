// ============================================================================
// npe_lane_regs.sv : lane registers and ref_clk handshake ends
// ============================================================================

module npe_lane_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         handshake_rst,

  input  logic         lreg_req,
  input  logic         lreg_we,
  input  logic [7:0]   lreg_addr,
  input  logic [31:0]  lreg_wdata,
  output logic         lreg_ack,
  output logic [31:0]  lreg_rdata,

  input  logic         tick,

  output logic         param_req,
  output logic [35:0]  param_data,
  input  logic         param_ack,

  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [159:0] snap_data,

  output logic [8:0]   pmc_th1,
  output logic [8:0]   pmc_th2,
  output logic [31:0]  pmc_steps,
  output logic         pmc_hold,
  input  logic [1:0]   pmc_level,
  input  logic         pmc_busy,
  input  logic [8:0]   pmc_fill,
  input  logic [31:0]  pmc_tick_busy
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [7:0] LIF_THRESH    = 8'h00;
  localparam logic [7:0] LIF_LEAK      = 8'h01;
  localparam logic [7:0] LIF_VRESET    = 8'h02;
  localparam logic [7:0] PMC_TH        = 8'h03;
  localparam logic [7:0] PMC_STEPS     = 8'h04;
  localparam logic [7:0] PMC_CTRL      = 8'h05;
  localparam logic [7:0] PMC_STATUS    = 8'h10;
  localparam logic [7:0] PMC_TICK_BUSY = 8'h11;
  localparam logic [7:0] LANE_EVENTS   = 8'h12;
  localparam logic [7:0] LANE_DROPS    = 8'h13;
  localparam logic [7:0] LANE_OVERRUNS = 8'h14;
  localparam logic [7:0] LANE_SPIKES   = 8'h15;
  localparam logic [7:0] LANE_UPDATES  = 8'h16;

  // ==========================================================================
  // Access
  // ==========================================================================

  logic access;
  logic write;
  logic ack_q;

  assign access = lreg_req & ~ack_q;
  assign write  = access & lreg_we;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  logic [15:0] thresh_q;
  logic [3:0]  leak_q;
  logic [15:0] vreset_q;
  logic [8:0]  th1_q;
  logic [8:0]  th2_q;
  logic [31:0] steps_q;
  logic        hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      thresh_q <= 16'h0100;
      leak_q   <= 4'h4;
      vreset_q <= 16'h0000;
      th1_q    <= 9'h040;
      th2_q    <= 9'h0C0;
      steps_q  <= 32'h04040404;
      hold_q   <= 1'b0;
    end else if (write) begin
      case (lreg_addr)
        LIF_THRESH: thresh_q <= lreg_wdata[15:0];
        LIF_LEAK:   leak_q   <= lreg_wdata[3:0];
        LIF_VRESET: vreset_q <= lreg_wdata[15:0];
        PMC_TH: begin
          th1_q <= lreg_wdata[8:0];
          th2_q <= lreg_wdata[24:16];
        end
        PMC_STEPS:  steps_q  <= lreg_wdata;
        PMC_CTRL:   hold_q   <= lreg_wdata[0];
        default: ;
      endcase
    end
  end

  assign pmc_th1   = th1_q;
  assign pmc_th2   = th2_q;
  assign pmc_steps = steps_q;
  assign pmc_hold  = hold_q;

  // ==========================================================================
  // Parameter load handshake
  // ==========================================================================

  // The pending flag leaves reset set, so the pe_clk side gets every
  // parameter again after either end of the crossing has been reset.
  logic        param_write;
  logic        param_ack_sync;
  logic        param_req_q;
  logic        param_pending_q;
  logic        param_launch;
  logic [35:0] param_data_q;

  assign param_write = write & ((lreg_addr == LIF_THRESH) | (lreg_addr == LIF_LEAK) | (lreg_addr == LIF_VRESET));

  npe_sync2 #(
    .WIDTH (1)
  ) u_param_ack_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (param_ack),
    .q   (param_ack_sync)
  );

  assign param_launch = param_pending_q & (param_req_q == param_ack_sync);

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      param_req_q     <= 1'b0;
      param_pending_q <= 1'b1;
    end else begin
      param_pending_q <= param_write | (param_pending_q & ~param_launch);
      if (param_launch) begin
        param_req_q <= ~param_req_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      param_data_q <= 36'd0;
    end else if (param_launch) begin
      param_data_q <= {thresh_q, leak_q, vreset_q};
    end
  end

  assign param_req  = param_req_q;
  assign param_data = param_data_q;

  // ==========================================================================
  // Snapshot handshake
  // ==========================================================================

  // A tick that finds the previous snapshot still open takes none, and the
  // open one completes when pe_clk runs again. A handshake still open when
  // either reset arrives is dropped: the pe_clk end clears its held data at
  // once, so the ref_clk end must not load it in the reset's first cycle.
  logic         snap_ack_sync;
  logic         snap_req_q;
  logic         snap_seen_q;
  logic         snap_done;
  logic [159:0] snapshot_q;

  npe_sync2 #(
    .WIDTH (1)
  ) u_snap_ack_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  assign snap_done = snap_ack_sync != snap_seen_q;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      snap_req_q  <= 1'b0;
      snap_seen_q <= 1'b0;
    end else begin
      snap_seen_q <= snap_ack_sync;
      if (tick & (snap_req_q == snap_ack_sync)) begin
        snap_req_q <= ~snap_req_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_q <= 160'd0;
    end else if (snap_done && !handshake_rst) begin
      snapshot_q <= snap_data;
    end
  end

  assign snap_req = snap_req_q;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    case (lreg_addr)
      LIF_THRESH:    read_value = {16'd0, thresh_q};
      LIF_LEAK:      read_value = {28'd0, leak_q};
      LIF_VRESET:    read_value = {16'd0, vreset_q};
      PMC_TH:        read_value = {7'd0, th2_q, 7'd0, th1_q};
      PMC_STEPS:     read_value = steps_q;
      PMC_CTRL:      read_value = {31'd0, hold_q};
      PMC_STATUS:    read_value = {7'd0, pmc_fill, 13'd0, pmc_busy, pmc_level};
      PMC_TICK_BUSY: read_value = pmc_tick_busy;
      LANE_EVENTS:   read_value = snapshot_q[31:0];
      LANE_DROPS:    read_value = snapshot_q[63:32];
      LANE_OVERRUNS: read_value = snapshot_q[95:64];
      LANE_SPIKES:   read_value = snapshot_q[127:96];
      LANE_UPDATES:  read_value = snapshot_q[159:128];
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q   <= access;
      rdata_q <= (access & ~lreg_we) ? read_value : 32'd0;
    end
  end

  assign lreg_ack   = ack_q;
  assign lreg_rdata = rdata_q;

endmodule
