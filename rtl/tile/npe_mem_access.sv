// ============================================================================
// npe_mem_access.sv : register access to memories and core counters
// ============================================================================

module npe_mem_access (
  input  logic             clk,
  input  logic             rst,

  input  logic             request_toggle,
  input  logic [15:0]      request_addr,
  input  logic             request_we,
  input  logic [127:0]     request_wdata,
  output logic             ack_toggle,
  output logic [31:0]      read_data,

  input  logic             table_read,
  input  logic [7:0]       table_addr,
  input  logic [3:0]       bank_read,
  input  logic [7:0]       bank_addr,
  output logic             force_table,
  output logic             force_bank,

  output logic             pop_ce,
  output logic             pop_we,
  output logic [7:0]       pop_addr,
  output logic [63:0]      pop_wdata,
  input  logic [63:0]      pop_rdata,
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr_out,
  output logic [127:0]     bank_wdata,
  input  logic [3:0][127:0] bank_rdata,

  input  logic [15:0][31:0] counter
);

  // ==========================================================================
  // Request from ref_clk
  // ==========================================================================

  logic request_sync;
  logic request_seen_q;
  logic busy_q;
  logic start;

  npe_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign start = ~busy_q & (request_sync ^ request_seen_q);

  // ==========================================================================
  // Target
  // ==========================================================================

  // Address and data are held in ref_clk until the acknowledge returns
  logic       to_table;
  logic       to_bank;
  logic [7:0] entry;
  logic [1:0] bank;
  logic       grant_table;
  logic [3:0] grant_bank;
  logic       granted;

  assign to_table = request_addr[15:9] == 7'b0001_000;
  assign to_bank  = request_addr[15:12] == 4'h4;
  assign entry    = to_table ? request_addr[8:1] : request_addr[11:4];
  assign bank     = request_addr[3:2];

  // ==========================================================================
  // Macro arbitration
  // ==========================================================================

  // The access takes a cycle that the pipeline leaves free. After four
  // cycles of waiting, force_q stalls the decode or the streamer for one.
  logic       macro_q;
  logic       force_q;
  logic [1:0] wait_q;

  assign grant_table = macro_q & to_table & (force_q | ~table_read);
  assign granted     = grant_table | (|grant_bank);
  assign force_table = force_q & to_table;
  assign force_bank  = force_q & to_bank;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      grant_bank[index] = macro_q & to_bank & (bank == 2'(index)) & (force_q | ~bank_read[index]);
    end
  end

  assign pop_ce    = table_read | grant_table;
  assign pop_we    = grant_table & request_we;
  assign pop_addr  = grant_table ? entry : table_addr;
  assign pop_wdata = request_wdata[63:0];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      bank_ce[index]       = bank_read[index] | grant_bank[index];
      bank_we[index]       = grant_bank[index] & request_we;
      bank_addr_out[index] = grant_bank[index] ? entry : bank_addr;
    end
  end

  assign bank_wdata = request_wdata;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic         capture_q;
  logic         ack_q;
  logic [31:0]  read_data_q;
  logic [31:0]  table_word;
  logic [127:0] bank_line;
  logic [31:0]  bank_word;
  logic         finish;

  // The read selects are taken into core_clk when the request is seen, so
  // the wide read mux sits behind core registers and not behind the held
  // ref_clk address, whose crossing bound it missed by 31 ps (signoff-tile-02)
  logic       read_table_q;
  logic       read_half_q;
  logic [1:0] read_bank_q;
  logic [1:0] read_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_table_q <= 1'b0;
      read_half_q  <= 1'b0;
      read_bank_q  <= 2'd0;
      read_word_q  <= 2'd0;
    end else if (start) begin
      read_table_q <= to_table;
      read_half_q  <= request_addr[0];
      read_bank_q  <= bank;
      read_word_q  <= request_addr[1:0];
    end
  end

  // The counters are copied into registers beside the read mux every cycle,
  // so that each counter's adder stays at its unit, and a counter read
  // takes the cycle after the request to select among those copies with a
  // core register. On tile-19 the staging units' discard counters were
  // drawn toward this mux (-196.8 ps at SS after global routing), and the
  // mux behind the held ref_clk address missed its crossing bound by 31.4
  // ps (flat timing).
  logic [15:0][31:0] counter_q;
  logic              counter_read_q;
  logic [3:0]        counter_index_q;

  always_ff @(posedge clk) begin
    counter_q <= counter;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_read_q  <= 1'b0;
      counter_index_q <= 4'd0;
    end else begin
      counter_read_q <= start & ~to_table & ~to_bank;
      if (start) begin
        counter_index_q <= request_addr[3:0];
      end
    end
  end

  assign table_word = read_half_q ? pop_rdata[63:32] : pop_rdata[31:0];
  assign bank_line  = bank_rdata[read_bank_q];
  assign bank_word  = bank_line[32 * read_word_q +: 32];
  assign finish     = capture_q | (granted & request_we) | counter_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_q <= 1'b0;
      busy_q         <= 1'b0;
      macro_q        <= 1'b0;
      capture_q      <= 1'b0;
      force_q        <= 1'b0;
      wait_q         <= 2'd0;
      ack_q          <= 1'b0;
      read_data_q    <= 32'd0;
    end else begin
      capture_q <= granted & ~request_we;
      force_q   <= macro_q & ~granted & (wait_q == 2'd3);
      if (start) begin
        request_seen_q <= request_sync;
        busy_q         <= 1'b1;
        macro_q        <= to_table | to_bank;
        wait_q         <= 2'd0;
      end else if (granted) begin
        macro_q <= 1'b0;
      end else if (macro_q) begin
        wait_q <= wait_q + 2'd1;
      end
      if (finish) begin
        busy_q <= 1'b0;
        ack_q  <= ~ack_q;
      end
      if (counter_read_q) begin
        read_data_q <= counter_q[counter_index_q];
      end else if (capture_q) begin
        read_data_q <= read_table_q ? table_word : bank_word;
      end
    end
  end

  assign ack_toggle = ack_q;
  assign read_data  = read_data_q;

endmodule
