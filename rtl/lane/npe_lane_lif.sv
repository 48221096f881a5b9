// ============================================================================
// npe_lane_lif.sv : leaky integrate-and-fire update engine
// ============================================================================

module npe_lane_lif #(
  parameter  int NEURONS     = 64,
  localparam int INDEX_WIDTH = $clog2(NEURONS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic                   params_loaded,
  input  logic [3:0]             leak,
  input  logic [15:0]            thresh,
  input  logic [15:0]            vreset,

  output logic                   busy,
  output logic                   quiet,
  output logic                   read,
  output logic [INDEX_WIDTH-1:0] index,
  output logic [INDEX_WIDTH-1:0] index_next,
  input  logic [15:0]            input_word,

  input  logic                   queue_room,
  output logic                   spike_push,
  output logic [INDEX_WIDTH-1:0] spike_neuron,
  output logic                   count_update
);

  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(NEURONS - 1);

  // ==========================================================================
  // Update control
  // ==========================================================================

  // The first read comes three cycles after start at the earliest, so the
  // accumulator has written every event of the closed epoch by then.
  logic                   busy_q;
  logic                   start_q;
  logic                   wait_q;
  logic                   run_q;
  logic                   begin_run;
  logic [INDEX_WIDTH-1:0] index_q;
  logic                   done;

  assign read       = run_q & queue_room;
  assign begin_run  = wait_q & params_loaded;
  assign index_next = begin_run ? '0 : (read ? index_q + 1'b1 : index_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      start_q <= 1'b0;
      wait_q  <= 1'b0;
      run_q   <= 1'b0;
      index_q <= '0;
    end else begin
      start_q <= start;
      index_q <= index_next;

      if (start) begin
        busy_q <= 1'b1;
      end else if (done) begin
        busy_q <= 1'b0;
      end

      if (start_q) begin
        wait_q <= 1'b1;
      end else if (begin_run) begin
        wait_q <= 1'b0;
      end

      if (begin_run) begin
        run_q <= 1'b1;
      end else if (read & (index_q == LAST)) begin
        run_q <= 1'b0;
      end
    end
  end

  assign busy  = busy_q;
  assign quiet = ~busy_q | wait_q;
  assign index = index_q;

  // ==========================================================================
  // Potentials
  // ==========================================================================

  logic [15:0]            potential [NEURONS];
  logic                   write_valid;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [15:0]            write_value;
  logic [15:0]            write_data;

  assign write_data = rst ? 16'd0 : write_value;

  // One clock gate for each group of eight potentials, as in the input arrays
  localparam int GROUP_WORDS = 8;
  localparam int GROUPS      = (NEURONS + GROUP_WORDS - 1) / GROUP_WORDS;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_WORDS-1:0] word_enable;
    logic                   group_clk;

    npe_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (|word_enable),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar offset = 0; offset < GROUP_WORDS; offset++) begin : g_word
      localparam int WORD = group * GROUP_WORDS + offset;

      if (WORD < NEURONS) begin : g_used
        logic [15:0] word_q;

        assign word_enable[offset] = rst | (write_valid & (write_index == INDEX_WIDTH'(WORD)));

        always_ff @(posedge group_clk) begin
          if (word_enable[offset]) begin
            word_q <= write_data;
          end
        end

        assign potential[WORD] = word_q;
      end else begin : g_unused
        assign word_enable[offset] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stage 1: read potential and input
  // ==========================================================================

  logic                   p1_valid_q;
  logic [INDEX_WIDTH-1:0] p1_index_q;
  logic [15:0]            p1_potential_q;
  logic [15:0]            p1_input_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_index_q     <= '0;
      p1_potential_q <= 16'd0;
      p1_input_q     <= 16'd0;
    end else if (read) begin
      p1_index_q     <= index_q;
      p1_potential_q <= potential[index_q];
      p1_input_q     <= input_word;
    end
  end

  // ==========================================================================
  // Stage 2: leak shift
  // ==========================================================================

  logic                   p2_valid_q;
  logic [INDEX_WIDTH-1:0] p2_index_q;
  logic [15:0]            p2_potential_q;
  logic [15:0]            p2_decay_q;
  logic [15:0]            p2_input_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_index_q     <= '0;
      p2_potential_q <= 16'd0;
      p2_decay_q     <= 16'd0;
      p2_input_q     <= 16'd0;
    end else if (p1_valid_q) begin
      p2_index_q     <= p1_index_q;
      p2_potential_q <= p1_potential_q;
      p2_decay_q     <= (leak == 4'd0) ? 16'd0 : 16'($signed(p1_potential_q) >>> leak);
      p2_input_q     <= p1_input_q;
    end
  end

  // ==========================================================================
  // Stage 3: leak subtract
  // ==========================================================================

  logic                   p3_valid_q;
  logic [INDEX_WIDTH-1:0] p3_index_q;
  logic [15:0]            p3_leaked_q;
  logic [15:0]            p3_input_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= p2_valid_q;
    end
  end

  // v - (v >>> k) keeps the sign of v and never overflows for k >= 1
  always_ff @(posedge clk) begin
    if (rst) begin
      p3_index_q  <= '0;
      p3_leaked_q <= 16'd0;
      p3_input_q  <= 16'd0;
    end else if (p2_valid_q) begin
      p3_index_q  <= p2_index_q;
      p3_leaked_q <= p2_potential_q - p2_decay_q;
      p3_input_q  <= p2_input_q;
    end
  end

  // ==========================================================================
  // Stage 4: integrate
  // ==========================================================================

  logic                   p4_valid_q;
  logic [INDEX_WIDTH-1:0] p4_index_q;
  logic [15:0]            p4_value_q;
  logic [16:0]            total;
  logic [15:0]            integrated;

  assign total      = {p3_leaked_q[15], p3_leaked_q} + {p3_input_q[15], p3_input_q};
  assign integrated = (total[16] != total[15]) ? {total[16], {15{~total[16]}}} : total[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid_q <= 1'b0;
    end else begin
      p4_valid_q <= p3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_index_q <= '0;
      p4_value_q <= 16'd0;
    end else if (p3_valid_q) begin
      p4_index_q <= p3_index_q;
      p4_value_q <= integrated;
    end
  end

  // ==========================================================================
  // Stage 5: fire and write back
  // ==========================================================================

  logic fire;

  assign fire        = $signed(p4_value_q) >= $signed(thresh);
  assign write_valid = p4_valid_q;
  assign write_index = p4_index_q;
  assign write_value = fire ? vreset : p4_value_q;

  assign spike_push   = p4_valid_q & fire;
  assign spike_neuron = p4_index_q;

  assign done         = p4_valid_q & (p4_index_q == LAST);
  assign count_update = done;

endmodule
