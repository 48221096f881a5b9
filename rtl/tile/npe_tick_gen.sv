// ============================================================================
// npe_tick_gen.sv : tick generator and tick crossing toggle
// ============================================================================

module npe_tick_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        cross_rst,

  input  logic        enable,
  input  logic [23:0] period,
  input  logic        tick_now,

  output logic        tick,
  output logic        tick_toggle,
  output logic [31:0] tick_count
);

  // ==========================================================================
  // Period counter
  // ==========================================================================

  logic [23:0] period_used;
  logic [23:0] cycle_q;
  logic        periodic;

  assign period_used = (period < 24'd16) ? 24'd16 : period;
  assign periodic    = enable & (cycle_q + 24'd1 >= period_used);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= 24'd0;
    end else if (!enable || periodic) begin
      cycle_q <= 24'd0;
    end else begin
      cycle_q <= cycle_q + 24'd1;
    end
  end

  // ==========================================================================
  // Tick pulse and TICK_COUNT
  // ==========================================================================

  // A TICK_NOW write that meets a periodic tick waits one cycle, so each
  // gives its own tick. No tick is issued while the crossing is in reset,
  // since it could not reach the packet stream: a periodic tick due then is
  // skipped, and a TICK_NOW write is held off by the register block.
  logic        now_waiting_q;
  logic        fire;
  logic        tick_q;
  logic [31:0] tick_count_q;

  assign fire = ~cross_rst & (periodic | now_waiting_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      now_waiting_q <= 1'b0;
      tick_q        <= 1'b0;
      tick_count_q  <= 32'd0;
    end else begin
      now_waiting_q <= tick_now | (now_waiting_q & (periodic | cross_rst));
      tick_q        <= fire;
      tick_count_q  <= tick_count_q + 32'(fire);
    end
  end

  assign tick       = tick_q;
  assign tick_count = tick_count_q;

  // ==========================================================================
  // Crossing toggle
  // ==========================================================================

  logic toggle_q;

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      toggle_q <= 1'b0;
    end else if (fire) begin
      toggle_q <= ~toggle_q;
    end
  end

  assign tick_toggle = toggle_q;

endmodule
