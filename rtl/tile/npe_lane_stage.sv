// ============================================================================
// npe_lane_stage.sv : lane event pairing from the line buffer
// ============================================================================

module npe_lane_stage (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            head,
  input  logic [3:0]            marker,
  input  logic [3:0][3:0][23:0] event_word,
  input  logic [3:0][3:0]       pending,
  output logic [1:0]            take_slot,
  output logic [3:0]            take_mask,

  input  logic                  accept,
  input  logic                  fifo_full,
  input  logic                  fifo_empty,
  output logic                  write,
  output logic [63:0]           word,

  output logic [31:0]           discard_count
);

  // ==========================================================================
  // Oldest line with work for this lane
  // ==========================================================================

  logic       found;
  logic [1:0] slot;
  logic [3:0] mask;

  always_comb begin
    found = 1'b0;
    slot  = head;
    for (int age = 0; age < 4; age++) begin
      if (!found && pending[2'(head + 2'(age))] != 4'd0) begin
        found = 1'b1;
        slot  = 2'(head + 2'(age));
      end
    end
  end

  assign mask = pending[slot];

  // ==========================================================================
  // First three events of that line
  // ==========================================================================

  logic             first_found;
  logic             second_found;
  logic             third_found;
  logic [1:0]       first_index;
  logic [1:0]       second_index;
  logic [1:0]       third_index;
  logic             line_marker;
  logic [3:0][23:0] line_events;
  logic [23:0]      first_event;
  logic [23:0]      second_event;
  logic [23:0]      third_event;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    third_found  = 1'b0;
    first_index  = 2'd0;
    second_index = 2'd0;
    third_index  = 2'd0;
    for (int index = 0; index < 4; index++) begin
      if (mask[index]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_index = 2'(index);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_index = 2'(index);
        end else if (!third_found) begin
          third_found = 1'b1;
          third_index = 2'(index);
        end
      end
    end
  end

  assign line_marker  = marker[slot];
  assign line_events  = event_word[slot];
  assign first_event  = line_events[first_index];
  assign second_event = line_events[second_index];
  assign third_event  = line_events[third_index];

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // A lone event moves to the held register, so its line can leave the
  // buffer. It goes out with the next event or marker, or alone into an
  // empty-looking FIFO once it has waited two cycles. The event after a
  // written pair is held in the same cycle, so a line with three events
  // for one lane leaves in one cycle.
  logic        held_q;
  logic [23:0] held_event_q;
  logic [1:0]  wait_q;
  logic        hold_first;
  logic        hold_second;
  logic        hold_third;
  logic        hold_any;
  logic        send_held;
  logic [2:0]  discarded;
  logic [31:0] first_slot;
  logic [31:0] second_slot;
  logic [31:0] held_slot;

  assign first_slot  = {1'b1, line_marker, 6'd0, line_marker ? 24'd0 : first_event};
  assign second_slot = {2'b10, 6'd0, second_event};
  assign held_slot   = {2'b10, 6'd0, held_event_q};

  always_comb begin
    write       = 1'b0;
    word        = {32'd0, first_slot};
    take_mask   = 4'd0;
    hold_first  = 1'b0;
    hold_second = 1'b0;
    hold_third  = 1'b0;
    send_held   = 1'b0;
    discarded   = 3'd0;
    if (!accept) begin
      take_mask = mask;
      send_held = held_q;
      discarded = (line_marker ? 3'd0 : 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3])) + 3'(held_q);
    end else if (!fifo_full) begin
      if (held_q && first_found) begin
        write       = 1'b1;
        word        = {first_slot, held_slot};
        send_held   = 1'b1;
        hold_second = second_found;
        take_mask[first_index] = 1'b1;
        if (second_found) begin
          take_mask[second_index] = 1'b1;
        end
      end else if (held_q) begin
        if (fifo_empty && wait_q == 2'd2) begin
          write     = 1'b1;
          word      = {32'd0, held_slot};
          send_held = 1'b1;
        end
      end else if (first_found && line_marker) begin
        write = 1'b1;
        take_mask[first_index] = 1'b1;
      end else if (second_found) begin
        write      = 1'b1;
        word       = {second_slot, first_slot};
        hold_third = third_found;
        take_mask[first_index]  = 1'b1;
        take_mask[second_index] = 1'b1;
        if (third_found) begin
          take_mask[third_index] = 1'b1;
        end
      end else if (first_found) begin
        hold_first = 1'b1;
        take_mask[first_index] = 1'b1;
      end
    end
  end

  assign take_slot = slot;
  assign hold_any  = hold_first | hold_second | hold_third;

  // The wait counts from the cycle in which the event reached the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
      wait_q <= 2'd0;
    end else if (hold_any) begin
      held_q <= 1'b1;
      wait_q <= 2'd1;
    end else if (send_held) begin
      held_q <= 1'b0;
    end else if (held_q && wait_q != 2'd2) begin
      wait_q <= wait_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_event_q <= 24'd0;
    end else if (hold_first) begin
      held_event_q <= first_event;
    end else if (hold_second) begin
      held_event_q <= second_event;
    end else if (hold_third) begin
      held_event_q <= third_event;
    end
  end

  // ==========================================================================
  // LANE_DISCARD
  // ==========================================================================

  logic [31:0] discard_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_q <= 32'd0;
    end else begin
      discard_q <= discard_q + 32'(discarded);
    end
  end

  assign discard_count = discard_q;

endmodule
