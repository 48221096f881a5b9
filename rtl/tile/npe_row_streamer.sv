// ============================================================================
// npe_row_streamer.sv : synaptic row streamer over four banks
// ============================================================================

module npe_row_streamer #(
  parameter int LINES = 6
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       row_valid,
  input  logic       row_marker,
  input  logic [9:0] row_start,
  input  logic [4:0] row_lines,
  output logic       row_pop,

  input  logic       force_bank,
  output logic [3:0] bank_read,
  output logic [7:0] bank_addr,

  output logic       issue_valid,
  output logic       issue_marker,
  output logic [1:0] issue_bank,

  input  logic [3:0] ring_count
);

  // ==========================================================================
  // Line buffer space
  // ==========================================================================

  // A line read now reaches the line buffer at the next edge, so the line
  // still in flight is counted with those already held
  logic issue_valid_q;
  logic ring_space;

  assign ring_space = (ring_count + 4'(issue_valid_q)) < 4'(LINES);

  // ==========================================================================
  // Line selection
  // ==========================================================================

  logic       current_valid_q;
  logic [9:0] current_line_q;
  logic [4:0] current_left_q;
  logic       go;
  logic       source_valid;
  logic       source_marker;
  logic [9:0] source_line;
  logic [4:0] source_left;
  logic       issue;
  logic       last;

  assign go            = ring_space & ~force_bank;
  assign source_valid  = current_valid_q | row_valid;
  assign source_marker = ~current_valid_q & row_marker;
  assign source_line   = current_valid_q ? current_line_q : row_start;
  assign source_left   = current_valid_q ? current_left_q : row_lines;
  assign issue         = go & source_valid;
  assign last          = source_marker | (source_left == 5'd1);

  assign row_pop   = issue & ~current_valid_q;
  assign bank_addr = source_line[9:2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = issue & ~source_marker & (source_line[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      current_line_q  <= 10'd0;
      current_left_q  <= 5'd0;
    end else if (issue) begin
      current_valid_q <= ~last;
      current_line_q  <= source_line + 10'd1;
      current_left_q  <= source_left - 5'd1;
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic       issue_marker_q;
  logic [1:0] issue_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q  <= 1'b0;
      issue_marker_q <= 1'b0;
      issue_bank_q   <= 2'd0;
    end else begin
      issue_valid_q  <= issue;
      issue_marker_q <= source_marker;
      issue_bank_q   <= source_line[1:0];
    end
  end

  assign issue_valid  = issue_valid_q;
  assign issue_marker = issue_marker_q;
  assign issue_bank   = issue_bank_q;

endmodule
