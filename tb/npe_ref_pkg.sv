// ============================================================================
// npe_ref_pkg.sv : reference model of the tile
// ============================================================================

package npe_ref_pkg;

  localparam int LANES = 8;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] TILE_CTRL      = 16'h0000;
  localparam logic [15:0] TICK_PERIOD    = 16'h0001;
  localparam logic [15:0] KEY_BASE       = 16'h0002;
  localparam logic [15:0] TICK_NOW       = 16'h0003;
  localparam logic [15:0] TICK_COUNT     = 16'h0004;
  localparam logic [15:0] TILE_CONFIG    = 16'h0008;
  localparam logic [15:0] RX_PACKETS     = 16'h0010;
  localparam logic [15:0] RX_DROP_TYPE   = 16'h0011;
  localparam logic [15:0] RX_DROP_CREDIT = 16'h0012;
  localparam logic [15:0] LOOKUP_MISS    = 16'h0013;
  localparam logic [15:0] TX_PACKETS     = 16'h0014;
  localparam logic [15:0] TX_CREDITS     = 16'h0015;
  localparam logic [15:0] TICK_MARKERS   = 16'h0016;
  localparam logic [15:0] LANE_DISCARD   = 16'h0018;

  localparam logic [7:0] LIF_THRESH      = 8'h00;
  localparam logic [7:0] LIF_LEAK        = 8'h01;
  localparam logic [7:0] LIF_VRESET      = 8'h02;
  localparam logic [7:0] PMC_TH          = 8'h03;
  localparam logic [7:0] PMC_STEPS       = 8'h04;
  localparam logic [7:0] PMC_CTRL        = 8'h05;
  localparam logic [7:0] PMC_STATUS      = 8'h10;
  localparam logic [7:0] PMC_TICK_BUSY   = 8'h11;
  localparam logic [7:0] LANE_EVENTS     = 8'h12;
  localparam logic [7:0] LANE_DROPS      = 8'h13;
  localparam logic [7:0] LANE_OVERRUNS   = 8'h14;
  localparam logic [7:0] LANE_SPIKES     = 8'h15;
  localparam logic [7:0] LANE_UPDATES    = 8'h16;

  localparam logic [15:0] TABLE_BASE     = 16'h1000;
  localparam logic [15:0] LINE_BASE      = 16'h4000;

  function automatic logic [15:0] lane_address(int lane, logic [7:0] offset);
    return 16'h0100 + 16'(lane) * 16'h0100 + {8'h00, offset};
  endfunction

  // ==========================================================================
  // Formats
  // ==========================================================================

  function automatic int sat16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [39:0] make_packet(logic [1:0] packet_type, logic [31:0] key);
    return {packet_type, 6'd0, key};
  endfunction

  function automatic logic [31:0] make_key(logic [15:0] tag, logic [7:0] population, logic [7:0] neuron);
    return {tag, population, neuron};
  endfunction

  function automatic logic [63:0] make_entry(bit valid, logic [15:0] tag, int base, int lines_per_row, int size);
    logic [63:0] entry;
    entry          = '0;
    entry[63]      = valid;
    entry[62:47]   = tag;
    entry[46:37]   = 10'(base);
    entry[36:32]   = 5'(lines_per_row);
    entry[31:24]   = 8'(size);
    return entry;
  endfunction

  function automatic logic [31:0] make_synapse(bit valid, int lane, int neuron, int weight);
    return {valid, 3'(lane), 4'd0, 8'(neuron), 16'(weight)};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so every simulator and every start draws the same traffic
  class npe_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function int next(int range);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return int'(state[62:32] % 31'(range));
    endfunction

    function int between(int low, int high);
      return low + next(high - low + 1);
    endfunction
  endclass

  // ==========================================================================
  // Lane
  // ==========================================================================

  typedef struct {
    int neuron;
    int weight;
  } lane_event_t;

  class npe_lane_model;
    int          index;
    int          neurons;

    // state
    int          potential [];
    int          inputs    [];
    int          epoch;
    lane_event_t stream    [$];
    int          expected_spikes [$];

    // parameters
    int          thresh;
    int          leak;
    int          vreset;
    logic [31:0] pmc_th;
    logic [31:0] pmc_steps;
    logic [31:0] pmc_ctrl;

    // pe_clk counters
    longint      events;
    longint      drops;
    longint      overruns;
    longint      spikes;
    longint      updates;

    // bench bookkeeping
    longint      markers;
    longint      stream_errors;
    bit          hold_update;

    function new(int index, int neurons);
      this.index    = index;
      this.neurons  = neurons;
      potential     = new[neurons];
      inputs        = new[2 * neurons];
      stream_errors = 0;
      markers       = 0;
      hold_update   = 0;
      reset_parameters();
      reset_state();
    endfunction

    function void reset_parameters();
      thresh    = 256;
      leak      = 4;
      vreset    = 0;
      pmc_th    = 32'h00C0_0040;
      pmc_steps = 32'h0404_0404;
      pmc_ctrl  = 32'h0000_0000;
    endfunction

    function void reset_state();
      foreach (potential[n]) begin
        potential[n] = 0;
      end
      foreach (inputs[n]) begin
        inputs[n] = 0;
      end
      epoch    = 0;
      events   = 0;
      drops    = 0;
      overruns = 0;
      spikes   = 0;
      updates  = 0;
      expected_spikes.delete();
    endfunction

    function void push_event(int neuron, int weight);
      lane_event_t item;
      item.neuron = neuron;
      item.weight = weight;
      stream.push_back(item);
    endfunction

    // Events leave the stream in the order they were written to the FIFO
    function void consume(int count);
      lane_event_t item;
      for (int k = 0; k < count; k++) begin
        if (stream.size() == 0) begin
          stream_errors++;
          continue;
        end
        item = stream.pop_front();
        if (item.neuron >= neurons) begin
          drops++;
        end else begin
          inputs[epoch * neurons + item.neuron] = sat16(inputs[epoch * neurons + item.neuron] + item.weight);
          events++;
        end
      end
    endfunction

    function void marker();
      int completed;
      markers++;
      if (hold_update) begin
        overruns++;
        return;
      end
      completed = epoch;
      epoch     = 1 - epoch;
      for (int n = 0; n < neurons; n++) begin
        int v;
        int v1;
        int v2;
        int x;
        v  = potential[n];
        v1 = (leak == 0) ? v : v - (v >>> leak);
        x  = inputs[completed * neurons + n];
        inputs[completed * neurons + n] = 0;
        v2 = sat16(v1 + x);
        if (v2 >= thresh) begin
          potential[n] = vreset;
          expected_spikes.push_back(n);
          spikes++;
        end else begin
          potential[n] = v2;
        end
      end
      updates++;
    endfunction

    function int pending_input(int neuron);
      return inputs[epoch * neurons + neuron];
    endfunction
  endclass

  // ==========================================================================
  // Tile
  // ==========================================================================

  class npe_tile_model;
    int            neurons;
    npe_lane_model lanes [LANES];

    // memories
    logic [63:0]   table_entry [256];
    logic [127:0]  line        [1024];
    bit            line_known  [1024];
    bit            entry_known [256];
    logic [31:0]   table_hold;
    logic [31:0]   line_hold   [3];

    // tile registers
    logic [31:0]   tile_ctrl;
    logic [31:0]   tick_period;
    logic [31:0]   key_base;

    // core_clk counters
    longint        rx_packets;
    longint        rx_drop_type;
    longint        rx_drop_credit;
    longint        lookup_miss;
    longint        tx_packets;
    longint        tick_markers;
    longint        tick_count;
    longint        lane_discard [LANES];

    // packets whose table entry the bench did not program
    longint        unknown_lookups;

    function new(int neurons);
      this.neurons = neurons;
      foreach (lanes[i]) begin
        lanes[i] = new(i, neurons);
      end
      foreach (line_known[l]) begin
        line_known[l] = 0;
        line[l]       = '0;
      end
      foreach (entry_known[e]) begin
        entry_known[e] = 0;
        table_entry[e] = '0;
      end
      unknown_lookups = 0;
      reset_ref();
      reset_core_counters();
      rx_drop_credit = 0;
    endfunction

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------

    function void reset_ref();
      table_hold  = '0;
      line_hold   = '{default: '0};
      tile_ctrl   = '0;
      tick_period = 32'h0001_86A0;
      key_base    = '0;
      tick_count  = 0;
      foreach (lanes[i]) begin
        lanes[i].reset_parameters();
      end
    endfunction

    function void reset_core_counters();
      rx_packets   = 0;
      rx_drop_type = 0;
      lookup_miss  = 0;
      tx_packets   = 0;
      tick_markers = 0;
      foreach (lane_discard[i]) begin
        lane_discard[i] = 0;
      end
    endfunction

    function void flush_streams();
      foreach (lanes[i]) begin
        lanes[i].stream.delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // packet decode and row lookup
    // ------------------------------------------------------------------------

    function void receive(logic [39:0] packet);
      logic [31:0] key;
      logic [63:0] entry;
      int          lines_per_row;
      int          start;
      rx_packets++;
      if (packet[39:38] != 2'd0) begin
        rx_drop_type++;
        return;
      end
      key = packet[31:0];
      if (!entry_known[key[15:8]]) begin
        unknown_lookups++;
      end
      entry = table_entry[key[15:8]];
      if (!entry[63] || entry[62:47] != key[31:16] || key[7:0] >= entry[31:24]) begin
        lookup_miss++;
        return;
      end
      lines_per_row = (entry[36:32] > 5'd16) ? 16 : int'(entry[36:32]);
      start         = int'(entry[46:37]) + int'(key[7:0]) * lines_per_row;
      for (int l = 0; l < lines_per_row; l++) begin
        int number;
        number = (start + l) % 1024;
        if (!line_known[number]) begin
          unknown_lookups++;
        end
        for (int w = 0; w < 4; w++) begin
          logic [31:0] word;
          word = line[number][32*w +: 32];
          if (word[31]) begin
            lanes[word[30:28]].push_event(int'(word[23:16]), signed16(word[15:0]));
          end
        end
      end
    endfunction

    // Count of events, per lane, that one packet gives
    function void row_events(logic [39:0] packet, output int count [LANES]);
      logic [31:0] key;
      logic [63:0] entry;
      int          lines_per_row;
      int          start;
      foreach (count[i]) begin
        count[i] = 0;
      end
      if (packet[39:38] != 2'd0) begin
        return;
      end
      key   = packet[31:0];
      entry = table_entry[key[15:8]];
      if (!entry[63] || entry[62:47] != key[31:16] || key[7:0] >= entry[31:24]) begin
        return;
      end
      lines_per_row = (entry[36:32] > 5'd16) ? 16 : int'(entry[36:32]);
      start         = int'(entry[46:37]) + int'(key[7:0]) * lines_per_row;
      for (int l = 0; l < lines_per_row; l++) begin
        for (int w = 0; w < 4; w++) begin
          logic [31:0] word;
          word = line[(start + l) % 1024][32*w +: 32];
          if (word[31]) begin
            count[word[30:28]]++;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // register writes
    // ------------------------------------------------------------------------

    function void write(logic [15:0] address, logic [31:0] data);
      if (address >= TABLE_BASE && address < TABLE_BASE + 16'h0200) begin
        int e;
        e = int'(address - TABLE_BASE) >> 1;
        if (address[0] == 1'b0) begin
          table_hold = data;
        end else begin
          table_entry[e] = {data, table_hold};
          entry_known[e] = 1;
        end
      end else if (address >= LINE_BASE && address < LINE_BASE + 16'h1000) begin
        int l;
        l = int'(address - LINE_BASE) >> 2;
        if (address[1:0] != 2'd3) begin
          line_hold[address[1:0]] = data;
        end else begin
          line[l]       = {data, line_hold[2], line_hold[1], line_hold[0]};
          line_known[l] = 1;
        end
      end else if (address >= 16'h0100 && address < 16'h0900) begin
        int lane;
        lane = int'(address[11:8]) - 1;
        case (address[7:0])
          LIF_THRESH : lanes[lane].thresh    = signed16(data[15:0]);
          LIF_LEAK   : lanes[lane].leak      = int'(data[3:0]);
          LIF_VRESET : lanes[lane].vreset    = signed16(data[15:0]);
          PMC_TH     : lanes[lane].pmc_th    = data & 32'h01FF_01FF;
          PMC_STEPS  : lanes[lane].pmc_steps = data;
          PMC_CTRL   : lanes[lane].pmc_ctrl  = data & 32'h0000_0001;
          default    : ;
        endcase
      end else begin
        case (address)
          TILE_CTRL   : tile_ctrl   = data & 32'h0000_0001;
          TICK_PERIOD : tick_period = data & 32'h00FF_FFFF;
          KEY_BASE    : key_base    = data & 32'hFFFF_F800;
          TICK_NOW    : tick_count++;
          default     : ;
        endcase
      end
    endfunction

    // Read value of a memory word, as the macro holds it
    function logic [31:0] memory_word(logic [15:0] address);
      if (address >= TABLE_BASE && address < TABLE_BASE + 16'h0200) begin
        return table_entry[int'(address - TABLE_BASE) >> 1][32*address[0] +: 32];
      end
      return line[int'(address - LINE_BASE) >> 2][32*address[1:0] +: 32];
    endfunction

    // Read value of a lane register that the model holds
    function logic [31:0] lane_register(int lane, logic [7:0] offset);
      case (offset)
        LIF_THRESH : return 32'(lanes[lane].thresh) & 32'h0000_FFFF;
        LIF_LEAK   : return 32'(lanes[lane].leak);
        LIF_VRESET : return 32'(lanes[lane].vreset) & 32'h0000_FFFF;
        PMC_TH     : return lanes[lane].pmc_th;
        PMC_STEPS  : return lanes[lane].pmc_steps;
        PMC_CTRL   : return lanes[lane].pmc_ctrl;
        default    : return 32'h0;
      endcase
    endfunction

    // Spike key as the transmit side must build it
    function logic [39:0] spike_packet(int lane, int neuron);
      return {8'h00, key_base[31:11], 3'(lane), 8'(neuron)};
    endfunction
  endclass

endpackage
