// ============================================================================
// npe_lane_fifo_read.sv : event FIFO read, prefetch and slot decode
// ============================================================================

module npe_lane_fifo_read (
  input  logic        clk,
  input  logic        rst,

  output logic        evf_ren,
  output logic [6:0]  evf_raddr,
  // Reserved slot bits [29:24] are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] evf_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  evf_wptr_gray,
  output logic [7:0]  rptr_gray,
  output logic [8:0]  read_count_gray,

  output logic        event_valid,
  output logic        event_marker,
  output logic [7:0]  event_neuron,
  output logic [15:0] event_weight
);

  localparam int BUFFER_WORDS = 4;

  // A word is held as two slots of valid, marker, neuron and weight
  localparam int SLOT_BITS = 26;
  localparam int WORD_BITS = 2 * SLOT_BITS;

  // ==========================================================================
  // Write pointer synchronizer
  // ==========================================================================

  logic [7:0] wptr_sync;

  npe_sync2 #(
    .WIDTH (8)
  ) u_wptr_sync (
    .clk (clk),
    .rst (rst),
    .d   (evf_wptr_gray),
    .q   (wptr_sync)
  );

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // A word is issued when the FIFO holds one and the prefetch buffer has a
  // place for it, counting words still in the macro read pipeline.
  logic       fifo_empty;
  logic       issue;
  logic       pop;
  logic [7:0] issue_bin_q;
  logic [7:0] issue_gray_q;
  logic [7:0] issue_next;
  logic [2:0] credit_q;
  logic       ren_q;
  logic [6:0] raddr_q;

  assign fifo_empty = issue_gray_q == wptr_sync;
  assign issue      = ~fifo_empty & ((credit_q != 3'd0) | pop);
  assign issue_next = issue_bin_q + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_bin_q  <= 8'd0;
      issue_gray_q <= 8'd0;
      credit_q     <= 3'(BUFFER_WORDS);
      ren_q        <= 1'b0;
      raddr_q      <= 7'd0;
    end else begin
      ren_q <= issue;
      if (issue) begin
        issue_bin_q  <= issue_next;
        issue_gray_q <= issue_next ^ (issue_next >> 1);
        raddr_q      <= issue_bin_q[6:0];
      end
      if (issue & ~pop) begin
        credit_q <= credit_q - 3'd1;
      end else if (pop & ~issue) begin
        credit_q <= credit_q + 3'd1;
      end
    end
  end

  assign evf_ren   = ren_q;
  assign evf_raddr = raddr_q;

  // ==========================================================================
  // Macro read pipeline
  // ==========================================================================

  // The macro samples ren and raddr at the edge after issue and its data is
  // registered one edge later.
  logic                 mem_q;
  logic                 rvalid_q;
  logic [WORD_BITS-1:0] rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_q    <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      mem_q    <= ren_q;
      rvalid_q <= mem_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= {evf_rdata[63:62], evf_rdata[55:32], evf_rdata[31:30], evf_rdata[23:0]};
    end
  end

  // ==========================================================================
  // Prefetch buffer
  // ==========================================================================

  logic [WORD_BITS-1:0] buffer_q [BUFFER_WORDS];
  logic [2:0]           push_ptr_q;
  logic [2:0]           pop_ptr_q;
  logic                 head_valid;
  logic [WORD_BITS-1:0] head;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr_q <= 3'd0;
      pop_ptr_q  <= 3'd0;
    end else begin
      if (rvalid_q) begin
        push_ptr_q <= push_ptr_q + 3'd1;
      end
      if (pop) begin
        pop_ptr_q <= pop_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < BUFFER_WORDS; index++) begin
        buffer_q[index] <= '0;
      end
    end else if (rvalid_q) begin
      buffer_q[push_ptr_q[1:0]] <= rdata_q;
    end
  end

  assign head_valid = push_ptr_q != pop_ptr_q;
  assign head       = buffer_q[pop_ptr_q[1:0]];

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  // Slot 0 goes first. An invalid slot is skipped, and a word with no valid
  // slot is popped in one cycle without an event.
  logic        slot_q;
  logic        slot0_valid;
  logic        slot1_valid;
  logic        use_slot1;
  logic        slot_marker;
  logic [7:0]  slot_neuron;
  logic [15:0] slot_weight;
  logic        emit;

  assign slot0_valid = head[25];
  assign slot1_valid = head[51];
  assign use_slot1   = slot_q | ~slot0_valid;
  assign slot_marker = use_slot1 ? head[50] : head[24];
  assign slot_neuron = use_slot1 ? head[49:42] : head[23:16];
  assign slot_weight = use_slot1 ? head[41:26] : head[15:0];
  assign emit        = head_valid & (use_slot1 ? slot1_valid : slot0_valid);
  assign pop         = head_valid & (slot_q | ~slot0_valid | ~slot1_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 1'b0;
    end else if (head_valid) begin
      slot_q <= ~slot_q & slot0_valid & slot1_valid;
    end
  end

  logic        event_valid_q;
  logic        event_marker_q;
  logic [7:0]  event_neuron_q;
  logic [15:0] event_weight_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_marker_q <= 1'b0;
      event_neuron_q <= 8'd0;
      event_weight_q <= 16'd0;
    end else if (emit) begin
      event_marker_q <= slot_marker;
      event_neuron_q <= slot_neuron;
      event_weight_q <= slot_weight;
    end
  end

  assign event_valid  = event_valid_q;
  assign event_marker = event_marker_q;
  assign event_neuron = event_neuron_q;
  assign event_weight = event_weight_q;

  // ==========================================================================
  // Words freed to the write side
  // ==========================================================================

  // A word is released when its last event leaves the prefetch buffer, where
  // its events are also counted as read: the written count less the read
  // count then never exceeds the FIFO's 256 events.
  logic [7:0] free_bin_q;
  logic [7:0] free_gray_q;
  logic [7:0] free_next;

  assign free_next = free_bin_q + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_bin_q  <= 8'd0;
      free_gray_q <= 8'd0;
    end else if (pop) begin
      free_bin_q  <= free_next;
      free_gray_q <= free_next ^ (free_next >> 1);
    end
  end

  assign rptr_gray = free_gray_q;

  // ==========================================================================
  // Events read
  // ==========================================================================

  // Every valid slot counts, markers included, as on the write side.
  logic [8:0] read_count_q;
  logic [8:0] read_gray_q;
  logic [8:0] read_next;

  assign read_next = read_count_q + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count_q <= 9'd0;
      read_gray_q  <= 9'd0;
    end else if (emit) begin
      read_count_q <= read_next;
      read_gray_q  <= read_next ^ (read_next >> 1);
    end
  end

  assign read_count_gray = read_gray_q;

endmodule
