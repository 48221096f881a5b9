// ============================================================================
// npe_lane_accum.sv : saturating accumulator and input arrays
// ============================================================================

module npe_lane_accum #(
  parameter  int NEURONS     = 64,
  localparam int INDEX_WIDTH = $clog2(NEURONS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   event_valid,
  input  logic                   event_marker,
  input  logic [7:0]             event_neuron,
  input  logic [15:0]            event_weight,

  input  logic                   lif_busy,
  output logic                   lif_start,
  input  logic                   lif_read,
  input  logic [INDEX_WIDTH-1:0] lif_index,
  input  logic [INDEX_WIDTH-1:0] lif_index_next,
  output logic [15:0]            lif_input,

  output logic                   count_event,
  output logic                   count_drop,
  output logic                   count_overrun
);

  // ==========================================================================
  // Event decode and epoch
  // ==========================================================================

  logic in_range;
  logic take_event;
  logic epoch_q;

  assign in_range      = event_neuron < 8'(NEURONS);
  assign take_event    = event_valid & ~event_marker & in_range;
  assign lif_start     = event_valid & event_marker & ~lif_busy;

  assign count_event   = take_event;
  assign count_drop    = event_valid & ~event_marker & ~in_range;
  assign count_overrun = event_valid & event_marker & lif_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_q <= 1'b0;
    end else if (lif_start) begin
      epoch_q <= ~epoch_q;
    end
  end

  // ==========================================================================
  // Stage 1: array read
  // ==========================================================================

  logic                   s1_valid_q;
  logic                   s1_array_q;
  logic [INDEX_WIDTH-1:0] s1_index_q;
  logic [15:0]            s1_weight_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_array_q <= 1'b0;
    end else begin
      s1_valid_q <= take_event;
      s1_array_q <= epoch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_index_q  <= '0;
      s1_weight_q <= 16'd0;
    end else begin
      s1_index_q  <= event_neuron[INDEX_WIDTH-1:0];
      s1_weight_q <= event_weight;
    end
  end

  // Each array has its own read address flops, loaded with the stage 1 index
  // while the array holds the open epoch and with the LIF index otherwise.
  // The LIF engine reads three cycles after a swap, when the last event of
  // the closed epoch has been written, so the two never want one array.
  logic [15:0]            input_word   [2][NEURONS];
  logic [INDEX_WIDTH-1:0] read_index_q [2];
  logic [15:0]            read_word    [2];
  logic                   lif_array;

  for (genvar array = 0; array < 2; array++) begin : g_read
    always_ff @(posedge clk) begin
      if (rst) begin
        read_index_q[array] <= '0;
      end else begin
        read_index_q[array] <= (epoch_q == 1'(array)) ? event_neuron[INDEX_WIDTH-1:0] : lif_index_next;
      end
    end

    assign read_word[array] = input_word[array][read_index_q[array]];
  end

  assign lif_array = ~epoch_q;
  assign lif_input = lif_array ? read_word[1] : read_word[0];

  // ==========================================================================
  // Stage 2: saturating add
  // ==========================================================================

  logic                   s2_valid_q;
  logic                   s2_array_q;
  logic [INDEX_WIDTH-1:0] s2_index_q;
  logic [15:0]            s2_weight_q;
  logic [15:0]            operand_q;
  logic                   bypass_q;
  logic                   s3_valid_q;
  logic                   s3_array_q;
  logic [INDEX_WIDTH-1:0] s3_index_q;
  logic [15:0]            sum_q;
  logic                   forward;

  // The word that stage 3 writes in this cycle is still stale in the array,
  // so a stage 1 event to that word takes the sum instead.
  assign forward = s3_valid_q & (s1_index_q == s3_index_q) & (s1_array_q == s3_array_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
      bypass_q   <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      bypass_q   <= s1_valid_q & s2_valid_q & (s1_index_q == s2_index_q) & (s1_array_q == s2_array_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_array_q  <= 1'b0;
      s2_index_q  <= '0;
      s2_weight_q <= 16'd0;
      operand_q   <= 16'd0;
    end else if (s1_valid_q) begin
      s2_array_q  <= s1_array_q;
      s2_index_q  <= s1_index_q;
      s2_weight_q <= s1_weight_q;
      operand_q   <= forward ? sum_q : (s1_array_q ? read_word[1] : read_word[0]);
    end
  end

  // One-cycle loop: an event right behind an event to the same word takes
  // the previous sum, which reaches the array only at the end of this cycle.
  // The add is split into carry-select halves to keep the loop short.
  function automatic logic [15:0] saturate(input logic [8:0] high, input logic [7:0] low);
    return (high[8] != high[7]) ? {high[8], {15{~high[8]}}} : {high[7:0], low};
  endfunction

  logic [15:0] addend;
  logic [8:0]  low_total;
  logic [8:0]  high_total;
  logic [8:0]  high_total_carry;
  logic [15:0] sum;

  assign addend           = bypass_q ? sum_q : operand_q;
  assign low_total        = {1'b0, addend[7:0]} + {1'b0, s2_weight_q[7:0]};
  assign high_total       = {addend[15], addend[15:8]} + {s2_weight_q[15], s2_weight_q[15:8]};
  assign high_total_carry = {addend[15], addend[15:8]} + {s2_weight_q[15], s2_weight_q[15:8]} + 9'd1;
  assign sum              = low_total[8] ? saturate(high_total_carry, low_total[7:0]) : saturate(high_total, low_total[7:0]);

  // The reset maps to one AND on the D input, the only gate it adds to the
  // loop
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= 16'd0;
    end else begin
      sum_q <= sum;
    end
  end

  // ==========================================================================
  // Stage 3: write back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_array_q <= 1'b0;
      s3_index_q <= '0;
    end else if (s2_valid_q) begin
      s3_array_q <= s2_array_q;
      s3_index_q <= s2_index_q;
    end
  end

  // ==========================================================================
  // Input arrays
  // ==========================================================================

  logic        accum_write [2];
  logic [15:0] write_data  [2];

  // One clock gate serves a group of eight words, each word with its own
  // load enable. A gate per word costs the RTL and netlist simulations about
  // ninety times their speed.
  localparam int GROUP_WORDS = 8;
  localparam int GROUPS      = (NEURONS + GROUP_WORDS - 1) / GROUP_WORDS;

  for (genvar array = 0; array < 2; array++) begin : g_array
    assign accum_write[array] = s3_valid_q & (s3_array_q == 1'(array));
    assign write_data[array]  = (accum_write[array] & ~rst) ? sum_q : 16'd0;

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

          assign word_enable[offset] = rst
                                     | (accum_write[array] & (s3_index_q == INDEX_WIDTH'(WORD)))
                                     | (lif_read & (lif_array == 1'(array)) & (lif_index == INDEX_WIDTH'(WORD)));

          always_ff @(posedge group_clk) begin
            if (word_enable[offset]) begin
              word_q <= write_data[array];
            end
          end

          assign input_word[array][WORD] = word_q;
        end else begin : g_unused
          assign word_enable[offset] = 1'b0;
        end
      end
    end
  end

endmodule
