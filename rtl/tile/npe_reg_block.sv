// ============================================================================
// npe_reg_block.sv : register port decode and ref_clk handshakes
// ============================================================================

module npe_reg_block #(
  parameter int NEURONS = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cross_rst,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [7:0]       lreg_req,
  output logic             lreg_we,
  output logic [7:0]       lreg_addr,
  output logic [31:0]      lreg_wdata,
  input  logic [7:0]       lreg_ack,
  input  logic [7:0][31:0] lreg_rdata,

  output logic             tick_enable,
  output logic [23:0]      tick_period,
  output logic             tick_now,
  input  logic [31:0]      tick_count,

  output logic             key_base_toggle,
  output logic [20:0]      key_base_hold,
  input  logic             key_base_ack,

  output logic             access_toggle,
  output logic [15:0]      access_addr,
  output logic             access_we,
  output logic [127:0]     access_wdata,
  input  logic             access_ack,
  input  logic [31:0]      access_rdata
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       tile_region;
  logic       local_register;
  logic       lane_region;
  logic       table_region;
  logic       bank_region;
  logic       counter_region;
  logic       table_last;
  logic       bank_last;
  logic [2:0] lane_index;

  assign tile_region    = reg_addr[15:8] == 8'h00;
  assign local_register = tile_region & (reg_addr[7:4] == 4'h0);
  assign counter_region = tile_region & (reg_addr[7:4] == 4'h1);
  assign lane_region    = (reg_addr[15:8] >= 8'h01) & (reg_addr[15:8] <= 8'h08);
  assign table_region   = reg_addr[15:9] == 7'b0001_000;
  assign bank_region    = reg_addr[15:12] == 4'h4;
  assign table_last     = reg_addr[0];
  assign bank_last      = reg_addr[1:0] == 2'd3;
  assign lane_index     = 3'(reg_addr[11:8] - 4'd1);

  // ==========================================================================
  // Tile registers
  // ==========================================================================

  logic        tick_enable_q;
  logic [23:0] tick_period_q;
  logic [20:0] key_base_q;
  logic [31:0] local_data;
  logic        local_write;

  always_comb begin
    case (reg_addr[3:0])
      4'h0:    local_data = {31'd0, tick_enable_q};
      4'h1:    local_data = {8'd0, tick_period_q};
      4'h2:    local_data = {key_base_q, 11'd0};
      4'h4:    local_data = tick_count;
      4'h8:    local_data = {20'd0, 4'd8, 8'(NEURONS)};
      default: local_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    LANE,
    CORE,
    DONE
  } state_t;

  logic [15:0]  access_addr_q;
  logic         access_we_q;
  logic [127:0] access_wdata_q;
  state_t       state_q;
  logic         ack_q;
  logic [31:0]  rdata_q;
  logic         start;
  logic         to_core;
  logic         to_lane;
  logic         access_done;

  // A TICK_NOW write waits while the tick crossing is in reset, where its
  // tick could not reach the packet stream
  logic tick_held;

  assign tick_held   = cross_rst & reg_we & local_register & (reg_addr[3:0] == 4'h3);
  assign start       = (state_q == IDLE) & reg_req & ~tick_held;
  assign to_lane     = lane_region;
  assign to_core     = (counter_region & ~reg_we) | (table_region & (~reg_we | table_last)) | (bank_region & (~reg_we | bank_last));
  assign local_write = start & reg_we & local_register;
  assign tick_now    = local_write & (reg_addr[3:0] == 4'h3);

  logic [2:0]  lane_q;
  logic [7:0]  lreg_req_q;
  logic        lreg_we_q;
  logic [7:0]  lreg_addr_q;
  logic [31:0] lreg_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= IDLE;
      ack_q        <= 1'b0;
      rdata_q      <= 32'd0;
      lane_q       <= 3'd0;
      lreg_req_q   <= 8'd0;
      lreg_we_q    <= 1'b0;
      lreg_addr_q  <= 8'd0;
      lreg_wdata_q <= 32'd0;
    end else begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
      case (state_q)
        IDLE: begin
          if (reg_req && to_lane) begin
            state_q                <= LANE;
            lane_q                 <= lane_index;
            lreg_req_q[lane_index] <= 1'b1;
            lreg_we_q              <= reg_we;
            lreg_addr_q            <= reg_addr[7:0];
            lreg_wdata_q           <= reg_wdata;
          end else if (reg_req && to_core) begin
            state_q <= CORE;
          end else if (start) begin
            state_q <= DONE;
            ack_q   <= 1'b1;
            rdata_q <= (local_register & ~reg_we) ? local_data : 32'd0;
          end
        end
        LANE: begin
          if (lreg_ack[lane_q]) begin
            state_q            <= DONE;
            lreg_req_q[lane_q] <= 1'b0;
            ack_q              <= 1'b1;
            rdata_q            <= lreg_rdata[lane_q];
          end
        end
        CORE: begin
          if (access_done) begin
            state_q <= DONE;
            ack_q   <= 1'b1;
            rdata_q <= access_we_q ? 32'd0 : access_rdata;
          end
        end
        default: begin
          if (!reg_req) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The outputs fall as soon as rst_ref_n is asserted, not at the next edge
  assign reg_ack   = ack_q & ~rst;
  assign reg_rdata = rdata_q & {32{~rst}};

  assign lreg_req   = lreg_req_q;
  assign lreg_we    = lreg_we_q;
  assign lreg_addr  = lreg_addr_q;
  assign lreg_wdata = lreg_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_enable_q <= 1'b0;
      tick_period_q <= 24'h0186A0;
      key_base_q    <= 21'd0;
    end else if (local_write) begin
      case (reg_addr[3:0])
        4'h0:    tick_enable_q <= reg_wdata[0];
        4'h1:    tick_period_q <= reg_wdata[23:0];
        4'h2:    key_base_q    <= reg_wdata[31:11];
        default: ;
      endcase
    end
  end

  assign tick_enable = tick_enable_q;
  assign tick_period = tick_period_q;

  // ==========================================================================
  // Memory staging
  // ==========================================================================

  // Earlier words of an entry or line wait here, one register per word
  // position, until the last word is written
  logic [31:0]      table_word0_q;
  logic [2:0][31:0] line_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_word0_q <= 32'd0;
      line_word_q   <= '0;
    end else if (start && reg_we) begin
      if (table_region && !table_last) begin
        table_word0_q <= reg_wdata;
      end
      if (bank_region && !bank_last) begin
        line_word_q[reg_addr[1:0]] <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_addr_q  <= 16'd0;
      access_we_q    <= 1'b0;
      access_wdata_q <= 128'd0;
    end else if (start && to_core) begin
      access_addr_q <= reg_addr;
      access_we_q   <= reg_we;
      if (table_region) begin
        access_wdata_q <= {64'd0, reg_wdata, table_word0_q};
      end else begin
        access_wdata_q <= {reg_wdata, line_word_q[2], line_word_q[1], line_word_q[0]};
      end
    end
  end

  assign access_addr  = access_addr_q;
  assign access_we    = access_we_q;
  assign access_wdata = access_wdata_q;

  // ==========================================================================
  // Memory access handshake
  // ==========================================================================

  // A reset of either side clears these flops while the sequence waits in
  // CORE, so the access is sent again once the crossing leaves reset
  logic access_toggle_q;
  logic access_sent_q;
  logic access_ack_sync;
  logic access_ack_seen_q;

  npe_sync2 #(
    .WIDTH (1)
  ) u_access_ack_sync (
    .clk (clk),
    .rst (cross_rst),
    .d   (access_ack),
    .q   (access_ack_sync)
  );

  // Masked by the reset itself: a reset of core_clk clears the read data
  // there before these flops see their next edge
  assign access_done = access_sent_q & (access_ack_sync ^ access_ack_seen_q) & ~cross_rst;

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      access_toggle_q   <= 1'b0;
      access_sent_q     <= 1'b0;
      access_ack_seen_q <= 1'b0;
    end else if (access_done) begin
      access_sent_q     <= 1'b0;
      access_ack_seen_q <= access_ack_sync;
    end else if (state_q == CORE && !access_sent_q) begin
      access_toggle_q <= ~access_toggle_q;
      access_sent_q   <= 1'b1;
    end
  end

  assign access_toggle = access_toggle_q;

  // ==========================================================================
  // Key base handshake
  // ==========================================================================

  logic        key_base_toggle_q;
  logic        key_base_sent_q;
  logic        key_base_due_q;
  logic [20:0] key_base_hold_q;
  logic        key_base_ack_sync;
  logic        key_base_ack_seen_q;
  logic        key_base_write;
  logic        key_base_done;
  logic        key_base_send;

  npe_sync2 #(
    .WIDTH (1)
  ) u_key_base_ack_sync (
    .clk (clk),
    .rst (cross_rst),
    .d   (key_base_ack),
    .q   (key_base_ack_sync)
  );

  assign key_base_write = local_write & (reg_addr[3:0] == 4'h2);
  assign key_base_done  = key_base_sent_q & (key_base_ack_sync ^ key_base_ack_seen_q);
  assign key_base_send  = key_base_due_q & ~key_base_sent_q;

  // Due after reset, so the value is sent again whenever the crossing leaves
  // reset
  always_ff @(posedge clk) begin
    if (cross_rst) begin
      key_base_toggle_q   <= 1'b0;
      key_base_sent_q     <= 1'b0;
      key_base_due_q      <= 1'b1;
      key_base_hold_q     <= 21'd0;
      key_base_ack_seen_q <= 1'b0;
    end else begin
      key_base_due_q <= key_base_write | (key_base_due_q & ~key_base_send);
      if (key_base_send) begin
        key_base_toggle_q <= ~key_base_toggle_q;
        key_base_sent_q   <= 1'b1;
        key_base_hold_q   <= key_base_q;
      end else if (key_base_done) begin
        key_base_sent_q     <= 1'b0;
        key_base_ack_seen_q <= key_base_ack_sync;
      end
    end
  end

  assign key_base_toggle = key_base_toggle_q;
  assign key_base_hold   = key_base_hold_q;

endmodule
