// ============================================================================
// npe_lane.sv : lane partition top
// ============================================================================

module npe_lane #(
  parameter int NEURONS = 64
) (
  input  logic        pe_clk,
  input  logic        ref_clk,
  input  logic        rst_pe_n,
  input  logic        rst_ref_n,
  input  logic        rst_core_n,

  output logic        evf_ren,
  output logic [6:0]  evf_raddr,
  input  logic [63:0] evf_rdata,
  input  logic [7:0]  evf_wptr_gray,
  output logic [7:0]  evf_rptr_gray,
  input  logic [8:0]  evf_wevt_gray,

  output logic        spk_req,
  output logic [7:0]  spk_neuron,
  input  logic        spk_ack,

  input  logic        tick,

  input  logic        lreg_req,
  input  logic        lreg_we,
  input  logic [7:0]  lreg_addr,
  input  logic [31:0] lreg_wdata,
  output logic        lreg_ack,
  output logic [31:0] lreg_rdata,

  output logic        pmc_clk_en,
  output logic [1:0]  pmc_rail_sel,
  output logic [1:0]  pmc_freq_sel,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int INDEX_WIDTH = $clog2(NEURONS);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic pe_rst_n;
  logic fifo_rst_n;
  logic ref_rst_n;
  logic handshake_pe_rst_n;
  logic handshake_ref_rst_n;
  logic fifo_arst_n;
  logic handshake_arst_n;

  // A crossing stays in reset while either of its domains is in reset
  assign fifo_arst_n      = rst_pe_n & rst_core_n;
  assign handshake_arst_n = rst_pe_n & rst_ref_n;

  npe_reset_sync u_pe_rst_sync (
    .clk    (pe_clk),
    .arst_n (rst_pe_n),
    .rst_n  (pe_rst_n)
  );

  npe_reset_sync u_fifo_rst_sync (
    .clk    (pe_clk),
    .arst_n (fifo_arst_n),
    .rst_n  (fifo_rst_n)
  );

  npe_reset_sync u_handshake_pe_rst_sync (
    .clk    (pe_clk),
    .arst_n (handshake_arst_n),
    .rst_n  (handshake_pe_rst_n)
  );

  npe_reset_sync u_ref_rst_sync (
    .clk    (ref_clk),
    .arst_n (rst_ref_n),
    .rst_n  (ref_rst_n)
  );

  npe_reset_sync u_handshake_ref_rst_sync (
    .clk    (ref_clk),
    .arst_n (handshake_arst_n),
    .rst_n  (handshake_ref_rst_n)
  );

  // ==========================================================================
  // FIFO read and decode
  // ==========================================================================

  logic        event_valid;
  logic        event_marker;
  logic [7:0]  event_neuron;
  logic [15:0] event_weight;
  logic [7:0]  rptr_gray;
  logic [8:0]  read_count_gray;
  logic [8:0]  read_count_out;

  npe_lane_fifo_read u_fifo_read (
    .clk             (pe_clk),
    .rst             (~fifo_rst_n),
    .evf_ren         (evf_ren),
    .evf_raddr       (evf_raddr),
    .evf_rdata       (evf_rdata),
    .evf_wptr_gray   (evf_wptr_gray),
    .rptr_gray       (rptr_gray),
    .read_count_gray (read_count_gray),
    .event_valid     (event_valid),
    .event_marker    (event_marker),
    .event_neuron    (event_neuron),
    .event_weight    (event_weight)
  );

  // The synchronizer output clears asynchronously, so these read 0 from the
  // moment of reset even while pe_clk is stopped.
  assign evf_rptr_gray  = rptr_gray & {8{fifo_rst_n}};
  assign read_count_out = read_count_gray & {9{fifo_rst_n}};

  // ==========================================================================
  // Accumulator and LIF engine
  // ==========================================================================

  logic                   lif_busy;
  logic                   lif_quiet;
  logic                   lif_start;
  logic                   lif_read;
  logic [INDEX_WIDTH-1:0] lif_index;
  logic [INDEX_WIDTH-1:0] lif_index_next;
  logic [15:0]            lif_input;
  logic                   count_event;
  logic                   count_drop;
  logic                   count_overrun;
  logic                   count_spike;
  logic                   count_update;
  logic                   params_loaded;
  logic [15:0]            thresh;
  logic [3:0]             leak;
  logic [15:0]            vreset;
  logic                   queue_room;
  logic                   spike_push;
  logic [INDEX_WIDTH-1:0] spike_neuron;

  npe_lane_accum #(
    .NEURONS (NEURONS)
  ) u_accum (
    .clk            (pe_clk),
    .rst            (~pe_rst_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_marker   (event_marker),
    .event_neuron   (event_neuron),
    .event_weight   (event_weight),
    .lif_busy       (lif_busy),
    .lif_start      (lif_start),
    .lif_read       (lif_read),
    .lif_index      (lif_index),
    .lif_index_next (lif_index_next),
    .lif_input      (lif_input),
    .count_event    (count_event),
    .count_drop     (count_drop),
    .count_overrun  (count_overrun)
  );

  npe_lane_lif #(
    .NEURONS (NEURONS)
  ) u_lif (
    .clk           (pe_clk),
    .rst           (~pe_rst_n),
    .scan_en       (scan_en),
    .start         (lif_start),
    .params_loaded (params_loaded),
    .leak          (leak),
    .thresh        (thresh),
    .vreset        (vreset),
    .busy          (lif_busy),
    .quiet         (lif_quiet),
    .read          (lif_read),
    .index         (lif_index),
    .index_next    (lif_index_next),
    .input_word    (lif_input),
    .queue_room    (queue_room),
    .spike_push    (spike_push),
    .spike_neuron  (spike_neuron),
    .count_update  (count_update)
  );

  // ==========================================================================
  // Spike queue and channel
  // ==========================================================================

  logic                   head_valid;
  logic [INDEX_WIDTH-1:0] head_neuron;
  logic                   spike_req;

  npe_lane_spike_queue #(
    .WIDTH (INDEX_WIDTH)
  ) u_spike_queue (
    .clk         (pe_clk),
    .rst         (~pe_rst_n),
    .push        (spike_push),
    .push_neuron (spike_neuron),
    .room        (queue_room),
    .pop         (count_spike),
    .head_valid  (head_valid),
    .head_neuron (head_neuron)
  );

  npe_lane_spike_channel #(
    .WIDTH (INDEX_WIDTH)
  ) u_spike_channel (
    .clk         (pe_clk),
    .rst         (~fifo_rst_n),
    .head_valid  (head_valid),
    .head_neuron (head_neuron),
    .pop         (count_spike),
    .spk_req     (spike_req),
    .spk_neuron  (spk_neuron),
    .spk_ack     (spk_ack)
  );

  assign spk_req = spike_req & fifo_rst_n;

  // ==========================================================================
  // Registers and handshakes
  // ==========================================================================

  logic         param_req;
  logic [35:0]  param_data;
  logic         param_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [159:0] snap_data;
  logic [8:0]   pmc_th1;
  logic [8:0]   pmc_th2;
  logic [31:0]  pmc_steps;
  logic         pmc_hold;
  logic [1:0]   pmc_level;
  logic         pmc_busy;
  logic [8:0]   pmc_fill;
  logic [31:0]  pmc_tick_busy;

  // The ref_clk end clears its request toggles only at a ref_clk edge,
  // up to 10 ns after the reset is asserted, and a short rst_pe_n can
  // release the pe_clk end before that edge. Gated by the ref_clk end's
  // synchronizer output, the pe_clk end reads 0 from the moment of reset
  // until the ref_clk end has been reset, and never takes cleared data.
  logic param_req_in;
  logic snap_req_in;

  assign param_req_in = param_req & handshake_ref_rst_n;
  assign snap_req_in  = snap_req & handshake_ref_rst_n;

  npe_lane_pe_regs u_pe_regs (
    .clk           (pe_clk),
    .rst           (~pe_rst_n),
    .handshake_rst (~handshake_pe_rst_n),
    .param_req     (param_req_in),
    .param_data    (param_data),
    .param_ack     (param_ack),
    .lif_quiet     (lif_quiet),
    .params_loaded (params_loaded),
    .thresh        (thresh),
    .leak          (leak),
    .vreset        (vreset),
    .snap_req      (snap_req_in),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .count_event   (count_event),
    .count_drop    (count_drop),
    .count_overrun (count_overrun),
    .count_spike   (count_spike),
    .count_update  (count_update)
  );

  // The pe_clk ends clear their acknowledges only at a pe_clk edge, and
  // pe_clk may be stopped through a reset. Gated by the synchronizer output,
  // which clears at once, the ref_clk end reads 0 from the moment of reset
  // until the pe_clk end has been reset.
  logic param_ack_out;
  logic snap_ack_out;

  assign param_ack_out = param_ack & handshake_pe_rst_n;
  assign snap_ack_out  = snap_ack & handshake_pe_rst_n;

  npe_lane_regs u_regs (
    .clk           (ref_clk),
    .rst           (~ref_rst_n),
    .handshake_rst (~handshake_ref_rst_n),
    .lreg_req      (lreg_req),
    .lreg_we       (lreg_we),
    .lreg_addr     (lreg_addr),
    .lreg_wdata    (lreg_wdata),
    .lreg_ack      (lreg_ack),
    .lreg_rdata    (lreg_rdata),
    .tick          (tick),
    .param_req     (param_req),
    .param_data    (param_data),
    .param_ack     (param_ack_out),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack_out),
    .snap_data     (snap_data),
    .pmc_th1       (pmc_th1),
    .pmc_th2       (pmc_th2),
    .pmc_steps     (pmc_steps),
    .pmc_hold      (pmc_hold),
    .pmc_level     (pmc_level),
    .pmc_busy      (pmc_busy),
    .pmc_fill      (pmc_fill),
    .pmc_tick_busy (pmc_tick_busy)
  );

  // ==========================================================================
  // Power controller
  // ==========================================================================

  npe_lane_pmc u_pmc (
    .clk              (ref_clk),
    .rst              (~ref_rst_n),
    .scan_en          (scan_en),
    .tick             (tick),
    .write_count_gray (evf_wevt_gray),
    .read_count_gray  (read_count_out),
    .th1              (pmc_th1),
    .th2              (pmc_th2),
    .steps            (pmc_steps),
    .hold             (pmc_hold),
    .pmc_clk_en       (pmc_clk_en),
    .pmc_rail_sel     (pmc_rail_sel),
    .pmc_freq_sel     (pmc_freq_sel),
    .level            (pmc_level),
    .busy             (pmc_busy),
    .fill             (pmc_fill),
    .tick_busy        (pmc_tick_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
