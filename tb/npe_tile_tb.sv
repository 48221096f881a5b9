// ============================================================================
// npe_tile_tb.sv : self-checking testbench of the tile
// ============================================================================

`timescale 1ns / 1ps

module npe_tile_tb;

  import npe_ref_pkg::*;
  import npe_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real         period_ns      = 1.0;
  real         rx_period_ns   = 0.997;
  real         ref_period_ns  = 10.0;
  string       test_name      = "";

  logic        core_clk       = 1'b0;
  logic        rx_clk         = 1'b0;
  logic        ref_clk        = 1'b0;
  wire  [7:0]  pe_clk;
  logic        rst_core_n     = 1'b0;
  logic        rst_rx_n       = 1'b0;
  logic        rst_ref_n      = 1'b0;
  logic [7:0]  rst_pe_n       = 8'h00;
  logic [7:0]  pll_hold       = 8'h00;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [39:0] rx_data        = '0;
  logic        rx_valid       = 1'b0;
  logic        rx_credit      = 1'b0;
  wire         tx_clk;
  wire  [39:0] tx_data;
  wire         tx_valid;
  wire         tx_credit;
  logic        reg_req        = 1'b0;
  logic        reg_we         = 1'b0;
  logic [15:0] reg_addr       = '0;
  logic [31:0] reg_wdata      = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  pmc_clk_en;
  wire  [15:0] pmc_rail_sel;
  wire  [15:0] pmc_freq_sel;
  logic        scan_en        = 1'b0;
  logic [21:0] scan_in        = '0;
  wire  [21:0] scan_out;

  npe_tile dut (
    .rx_clk       (rx_clk),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_credit    (rx_credit),
    .tx_clk       (tx_clk),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_credit    (tx_credit),
    .core_clk     (core_clk),
    .ref_clk      (ref_clk),
    .pe_clk       (pe_clk),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_ref_n    (rst_ref_n),
    .rst_pe_n     (rst_pe_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pmc_clk_en   (pmc_clk_en),
    .pmc_rail_sel (pmc_rail_sel),
    .pmc_freq_sel (pmc_freq_sel),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Lane PLLs run within half a percent of their nominal periods, each with
  // its own phase, so that no two lanes stay aligned.
  for (genvar i = 0; i < LANES; i++) begin : g_pll
    npe_pll_model #(
      .SKEW  (0.0011 * (i + 1) - 0.0045),
      .PHASE (0.137 * i + 0.05)
    ) u_pll (
      .clk_en   (pmc_clk_en[i]),
      .freq_sel (pmc_freq_sel[2*i +: 2]),
      .hold     (pll_hold[i]),
      .clk      (pe_clk[i])
    );
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  npe_tile_model model;
  npe_random     random;
  int            errors         = 0;
  bit            trace          = 1'b0;
  int            neurons        = 64;
  bit            checks_on      = 1'b0;
  bit            scan_shifting  = 1'b0;
  bit            pmc_checks     = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("%0t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0t %s", $realtime, text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ref_cycles(int count);
    repeat (count) @(posedge ref_clk);
  endtask

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    rx_period_ns  = 0.997 * period_ns;
    ref_period_ns = 10.0 * period_ns;
    fork
      forever begin
        #(0.5 * period_ns);
        core_clk = ~core_clk;
      end
      begin
        #(0.31 * period_ns);
        forever begin
          rx_clk = 1'b1;
          #(0.5 * rx_period_ns);
          rx_clk = 1'b0;
          #(0.5 * rx_period_ns);
        end
      end
      begin
        #(2.3 * period_ns);
        forever begin
          ref_clk = 1'b1;
          #(0.5 * ref_period_ns);
          ref_clk = 1'b0;
          #(0.5 * ref_period_ns);
        end
      end
    join_none
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  bit      reg_busy          = 1'b0;
  bit      reg_outstanding   = 1'b0;
  bit      reg_edge_driven   = 1'b0;
  realtime ref_release_time  = 0.0;
  realtime core_release_time = 0.0;
  int      last_ack_cycles   = 0;

  // ref_clk edges since rst_core_n was released, 0 while it is asserted
  int core_release_edges = 0;

  always @(posedge ref_clk) begin
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;
  end

  function automatic bit core_side(logic [15:0] address);
    return (address >= 16'h0010 && address < 16'h0020) || address >= 16'h1000;
  endfunction

  // Bound on reg_ack in ref_clk cycles, by region
  function automatic int ack_bound(logic [15:0] address);
    if (address < 16'h0010) begin
      return (address <= 16'h0004 || address == 16'h0008) ? 3 : 16;
    end
    if (address < 16'h0020) begin
      return 16;
    end
    if (address < 16'h0100) begin
      return 16;
    end
    if (address < 16'h0900) begin
      return (address[7:0] <= 8'h05 || (address[7:0] >= 8'h10 && address[7:0] <= 8'h16)) ? 6 : 16;
    end
    return 16;
  endfunction

  // Requests go to one driver process, which keeps each call site small
  bit          request_go      = 1'b0;
  bit          request_write   = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data    = '0;
  logic [31:0] request_rdata   = '0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    while (reg_busy) begin
      @(posedge ref_clk);
    end
    reg_busy        = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_go      = 1'b1;
    while (request_go) begin
      @(posedge ref_clk);
    end
    rdata    = request_rdata;
    reg_busy = 1'b0;
  endtask

  initial begin
    forever begin
      int          cycles;
      int          since_core_release;
      bit          core_reset_seen;
      bit          ref_reset_seen;
      bit          tick_write;
      logic [15:0] address;
      while (!request_go) begin
        @(posedge ref_clk);
      end
      address    = request_address;
      tick_write = request_write && address == TICK_NOW;
      if (reg_edge_driven) begin
        @(posedge ref_clk);
        #0.002;
      end else begin
        @(negedge ref_clk);
      end
      reg_req            = 1'b1;
      reg_we             = request_write;
      reg_addr           = address;
      reg_wdata          = request_write ? request_data : 32'h0;
      reg_outstanding    = 1'b1;
      cycles             = 0;
      since_core_release = 0;
      core_reset_seen    = !rst_core_n;
      ref_reset_seen     = !rst_ref_n || ($realtime - ref_release_time < 4.0 * ref_period_ns);
      forever begin
        @(posedge ref_clk);
        #0.001;
        cycles++;
        if (!rst_core_n) begin
          core_reset_seen    = 1'b1;
          since_core_release = 0;
        end else begin
          since_core_release++;
        end
        if (!rst_ref_n) begin
          ref_reset_seen = 1'b1;
          cycles         = 0;
        end
        if (reg_ack === 1'b1) begin
          break;
        end
        if (cycles > 400) begin
          fail($sformatf("no reg_ack for address 0x%04h", address));
          break;
        end
      end
      request_rdata   = reg_rdata;
      last_ack_cycles = cycles;

      // The tick crossing leaves reset at the second ref_clk edge after
      // rst_core_n is released, and a TICK_NOW write waits for it
      if (tick_write && !rst_core_n) begin
        fail("TICK_NOW acknowledged while rst_core_n was asserted");
      end else if (tick_write && core_release_edges < 2) begin
        fail("TICK_NOW acknowledged at the first ref_clk edge after rst_core_n release");
      end else if (tick_write && core_reset_seen) begin
        if (since_core_release > 2 + ack_bound(address)) begin
          fail($sformatf("TICK_NOW held by rst_core_n acknowledged %0d cycles after release, bound %0d",
                         since_core_release, 2 + ack_bound(address)));
        end
      end else if (core_side(address) && core_reset_seen) begin
        if (since_core_release > 20) begin
          fail($sformatf("access to 0x%04h acknowledged %0d cycles after rst_core_n release", address, since_core_release));
        end
      end else if (ref_reset_seen) begin
        if (cycles > ack_bound(address) + 4) begin
          fail($sformatf("access to 0x%04h after rst_ref_n took %0d cycles", address, cycles));
        end
      end else if (cycles > ack_bound(address)) begin
        fail($sformatf("access to 0x%04h acknowledged after %0d ref_clk cycles, bound %0d", address, cycles, ack_bound(address)));
      end

      // A requester clocked by ref_clk sees the acknowledge at the edge
      // that ends it, so reg_req stays high one cycle past reg_ack.
      if (reg_edge_driven) begin
        @(posedge ref_clk);
        #0.002;
        if (reg_ack === 1'b1) begin
          fail($sformatf("reg_ack for 0x%04h high for more than one cycle", address));
        end
      end else begin
        @(negedge ref_clk);
      end
      reg_req         = 1'b0;
      reg_we          = 1'b0;
      reg_addr        = '0;
      reg_wdata       = '0;
      reg_outstanding = 1'b0;
      @(posedge ref_clk);
      #0.001;
      if (reg_ack === 1'b1) begin
        fail($sformatf("reg_ack for 0x%04h high for more than one cycle", address));
      end
      request_go = 1'b0;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (model != null) begin
      model.write(address, data);
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, expected));
    end
  endtask

  task automatic lane_write(int lane, logic [7:0] offset, logic [31:0] data);
    reg_write(lane_address(lane, offset), data);
  endtask

  task automatic lane_read(int lane, logic [7:0] offset, output logic [31:0] data);
    reg_read(lane_address(lane, offset), data);
  endtask

  // Port rules that hold in every cycle. A netlist's reg_ack and reg_rdata
  // carry chain contents while it shifts, so they are not judged then.
  always @(posedge ref_clk) begin
    #0.001;
    if (checks_on && rst_ref_n && !scan_shifting) begin
      if (reg_ack === 1'b1 && !reg_outstanding) begin
        fail("reg_ack without a request");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata 0x%08h outside an acknowledge", reg_rdata));
      end
    end
    if (checks_on && !rst_ref_n && reg_ack !== 1'b0) begin
      fail("reg_ack while rst_ref_n is asserted");
    end
  end

  // ==========================================================================
  // Router model
  // ==========================================================================

  bit          router_reset       = 1'b1;
  int          router_lag         = 4;
  realtime     tile_rx_release    = 0.0;
  realtime     router_release     = 0.0;
  realtime     rx_reset_time      = 0.0;
  realtime     first_credit_time  = 0.0;
  int          router_credits     = 0;
  int          tile_credits       = 0;
  int          credits_since_release = 0;
  longint      credits_granted    = 0;
  longint      packets_sent       = 0;
  longint      packets_received   = 0;
  bit          grant_auto         = 1'b1;
  int          grant_window       = 32;
  int          grant_manual       = 0;
  bit          send_hold          = 1'b0;
  bit          force_no_credit    = 1'b0;
  bit          launch_late        = 1'b0;
  bit          check_key_base     = 1'b1;
  int          spike_log_lane     = -1;
  int          spike_log [$];
  logic [39:0] send_queue [$];
  bit          send_decode [$];
  realtime     last_pin_time      = 0.0;
  bit          latency_armed      = 1'b0;
  realtime     latency_start      = 0.0;
  real         latency_worst      = 0.0;
  int          latency_samples    = 0;
  int          core_reset_edges   = 0;
  longint      rx_edges           = 0;
  longint      last_arrival_edge  = 0;
  int          router_loop        = 0;
  longint      credit_ready [$];
  bit          credit_timing      = 1'b0;
  longint      credit_arrivals [$];
  int          credit_latency_min = 0;
  int          credit_latency_max = 0;
  int          credit_samples     = 0;

  task automatic send(logic [39:0] packet, bit decode = 1'b1);
    send_queue.push_back(packet);
    send_decode.push_back(decode);
  endtask

  // A receive credit is timed from its packet's capture edge to the first
  // rx_clk edge after the tx_clk edge that samples it, where the router can
  // take it. Past the initial grant, credits return in packet order. With
  // router_loop set, a credit taken at rx_clk edge e carries a packet that
  // the tile captures at edge e + router_loop.
  function automatic void note_credit_latency(int cycles);
    if (credit_samples == 0 || cycles < credit_latency_min) begin
      credit_latency_min = cycles;
    end
    if (credit_samples == 0 || cycles > credit_latency_max) begin
      credit_latency_max = cycles;
    end
    credit_samples++;
  endfunction

  // Reset of the router's end of the link follows rst_rx_n, late by router_lag
  initial begin
    forever begin
      wait (rst_rx_n === 1'b0);
      router_reset   = 1'b1;
      router_credits = 0;
      tile_credits   = 0;
      credit_ready.delete();
      credit_arrivals.delete();
      rx_reset_time  = $realtime;
      wait (rst_rx_n === 1'b1);
      tile_rx_release       = $realtime;
      credits_since_release = 0;
      first_credit_time     = 0.0;
      repeat (router_lag) @(posedge rx_clk);
      if (rst_rx_n === 1'b1) begin
        router_reset   = 1'b0;
        router_release = $realtime;
      end
    end
  end

  always @(posedge rx_clk) begin
    rx_edges++;
  end

  // Launch at the falling edge, in the middle of the receive window. A late
  // launch comes at 80% of the period, still inside the window, so that at
  // some phases a packet sent on a credit is written a cycle sooner.
  initial begin
    forever begin
      @(negedge rx_clk);

      // credits whose router loop has run
      while (credit_ready.size() > 0 && credit_ready[0] <= rx_edges) begin
        void'(credit_ready.pop_front());
        router_credits++;
      end

      if (launch_late) begin
        #(0.3 * rx_period_ns);
      end
      rx_valid  = 1'b0;
      rx_credit = 1'b0;
      rx_data   = '0;
      if (!router_reset && model != null) begin
        if ($realtime - router_release >= 66.0 * rx_period_ns) begin
          if (grant_auto ? (tile_credits < grant_window && tile_credits < 255) : (grant_manual > 0)) begin
            rx_credit = 1'b1;
            tile_credits++;
            credits_granted++;
            if (!grant_auto) begin
              grant_manual--;
            end
          end
        end
        if (!send_hold && send_queue.size() > 0 && (router_credits > 0 || force_no_credit)) begin
          logic [39:0] packet;
          bit          decode;
          packet = send_queue.pop_front();
          decode = send_decode.pop_front();
          if (router_credits > 0) begin
            router_credits--;
          end else begin
            force_no_credit = 1'b0;
            model.rx_drop_credit++;
            decode = 1'b0;
          end
          rx_valid          = 1'b1;
          rx_data           = packet;
          last_pin_time     = $realtime + (launch_late ? 0.2 : 0.5) * rx_period_ns;
          last_arrival_edge = rx_edges + 1;
          packets_sent++;
          if (credit_timing && decode) begin
            credit_arrivals.push_back(last_arrival_edge);
          end
          if (decode) begin
            model.receive(packet);
          end
          if (latency_armed) begin
            latency_start = last_pin_time;
          end
        end
      end
    end
  end

  // Sample at the rising edge of the forwarded clock
  always @(posedge tx_clk) begin
    if (checks_on) begin
      // A shifted credit flop pulses tx_credit, which the router must not count
      if (tx_credit === 1'b1 && !scan_shifting) begin
        // A credit launched at the core_clk edge before rst_rx_n fell is
        // sampled here before any edge of the reset, and dropped by both ends
        if (router_reset && $realtime - rx_reset_time >= 0.5 * period_ns) begin
          fail("tx_credit while the router is in reset: the credit is lost");
        end else if (!router_reset) begin
          credits_since_release++;
          if (first_credit_time == 0.0) begin
            first_credit_time = $realtime;
          end
          if (credit_timing && credit_arrivals.size() > 0) begin
            note_credit_latency(int'(rx_edges + 1 - credit_arrivals.pop_front()));
          end
          if (router_loop > 0) begin
            credit_ready.push_back(rx_edges + router_loop);
          end else begin
            router_credits++;
          end
          if (router_credits + credit_ready.size() > 16) begin
            fail($sformatf("router holds %0d receive credits, more than 16", router_credits + credit_ready.size()));
          end
        end
      end
      if (tx_valid === 1'b1) begin
        receive_spike(tx_data);
      end
    end
  end

  always @(posedge core_clk) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
  end

  task automatic receive_spike(logic [39:0] packet);
    int lane;
    int neuron;
    packets_received++;
    // A netlist shifts its chains while scan_en is high, so whatever leaves
    // the tile then carries chain contents and is not judged
    if (scan_shifting) begin
      return;
    end
    if (core_reset_edges > 1) begin
      fail("tile sent a packet while rst_core_n was asserted");
    end
    if (router_reset && $realtime - rx_reset_time > 1.5 * period_ns) begin
      fail("tile sent a packet while the link was in reset");
    end else if (!router_reset) begin
      if (tile_credits <= 0) begin
        fail("tile sent a packet without a transmit credit");
      end else begin
        tile_credits--;
      end
    end
    if (packet[39:32] !== 8'h00) begin
      fail($sformatf("spike packet header 0x%02h", packet[39:32]));
    end
    if (model == null) begin
      return;
    end
    if (trace) begin
      note($sformatf("tx packet 0x%010h", packet));
    end
    model.tx_packets++;
    lane   = int'(packet[10:8]);
    neuron = int'(packet[7:0]);
    if (check_key_base && packet[31:11] !== model.key_base[31:11]) begin
      fail($sformatf("spike key 0x%08h does not carry KEY_BASE 0x%08h", packet[31:0], model.key_base));
    end
    // one lane's spikes kept in order for its test to judge
    if (lane == spike_log_lane) begin
      spike_log.push_back(neuron);
      return;
    end
    if (model.lanes[lane].expected_spikes.size() == 0) begin
      fail($sformatf("unexpected spike from lane %0d neuron %0d", lane, neuron));
    end else begin
      int expected;
      expected = model.lanes[lane].expected_spikes.pop_front();
      if (expected != neuron) begin
        fail($sformatf("lane %0d spiked neuron %0d, expected neuron %0d", lane, neuron, expected));
      end
    end
  endtask

  // ==========================================================================
  // Event FIFO monitor
  // ==========================================================================

  // Each FIFO write is replayed into the model in write order, and a marker
  // is taken after the event that shares its word.
  bit      evf_tracking              = 1'b0;
  longint  seen_words    [LANES]     = '{default: 0};
  longint  seen_events   [LANES]     = '{default: 0};
  longint  seen_markers  [LANES]     = '{default: 0};
  longint  seen_reserved [LANES]     = '{default: 0};
  longint  total_events              = 0;
  longint  total_words               = 0;
  realtime marker_time   [LANES]     = '{default: 0.0};
  realtime marker_gap    [LANES]     = '{default: 0.0};

  // Every FIFO word must be written at a rising core_clk edge. The macro's
  // write clock inverted stores the same words half a cycle early, which
  // the counts alone cannot show, so each write time is held against the
  // latest rising edge.
  realtime core_rise_time = 0.0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
  end

  task automatic evf_resync();
    for (int i = 0; i < LANES; i++) begin
      seen_words[i]    = longint'(evf_words[i]);
      seen_events[i]   = longint'(evf_events[i]);
      seen_markers[i]  = longint'(evf_markers[i]);
      seen_reserved[i] = longint'(evf_reserved[i]);
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (!evf_tracking || model == null) begin
        evf_resync();
        continue;
      end
      for (int i = 0; i < LANES; i++) begin
        longint words;
        longint events;
        longint markers;
        longint stream_errors;
        words   = longint'(evf_words[i])   - seen_words[i];
        events  = longint'(evf_events[i])  - seen_events[i];
        markers = longint'(evf_markers[i]) - seen_markers[i];
        seen_words[i]   = longint'(evf_words[i]);
        seen_events[i]  = longint'(evf_events[i]);
        seen_markers[i] = longint'(evf_markers[i]);
        if (words == 0) begin
          continue;
        end
        if (evf_last_time[i] < core_rise_time || evf_last_time[i] > core_rise_time + 0.25 * period_ns) begin
          fail($sformatf("lane %0d FIFO word written at %0t, not at the core_clk edge of %0t",
                         i, evf_last_time[i], core_rise_time));
        end
        if (words > 1 || events + markers > 2 || markers > 1) begin
          fail($sformatf("lane %0d FIFO took %0d words, %0d events, %0d markers in one cycle", i, words, events, markers));
        end
        if (events + markers == 0) begin
          fail($sformatf("lane %0d FIFO word written with no valid slot", i));
        end
        if (longint'(evf_reserved[i]) != seen_reserved[i]) begin
          fail($sformatf("lane %0d FIFO word 0x%016h has reserved slot bits set", i, evf_last_word[i]));
          seen_reserved[i] = longint'(evf_reserved[i]);
        end

        // Slot 0 is the older one, so a marker there closes the word
        if (evf_last_word[i][63] && !evf_last_word[i][31]) begin
          fail($sformatf("lane %0d FIFO word 0x%016h uses slot 1 alone", i, evf_last_word[i]));
        end
        if (evf_last_word[i][63] && evf_last_word[i][30]) begin
          fail($sformatf("lane %0d FIFO word 0x%016h has an event after its marker", i, evf_last_word[i]));
        end
        stream_errors = model.lanes[i].stream_errors;
        model.lanes[i].consume(int'(events));
        if (model.lanes[i].stream_errors != stream_errors) begin
          fail($sformatf("lane %0d FIFO took an event that no packet produced", i));
        end
        if (markers > 0) begin
          model.lanes[i].marker();
          marker_gap[i]  = $realtime - marker_time[i];
          marker_time[i] = $realtime;
        end
        total_events += events;
        total_words  += words;
        if (latency_armed && latency_start > 0.0) begin
          real cycles;
          cycles = (evf_last_time[i] - latency_start) / period_ns;
          if (cycles > latency_worst) begin
            latency_worst = cycles;
          end
          latency_samples++;
          latency_start = 0.0;
        end
      end
    end
  end

  // ==========================================================================
  // Power controller and PLL monitor
  // ==========================================================================

  int pmc_sequences [LANES] = '{default: 0};

  function automatic int step_count(logic [7:0] steps);
    return (steps == 8'd0) ? 1 : int'(steps);
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_pmc_monitor
    logic       previous_en   = 1'b0;
    logic [1:0] previous_rail = 2'd0;
    logic [1:0] previous_freq = 2'd0;
    bit         previous_ok   = 1'b0;
    bit         rail_moved    = 1'b0;
    bit         freq_moved    = 1'b0;
    bit         in_reset      = 1'b0;
    realtime    stop_time     = 0.0;
    realtime    rail_time     = 0.0;
    realtime    freq_time     = 0.0;

    always @(negedge ref_clk) begin
      logic       en;
      logic [1:0] rail;
      logic [1:0] freq;
      logic [31:0] steps;
      real        unit;
      en    = pmc_clk_en[i];
      rail  = pmc_rail_sel[2*i +: 2];
      freq  = pmc_freq_sel[2*i +: 2];
      unit  = ref_period_ns;
      steps = (model != null) ? model.lanes[i].pmc_steps : 32'h0404_0404;
      if (!rst_ref_n) begin
        in_reset = 1'b1;
      end
      if (!pmc_checks || scan_en || $isunknown({en, rail, freq})) begin
        previous_ok = 1'b0;
      end else begin
        if (previous_ok) begin
          bit rail_changed;
          bit freq_changed;
          rail_changed = rail != previous_rail;
          freq_changed = freq != previous_freq;
          if ((rail_changed || freq_changed) && (en || previous_en)) begin
            fail($sformatf("lane %0d rail or frequency changed while pmc_clk_en was high", i));
          end
          if (!en && previous_en) begin
            stop_time  = $realtime;
            rail_moved = 1'b0;
            freq_moved = 1'b0;
          end
          if (rail_changed && freq_changed && !in_reset) begin
            fail($sformatf("lane %0d rail and frequency changed in one cycle", i));
          end
          if (rail_changed) begin
            if (freq_moved && !in_reset) begin
              fail($sformatf("lane %0d rail changed after the frequency", i));
            end
            if (rail == 2'd3) begin
              fail($sformatf("lane %0d rail code 3", i));
            end
            rail_moved = 1'b1;
            rail_time  = $realtime;
            if (!in_reset) begin
              if ($realtime - stop_time < step_count(steps[15:8]) * unit - 0.01 ||
                  $realtime - stop_time > (step_count(steps[15:8]) + 2) * unit + 0.01) begin
                fail($sformatf("lane %0d rail moved %0.1f ns after clock stop, rail count %0d",
                               i, $realtime - stop_time, step_count(steps[15:8])));
              end
            end
          end
          if (freq_changed) begin
            freq_moved = 1'b1;
            freq_time  = $realtime;
            if (!in_reset && rail_moved) begin
              if ($realtime - rail_time < step_count(steps[23:16]) * unit - 0.01 ||
                  $realtime - rail_time > (step_count(steps[23:16]) + 2) * unit + 0.01) begin
                fail($sformatf("lane %0d frequency moved %0.1f ns after the rail, frequency count %0d",
                               i, $realtime - rail_time, step_count(steps[23:16])));
              end
            end
          end
          if (en && !previous_en) begin
            if (rail != freq || rail == 2'd3) begin
              fail($sformatf("lane %0d clock restarted at rail %0d, frequency %0d", i, rail, freq));
            end
            if (freq_moved && !in_reset) begin
              if ($realtime - freq_time < step_count(steps[31:24]) * unit - 0.01 ||
                  $realtime - freq_time > (step_count(steps[31:24]) + 2) * unit + 0.01) begin
                fail($sformatf("lane %0d clock restarted %0.1f ns after the frequency, restart count %0d",
                               i, $realtime - freq_time, step_count(steps[31:24])));
              end
            end
            if (rst_ref_n) begin
              in_reset = 1'b0;
            end
            pmc_sequences[i]++;
          end
        end
        previous_ok = 1'b1;
      end
      previous_en   = en;
      previous_rail = rail;
      previous_freq = freq;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_clocks_running(int timeout_cycles);
    int count;
    count = 0;
    while (!(pmc_clk_en === 8'hFF && pmc_rail_sel === pmc_freq_sel)) begin
      @(posedge ref_clk);
      count++;
      if (count > timeout_cycles) begin
        fail($sformatf("power controllers did not restart every lane clock (en 0x%02h rail 0x%04h freq 0x%04h)",
                       pmc_clk_en, pmc_rail_sel, pmc_freq_sel));
        break;
      end
    end
  endtask

  // Full power-on reset, then the model is built for the NEURONS read back
  task automatic start_tile(int lag, bit manual_grants);
    logic [31:0] config_word;
    evf_tracking = 1'b0;
    checks_on    = 1'b0;
    pmc_checks   = 1'b0;
    router_lag   = lag;
    grant_auto   = !manual_grants;
    grant_manual = 0;
    rst_core_n   = 1'b0;
    rst_rx_n     = 1'b0;
    rst_ref_n    = 1'b0;
    rst_pe_n     = 8'h00;
    ref_cycles(20);
    #(0.37 * ref_period_ns);
    rst_ref_n        = 1'b1;
    ref_release_time = $realtime;
    checks_on        = 1'b1;
    pmc_checks       = 1'b1;
    reg_read(TILE_CONFIG, config_word);
    neurons = int'(config_word[7:0]);
    if (config_word[11:8] != 4'd8 || config_word[31:12] != 0 || neurons < 48 || neurons > 80) begin
      fail($sformatf("TILE_CONFIG 0x%08h", config_word));
      if (neurons < 1) begin
        neurons = 64;
      end
    end
    model  = new(neurons);
    wait_clocks_running(200);
    #(20.0 * period_ns);
    #(0.41 * period_ns);
    rst_core_n        = 1'b1;
    rst_rx_n          = 1'b1;
    rst_pe_n          = 8'hFF;
    core_release_time = $realtime;
    evf_resync();
    evf_tracking      = 1'b1;
    wait_router_credits(16, 400);
    note($sformatf("tile out of reset, NEURONS %0d", neurons));
  endtask

  task automatic wait_router_credits(int count, int timeout_cycles);
    int cycles;
    cycles = 0;
    while (router_credits != count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("router holds %0d receive credits, expected %0d", router_credits, count));
        break;
      end
    end
  endtask

  // Every queued packet taken and the FIFO writes quiet
  task automatic drain(int quiet_cycles = 100, int timeout_cycles = 60000);
    int     quiet;
    int     cycles;
    longint last;
    quiet  = 0;
    cycles = 0;
    last   = -1;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      cycles++;
      if (send_queue.size() == 0 && router_credits == 16 && total_words == last) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      last = total_words;
      if (cycles > timeout_cycles) begin
        fail($sformatf("traffic did not drain: %0d packets queued, router credits %0d", send_queue.size(), router_credits));
        break;
      end
    end
  endtask

  function automatic int spikes_pending();
    int count;
    count = 0;
    foreach (model.lanes[i]) begin
      count += model.lanes[i].expected_spikes.size();
    end
    return count;
  endfunction

  task automatic wait_spikes(int timeout_cycles = 6000);
    int cycles;
    cycles = 0;
    while (spikes_pending() != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("%0d expected spikes never arrived (router: %0d packets taken, tile holds %0d credits)",
                       spikes_pending(), packets_received, tile_credits));
        foreach (model.lanes[i]) begin
          if (model.lanes[i].expected_spikes.size() != 0) begin
            note($sformatf("  lane %0d still expects %0d spikes, first neuron %0d", i,
                           model.lanes[i].expected_spikes.size(), model.lanes[i].expected_spikes[0]));
          end
        end
        break;
      end
    end
  endtask

  task automatic tick_now();
    reg_write(TICK_NOW, 32'h1);
    model.tick_markers++;
  endtask

  // Tick, then wait until every listed lane has taken its marker
  task automatic tick_and_wait(logic [7:0] lanes = 8'hFF, int timeout_cycles = 4000);
    longint prior [LANES];
    int     cycles;
    bit     done;
    foreach (prior[i]) begin
      prior[i] = model.lanes[i].markers;
    end
    tick_now();
    cycles = 0;
    done   = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      cycles++;
      done = 1'b1;
      foreach (prior[i]) begin
        if (lanes[i] && model.lanes[i].markers == prior[i]) begin
          done = 1'b0;
        end
      end
      if (cycles > timeout_cycles) begin
        fail("tick marker did not reach every lane FIFO");
        break;
      end
    end
  endtask

  // Time for the slowest lane to finish an update over every neuron
  task automatic wait_update();
    #((neurons * 4 + 200) * period_ns);
  endtask

  // Two ticks on a quiet tile, so the second snapshot holds every event
  task automatic settle_and_check(string where);
    longint updates_before [LANES];
    longint spikes_before  [LANES];
    longint overruns_before[LANES];
    drain();
    tick_and_wait();
    wait_update();
    wait_spikes();
    foreach (updates_before[i]) begin
      updates_before[i]  = model.lanes[i].updates;
      spikes_before[i]   = model.lanes[i].spikes;
      overruns_before[i] = model.lanes[i].overruns;
    end
    tick_and_wait();
    ref_cycles(20);
    wait_update();
    wait_spikes();
    check_counters(where, updates_before, spikes_before, overruns_before);
  endtask

  task automatic expect_range(string name, logic [31:0] value, longint low, longint high);
    if (longint'(value) < (low & 64'hFFFF_FFFF) || longint'(value) > (high & 64'hFFFF_FFFF)) begin
      if (low == high) begin
        fail($sformatf("%s read %0d, expected %0d", name, value, low));
      end else begin
        fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
      end
    end
  endtask

  task automatic check_counters(string where, longint updates_before [LANES], longint spikes_before [LANES],
                                longint overruns_before [LANES]);
    logic [15:0] addresses [$];
    longint      lows      [$];
    longint      highs     [$];
    string       names     [$];
    logic [31:0] value;
    note($sformatf("checking counters: %s", where));
    for (int i = 0; i < LANES; i++) begin
      if (model.lanes[i].stream.size() != 0) begin
        fail($sformatf("lane %0d: %0d events predicted but never written", i, model.lanes[i].stream.size()));
      end
      addresses.push_back(lane_address(i, LANE_EVENTS));
      lows.push_back(model.lanes[i].events);
      highs.push_back(model.lanes[i].events);
      names.push_back($sformatf("lane %0d LANE_EVENTS", i));
      addresses.push_back(lane_address(i, LANE_DROPS));
      lows.push_back(model.lanes[i].drops);
      highs.push_back(model.lanes[i].drops);
      names.push_back($sformatf("lane %0d LANE_DROPS", i));
      addresses.push_back(lane_address(i, LANE_OVERRUNS));
      lows.push_back(overruns_before[i]);
      highs.push_back(model.lanes[i].overruns);
      names.push_back($sformatf("lane %0d LANE_OVERRUNS", i));
      addresses.push_back(lane_address(i, LANE_SPIKES));
      lows.push_back(spikes_before[i]);
      highs.push_back(model.lanes[i].spikes);
      names.push_back($sformatf("lane %0d LANE_SPIKES", i));
      addresses.push_back(lane_address(i, LANE_UPDATES));
      lows.push_back(updates_before[i]);
      highs.push_back(model.lanes[i].updates);
      names.push_back($sformatf("lane %0d LANE_UPDATES", i));
      addresses.push_back(LANE_DISCARD + 16'(i));
      lows.push_back(model.lane_discard[i]);
      highs.push_back(model.lane_discard[i]);
      names.push_back($sformatf("LANE_DISCARD[%0d]", i));
    end
    addresses.push_back(RX_PACKETS);
    names.push_back("RX_PACKETS");
    lows.push_back(model.rx_packets);
    addresses.push_back(RX_DROP_TYPE);
    names.push_back("RX_DROP_TYPE");
    lows.push_back(model.rx_drop_type);
    addresses.push_back(RX_DROP_CREDIT);
    names.push_back("RX_DROP_CREDIT");
    lows.push_back(model.rx_drop_credit);
    addresses.push_back(LOOKUP_MISS);
    names.push_back("LOOKUP_MISS");
    lows.push_back(model.lookup_miss);
    addresses.push_back(TX_PACKETS);
    names.push_back("TX_PACKETS");
    lows.push_back(model.tx_packets);
    addresses.push_back(TX_CREDITS);
    names.push_back("TX_CREDITS");
    lows.push_back(longint'(tile_credits));
    addresses.push_back(TICK_MARKERS);
    names.push_back("TICK_MARKERS");
    lows.push_back(model.tick_markers);
    addresses.push_back(TICK_COUNT);
    names.push_back("TICK_COUNT");
    lows.push_back(model.tick_count);
    while (highs.size() < lows.size()) begin
      highs.push_back(lows[highs.size()]);
    end
    foreach (addresses[k]) begin
      reg_read(addresses[k], value);
      expect_range(names[k], value, lows[k], highs[k]);
    end
    if (model.unknown_lookups != 0) begin
      fail($sformatf("bench sent %0d packets to memory it had not written", model.unknown_lookups));
    end
  endtask

  // ==========================================================================
  // Memory programming
  // ==========================================================================

  task automatic write_entry(int population, logic [63:0] entry);
    reg_write(TABLE_BASE + 16'(2 * population), entry[31:0]);
    reg_write(TABLE_BASE + 16'(2 * population + 1), entry[63:32]);
  endtask

  task automatic write_line(int number, logic [31:0] words [4]);
    for (int w = 0; w < 4; w++) begin
      reg_write(LINE_BASE + 16'(4 * number + w), words[w]);
    end
  endtask

  // Four valid words for four different lanes, so no lane takes two events
  // of one line and the order inside a line never meets saturation.
  task automatic write_spread_line(int number, int weight_low, int weight_high, int drop_percent);
    logic [31:0] words [4];
    int          lanes [8];
    foreach (lanes[i]) begin
      lanes[i] = i;
    end
    for (int i = 7; i > 0; i--) begin
      int j;
      int swap;
      j        = random.next(i + 1);
      swap     = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = swap;
    end
    for (int w = 0; w < 4; w++) begin
      int neuron;
      neuron   = (random.next(100) < drop_percent) ? neurons + random.next(256 - neurons) : random.next(neurons);
      words[w] = make_synapse(1'b1, lanes[w], neuron, random.between(weight_low, weight_high));
    end
    write_line(number, words);
  endtask

  task automatic write_lane_parameters(int lane, int thresh, int leak, int vreset);
    lane_write(lane, LIF_THRESH, 32'(thresh) & 32'h0000_FFFF);
    lane_write(lane, LIF_LEAK, 32'(leak));
    lane_write(lane, LIF_VRESET, 32'(vreset) & 32'h0000_FFFF);
  endtask

  // Shared traffic: populations 0x10 to 0x12 over lines 0 to 15, few
  // lines because every register write costs about 70 ns of simulation
  localparam logic [15:0] TAG = 16'h5A17;

  task automatic program_common(int weight_low, int weight_high, int drop_percent);
    for (int l = 0; l < 16; l++) begin
      write_spread_line(l, weight_low, weight_high, drop_percent);
    end
    write_entry(8'h10, make_entry(1'b1, TAG, 0, 16, 1));
    write_entry(8'h11, make_entry(1'b1, TAG, 0, 8, 2));
    write_entry(8'h12, make_entry(1'b1, TAG, 4, 8, 1));
  endtask

  function automatic logic [39:0] common_packet();
    int choice;
    choice = random.next(4);
    case (choice)
      0       : return make_packet(2'd0, make_key(TAG, 8'h10, 8'd0));
      1       : return make_packet(2'd0, make_key(TAG, 8'h11, 8'd1));
      2       : return make_packet(2'd0, make_key(TAG, 8'h11, 8'd0));
      default : return make_packet(2'd0, make_key(TAG, 8'h12, 8'd0));
    endcase
  endfunction

  task automatic program_lanes(int thresh_low, int thresh_high);
    for (int i = 0; i < LANES; i++) begin
      write_lane_parameters(i, random.between(thresh_low, thresh_high), random.next(7), random.between(-100, 100));
    end
  endtask

  task automatic all_lanes_full_speed();
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, PMC_TH, 32'h0);
    end
  endtask

  task automatic program_key_base(logic [31:0] value);
    reg_write(KEY_BASE, value);
    reg_expect(KEY_BASE, value & 32'hFFFF_F800, "KEY_BASE");
  endtask

  // ==========================================================================
  // Power controller checks
  // ==========================================================================

  function automatic int level_for(logic [31:0] thresholds, int fill);
    int th1;
    int th2;
    th1 = int'(thresholds[8:0]);
    th2 = int'(thresholds[24:16]);
    if (fill < th1) begin
      return 1;
    end
    if (fill < th2) begin
      return 2;
    end
    return 3;
  endfunction

  task automatic wait_pmc_idle(int timeout_cycles = 600);
    logic [31:0] status;
    for (int i = 0; i < LANES; i++) begin
      int cycles;
      cycles = 0;
      forever begin
        lane_read(i, PMC_STATUS, status);
        if (!status[2]) begin
          break;
        end
        cycles += 8;
        if (cycles > timeout_cycles) begin
          fail($sformatf("lane %0d power controller stays busy", i));
          break;
        end
      end
    end
  endtask

  task automatic check_level(int lane, int level, int fill, bit clock_on);
    check_level_range(lane, level, fill, fill, clock_on);
  endtask

  // Markers waiting in the FIFO may count in the fill or not, so a range of
  // fills is accepted and the level must match the fill that was read
  task automatic check_level_range(int lane, int level, int fill_low, int fill_high, bit clock_on);
    logic [31:0] status;
    int          fill;
    lane_read(lane, PMC_STATUS, status);
    fill = int'(status[24:16]);
    if (level == 0) begin
      level = level_for(model.lanes[lane].pmc_th, fill);
    end
    if (int'(status[1:0]) != level || status[2] || fill < fill_low || fill > fill_high) begin
      fail($sformatf("lane %0d PMC_STATUS 0x%08h, expected level %0d, fill %0d to %0d, idle",
                     lane, status, level, fill_low, fill_high));
    end
    if (int'(pmc_rail_sel[2*lane +: 2]) != level - 1 || int'(pmc_freq_sel[2*lane +: 2]) != level - 1 ||
        pmc_clk_en[lane] !== clock_on) begin
      fail($sformatf("lane %0d power outputs rail %0d freq %0d clk_en %b, expected PL%0d",
                     lane, pmc_rail_sel[2*lane +: 2], pmc_freq_sel[2*lane +: 2], pmc_clk_en[lane], level));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Events into the lane FIFOs per core_clk cycle, over a window of the
  // queued traffic given in its events
  task automatic measure_events_per_cycle(string traffic, longint first_event, longint last_event,
                                          output real events_per_cycle);
    longint  start_events;
    longint  window_start;
    realtime time_start;
    start_events = total_events;
    while (total_events - start_events < first_event) begin
      @(posedge core_clk);
    end
    window_start = total_events;
    time_start   = $realtime;
    while (total_events - start_events < last_event) begin
      @(posedge core_clk);
    end
    if (send_queue.size() == 0) begin
      fail($sformatf("%s window was not sustained: the router ran out of packets", traffic));
    end
    events_per_cycle = real'(total_events - window_start) / (($realtime - time_start) / period_ns);
  endtask

  task automatic test_workload();
    real     events_per_cycle;
    real     sorted_events_per_cycle;
    real     lane_events_per_cycle;
    logic [31:0] snapshot_first;
    logic [31:0] snapshot_second;
    longint  edges_first;
    longint  edges_second;
    logic [31:0] words [4];

    note("workload: sustained rows of 16 lines over every lane, then sorted by lane, then back-to-back events to one neuron");
    start_tile(5, 1'b0);
    program_key_base(32'h3C5A_9800);
    all_lanes_full_speed();
    program_lanes(1500, 4000);
    program_common(-200, 600, 2);

    // hot neuron row for lane 0
    for (int l = 32; l < 36; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, 0, 5, random.between(1, 3));
      end
      write_line(l, words);
    end
    write_entry(8'h13, make_entry(1'b1, TAG, 32, 4, 1));

    // Lines 2k and 2k+1 hold the eight words of lane k. A lane writes one
    // word a cycle, so each line stays two cycles in the line buffer and
    // only two lanes write at a time.
    for (int l = 900; l < 916; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, (l - 900) / 2, random.next(neurons), random.between(-30, 30));
      end
      write_line(l, words);
    end
    write_entry(8'hB0, make_entry(1'b1, TAG, 900, 16, 1));

    // spread traffic
    for (int p = 0; p < 230; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h10, 8'd0)));
    end
    measure_events_per_cycle("workload", 1600, 9600, events_per_cycle);

    // lane-sorted traffic, measured after the first ten rows
    drain(20);
    for (int p = 0; p < 96; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'hB0, 8'd0)));
    end
    measure_events_per_cycle("lane-sorted", 640, 4480, sorted_events_per_cycle);
    settle_and_check("spread and lane-sorted traffic");

    // back-to-back events to one neuron, lane 0 FIFO kept full
    for (int p = 0; p < 280; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h13, 8'd0)));
    end
    core_cycles(700);
    tick_now();
    edges_first = g_pll[0].u_pll.edges;
    ref_cycles(8);
    lane_read(0, LANE_EVENTS, snapshot_first);
    #(2500.0 * period_ns);
    tick_now();
    edges_second = g_pll[0].u_pll.edges;
    ref_cycles(8);
    lane_read(0, LANE_EVENTS, snapshot_second);
    if (send_queue.size() == 0) begin
      fail("hot neuron window was not sustained: the router ran out of packets");
    end
    lane_events_per_cycle = real'(snapshot_second - snapshot_first) / real'(edges_second - edges_first);
    settle_and_check("one hot neuron");

    $display("FIGURE events_per_cycle %0.3f", events_per_cycle);
    $display("FIGURE sorted_events_per_cycle %0.3f", sorted_events_per_cycle);
    $display("FIGURE lane_events_per_cycle %0.3f", lane_events_per_cycle);
    if (events_per_cycle < 3.8) begin
      fail($sformatf("events_per_cycle %0.3f below 3.8", events_per_cycle));
    end
    if (sorted_events_per_cycle < 3.8) begin
      fail($sformatf("sorted_events_per_cycle %0.3f below 3.8", sorted_events_per_cycle));
    end
    if (lane_events_per_cycle < 0.98) begin
      fail($sformatf("lane_events_per_cycle %0.3f below 0.98", lane_events_per_cycle));
    end
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    logic [31:0] words [4];
    int          worst;
    note("latency: single packets on an idle tile, receive pins to first FIFO word, then a lone event held until a marker");
    start_tile(3, 1'b0);
    program_key_base(32'h0000_F800);
    all_lanes_full_speed();
    program_lanes(800, 1200);

    // one-line rows: a lone event for each lane, then lines of four events
    for (int l = 0; l < 8; l++) begin
      words    = '{default: 32'h0};
      words[0] = make_synapse(1'b1, l, random.next(neurons), random.between(100, 400));
      write_line(100 + l, words);
    end
    for (int l = 8; l < 12; l++) begin
      write_spread_line(100 + l, 100, 400, 0);
    end
    write_entry(8'h20, make_entry(1'b1, TAG, 100, 1, 12));

    latency_armed = 1'b1;
    for (int p = 0; p < 48; p++) begin
      int prior;
      prior = latency_samples;
      send(make_packet(2'd0, make_key(TAG, 8'h20, 8'(p % 12))));
      for (int c = 0; c < 80 && latency_samples == prior; c++) begin
        @(posedge core_clk);
      end
      if (latency_samples == prior) begin
        fail($sformatf("packet %0d reached no lane FIFO within 80 cycles", p));
      end
      core_cycles(20 + random.next(13));
    end
    latency_armed = 1'b0;
    worst = int'(latency_worst);
    if (real'(worst) < latency_worst - 0.001) begin
      worst++;
    end
    $display("FIGURE rx_latency_cycles %0d", worst);
    if (worst > 16) begin
      fail($sformatf("receive pins to lane FIFO took %0d cycles, more than 16", worst));
    end
    check_pairing();
    check_lone_event_at_marker();
    settle_and_check("latency and lone event");
  endtask

  // Rows whose lines follow each other give a lane two events one or two
  // cycles apart. They must share one word even though the FIFO is empty
  // when the first arrives. Two events of one line, and a held event ahead
  // of a line of three, must also leave as whole words.
  task automatic check_pairing();
    logic [31:0] words [4];
    longint      words_before  [LANES];
    longint      events_before [LANES];
    int          expected      [LANES];
    int          lines         [5]       = '{4, 2, 2, 1, 2};
    int          row_lanes     [5][4][4] = '{
      '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{0, 1, 2, 3}, '{4, 5, 6, 7}},
      '{'{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 0, 0, 0}, '{0, 0, 0, 0}},
      '{'{4, 5, 6, 7}, '{4, 5, 6, 7}, '{0, 0, 0, 0}, '{0, 0, 0, 0}},
      '{'{2, 2, 5, 5}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}},
      '{'{6, 1, 0, 3}, '{6, 6, 6, 1}, '{0, 0, 0, 0}, '{0, 0, 0, 0}}
    };
    for (int row = 0; row < 5; row++) begin
      for (int l = 0; l < lines[row]; l++) begin
        for (int w = 0; w < 4; w++) begin
          words[w] = make_synapse(1'b1, row_lanes[row][l][w], random.next(neurons), random.between(50, 300));
        end
        write_line(120 + 4 * row + l, words);
      end
      write_entry(8'h21 + 8'(row), make_entry(1'b1, TAG, 120 + 4 * row, lines[row], 1));
    end
    for (int round = 0; round < 10; round++) begin
      int row;
      row = round % 5;
      expected = '{default: 0};
      for (int l = 0; l < lines[row]; l++) begin
        for (int w = 0; w < 4; w++) begin
          expected[row_lanes[row][l][w]]++;
        end
      end
      drain(40);
      for (int i = 0; i < LANES; i++) begin
        words_before[i]  = longint'(evf_words[i]);
        events_before[i] = longint'(evf_events[i]);
      end
      send(make_packet(2'd0, make_key(TAG, 8'h21 + 8'(row), 8'd0)));
      drain(40);
      for (int i = 0; i < LANES; i++) begin
        if (longint'(evf_events[i]) - events_before[i] != expected[i] ||
            longint'(evf_words[i]) - words_before[i] != (expected[i] + 1) / 2) begin
          fail($sformatf("row %0d: lane %0d took %0d events in %0d FIFO words, expected %0d in %0d", row, i,
                         longint'(evf_events[i]) - events_before[i], longint'(evf_words[i]) - words_before[i],
                         expected[i], (expected[i] + 1) / 2));
        end
      end
    end
  endtask

  // With the FIFO not empty, a lone event waits for a partner beyond the
  // latency bound. A tick marker must take it along ahead of itself, so the
  // lane adds it into the tick that the marker closes.
  task automatic check_lone_event_at_marker();
    logic [31:0] words [4];
    longint      events_before;
    longint      words_before;
    int          lane;
    int          neuron;
    int          waited;
    lane   = 1;
    neuron = 9;

    // line 140 gives the lane a pair, line 141 one event that makes its neuron spike
    words    = '{default: 32'h0};
    words[0] = make_synapse(1'b1, lane, neuron + 1, 5);
    words[2] = make_synapse(1'b1, lane, neuron + 2, 5);
    write_line(140, words);
    words    = '{default: 32'h0};
    words[1] = make_synapse(1'b1, lane, neuron, 3000);
    write_line(141, words);
    write_entry(8'h26, make_entry(1'b1, TAG, 140, 1, 2));

    // earlier events closed by a tick, so that only this neuron spikes
    tick_and_wait();
    wait_update();
    wait_spikes();

    // the pair stays in the FIFO of the stopped lane
    pll_hold[lane] = 1'b1;
    ref_cycles(1);
    words_before = longint'(evf_words[lane]);
    send(make_packet(2'd0, make_key(TAG, 8'h26, 8'd0)));
    drain(40);
    if (longint'(evf_words[lane]) - words_before != 1) begin
      fail($sformatf("lane %0d took %0d words for a pair, expected 1", lane, longint'(evf_words[lane]) - words_before));
    end

    // the lone event is held while the FIFO is not empty
    events_before = longint'(evf_events[lane]);
    send(make_packet(2'd0, make_key(TAG, 8'h26, 8'd1)));
    drain(100);
    if (longint'(evf_events[lane]) != events_before || model.lanes[lane].stream.size() != 1) begin
      fail($sformatf("lone event written into a FIFO that was not empty (%0d events written, %0d predicted)",
                     longint'(evf_events[lane]) - events_before, model.lanes[lane].stream.size()));
    end

    // the marker takes the event along, ahead of itself
    tick_and_wait(8'(1 << lane));
    waited = int'((marker_time[lane] - last_pin_time) / period_ns);
    if (model.lanes[lane].stream.size() != 0) begin
      fail("the marker reached the FIFO ahead of the lone event");
    end
    if (longint'(evf_events[lane]) - events_before != 1) begin
      fail($sformatf("lane %0d took %0d events with the marker, expected 1", lane,
                     longint'(evf_events[lane]) - events_before));
    end
    $display("FIGURE lone_event_wait_cycles %0d", waited);

    // the spike of that tick shows the event in the tick's input
    if (spikes_pending() != 1) begin
      fail($sformatf("model expects %0d spikes at the marker, expected 1", spikes_pending()));
    end
    pll_hold[lane] = 1'b0;
    wait_update();
    wait_spikes(1000);
  endtask

  // ==========================================================================
  // Test: core_clk reset alone
  // ==========================================================================

  // One-sided resets: the receive FIFO keeps its packets and no credit is lost
  task automatic test_reset_core();
    logic [31:0] words [4];
    logic [31:0] line_words [4];
    longint      sent_at_release;
    longint      sent_before;
    logic [31:0] packets_after;

    note("reset_core: rst_core_n alone, with a spike on tx, a full receive FIFO and a memory write in flight");
    start_tile(6, 1'b1);
    program_key_base(32'h7654_3800);
    all_lanes_full_speed();
    program_lanes(1500, 3000);
    program_common(-100, 500, 3);

    // a single spike, sent in the cycle in which rst_core_n falls
    words    = '{default: 32'h0};
    words[0] = make_synapse(1'b1, 1, 3, 16'h4000);
    write_line(200, words);
    write_entry(8'h30, make_entry(1'b1, TAG, 200, 1, 1));
    send(make_packet(2'd0, make_key(TAG, 8'h30, 8'd0)));
    drain();
    tick_and_wait();
    wait_update();
    if (spikes_pending() != 1) begin
      fail($sformatf("set-up expected one spike, model has %0d", spikes_pending()));
    end
    fork
      begin
        forever begin
          @(posedge core_clk);
          #(0.1 * period_ns);
          if (tx_valid === 1'b1) begin
            break;
          end
        end
        rst_core_n = 1'b0;
      end
    join_none
    grant_manual = 1;
    for (int c = 0; c < 3000 && rst_core_n; c++) begin
      @(posedge core_clk);
    end
    if (rst_core_n) begin
      fail("the waiting spike was never sent");
      rst_core_n = 1'b0;
    end
    model.reset_core_counters();
    core_cycles(20);
    #(0.3 * period_ns);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    core_cycles(10);
    if (spikes_pending() != 0) begin
      fail("the spike launched as rst_core_n fell never reached the router");
    end
    reg_expect(TX_CREDITS, 32'h0, "TX_CREDITS after the spike");
    reg_expect(TX_PACKETS, 32'h0, "TX_PACKETS after rst_core_n");
    reg_expect(KEY_BASE, model.key_base, "KEY_BASE after rst_core_n");
    grant_auto = 1'b1;

    // normal traffic and a tick, then a reset with the receive FIFO full
    for (int p = 0; p < 24; p++) begin
      send(common_packet());
    end
    settle_and_check("before the mid-traffic core reset");

    for (int l = 300; l < 308; l++) begin
      write_spread_line(l, 0, 0, 0);
    end
    write_entry(8'h31, make_entry(1'b1, TAG, 300, 8, 1));
    line_words = '{32'h8101_0203, 32'h9204_0506, 32'hA307_0809, 32'hB40A_0B0C};
    for (int w = 0; w < 3; w++) begin
      reg_write(LINE_BASE + 16'(4 * 400 + w), line_words[w]);
    end
    sent_before = packets_sent;
    for (int p = 0; p < 60; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h31, 8'd0)));
    end
    while (packets_sent - sent_before < 10) begin
      @(posedge core_clk);
    end

    // memory write in flight as the reset is asserted
    fork
      reg_write(LINE_BASE + 16'(4 * 400 + 3), line_words[3]);
    join_none
    @(posedge ref_clk);
    @(posedge ref_clk);
    #(0.37 * period_ns);
    rst_core_n = 1'b0;
    model.reset_core_counters();

    // the router fills the receive FIFO, then offers one packet without a credit
    begin
      int stable;
      stable = 0;
      while (stable < 60) begin
        @(posedge core_clk);
        stable = (router_credits == 0) ? stable + 1 : 0;
      end
    end
    force_no_credit = 1'b1;
    while (force_no_credit) begin
      @(posedge core_clk);
    end
    core_cycles(200);
    if (reg_ack === 1'b1 || !reg_busy) begin
      fail("memory write acknowledged while rst_core_n was asserted");
    end
    #(0.29 * period_ns);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    sent_at_release   = packets_sent;
    while (reg_busy) begin
      @(posedge ref_clk);
    end
    for (int w = 0; w < 4; w++) begin
      reg_expect(LINE_BASE + 16'(4 * 400 + w), line_words[w], "line written across rst_core_n");
    end
    drain();

    // packets that waited in the receive FIFO are taken after release
    reg_read(RX_PACKETS, packets_after);
    if (longint'(packets_after) != 16 + (packets_sent - sent_at_release)) begin
      fail($sformatf("RX_PACKETS %0d after rst_core_n: %0d sent after release, %0d in the phase",
                     packets_after, packets_sent - sent_at_release, packets_sent - sent_before));
    end
    model.rx_packets = longint'(packets_after);
    model.flush_streams();
    resync_lane_counts();
    wait_pmc_idle();
    for (int i = 0; i < LANES; i++) begin
      check_level(i, 3, 0, 1'b1);
    end

    // normal traffic again: spikes carry KEY_BASE
    for (int p = 0; p < 24; p++) begin
      send(common_packet());
    end
    settle_and_check("after the mid-traffic core reset");

    tick_now_across_core_reset();
    periodic_tick_in_core_reset();
    settle_and_check("after ticks across rst_core_n");
    read_across_core_reset();
  endtask

  // rst_core_n asserted at every 2 ns of a population table read, from the
  // request to past its acknowledge. A read caught on the core_clk side is
  // sent again after the release, so each must return the stored word.
  task automatic read_across_core_reset();
    logic [63:0] entry;
    logic [31:0] value;
    entry = 64'h3C96_0FA5_D2E1_4B78;
    note("reset_core: rst_core_n at each point of a memory read's crossing");
    write_entry(8'h3E, entry);
    for (int step = 0; step < 32; step++) begin
      logic [15:0] address;
      address = TABLE_BASE + 16'(2 * 8'h3E + step % 2);
      fork
        reg_read(address, value);
        begin
          wait (reg_req === 1'b1);
          #(2.0 * step * period_ns + 0.3 * period_ns);
          rst_core_n = 1'b0;
          model.reset_core_counters();
          #(12.0 * period_ns);
          rst_core_n        = 1'b1;
          core_release_time = $realtime;
        end
      join
      if (value !== entry[32 * (step % 2) +: 32]) begin
        fail($sformatf("table word 0x%04h read 0x%08h with rst_core_n %0d ns into the read, expected 0x%08h",
                       address, value, 2 * step, entry[32 * (step % 2) +: 32]));
      end
    end
    model.flush_streams();
    resync_lane_counts();
  endtask

  // Wait until every lane FIFO has taken one marker past its count in prior
  task automatic expect_one_marker(longint prior [LANES], string where);
    string counts;
    int    cycles;
    bit    done;
    cycles = 0;
    done   = 1'b0;
    while (!done && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
      done = 1'b1;
      foreach (prior[i]) begin
        if (model.lanes[i].markers == prior[i]) begin
          done = 1'b0;
        end
      end
    end
    counts = "";
    done   = 1'b1;
    foreach (prior[i]) begin
      counts = $sformatf("%s %0d", counts, model.lanes[i].markers - prior[i]);
      if (model.lanes[i].markers != prior[i] + 1) begin
        done = 1'b0;
      end
    end
    if (!done) begin
      fail($sformatf("lanes 0 to 7 took%s markers for %s, expected 1 each", counts, where));
    end
  endtask

  // ==========================================================================
  // Ticks across rst_core_n
  // ==========================================================================

  // The tick crossing is in reset from the assertion of rst_core_n to the
  // second ref_clk edge after its release. A TICK_NOW write requested in
  // that time is acknowledged after it, and its marker reaches every lane.
  // Case c holds the reset for 20 + 8c ns, releases it 0.7 + 0.6c ns after
  // a rising ref_clk edge, and raises reg_req 2 - c % 3 cycles ahead of the
  // release cycle, where 0 is the falling edge just after the release.
  localparam int CORE_TICK_CASES = 6;

  task automatic tick_now_across_core_reset();
    longint      updates_start  [LANES];
    longint      markers_before [LANES];
    logic [31:0] value;

    note("reset_core: TICK_NOW requested around the release of rst_core_n, every neuron firing at each update");
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, LIF_THRESH, 32'h0000_8000);
    end
    drain(30);
    foreach (updates_start[i]) begin
      updates_start[i] = model.lanes[i].updates;
    end

    for (int c = 0; c < CORE_TICK_CASES; c++) begin
      int    lead;
      real   length;
      real   phase;
      string where;
      lead   = 2 - c % 3;
      length = 20.0 + 8.0 * c;
      phase  = 0.7 + 0.6 * c;
      where  = $sformatf("TICK_NOW in cycle %0d from the release of a %0.0f ns rst_core_n", -lead, length);
      foreach (markers_before[i]) begin
        markers_before[i] = model.lanes[i].markers;
      end

      // release in the eighth cycle from this edge
      @(posedge ref_clk);
      fork
        begin
          #(7.0 * ref_period_ns + (phase - length) * period_ns);
          rst_core_n = 1'b0;
          model.reset_core_counters();
          #(length * period_ns);
          rst_core_n        = 1'b1;
          core_release_time = $realtime;
        end
        begin
          #((7 - lead) * ref_period_ns - 1.0 * period_ns);
          tick_now();
        end
      join

      expect_one_marker(markers_before, where);
      wait_update();
      wait_spikes();
      reg_expect(TICK_MARKERS, 32'h1, $sformatf("TICK_MARKERS after %s", where));
    end

    // the snapshot of the next tick holds one update of every lane for each case
    tick_and_wait();
    wait_update();
    wait_spikes();
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, LANE_UPDATES, value);
      expect_range($sformatf("lane %0d LANE_UPDATES after %0d TICK_NOW writes across rst_core_n", i, CORE_TICK_CASES),
                   value, updates_start[i] + CORE_TICK_CASES, updates_start[i] + CORE_TICK_CASES);
    end
    reg_expect(TICK_COUNT, 32'(model.tick_count), "TICK_COUNT after TICK_NOW writes across rst_core_n");
  endtask

  // A periodic tick due while the crossing is in reset is skipped, so every
  // tick in TICK_COUNT has its marker. A marker reaches the lane FIFOs in the
  // second ref_clk cycle after its tick, which places the generator's next
  // tick. Window w asserts rst_core_n TICK_WINDOW_LEAD[w] ns ahead of that
  // tick and holds it TICK_WINDOW_HOLD[w] ns. The last one is released just
  // before the tick, which is then due at the first edge after the release.
  localparam int  TICK_WINDOW_PERIOD   = 48;
  localparam int  TICK_MARKER_EDGES    = 2;
  localparam int  TICK_WINDOWS         = 3;
  localparam real TICK_WINDOW_LEAD [3] = '{20.3, 4.1, 26.4};
  localparam real TICK_WINDOW_HOLD [3] = '{50.0, 20.0, 22.0};

  task automatic periodic_tick_in_core_reset();
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [31:0] markers_end;
    longint      markers_start;
    longint      markers_at_reset;
    longint      counted;

    note("reset_core: periodic ticks due while the tick crossing is in reset");
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, LIF_THRESH, 32'h0000_7FFF);
    end
    reg_read(TICK_COUNT, count_start);
    markers_start    = model.lanes[7].markers;
    markers_at_reset = markers_start;
    reg_write(TICK_PERIOD, 32'(TICK_WINDOW_PERIOD));
    reg_write(TILE_CTRL, 32'h1);

    for (int w = 0; w <= TICK_WINDOWS; w++) begin
      longint seen;
      int     cycles;
      seen   = model.lanes[7].markers;
      cycles = 0;
      while (model.lanes[7].markers == seen && cycles < 20 * TICK_WINDOW_PERIOD) begin
        @(posedge core_clk);
        cycles++;
      end
      if (model.lanes[7].markers == seen) begin
        fail("the tick generator made no marker");
        break;
      end
      if (w > 0 && (marker_gap[7] < (2 * TICK_WINDOW_PERIOD - 0.5) * ref_period_ns ||
                    marker_gap[7] > (2 * TICK_WINDOW_PERIOD + 0.5) * ref_period_ns)) begin
        fail($sformatf("markers %0.1f ns apart across rst_core_n window %0d, expected one tick skipped",
                       marker_gap[7], w - 1));
      end
      if (w == TICK_WINDOWS) begin
        break;
      end

      @(posedge ref_clk);
      #((TICK_WINDOW_PERIOD - TICK_MARKER_EDGES) * ref_period_ns - TICK_WINDOW_LEAD[w] * period_ns);
      rst_core_n = 1'b0;
      model.reset_core_counters();
      markers_at_reset = model.lanes[7].markers;
      #(TICK_WINDOW_HOLD[w] * period_ns);
      rst_core_n        = 1'b1;
      core_release_time = $realtime;
    end

    reg_write(TILE_CTRL, 32'h0);
    ref_cycles(5);
    reg_read(TICK_COUNT, count_end);
    reg_read(TICK_MARKERS, markers_end);
    counted = model.lanes[7].markers - markers_start;
    if (longint'(count_end - count_start) != counted) begin
      fail($sformatf("TICK_COUNT rose by %0d across %0d rst_core_n windows, while the lanes took %0d markers",
                     count_end - count_start, TICK_WINDOWS, counted));
    end
    if (longint'(markers_end) != model.lanes[7].markers - markers_at_reset) begin
      fail($sformatf("TICK_MARKERS %0d after rst_core_n, while the lanes took %0d markers", markers_end,
                     model.lanes[7].markers - markers_at_reset));
    end
    model.tick_count   += longint'(count_end - count_start);
    model.tick_markers  = longint'(markers_end);
  endtask

  // After FIFO contents were dropped, the lane counts are taken from the
  // design once, within the bounds that the model allows.
  task automatic resync_lane_counts();
    logic [31:0] value;
    settle_and_check_lanes_only();
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, LANE_EVENTS, value);
      if (longint'(value) > model.lanes[i].events) begin
        fail($sformatf("lane %0d LANE_EVENTS %0d exceeds the %0d events written", i, value, model.lanes[i].events));
      end
      model.lanes[i].events = longint'(value);
      lane_read(i, LANE_DROPS, value);
      if (longint'(value) > model.lanes[i].drops) begin
        fail($sformatf("lane %0d LANE_DROPS %0d exceeds the %0d drops written", i, value, model.lanes[i].drops));
      end
      model.lanes[i].drops = longint'(value);
    end
  endtask

  task automatic settle_and_check_lanes_only();
    drain();
    tick_and_wait();
    wait_update();
    wait_spikes();
    tick_and_wait();
    ref_cycles(20);
    wait_update();
    wait_spikes();
  endtask

  // ==========================================================================
  // Test: link reset alone
  // ==========================================================================

  task automatic test_reset_rx();
    longint      sent_before;
    int          expected_events [LANES];
    int          row [LANES];
    longint      written_before [LANES];

    note("reset_rx: rst_rx_n alone with the receive FIFO full and spikes waiting for credits");
    start_tile(9, 1'b1);
    program_key_base(32'h1111_0800);
    all_lanes_full_speed();
    program_lanes(1000, 2000);
    program_common(0, 500, 2);
    for (int l = 300; l < 308; l++) begin
      write_spread_line(l, 0, 0, 0);
    end
    write_entry(8'h31, make_entry(1'b1, TAG, 300, 8, 1));

    // spikes wait at the top for transmit credits
    for (int p = 0; p < 20; p++) begin
      send(common_packet());
    end
    drain();
    tick_and_wait();
    wait_update();

    // stop every lane, fill the lane FIFOs and then the receive FIFO
    pll_hold = 8'hFF;
    for (int i = 0; i < LANES; i++) begin
      written_before[i] = longint'(evf_events[i]);
    end
    sent_before         = packets_sent;
    for (int p = 0; p < 100; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h31, 8'd0)));
    end
    // The pipeline has stalled once no lane FIFO takes a word
    begin
      int     stable;
      longint last;
      stable = 0;
      last   = -1;
      while (stable < 200) begin
        @(posedge core_clk);
        stable = (router_credits == 0 && total_words == last) ? stable + 1 : 0;
        last   = total_words;
      end
    end
    force_no_credit = 1'b1;
    while (force_no_credit) begin
      @(posedge core_clk);
    end
    core_cycles(20);
    reg_expect(RX_DROP_CREDIT, 32'(model.rx_drop_credit), "RX_DROP_CREDIT with the receive FIFO full");

    // link reset with 16 packets in the receive FIFO
    send_hold = 1'b1;
    #(0.21 * period_ns);
    rst_rx_n = 1'b0;
    core_cycles(30);
    #(0.33 * period_ns);
    rst_rx_n = 1'b1;

    // register access in the first cycle after release
    reg_expect(RX_DROP_CREDIT, 32'h0, "RX_DROP_CREDIT after rst_rx_n");
    reg_expect(TX_CREDITS, 32'h0, "TX_CREDITS after rst_rx_n");
    model.rx_drop_credit = 0;
    grant_auto = 1'b1;
    wait_router_credits(16, 400);
    if (first_credit_time - tile_rx_release < 63.0 * period_ns) begin
      fail($sformatf("first receive credit %0.1f ns after rst_rx_n release, before 64 cycles",
                     first_credit_time - tile_rx_release));
    end
    if (first_credit_time - tile_rx_release > 100.0 * period_ns) begin
      fail($sformatf("first receive credit %0.1f ns after rst_rx_n release", first_credit_time - tile_rx_release));
    end
    send_hold = 1'b0;
    pll_hold  = 8'h00;
    drain();

    // exactly the 16 packets in the receive FIFO were lost
    model.rx_packets -= 16;
    reg_expect(RX_PACKETS, 32'(model.rx_packets), "RX_PACKETS after rst_rx_n");
    foreach (expected_events[i]) begin
      expected_events[i] = 0;
    end
    model.row_events(make_packet(2'd0, make_key(TAG, 8'h31, 8'd0)), row);
    foreach (expected_events[i]) begin
      expected_events[i] = row[i] * int'(packets_sent - sent_before - 1 - 16);
      if (longint'(evf_events[i]) - written_before[i] != longint'(expected_events[i])) begin
        fail($sformatf("lane %0d took %0d events after rst_rx_n, expected %0d", i,
                       longint'(evf_events[i]) - written_before[i], expected_events[i]));
      end
      if (model.lanes[i].stream.size() != row[i] * 16) begin
        fail($sformatf("lane %0d: %0d events left in the model, expected those of 16 packets",
                       i, model.lanes[i].stream.size()));
      end
    end
    model.flush_streams();

    reset_rx_while_taking();

    for (int p = 0; p < 20; p++) begin
      send(common_packet());
    end
    settle_and_check("after rst_rx_n");
  endtask

  // The link reset clears the receive FIFO while the core side takes a
  // burst from it. Every burst packet carries one key, whose row gives lanes
  // 0 to 3 one event each. Entry 0 leads to the only event for lane 7, so a
  // key of zeros read from a cleared entry shows as a lane 7 event, or with
  // entry 0 invalid as a miss, and any other damaged key misses too.
  localparam int RX_RESET_PHASES = 50;
  localparam int RX_BURST        = 20;

  task automatic reset_rx_while_taking();
    logic [31:0] words [4];
    logic [31:0] value;
    longint      sent_before;
    longint      events_before [LANES];
    longint      launched;
    longint      processed;
    longint      lost_total;
    real         offset;
    real         length;

    note("reset_rx: rst_rx_n asserted 0 to 12 ns after a burst reaches the pins, while the core side takes it");
    for (int w = 0; w < 4; w++) begin
      words[w] = make_synapse(1'b1, w, 11 * w + 5, 0);
    end
    write_line(320, words);
    write_entry(8'h01, make_entry(1'b1, TAG, 320, 1, 1));
    words    = '{default: 32'h0};
    words[2] = make_synapse(1'b1, 7, 63, 16'h4000);
    write_line(321, words);
    drain(30);

    lost_total = 0;
    for (int phase = 0; phase < RX_RESET_PHASES; phase++) begin
      if (phase == 0 || phase == RX_RESET_PHASES / 2) begin
        write_entry(8'h00, make_entry(phase == 0, 16'h0000, 321, 1, 1));
      end
      offset = 12.0 * real'(phase % (RX_RESET_PHASES / 2)) / real'(RX_RESET_PHASES / 2 - 1);
      length = 12.0 + real'((7 * phase) % 19);
      wait_router_credits(16, 400);
      for (int i = 0; i < LANES; i++) begin
        events_before[i] = longint'(evf_events[i]);
      end
      sent_before = packets_sent;
      for (int p = 0; p < RX_BURST; p++) begin
        send(make_packet(2'd0, make_key(TAG, 8'h01, 8'd0)));
      end

      // timed from the first packet's launch onto rx_data
      wait (packets_sent != sent_before);
      #(offset * period_ns);
      rst_rx_n = 1'b0;
      #(length * period_ns);
      rst_rx_n = 1'b1;
      drain(30);

      // each packet either gave its four events or was lost whole
      launched  = packets_sent - sent_before;
      processed = longint'(evf_events[0]) - events_before[0];
      if (launched != RX_BURST || processed > launched || processed + 18 < launched) begin
        fail($sformatf("link reset %0.2f ns into the burst: %0d packets sent, %0d processed",
                       offset, launched, processed));
      end
      for (int i = 0; i < LANES; i++) begin
        longint events;
        longint expected;
        events   = longint'(evf_events[i]) - events_before[i];
        expected = (i < 4) ? processed : 0;
        if (events != expected || model.lanes[i].stream.size() != ((i < 4) ? launched - processed : 0)) begin
          fail($sformatf("link reset %0.2f ns into the burst: lane %0d took %0d events for %0d packets processed",
                         offset, i, events, processed));
        end
      end
      model.flush_streams();
      model.rx_packets -= launched - processed;
      lost_total       += launched - processed;

      // Each reset is judged alone, so the model takes the counts read
      reg_read(RX_PACKETS, value);
      if (longint'(value) != model.rx_packets) begin
        fail($sformatf("link reset %0.2f ns into the burst: RX_PACKETS rose by %0d for %0d packets processed",
                       offset, longint'(value) - (model.rx_packets - processed), processed));
        model.rx_packets = longint'(value);
      end
      reg_read(LOOKUP_MISS, value);
      if (longint'(value) != model.lookup_miss) begin
        fail($sformatf("link reset %0.2f ns into the burst: LOOKUP_MISS rose by %0d", offset,
                       longint'(value) - model.lookup_miss));
        model.lookup_miss = longint'(value);
      end
    end
    note($sformatf("reset_rx: %0d of %0d burst packets lost in %0d link resets", lost_total,
                   RX_RESET_PHASES * RX_BURST, RX_RESET_PHASES));
    model.rx_drop_credit = 0;
  endtask

  // ==========================================================================
  // Test: ref_clk reset alone
  // ==========================================================================

  // Reset of the power outputs: clock stop first, then rail 2 at 250 MHz
  task automatic test_reset_ref();
    logic [31:0] value;
    note("reset_ref: rst_ref_n alone in mid-sequence and mid-traffic");
    start_tile(4, 1'b0);
    program_key_base(32'h2468_A800);
    program_lanes(1500, 3000);
    for (int i = 4; i < LANES; i++) begin
      lane_write(i, LIF_THRESH, 32'h0000_7000);
      lane_write(i, PMC_STEPS, 32'h2020_2020);
      lane_write(i, PMC_TH, 32'h01FF_01FF);
    end
    for (int i = 0; i < 4; i++) begin
      lane_write(i, PMC_TH, 32'h0);
    end
    reg_write(TICK_PERIOD, 32'h0000_0400);
    program_common(0, 500, 2);

    for (int p = 0; p < 20; p++) begin
      send(common_packet());
    end
    drain();
    tick_and_wait();
    wait_update();
    wait_spikes();

    // lanes 4 to 7 are now in their sequence to PL1
    begin
      int cycles;
      cycles = 0;
      while (pmc_clk_en[4] !== 1'b0 && cycles < 200) begin
        @(posedge ref_clk);
        cycles++;
      end
      if (pmc_clk_en[4] !== 1'b0) begin
        fail("lane 4 did not start its level change");
      end
    end
    ref_cycles(5);
    for (int p = 0; p < 20; p++) begin
      send(common_packet());
    end
    core_cycles(40);
    #(0.43 * ref_period_ns);
    rst_ref_n = 1'b0;
    model.reset_ref();
    @(posedge ref_clk);
    #0.001;
    if (pmc_clk_en !== 8'h00) begin
      fail($sformatf("pmc_clk_en 0x%02h after the first ref_clk cycle of rst_ref_n", pmc_clk_en));
    end
    @(posedge ref_clk);
    #0.001;
    if (pmc_rail_sel !== 16'hAAAA || pmc_freq_sel !== 16'h0000 || pmc_clk_en !== 8'h00) begin
      fail($sformatf("power outputs in rst_ref_n: en 0x%02h rail 0x%04h freq 0x%04h",
                     pmc_clk_en, pmc_rail_sel, pmc_freq_sel));
    end
    ref_cycles(10);
    if (pmc_rail_sel !== 16'hAAAA || pmc_freq_sel !== 16'h0000 || pmc_clk_en !== 8'h00) begin
      fail("power outputs moved while rst_ref_n was asserted");
    end
    #(0.61 * ref_period_ns);
    rst_ref_n        = 1'b1;
    ref_release_time = $realtime;

    // access in the first cycle after release
    reg_expect(KEY_BASE, 32'h0, "KEY_BASE after rst_ref_n");
    lane_read(0, LANE_EVENTS, value);
    if (value != 0) begin
      fail($sformatf("lane 0 LANE_EVENTS snapshot %0d after rst_ref_n, expected 0", value));
    end
    reg_expect(TILE_CTRL, 32'h0, "TILE_CTRL after rst_ref_n");
    reg_expect(TICK_PERIOD, 32'h0001_86A0, "TICK_PERIOD after rst_ref_n");
    reg_expect(TICK_COUNT, 32'h0, "TICK_COUNT after rst_ref_n");
    for (int i = 0; i < LANES; i += 3) begin
      reg_expect(lane_address(i, LIF_THRESH), 32'h0000_0100, "LIF_THRESH after rst_ref_n");
      reg_expect(lane_address(i, LIF_LEAK), 32'h0000_0004, "LIF_LEAK after rst_ref_n");
      reg_expect(lane_address(i, LIF_VRESET), 32'h0, "LIF_VRESET after rst_ref_n");
      reg_expect(lane_address(i, PMC_TH), 32'h00C0_0040, "PMC_TH after rst_ref_n");
      reg_expect(lane_address(i, PMC_STEPS), 32'h0404_0404, "PMC_STEPS after rst_ref_n");
      reg_expect(lane_address(i, PMC_CTRL), 32'h0, "PMC_CTRL after rst_ref_n");
      reg_expect(lane_address(i, PMC_TICK_BUSY), 32'h0, "PMC_TICK_BUSY after rst_ref_n");
    end
    wait_clocks_running(300);
    wait_pmc_idle();
    for (int i = 0; i < LANES; i++) begin
      check_level(i, 3, 0, 1'b1);
    end

    // the fill is right again: empty FIFOs read 0 at the next tick
    drain();
    core_cycles(300);
    tick_and_wait();
    wait_update();
    wait_spikes();
    wait_pmc_idle();
    for (int i = 0; i < LANES; i++) begin
      check_level(i, 1, 0, 1'b1);
    end
    all_lanes_full_speed();
    tick_and_wait();
    wait_pmc_idle();

    // key base and parameters programmed again
    program_key_base(32'h1357_9800);
    program_lanes(1500, 3000);
    for (int p = 0; p < 20; p++) begin
      send(common_packet());
    end
    settle_and_check("after rst_ref_n");

    reset_ref_in_clock_stop();
    reset_ref_in_transmit();
    reset_ref_at_tick();
  endtask

  // rst_ref_n in the ref_clk cycle that carries a TICK_NOW tick to the
  // lanes: the register block takes the write at the first ref_clk edge
  // after reg_req rises, and the tick generator issues its tick at the next
  // edge, for one cycle. The lanes' power controllers and snapshot ends are
  // in reset at the edge that ends that cycle, so no lane takes the tick,
  // and none may take it after the release either: no tick is issued until
  // the tick crossing has left reset (interface, section 2.2). So
  // PMC_TICK_BUSY reads 0 although every controller runs its reset
  // sequence, and the snapshots read 0 until the next tick (section 6.2).
  // The acknowledged write still makes its marker.
  task automatic reset_ref_at_tick();
    logic [31:0] value;
    longint      markers_before [LANES];
    note("reset_ref: rst_ref_n in the ref_clk cycle in which a TICK_NOW tick reaches the lanes");
    wait_pmc_idle();
    foreach (markers_before[i]) begin
      markers_before[i] = model.lanes[i].markers;
    end
    fork
      tick_now();
      begin
        wait (reg_req === 1'b1 && reg_addr == TICK_NOW);
        @(posedge ref_clk);
        @(posedge ref_clk);
        #(0.8 * ref_period_ns);
        rst_ref_n = 1'b0;
      end
    join

    // The write ends a fifth of a ref_clk period after the assertion, and
    // the model takes it first, as the tile did. The key base's reset
    // reaches the model that much late, long before the update that the
    // tick's marker starts, over every neuron, can send a spike.
    model.reset_ref();
    ref_cycles(12);
    #(0.61 * ref_period_ns);
    rst_ref_n        = 1'b1;
    ref_release_time = $realtime;

    // no controller has taken a tick since the release
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, PMC_TICK_BUSY, value);
      expect_range($sformatf("lane %0d PMC_TICK_BUSY after rst_ref_n at a tick", i), value, 0, 0);
    end
    expect_one_marker(markers_before, "the TICK_NOW write ahead of rst_ref_n");
    wait_clocks_running(300);
    wait_pmc_idle();
    ref_cycles(10);
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, PMC_TICK_BUSY, value);
      expect_range($sformatf("lane %0d PMC_TICK_BUSY after the reset sequence", i), value, 0, 0);
      lane_read(i, LANE_UPDATES, value);
      expect_range($sformatf("lane %0d LANE_UPDATES after rst_ref_n at a tick", i), value, 0, 0);
      check_level(i, 3, 0, 1'b1);
    end

    program_key_base(32'h1357_9800);
    program_lanes(1500, 3000);
    settle_and_check("after rst_ref_n at a tick");
  endtask

  // rst_ref_n while every lane's spikes leave the tile. Spikes granted up to
  // the first core_clk edge of the reset still leave, with the key base that
  // they were granted under; later ones wait for the key base, back at its
  // reset value.
  task automatic reset_ref_in_transmit();
    logic [31:0] base;
    longint      received;
    base = 32'h5A5A_5800;
    note("reset_ref: rst_ref_n while spikes leave the tile");
    grant_window = 64;
    program_key_base(base);
    all_lanes_full_speed();
    for (int i = 0; i < LANES; i++) begin
      write_lane_parameters(i, -32768, 0, 0);
    end
    wait_pmc_idle();

    received = packets_received;
    tick_now();
    while (packets_received - received < 100) begin
      @(posedge core_clk);
    end
    #(0.43 * period_ns);
    rst_ref_n = 1'b0;
    model.reset_ref();
    model.key_base = base;
    received       = packets_received;
    core_cycles(8);
    if (packets_received == received) begin
      fail("no spike left the tile after the assertion of rst_ref_n, so none was in flight");
    end
    model.key_base = 32'h0;
    ref_cycles(12);
    #(0.61 * ref_period_ns);
    rst_ref_n        = 1'b1;
    ref_release_time = $realtime;

    // the rest of the burst leaves with key base 0
    wait_clocks_running(300);
    wait_spikes();
    wait_pmc_idle();
    grant_window = 32;
    program_key_base(32'h1357_9800);
    program_lanes(1500, 3000);
    settle_and_check("after rst_ref_n in transmit");
  endtask

  // rst_ref_n while lane 0's power controller holds pe_clk stopped, so the
  // pe_clk ends keep their acknowledges until the restart. A lane reset with
  // pe_clk running first clears both handshake toggles. The reload and two
  // parameter writes then leave the parameter toggle at 1, and three ticks
  // leave the snapshot toggle at 1. The snapshots must read 0 after the
  // release, and after the restart the lane must use the reset parameters
  // and the LIF_VRESET written behind the release.
  task automatic reset_ref_in_clock_stop();
    logic [31:0] words [4];
    logic [31:0] value;
    int          lane;
    lane = 0;
    note("reset_ref: rst_ref_n while lane 0 changes level with pe_clk stopped, LIF_VRESET written before the restart");

    // one event, and rising weights on every fourth neuron
    words[0] = make_synapse(1'b1, lane, 5, 300);
    for (int w = 1; w < 4; w++) begin
      words[w] = make_synapse(1'b0, lane, 0, 0);
    end
    write_line(760, words);
    write_entry(8'h57, make_entry(1'b1, TAG, 760, 1, 1));
    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, lane, 16 * l + 4 * w, 60 * (4 * l + w));
      end
      write_line(764 + l, words);
    end
    write_entry(8'h58, make_entry(1'b1, TAG, 764, 4, 1));

    // known handshake state
    @(negedge core_clk);
    rst_pe_n[lane] = 1'b0;
    model.lanes[lane].reset_state();
    #(20.0 * period_ns);
    rst_pe_n[lane] = 1'b1;
    ref_cycles(10);
    lane_write(lane, LIF_THRESH, 32'd904);
    ref_cycles(6);
    lane_write(lane, LIF_LEAK, 32'd0);
    ref_cycles(6);
    tick_and_wait();
    ref_cycles(10);

    // one update, snapshot at the move to PL1
    send(make_packet(2'd0, make_key(TAG, 8'h57, 8'd0)));
    drain();
    tick_and_wait();
    wait_update();
    lane_write(lane, PMC_STEPS, 32'h2020_2004);
    lane_write(lane, PMC_TH, 32'h01FF_01FF);
    tick_and_wait();
    wait_clock_enable(lane, 1'b0);
    #(5.0 * period_ns);
    if (pmc_clk_en[lane] !== 1'b0) begin
      fail($sformatf("lane %0d clock restarted before rst_ref_n", lane));
    end

    rst_ref_n = 1'b0;
    model.reset_ref();
    #(100.0 * period_ns);
    @(negedge ref_clk);
    rst_ref_n        = 1'b1;
    ref_release_time = $realtime;

    // snapshots read 0 from the release until the next tick
    lane_read(lane, LANE_UPDATES, value);
    expect_range("lane 0 LANE_UPDATES after rst_ref_n with pe_clk stopped", value, 0, 0);
    lane_read(lane, LANE_EVENTS, value);
    expect_range("lane 0 LANE_EVENTS after rst_ref_n with pe_clk stopped", value, 0, 0);
    while ($realtime - ref_release_time < 11.5 * ref_period_ns) begin
      @(posedge ref_clk);
    end
    lane_write(lane, LIF_VRESET, 32'h0000_FFC0);
    if (pmc_clk_en[lane] !== 1'b0) begin
      fail($sformatf("lane %0d clock restarted before the LIF_VRESET write", lane));
    end
    wait_clocks_running(300);
    ref_cycles(10);
    lane_read(lane, LANE_UPDATES, value);
    expect_range("lane 0 LANE_UPDATES after the restart", value, 0, 0);
    lane_read(lane, LANE_EVENTS, value);
    expect_range("lane 0 LANE_EVENTS after the restart", value, 0, 0);
    reg_expect(lane_address(lane, LIF_THRESH), 32'h0000_0100, "LIF_THRESH after rst_ref_n");

    // Neurons 20 to 60 spike at threshold 256 and none at 904. At the second
    // tick neuron 20 stays below the threshold only from LIF_VRESET -64.
    all_lanes_full_speed();
    for (int t = 0; t < 2; t++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h58, 8'd0)));
      drain();
      tick_and_wait();
      wait_update();
      wait_spikes();
    end
    settle_and_check("rst_ref_n with pe_clk stopped");
  endtask

  // ==========================================================================
  // Test: one lane reset alone
  // ==========================================================================

  task automatic test_reset_pe();
    logic [31:0] words [4];
    logic [31:0] value;
    int          lane;
    longint      discarded;
    lane = 2;
    note("reset_pe: rst_pe_n[2] alone in mid-traffic, the other lanes keep running");
    start_tile(5, 1'b0);
    program_key_base(32'h0F0F_0800);
    all_lanes_full_speed();
    program_lanes(1500, 3000);
    write_lane_parameters(lane, 700, 2, -50);
    program_common(-100, 500, 2);

    // lines 48 to 63 copy lines 0 to 15 with zero weight for the reset lane
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = model.line[l][32*w +: 32];
        if (int'(words[w][30:28]) == lane) begin
          words[w][15:0]  = 16'h0;
          words[w][23:16] = 8'(random.next(neurons));
        end
      end
      write_line(48 + l, words);
    end
    write_entry(8'h14, make_entry(1'b1, TAG, 48, 16, 1));

    for (int p = 0; p < 20; p++) begin
      send(common_packet());
    end
    drain();
    tick_and_wait();
    wait_update();
    wait_spikes();

    // reset in mid-traffic
    for (int p = 0; p < 40; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h14, 8'd0)));
    end
    // Assert just after the monitor has replayed the last write, so the
    // model's lane reset falls between the same two FIFO writes
    core_cycles(150);
    @(negedge core_clk);
    #(0.17 * period_ns);
    rst_pe_n[lane] = 1'b0;
    model.lanes[lane].reset_state();
    lane_write(lane, LIF_VRESET, 32'h0000_FFB0);
    #(30.0 * period_ns);
    @(negedge ref_clk);
    #(0.3 * ref_period_ns);
    rst_pe_n[lane] = 1'b1;

    // access in the first cycle after release
    reg_expect(lane_address(lane, LIF_THRESH), 32'd700, "LIF_THRESH after rst_pe_n");
    drain();
    for (int i = 0; i < LANES; i++) begin
      if (i != lane && model.lanes[i].stream.size() != 0) begin
        fail($sformatf("lane %0d lost %0d events during the reset of lane %0d", i, model.lanes[i].stream.size(), lane));
      end
    end
    // Events staged at the moment of the reset may be lost uncounted
    reg_read(LANE_DISCARD + 16'(lane), value);
    discarded = longint'(value);
    model.lane_discard[lane] = discarded;
    if (discarded == 0 || discarded > model.lanes[lane].stream.size() || discarded + 8 < model.lanes[lane].stream.size()) begin
      fail($sformatf("LANE_DISCARD[%0d] %0d for %0d events that the lane never took", lane, discarded,
                     model.lanes[lane].stream.size()));
    end
    model.lanes[lane].stream.delete();

    // empty FIFO reads fill 0 at the next tick
    tick_and_wait();
    wait_update();
    ref_cycles(10);
    check_level(lane, 3, 0, 1'b1);

    // the lane runs with the parameters written before and during its reset
    for (int p = 0; p < 24; p++) begin
      send(common_packet());
    end
    settle_and_check("after rst_pe_n");

    // Every neuron integrates over several ticks, so the spikes depend on
    // the stored potentials and on the inputs cleared in both arrays. The
    // key base moves between ticks.
    program_sweep();
    sweep_parameters();
    for (int t = 0; t < 5; t++) begin
      if (t > 0 && t < 4) begin
        program_key_base({11'(random.next(2048)), 10'(random.next(1024)), 11'h0});
      end
      sweep_tick(t == 1 || t == 2);
    end
    probe_potentials();

    // every lane reset with inputs waiting in both arrays, once for each epoch
    for (int round = 0; round < 2; round++) begin
      reset_every_lane(round, round == 0);
      check_cleared();
    end

    // an update right behind the reset waits for the lane's own parameters
    tick_after_lane_reset(-200, -300);
    tick_after_lane_reset(1, 0);

    sweep_parameters();
    for (int t = 0; t < 3; t++) begin
      sweep_tick(t == 1);
    end
    probe_potentials();
    settle_and_check("neuron sweep");

    long_lane_reset();
    reset_in_clock_stop();
    reset_with_spike_waiting();
  endtask

  // A lane held in reset under rows of its own discards more than 65,536
  // events, so LANE_DISCARD carries into its upper half
  task automatic long_lane_reset();
    logic [31:0] words [4];
    logic [31:0] value;
    longint      start_count;
    longint      expected;
    int          lane;
    lane = 5;
    note("reset_pe: rst_pe_n[5] held while 66,560 events for lane 5 arrive");
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, lane, random.next(neurons), random.between(-50, 50));
      end
      write_line(640 + l, words);
    end
    write_entry(8'h53, make_entry(1'b1, TAG, 640, 16, 1));
    reg_read(LANE_DISCARD + 16'(lane), value);
    start_count = longint'(value);

    @(negedge core_clk);
    rst_pe_n[lane] = 1'b0;
    model.lanes[lane].reset_state();
    core_cycles(20);
    for (int p = 0; p < 1040; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h53, 8'd0)));
    end
    drain();
    @(negedge ref_clk);
    #(0.3 * ref_period_ns);
    rst_pe_n[lane] = 1'b1;

    expected = start_count + longint'(model.lanes[lane].stream.size());
    reg_read(LANE_DISCARD + 16'(lane), value);
    if (longint'(value) != expected || expected < 65536) begin
      fail($sformatf("LANE_DISCARD[%0d] %0d after a long reset, expected %0d", lane, longint'(value), expected));
    end
    model.lane_discard[lane] = longint'(value);
    model.lanes[lane].stream.delete();
    settle_and_check("long lane reset");
  endtask

  // Lane 0 reset while its power controller holds pe_clk stopped, so the
  // pe_clk end keeps its parameter acknowledge until the restart. A lane
  // reset with pe_clk running first clears the handshake toggle, and the
  // reload and two parameter writes leave it at 1. After the restart the
  // lane must load the LIF_THRESH written behind the release and run its
  // first update with it.
  task automatic reset_in_clock_stop();
    logic [31:0] words [4];
    logic [31:0] value;
    int          lane;
    longint      updates;
    longint      spikes;
    real         hold_ns    [2] = '{60.0, 150.0};
    int          write_wait [2] = '{1, 5};
    lane = 0;
    note("reset_pe: rst_pe_n[0] while lane 0 changes level with pe_clk stopped, LIF_THRESH written before the restart");

    // weight 500 to every neuron of lane 0
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, lane, 4 * l + w, 500);
      end
      write_line(680 + l, words);
    end
    write_entry(8'h55, make_entry(1'b1, TAG, 680, 16, 1));

    foreach (hold_ns[round]) begin
      // known handshake state
      @(negedge core_clk);
      rst_pe_n[lane] = 1'b0;
      model.lanes[lane].reset_state();
      #(20.0 * period_ns);
      rst_pe_n[lane] = 1'b1;
      ref_cycles(10);
      lane_write(lane, LIF_THRESH, 32'd1000);
      ref_cycles(6);
      lane_write(lane, LIF_LEAK, 32'd2);
      ref_cycles(6);

      // level change to PL1, long clock stop
      lane_write(lane, PMC_STEPS, 32'h2020_2004);
      lane_write(lane, PMC_TH, 32'h01FF_01FF);
      tick_and_wait();
      wait_clock_enable(lane, 1'b0);
      #(5.0 * period_ns);
      if (pmc_clk_en[lane] !== 1'b0) begin
        fail($sformatf("lane %0d clock restarted before its reset", lane));
      end
      rst_pe_n[lane] = 1'b0;
      model.lanes[lane].reset_state();
      #(hold_ns[round]);
      rst_pe_n[lane] = 1'b1;
      ref_cycles(write_wait[round]);
      lane_write(lane, LIF_THRESH, 32'd450);
      if (pmc_clk_en[lane] !== 1'b0) begin
        fail($sformatf("lane %0d clock restarted before the LIF_THRESH write", lane));
      end
      wait_clock_enable(lane, 1'b1);

      // every neuron spikes at the written threshold
      send(make_packet(2'd0, make_key(TAG, 8'h55, 8'd0)));
      drain();
      tick_and_wait();
      wait_update();
      wait_spikes();
      updates = model.lanes[lane].updates;
      spikes  = model.lanes[lane].spikes;
      tick_and_wait();
      ref_cycles(10);
      lane_read(lane, LANE_UPDATES, value);
      expect_range("lane 0 LANE_UPDATES after a reset with pe_clk stopped", value, updates, updates);
      lane_read(lane, LANE_SPIKES, value);
      expect_range("lane 0 LANE_SPIKES after a reset with pe_clk stopped", value, spikes, spikes);

      lane_write(lane, PMC_STEPS, 32'h0404_0404);
      lane_write(lane, PMC_TH, 32'h0);
      tick_and_wait();
      wait_lane_idle(lane);
    end
    settle_and_check("lane reset with pe_clk stopped");
  endtask

  // Lane 1 spikes neurons 1 to 63 at each update and never neuron 0, and
  // every other lane spikes all its neurons, so lane 1's spikes wait for the
  // round robin at the transmit side. rst_pe_n[1] is asserted at a new point
  // of that burst each round. The lane's packets must carry neurons 1, 2, 3
  // and so on up to the reset, and nothing after it.
  localparam int SPIKE_WAIT_RESETS = 24;

  task automatic reset_with_spike_waiting();
    logic [31:0] words [4];
    int          lane;
    int          rounds_hit;
    lane       = 1;
    rounds_hit = 0;
    note($sformatf("reset_pe: rst_pe_n[1] while its spikes wait at the transmit side, %0d resets", SPIKE_WAIT_RESETS));

    // weight 2000 to neurons 1 to 63 of lane 1
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 4; w++) begin
        int neuron;
        neuron   = 4 * l + w + 1;
        words[w] = (neuron < neurons) ? make_synapse(1'b1, lane, neuron, 2000) : 32'h0;
      end
      write_line(720 + l, words);
    end
    write_entry(8'h56, make_entry(1'b1, TAG, 720, 16, 1));
    for (int i = 0; i < LANES; i++) begin
      write_lane_parameters(i, (i == lane) ? 1000 : -32768, 0, 0);
    end
    grant_window = 64;

    for (int round = 0; round < SPIKE_WAIT_RESETS; round++) begin
      realtime delay;
      realtime hold;
      delay = 20.0 + 430.0 * round / SPIKE_WAIT_RESETS + 0.37 * random.next(8);
      hold  = 20.0 + random.next(41);
      send(make_packet(2'd0, make_key(TAG, 8'h56, 8'd0)));
      drain();
      spike_log.delete();
      spike_log_lane = lane;
      tick_now();
      #(delay * period_ns);
      rst_pe_n[lane] = 1'b0;
      model.lanes[lane].reset_state();
      #(hold * period_ns);
      rst_pe_n[lane] = 1'b1;
      wait_update();
      wait_spikes();
      core_cycles(200);
      spike_log_lane = -1;
      foreach (spike_log[i]) begin
        if (spike_log[i] != i + 1) begin
          fail($sformatf("round %0d: lane 1 packet %0d carried neuron %0d, expected %0d (reset %0.1f ns after TICK_NOW)",
                         round, i, spike_log[i], i + 1, delay));
          break;
        end
      end
      if (spike_log.size() > 0 && spike_log.size() < neurons - 1) begin
        rounds_hit++;
      end
    end
    // Rounds whose reset came before the first or after the last spike of
    // the lane test nothing
    if (rounds_hit < SPIKE_WAIT_RESETS / 2) begin
      fail($sformatf("only %0d of %0d resets fell inside lane 1's spikes", rounds_hit, SPIKE_WAIT_RESETS));
    end
    note($sformatf("reset_pe: %0d of %0d resets fell inside lane 1's spikes", rounds_hit, SPIKE_WAIT_RESETS));
    grant_window = 32;
  endtask

  task automatic wait_clock_enable(int lane, logic value);
    int cycles;
    cycles = 0;
    while (pmc_clk_en[lane] !== value) begin
      @(posedge ref_clk);
      cycles++;
      if (cycles > 300) begin
        fail($sformatf("lane %0d pmc_clk_en did not reach %b", lane, value));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Neuron sweep
  // ==========================================================================

  // One synapse for every neuron of every lane: row k of population 0xA0
  // reaches neurons 8k to 8k+7 of each lane, four lanes a line, in an order
  // of its own so that neighbours do not always follow each other
  localparam int SWEEP_BASE = 100;
  int sweep_rows = 0;

  task automatic program_sweep();
    logic [31:0] words [4];
    int          order [8];
    sweep_rows = (neurons + 7) / 8;
    for (int l = 0; l < 16 * sweep_rows; l++) begin
      if (l % 16 == 0) begin
        foreach (order[k]) begin
          order[k] = k;
        end
        for (int k = 7; k > 0; k--) begin
          int j;
          int swap;
          j        = random.next(k + 1);
          swap     = order[k];
          order[k] = order[j];
          order[j] = swap;
        end
      end
      for (int w = 0; w < 4; w++) begin
        int slot;
        slot     = 4 * (l % 16) + w;
        words[w] = make_synapse(1'b1, slot % 8, 8 * (l / 16) + order[slot / 8], random.between(-300, 2000));
      end
      write_line(SWEEP_BASE + l, words);
    end
    write_entry(8'hA0, make_entry(1'b1, TAG, SWEEP_BASE, 16, sweep_rows));
    write_entry(8'hA2, make_entry(1'b1, TAG, SWEEP_BASE, 1, 16 * sweep_rows));

    // Four events a line for one lane reach its accumulator back to back,
    // over three neurons of which two differ in bit 4 only, with weights
    // large enough that a lost or misplaced sum turns a spike around.
    for (int l = 0; l < 16; l++) begin
      int lane;
      int pick [3];
      lane    = l % 8;
      pick[0] = random.next(64);
      pick[1] = pick[0] ^ 16;
      pick[2] = (pick[0] + 1 + random.next(neurons - 1)) % neurons;
      if (pick[2] == pick[1]) begin
        pick[2] = (pick[2] + 1) % neurons;
      end
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, lane, pick[(w == 2) ? 0 : random.next(3)], random.between(-3000, 3000));
      end
      write_line(SWEEP_BASE + 16 * sweep_rows + l, words);
    end
    write_entry(8'hA1, make_entry(1'b1, TAG, SWEEP_BASE + 16 * sweep_rows, 16, 1));
  endtask

  // A row goes as one packet, or as one packet a line in reverse order
  // through population 0xA2, which turns round the order in every lane
  task automatic send_sweep(int max_count);
    for (int row = 0; row < sweep_rows; row++) begin
      int count;
      count = (max_count < 0) ? -max_count : random.next(max_count + 1);
      for (int c = 0; c < count; c++) begin
        if (max_count > 0 && random.next(2) == 1) begin
          for (int l = 15; l >= 0; l--) begin
            send(make_packet(2'd0, make_key(TAG, 8'hA2, 8'(16 * row + l))));
          end
        end else begin
          send(make_packet(2'd0, make_key(TAG, 8'hA0, 8'(row))));
        end
      end
    end
  endtask

  // Thresholds about one tick of input away, with leak and a nonzero reset value
  task automatic sweep_parameters();
    for (int i = 0; i < LANES; i++) begin
      write_lane_parameters(i, random.between(800, 1800), 2 + random.next(3), random.between(-300, 200));
    end
  endtask

  // Potentials read back in bins. With no leak, no input and a reset value
  // far below every threshold, a neuron spikes at the first probe whose
  // threshold it reaches and never again.
  task automatic probe_potentials();
    int thresholds [7] = '{1200, 700, 300, 0, -300, -800, -2000};
    int offset     [LANES];
    for (int i = 0; i < LANES; i++) begin
      offset[i] = random.between(-100, 100);
      lane_write(i, LIF_LEAK, 32'h0);
      lane_write(i, LIF_VRESET, 32'h0000_8000);
    end
    foreach (thresholds[k]) begin
      for (int i = 0; i < LANES; i++) begin
        lane_write(i, LIF_THRESH, 32'(thresholds[k] + offset[i]) & 32'h0000_FFFF);
      end
      tick_and_settle();
    end
  endtask

  // The expected spikes mark the end of an update. A late extra spike
  // still fails, at a later tick.
  task automatic tick_and_settle();
    tick_and_wait();
    wait_spikes();
    core_cycles(100);
  endtask

  // With behind set, the lanes are held while the marker and the first rows
  // of the next epoch enter their FIFOs, so those events are accumulated
  // while the update passes the same neurons of the other array.
  task automatic sweep_tick(bit behind);
    send(make_packet(2'd0, make_key(TAG, 8'hA1, 8'd0)));
    send_sweep(3);
    drain();
    if (behind) begin
      pll_hold = 8'hFF;
      ref_cycles(1);
    end
    tick_and_wait();
    if (behind) begin
      for (int row = 0; row < 2; row++) begin
        send(make_packet(2'd0, make_key(TAG, 8'hA0, 8'(row))));
      end
      drain();
      pll_hold = 8'h00;
    end
    wait_spikes();
    core_cycles(100);
  endtask

  int released = 0;

  // The held lanes take a marker and the next epoch's events, then restart
  // and are reset while the update reads one array and the events fill the
  // other. No neuron can reach the threshold of 32767 meanwhile.
  task automatic reset_every_lane(int epoch, bit check_snapshot);
    if (model.lanes[0].epoch != epoch) begin
      tick_and_settle();
    end
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, LIF_THRESH, 32'h0000_7FFF);
    end
    send_sweep(-2);
    drain();
    pll_hold = 8'hFF;
    ref_cycles(1);
    tick_and_wait();
    send_sweep(-2);
    drain();
    pll_hold = 8'h00;
    released = 0;
    for (int i = 0; i < LANES; i++) begin
      fork
        automatic int lane = i;
        begin
          #((30 + 6 * lane) * period_ns);
          rst_pe_n[lane] = 1'b0;
          model.lanes[lane].reset_state();
          #(30.0 * period_ns);
          rst_pe_n[lane] = 1'b1;
          released++;
        end
      join_none
    end
    wait (released == LANES);
    drain();

    // The counters restart, but their snapshots hold until the next tick
    if (check_snapshot) begin
      for (int i = 0; i < LANES; i++) begin
        logic [31:0] value;
        lane_read(i, LANE_EVENTS, value);
        if (value == 0) begin
          fail($sformatf("lane %0d LANE_EVENTS snapshot cleared by rst_pe_n before a tick", i));
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (model.lanes[i].stream.size() != 0) begin
        fail($sformatf("lane %0d: %0d events not written around its reset", i, model.lanes[i].stream.size()));
        model.lanes[i].stream.delete();
      end
    end
  endtask

  // Lanes reset with a tick right behind the release. The update must wait
  // for the lane's own parameters, which differ from both the reset copies
  // (256) and an empty transfer (0) in whether a neuron at 0 fires. When
  // every neuron fires, the spike queues fill and the updates stall.
  task automatic tick_after_lane_reset(int thresh, int vreset);
    realtime start;
    realtime latency;
    for (int i = 0; i < LANES; i++) begin
      write_lane_parameters(i, thresh, 1, vreset);
    end

    // marker latency of a TICK_NOW write
    @(posedge ref_clk);
    #(1.0 * period_ns);
    start = $realtime;
    tick_and_wait();
    latency = marker_time[0] - start;
    wait_spikes();
    core_cycles(100);

    // the same request five ref_clk cycles on, its marker 6 ns after release
    @(posedge ref_clk);
    #(1.0 * period_ns);
    start = $realtime + 5.0 * ref_period_ns;
    fork
      begin
        #(5.0 * ref_period_ns);
        tick_now();
      end
      begin
        #(5.0 * ref_period_ns + latency - 40.0 * period_ns);
        rst_pe_n = 8'h00;
        foreach (model.lanes[i]) begin
          model.lanes[i].reset_state();
        end
        #(34.0 * period_ns);
        rst_pe_n = 8'hFF;
      end
    join
    core_cycles(100);
    if (marker_time[0] < start) begin
      fail("no marker after the lane reset");
    end
    wait_update();
    wait_spikes();

    // every neuron fires again from its reset value, through stalled updates
    if (thresh < 0) begin
      tick_and_settle();
    end
  endtask

  // Zero state everywhere: a threshold of 1 shows any positive leftover
  task automatic check_cleared();
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, LIF_THRESH, 32'h0000_0001);
    end
    tick_and_settle();
    tick_and_settle();
  endtask

  // ==========================================================================
  // Test: level changes
  // ==========================================================================

  // FIFO pairing and fill: the level follows the fill in events at each tick.
  // Scan shift of the power outputs: scan_en forces them at every lane.
  task automatic test_levels();
    logic [31:0] words [4];
    logic [31:0] value;
    int          fills  [LANES];
    realtime     tick_time;
    longint      held_start;
    longint      held_markers;
    note("levels: level choice from the fill, the sequence order, ticks during a sequence, hold and scan_en");
    start_tile(5, 1'b0);
    program_key_base(32'h4444_0000);
    program_lanes(30000, 32000);
    lane_write(0, PMC_TH, 32'h0014_0008);
    for (int i = 5; i < LANES; i++) begin
      lane_write(i, PMC_TH, 32'h0);
    end
    for (int w = 0; w < 4; w++) begin
      words[w] = make_synapse(1'b1, 0, w + 1, 10);
    end
    write_line(500, words);
    write_entry(8'h40, make_entry(1'b1, TAG, 500, 1, 1));
    pll_hold[0]    = 1'b1;
    held_start     = longint'(evf_events[0]);
    held_markers   = longint'(evf_markers[0]);

    foreach (fills[i]) begin
      fills[i] = 0;
    end
    for (int step = 0; step < 3; step++) begin
      int packets;
      packets = (step == 0) ? 1 : (step == 1) ? 3 : 2;
      for (int p = 0; p < packets; p++) begin
        send(make_packet(2'd0, make_key(TAG, 8'h40, 8'd0)));
      end
      drain();
      fills[0] = int'(longint'(evf_events[0]) - held_start);
      if (fills[0] != 4 * (step == 0 ? 1 : step == 1 ? 4 : 6)) begin
        fail($sformatf("lane 0 FIFO took %0d events, expected 4 a packet", fills[0]));
      end
      drain();
      tick_and_wait();
      model.lanes[0].hold_update = 1'b1;
      wait_pmc_idle();
      for (int i = 1; i < LANES; i++) begin
        check_level(i, level_for(model.lanes[i].pmc_th, fills[i]), fills[i], 1'b1);
      end
      check_level_range(0, 0, fills[0], fills[0] + int'(longint'(evf_markers[0]) - held_markers), 1'b1);
    end

    // a tick during a sequence is counted and ignored
    lane_write(1, PMC_STEPS, 32'h1010_1010);
    lane_write(1, PMC_TH, 32'h0);
    reg_write(TICK_NOW, 32'h1);
    model.tick_markers++;
    tick_time = $realtime;
    begin
      int cycles;
      cycles = 0;
      while (pmc_clk_en[1] !== 1'b0 && cycles < 40) begin
        @(posedge ref_clk);
        cycles++;
      end
      if ($realtime - tick_time < 12.0 * ref_period_ns || $realtime - tick_time > 21.0 * ref_period_ns) begin
        fail($sformatf("lane 1 clock stopped %0.1f ns after the tick, clock-stop count 16", $realtime - tick_time));
      end
    end
    lane_read(1, PMC_STATUS, value);
    if (!value[2]) begin
      fail("lane 1 PMC_STATUS shows no sequence in progress");
    end

    // Lane 1 stopped its clock in mid-update, so this marker overruns it.
    // The PL1 lanes have finished theirs by now.
    ref_cycles(14);
    model.lanes[1].hold_update = 1'b1;
    tick_now();
    ref_cycles(2);
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, PMC_TICK_BUSY, value);
      if (value != ((i == 1) ? 1 : 0)) begin
        fail($sformatf("lane %0d PMC_TICK_BUSY %0d", i, value));
      end
    end
    wait_pmc_idle(1000);
    check_level(1, 3, 0, 1'b1);
    model.lanes[1].hold_update = 1'b0;

    // hold keeps the level, and a step count of 0 acts as 1
    lane_write(2, PMC_CTRL, 32'h1);
    lane_write(2, PMC_TH, 32'h0);
    lane_write(3, PMC_STEPS, 32'h0);
    lane_write(3, PMC_TH, 32'h0);
    tick_and_wait();
    wait_pmc_idle();
    check_level(2, 1, 0, 1'b1);
    check_level(3, 3, 0, 1'b1);

    // lane 0 drains once its clock runs again
    pll_hold[0] = 1'b0;
    core_cycles(400);
    model.lanes[0].hold_update = 1'b0;
    tick_and_wait();
    wait_pmc_idle();
    check_level(0, 1, 0, 1'b1);
    lane_write(2, PMC_CTRL, 32'h0);
    all_lanes_full_speed();
    tick_and_wait();
    wait_pmc_idle();
    for (int i = 0; i < LANES; i++) begin
      check_level(i, 3, 0, 1'b1);
    end

    // every lane steps down through PL2 and PL1 and back to PL3 on an empty FIFO
    for (int step = 0; step < 3; step++) begin
      logic [31:0] thresholds;
      int          level;
      thresholds = (step == 0) ? 32'h0001_0000 : (step == 1) ? 32'h0002_0001 : 32'h0;
      level      = (step == 0) ? 2 : (step == 1) ? 1 : 3;
      for (int i = 0; i < LANES; i++) begin
        lane_write(i, PMC_TH, thresholds);
      end
      tick_and_wait();
      wait_pmc_idle();
      for (int i = 0; i < LANES; i++) begin
        check_level(i, level, 0, 1'b1);
      end
      wait_update();
    end

    // tick generator: periods below 16 act as 16
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, PMC_CTRL, 32'h1);
    end
    reg_write(TICK_PERIOD, 32'd5);
    reg_expect(TICK_PERIOD, 32'd5, "TICK_PERIOD");
    begin
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint      markers_before;
      reg_read(TICK_COUNT, count_before);
      markers_before = model.lanes[7].markers;
      reg_write(TILE_CTRL, 32'h1);
      ref_cycles(170);
      reg_write(TILE_CTRL, 32'h0);
      ref_cycles(5);
      reg_read(TICK_COUNT, count_after);
      if (count_after - count_before < 9 || count_after - count_before > 12) begin
        fail($sformatf("tick generator issued %0d ticks in about 176 cycles at period 16", count_after - count_before));
      end
      if (marker_gap[7] < 15.5 * ref_period_ns || marker_gap[7] > 16.5 * ref_period_ns) begin
        fail($sformatf("ticks %0.1f ns apart at TICK_PERIOD 5, expected 16 ref_clk cycles", marker_gap[7]));
      end
      model.tick_count   += longint'(count_after - count_before);
      model.tick_markers += longint'(count_after - count_before);
      core_cycles(300);
      if (model.lanes[7].markers - markers_before != longint'(count_after - count_before)) begin
        fail($sformatf("%0d generated ticks gave %0d markers", count_after - count_before,
                       model.lanes[7].markers - markers_before));
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, PMC_CTRL, 32'h0);
    end
    settle_and_check("levels");
    program_reset_tick();
    check_reset_at_tick(1'b0);
    check_reset_at_tick(1'b1);
    settle_and_check("resets around a tick");

    // scan shift forces every lane's clock on, rail 2 and 250 MHz
    pmc_checks = 1'b0;
    evf_tracking = 1'b0;
    scan_shifting = 1'b1;
    scan_en = 1'b1;
    #(1.0 * period_ns);
    if (pmc_clk_en !== 8'hFF || pmc_rail_sel !== 16'hAAAA || pmc_freq_sel !== 16'h0000) begin
      fail($sformatf("scan_en: en 0x%02h rail 0x%04h freq 0x%04h", pmc_clk_en, pmc_rail_sel, pmc_freq_sel));
    end
    ref_cycles(4);
    if (pmc_clk_en !== 8'hFF || pmc_rail_sel !== 16'hAAAA || pmc_freq_sel !== 16'h0000) begin
      fail("power outputs moved during scan shift");
    end
    checks_on  = 1'b0;
    rst_core_n = 1'b0;
    rst_rx_n   = 1'b0;
    rst_ref_n  = 1'b0;
    rst_pe_n   = 8'h00;
    ref_cycles(4);
    scan_en = 1'b0;
    pmc_checks = 1'b1;
    ref_cycles(8);
    scan_shifting = 1'b0;
    if (pmc_clk_en !== 8'h00 || pmc_rail_sel !== 16'hAAAA || pmc_freq_sel !== 16'h0000) begin
      fail("power outputs after scan with rst_ref_n asserted");
    end
    #(0.37 * ref_period_ns);
    rst_ref_n        = 1'b1;
    ref_release_time = $realtime;
    checks_on        = 1'b1;
    wait_clocks_running(300);
    if (pmc_rail_sel !== 16'hAAAA || pmc_freq_sel !== 16'hAAAA) begin
      fail("lanes not at PL3 after the reset that follows scan");
    end
    reg_expect(TILE_CONFIG, {20'h0, 4'd8, 8'(neurons)}, "TILE_CONFIG after scan");
  endtask

  // ==========================================================================
  // Resets around a tick
  // ==========================================================================

  // A reset of a lane's FIFO, by rst_pe_n or rst_core_n, clears the read
  // count at once and the written count at the next core_clk edge. A
  // controller whose synchronizer samples the counts between the two reads
  // every slot written since the last reset as its fill. Offsets are in
  // core_clk periods from the edge at which the tick's counts are sampled:
  // two ref_clk edges ahead of the tick, the first edge after reg_req rises
  // for TICK_NOW, half a ref_clk period after it. Each lane reset has an
  // offset of its own. The core reset comes just ahead of that edge, so the
  // TICK_NOW write waits for the tick crossing to leave reset, and its tick
  // reads the FIFOs that the reset emptied.
  localparam int  RESET_TICK_FILL   = 8;
  localparam real RESET_OFFSETS [8] = '{-3.3, -0.9, -0.7, -0.4, -0.1, 0.5, 10.3, 20.1};
  localparam real CORE_RESET_OFFSET = -0.4;

  // Line l gives lanes 2l and 2l+1 a pair of zero weights each, so that
  // events dropped by a core reset leave no input behind in the model
  task automatic program_reset_tick();
    logic [31:0] words [4];
    for (int l = 0; l < 4; l++) begin
      words[0] = make_synapse(1'b1, 2 * l, 1, 0);
      words[1] = make_synapse(1'b1, 2 * l, 2, 0);
      words[2] = make_synapse(1'b1, 2 * l + 1, 1, 0);
      words[3] = make_synapse(1'b1, 2 * l + 1, 2, 0);
      write_line(520 + l, words);
    end
    write_entry(8'h48, make_entry(1'b1, TAG, 520, 4, 1));
  endtask

  task automatic check_reset_at_tick(bit core_reset);
    logic [31:0] status;
    longint      slots_before [LANES];
    int          written [LANES];
    int          fills   [LANES];
    longint      markers_before [LANES];
    longint      updates_before [LANES];
    int          wrong_fills;
    string       where;
    string       expected_wrong;
    where          = core_reset ? "rst_core_n" : "rst_pe_n";
    expected_wrong = core_reset ? "none" : "at least 1";
    note($sformatf("levels: %s around the sample of a tick's counts", where));
    for (int i = 0; i < LANES; i++) begin
      lane_write(i, PMC_TH, 32'((RESET_TICK_FILL + 1) << 16) | 32'h1);
    end

    // counts from zero, then 40 slots read by every lane
    drain();
    rst_pe_n = 8'h00;
    foreach (model.lanes[i]) begin
      model.lanes[i].reset_state();
    end
    #(90.0 * period_ns);
    rst_pe_n = 8'hFF;
    foreach (slots_before[i]) begin
      slots_before[i] = longint'(evf_events[i] + evf_markers[i]);
    end
    for (int p = 0; p < 20; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h48, 8'd0)));
    end
    drain();
    core_cycles(100);

    // stopped lanes hold RESET_TICK_FILL slots
    pll_hold = 8'hFF;
    ref_cycles(1);
    for (int p = 0; p < RESET_TICK_FILL / 2; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h48, 8'd0)));
    end
    drain();
    foreach (written[i]) begin
      written[i] = int'(longint'(evf_events[i] + evf_markers[i]) - slots_before[i]);
    end

    // Every lane reset lasts until the tick's marker has passed staging, so
    // no lane takes it. Under rst_core_n the write is acknowledged after
    // release, and its marker reaches every lane.
    foreach (markers_before[i]) begin
      markers_before[i] = model.lanes[i].markers;
      updates_before[i] = model.lanes[i].updates;
    end
    released = 0;
    fork
      tick_now();
      begin
        wait (reg_req === 1'b1 && reg_addr == TICK_NOW);
        if (core_reset) begin
          #((0.5 * ref_period_ns) + CORE_RESET_OFFSET * period_ns);
          rst_core_n = 1'b0;
          model.reset_core_counters();
          #(90.0 * period_ns);
          rst_core_n        = 1'b1;
          core_release_time = $realtime;
          released          = LANES;
        end else begin
          for (int k = 0; k < LANES; k++) begin
            fork
              automatic int lane = k;
              begin
                #((0.5 * ref_period_ns) + RESET_OFFSETS[lane] * period_ns);
                rst_pe_n[lane] = 1'b0;

                // A word in the write register still reaches the macro at the
                // first edge of the reset, and the model takes it before the reset
                core_cycles(2);
                model.lanes[lane].reset_state();
                #(88.0 * period_ns);
                rst_pe_n[lane] = 1'b1;
                released++;
              end
            join_none
          end
        end
      end
    join
    wait (released == LANES);

    // the held events were counted as they were written, and are dropped
    if (core_reset) begin
      foreach (model.lanes[i]) begin
        model.lanes[i].events -= longint'(RESET_TICK_FILL);
      end
    end
    pll_hold = 8'h00;
    if (core_reset) begin
      expect_one_marker(markers_before, "the TICK_NOW write held by rst_core_n");
      reg_expect(TICK_MARKERS, 32'h1, "TICK_MARKERS after the TICK_NOW write held by rst_core_n");
    end
    wait_pmc_idle();

    // the fill read at that tick: from before the reset, after it, or wrong
    wrong_fills = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, PMC_STATUS, status);
      fills[i] = int'(status[24:16]);
      check_level_range(i, 0, fills[i], fills[i], 1'b1);
      if (fills[i] == written[i] % 512 && fills[i] != RESET_TICK_FILL) begin
        wrong_fills++;
      end else if (core_reset && fills[i] != 0) begin
        fail($sformatf("lane %0d read fill %0d at the tick held by rst_core_n, expected 0", i, fills[i]));
      end else if (fills[i] != 0 && fills[i] != RESET_TICK_FILL) begin
        fail($sformatf("lane %0d read fill %0d at the tick of %s, expected 0, %0d or %0d",
                       i, fills[i], where, RESET_TICK_FILL, written[i] % 512));
      end
      note($sformatf("lane %0d %s %0.1f ns from the count sample: fill %0d, PL%0d", i, where,
                     (core_reset ? CORE_RESET_OFFSET : RESET_OFFSETS[i]) * period_ns, fills[i], status[1:0]));
    end
    if (core_reset ? wrong_fills != 0 : wrong_fills == 0) begin
      fail($sformatf("%0d lanes read the wrong fill at the tick of %s, expected %s", wrong_fills, where,
                     expected_wrong));
    end
    $display("FIGURE %s_tick_wrong_fills %0d", core_reset ? "core_reset" : "lane_reset", wrong_fills);

    // the next tick reads the empty FIFO of every lane
    tick_and_wait();
    wait_pmc_idle();
    for (int i = 0; i < LANES; i++) begin
      check_level(i, 1, 0, 1'b1);
    end

    // the update of that tick runs at PL1, a quarter of full speed
    if (core_reset) begin
      #((neurons * 16 + 200) * period_ns);
    end
    all_lanes_full_speed();
    tick_and_wait();
    wait_pmc_idle();

    // the last snapshot holds the updates of the held tick and the next
    if (core_reset) begin
      logic [31:0] value;
      for (int i = 0; i < LANES; i++) begin
        lane_read(i, LANE_UPDATES, value);
        expect_range($sformatf("lane %0d LANE_UPDATES after the tick held by rst_core_n", i), value,
                     updates_before[i] + 2, updates_before[i] + 2);
      end
    end
  endtask

  // ==========================================================================
  // Test: memory access under traffic
  // ==========================================================================

  // Register access wait bound: one-line rows in bank 0 take the table and
  // bank 0 in every cycle
  task automatic test_memory();
    logic [31:0] value;
    logic [31:0] words [4];
    logic [63:0] entry;
    int          worst;
    logic [7:0]  ignored [7] = '{8'h06, 8'h0F, PMC_STATUS, PMC_TICK_BUSY, LANE_EVENTS, LANE_UPDATES, 8'hFF};
    note("memory: register access to every memory and core counter under back-to-back traffic");
    start_tile(5, 1'b0);
    program_key_base(32'h0BAD_0800);
    all_lanes_full_speed();
    program_lanes(2000, 4000);
    for (int n = 0; n < 16; n++) begin
      write_spread_line(4 * n, -200, 400, 2);
    end
    write_entry(8'h80, make_entry(1'b1, TAG, 0, 1, 64));

    // registers that ignore writes, and addresses outside the map
    reg_edge_driven = 1'b1;
    reg_write(TICK_COUNT, 32'h1234_5678);
    reg_write(TILE_CONFIG, 32'hFFFF_FFFF);
    reg_expect(TILE_CONFIG, {20'h0, 4'd8, 8'(neurons)}, "TILE_CONFIG after a write");
    reg_expect(TICK_COUNT, 32'h0, "TICK_COUNT after a write");
    reg_write(16'h2000, 32'hFFFF_FFFF);
    reg_expect(16'h2000, 32'h0, "unmapped 0x2000");
    reg_expect(16'h0950, 32'h0, "unmapped 0x0950");
    reg_expect(16'h0106, 32'h0, "unmapped lane offset 0x06");
    reg_expect(16'h00FF, 32'h0, "unmapped 0x00FF");
    reg_expect(16'h5000, 32'h0, "unmapped 0x5000");
    reg_expect(TICK_NOW, 32'h0, "TICK_NOW");

    // the same for a lane window
    foreach (ignored[k]) begin
      lane_write(6, ignored[k], 32'hFFFF_FFFF);
    end
    for (int offset = 0; offset <= int'(PMC_CTRL); offset++) begin
      reg_expect(lane_address(6, 8'(offset)), model.lane_register(6, 8'(offset)),
                 $sformatf("lane 6 offset 0x%02h after ignored writes", offset));
    end
    reg_expect(lane_address(6, 8'h06), 32'h0, "unmapped lane offset 0x06 after a write");
    reg_expect(lane_address(6, 8'hFF), 32'h0, "unmapped lane offset 0xFF after a write");
    reg_expect(lane_address(6, PMC_TICK_BUSY), 32'h0, "PMC_TICK_BUSY after a write");
    reg_expect(lane_address(6, LANE_EVENTS), 32'(model.lanes[6].events), "LANE_EVENTS after a write");
    reg_expect(lane_address(6, LANE_UPDATES), 32'(model.lanes[6].updates), "LANE_UPDATES after a write");
    check_level(6, 3, 0, 1'b1);
    reg_edge_driven = 1'b0;

    for (int p = 0; p < 4000; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h80, 8'(4 * random.next(16)))));
    end
    core_cycles(100);
    worst = 0;

    // the table and each bank, written and read back under traffic
    entry = make_entry(1'b1, TAG, 1000, 4, 1);
    write_entry(8'h81, entry);
    worst = (last_ack_cycles > worst) ? last_ack_cycles : worst;
    reg_expect(TABLE_BASE + 16'h0102, entry[31:0], "table entry 0x81 word 0");
    reg_expect(TABLE_BASE + 16'h0103, entry[63:32], "table entry 0x81 word 1");
    for (int l = 1000; l < 1004; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, (l + w) % 8, random.next(neurons), random.between(-100, 300));
      end
      write_line(l, words);
      worst = (last_ack_cycles > worst) ? last_ack_cycles : worst;
      reg_expect(LINE_BASE + 16'(4 * l + l % 4), words[l % 4], $sformatf("line %0d word %0d", l, l % 4));
      worst = (last_ack_cycles > worst) ? last_ack_cycles : worst;
    end

    // a held word is not read back before its line is written
    reg_write(LINE_BASE + 16'(4 * 1000), 32'h8000_0000);
    reg_expect(LINE_BASE + 16'(4 * 1000), model.memory_word(LINE_BASE + 16'(4 * 1000)), "held word of line 1000");
    for (int w = 1; w < 4; w++) begin
      reg_write(LINE_BASE + 16'(4 * 1000 + w), model.memory_word(LINE_BASE + 16'(4 * 1000 + w)));
    end
    reg_expect(LINE_BASE + 16'(4 * 1000), 32'h8000_0000, "line 1000 word 0 after its line write");
    for (int r = 0; r < 2; r++) begin
      reg_read(RX_PACKETS, value);
      worst = (last_ack_cycles > worst) ? last_ack_cycles : worst;
      reg_read(TICK_MARKERS, value);
      worst = (last_ack_cycles > worst) ? last_ack_cycles : worst;
    end
    if (send_queue.size() == 0) begin
      fail("traffic ended before the register accesses");
    end

    // packets sent after the acknowledge see the new entry
    for (int p = 0; p < 20; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h81, 8'd0)));
    end
    note($sformatf("slowest memory or counter access under traffic: %0d ref_clk cycles", worst));
    settle_and_check("memory");
  endtask

  // ==========================================================================
  // Test: FIFO full and back-pressure
  // ==========================================================================

  // Wait until no FIFO has taken a word for the given number of cycles
  task automatic wait_writes_quiet(int quiet_cycles);
    int     quiet;
    longint last;
    quiet = 0;
    last  = -1;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      quiet = (total_words == last) ? quiet + 1 : 0;
      last  = total_words;
    end
  endtask

  // FIFO pairing and fill: 256 events under spread traffic, 250 spaced
  // ones, and a stopped lane with a word in every line
  task automatic test_fifo_full();
    logic [31:0] words [4];
    longint      written_before;
    int          lane;
    int          spaced;
    int          stopped;
    lane = 3;
    note("fifo_full: a stopped lane fills its FIFO to 256 events, then holds 250 spaced events, then fills the line buffer");
    start_tile(5, 1'b0);
    program_key_base(32'h7777_0000);
    all_lanes_full_speed();
    lane_write(lane, PMC_TH, 32'h0100_0064);
    program_lanes(2000, 5000);
    program_common(-100, 400, 0);

    // spread traffic against a stopped lane
    pll_hold[lane] = 1'b1;
    written_before = longint'(evf_events[lane]);
    for (int p = 0; p < 90; p++) begin
      send(common_packet());
    end
    wait_writes_quiet(300);
    if (longint'(evf_events[lane]) - written_before != 256) begin
      fail($sformatf("stopped lane FIFO holds %0d events, expected 256", longint'(evf_events[lane]) - written_before));
    end
    reg_write(TICK_NOW, 32'h1);
    model.tick_markers++;
    ref_cycles(10);
    wait_pmc_idle();
    check_level(lane, 3, 256, 1'b1);
    pll_hold[lane] = 1'b0;
    #((256 * 2 + neurons * 2 + 200) * period_ns);
    settle_and_check("256 events");

    // one event for the stopped lane every 4 lines, 250 in all
    for (int l = 0; l < 4; l++) begin
      int lanes_of_line [4];
      if (l % 4 == 0) begin
        lanes_of_line = '{lane, 0, 1, 2};
      end else begin
        lanes_of_line = '{4, 5, 6, 7};
      end
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, lanes_of_line[w], random.next(neurons), random.between(-50, 200));
      end
      write_line(600 + l, words);
    end
    write_entry(8'h50, make_entry(1'b1, TAG, 600, 4, 1));
    pll_hold[lane] = 1'b1;
    written_before = longint'(evf_events[lane]);
    for (int p = 0; p < 250; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h50, 8'd0)));
    end
    drain();

    // A lone last event may wait in staging for its partner or a marker
    spaced = int'(longint'(evf_events[lane]) - written_before);
    if (spaced != 250 && spaced != 249) begin
      fail($sformatf("stopped lane FIFO holds %0d spaced events, expected 250 or 249 and one staged", spaced));
    end
    for (int i = 0; i < LANES; i++) begin
      if (i != lane && model.lanes[i].stream.size() != 0) begin
        fail($sformatf("lane %0d has %0d events not written while lane %0d was stopped", i, model.lanes[i].stream.size(), lane));
      end
    end
    reg_write(TICK_NOW, 32'h1);
    model.tick_markers++;
    ref_cycles(10);
    wait_pmc_idle();
    check_level(lane, 2, spaced, 1'b1);
    if (model.lanes[lane].stream.size() != 0) begin
      fail("the staged event was not written ahead of the marker");
    end
    pll_hold[lane] = 1'b0;
    #((256 * 2 + neurons * 2 + 200) * period_ns);
    settle_and_check("250 spaced events");

    // one word for lane 6 in every line, at a random place
    stopped = 6;
    for (int l = 0; l < 4; l++) begin
      int place;
      place = random.next(4);
      for (int w = 0; w < 4; w++) begin
        int other;
        other    = (stopped + 1 + (l + w) % 7) % LANES;
        words[w] = make_synapse(1'b1, (w == place) ? stopped : other, random.next(neurons), random.between(-40, 60));
      end
      write_line(610 + l, words);
    end
    write_entry(8'h51, make_entry(1'b1, TAG, 610, 4, 1));

    // Once the stopped lane's FIFO is full, the line buffer holds lines that
    // it cannot release and the streamer stalls with packets behind it.
    // Nothing may be lost when the lane runs again.
    pll_hold[stopped] = 1'b1;
    written_before    = longint'(evf_events[stopped]);
    for (int p = 0; p < 96; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h51, 8'd0)));
    end
    wait_writes_quiet(300);
    if (longint'(evf_events[stopped]) - written_before != 256) begin
      fail($sformatf("stopped lane FIFO holds %0d events, expected 256", longint'(evf_events[stopped]) - written_before));
    end
    if (send_queue.size() == 0) begin
      fail("the streamer did not stall behind the stopped lane");
    end
    $display("FIGURE stopped_lane_fifo_events %0d", longint'(evf_events[stopped]) - written_before);
    pll_hold[stopped] = 1'b0;
    settle_and_check("stopped lane with a word in every line");

    fifo_lone_phase();
    fifo_fill_bound();
  endtask

  // A lone event that finds its lane's FIFO empty is written in a word of its
  // own, so once pairs follow, the stopped lane's FIFO is full at 255 events.
  // It runs after the other phases of fifo_full, on their programming.
  task automatic fifo_lone_phase();
    logic [31:0] words [4];
    longint      written_before;
    int          lane;
    lane = 2;
    note("fifo_full: a lone event into a stopped lane's empty FIFO, then pairs until the FIFO is full at 255 events");

    // one event for the stopped lane
    words[0] = make_synapse(1'b1, lane, random.next(neurons), random.between(-50, 200));
    for (int w = 1; w < 4; w++) begin
      words[w] = make_synapse(1'b1, 3 + w, random.next(neurons), random.between(-50, 200));
    end
    write_line(620, words);
    write_entry(8'h52, make_entry(1'b1, TAG, 620, 1, 1));
    pll_hold[lane] = 1'b1;
    written_before = longint'(evf_events[lane]);
    send(make_packet(2'd0, make_key(TAG, 8'h52, 8'd0)));
    wait_writes_quiet(300);
    if (longint'(evf_events[lane]) - written_before != 1) begin
      fail($sformatf("the lone event into the empty FIFO was not written alone: %0d events written", longint'(evf_events[lane]) - written_before));
    end

    // pairs behind it
    for (int p = 0; p < 90; p++) begin
      send(common_packet());
    end
    wait_writes_quiet(300);
    if (longint'(evf_events[lane]) - written_before != 255) begin
      fail($sformatf("stopped lane FIFO holds %0d events behind a lone word, expected 255", longint'(evf_events[lane]) - written_before));
    end
    pll_hold[lane] = 1'b0;
    settle_and_check("lone word then pairs");
  endtask

  // A running lane whose FIFO is kept full holds words in its read pipeline
  // and prefetch buffer. Those words must count in the fill until they are
  // freed to the write side, so the fill at a tick never exceeds 256. Rows
  // of 16 events are topped up to keep 192 events behind the FIFO, and the
  // ticks come every 400 ns. Each marker then follows the last by about 100
  // events, so every update at PL1 finishes before the next marker.
  task automatic fifo_fill_bound();
    logic [31:0] words [4];
    logic [31:0] status;
    realtime     start;
    int          lane;
    int          row;
    int          fill;
    int          lowest;
    int          highest;
    lane    = 0;
    row     = 0;
    lowest  = 511;
    highest = 0;
    note("fifo_full: lane 0 at PL1 with its FIFO kept full, fill read at every tick, then th1 and th2 257");

    // four rows of four lines for lane 0 alone
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 4; w++) begin
        words[w] = make_synapse(1'b1, lane, random.next(neurons), random.between(-30, 40));
      end
      write_line(660 + l, words);
    end
    write_entry(8'h54, make_entry(1'b1, TAG, 660, 4, 4));

    // PL1 at any fill for lane 0, PL3 for the others
    for (int i = 0; i < LANES; i++) begin
      if (i != lane && model.lanes[i].pmc_th != 0) begin
        lane_write(i, PMC_TH, 32'h0);
      end
    end
    lane_write(lane, PMC_TH, 32'h01FF_01FF);
    tick_and_wait();
    wait_lane_idle(lane);
    for (int p = 0; p < 28; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h54, 8'(row))));
      row = (row + 1) % 4;
    end
    core_cycles(600);

    // from tick 8, th1 = th2 = 257 sends the lane to PL3 at any fill above 256
    for (int t = 0; t < 14; t++) begin
      if (t == 8) begin
        lane_write(lane, PMC_TH, 32'h0101_0101);
      end
      while (model.lanes[lane].stream.size() + 16 * send_queue.size() < 192) begin
        send(make_packet(2'd0, make_key(TAG, 8'h54, 8'(row))));
        row = (row + 1) % 4;
      end
      start = $realtime;
      tick_now();
      ref_cycles(1);
      lane_read(lane, PMC_STATUS, status);
      fill = int'(status[24:16]);
      lowest  = (fill < lowest) ? fill : lowest;
      highest = (fill > highest) ? fill : highest;
      if (fill > 256) begin
        fail($sformatf("lane %0d fill %0d at tick %0d, above the 256 events of a full FIFO", lane, fill, t));
      end
      if (int'(status[1:0]) != 1 || status[2] || level_for(model.lanes[lane].pmc_th, fill) != 1) begin
        fail($sformatf("lane %0d PMC_STATUS 0x%08h at tick %0d, expected PL1 and idle", lane, status, t));
      end
      while ($realtime - start < 40.0 * ref_period_ns) begin
        @(posedge ref_clk);
      end
    end
    note($sformatf("lane %0d fill %0d to %0d at the ticks with its FIFO full", lane, lowest, highest));
    if (lowest < 240) begin
      fail($sformatf("lane %0d fill fell to %0d: the FIFO was not kept full", lane, lowest));
    end

    // Back to PL3 to drain the rows. The next marker waits until the FIFO
    // is empty, or it would follow the last one directly.
    lane_write(lane, PMC_TH, 32'h0);
    tick_now();
    wait_lane_idle(lane);
    drain();
    wait_update();
    settle_and_check("full FIFO at PL1");
  endtask

  task automatic wait_lane_idle(int lane);
    logic [31:0] status;
    int          reads;
    reads = 0;
    forever begin
      ref_cycles(4);
      lane_read(lane, PMC_STATUS, status);
      if (!status[2]) begin
        break;
      end
      reads++;
      if (reads > 100) begin
        fail($sformatf("lane %0d power controller stays busy", lane));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Test: table misses and malformed packets
  // ==========================================================================

  // Population table collision: two source lanes of one tile, same neuron
  task automatic test_misses();
    logic [31:0] words [4];
    note("misses: packet types 1 to 3, table misses, invalid words, neurons above NEURONS, two source lanes");
    start_tile(5, 1'b0);
    program_key_base(32'h9999_9800);
    all_lanes_full_speed();
    program_lanes(1500, 2500);
    lane_write(4, LIF_THRESH, 32'd2000);

    for (int l = 700; l < 720; l++) begin
      for (int w = 0; w < 4; w++) begin
        int choice;
        int neuron;
        choice   = random.next(10);
        neuron   = (choice < 2) ? neurons + random.next(256 - neurons) : random.next(neurons);
        words[w] = make_synapse(choice != 9, (l + 3 * w) % 8, neuron, random.between(-100, 600));
      end
      write_line(l, words);
    end
    for (int l = 1016; l < 1024; l++) begin
      write_spread_line(l, -100, 600, 10);
    end
    for (int l = 0; l < 8; l++) begin
      write_spread_line(l, -100, 600, 10);
    end
    words    = '{default: 32'h0};
    words[0] = make_synapse(1'b1, 4, 7, 3000);
    write_line(725, words);
    words    = '{default: 32'h0};
    words[1] = make_synapse(1'b1, 4, 8, 3000);
    write_line(729, words);
    write_entry(8'h60, make_entry(1'b1, 16'hBEEF, 700, 2, 10));
    write_entry(8'h61, make_entry(1'b0, 16'hBEEF, 700, 2, 10));
    write_entry(8'h62, make_entry(1'b1, 16'hBEEF, 700, 0, 5));
    write_entry(8'h63, make_entry(1'b1, 16'hBEEF, 1016, 20, 1));
    write_entry(8'h28, make_entry(1'b1, 16'hCAFE, 720, 1, 8));
    write_entry(8'h29, make_entry(1'b1, 16'hCAFE, 724, 1, 8));

    for (int p = 0; p < 80; p++) begin
      int choice;
      choice = random.next(11);
      case (choice)
        0 : send(make_packet(2'(1 + random.next(3)), make_key(16'hBEEF, 8'h60, 8'(random.next(10)))));
        1 : send(make_packet(2'd0, make_key(16'hBEEF, 8'h61, 8'(random.next(10)))));
        2 : send(make_packet(2'd0, make_key(16'hBEEE, 8'h60, 8'(random.next(10)))));
        3 : send(make_packet(2'd0, make_key(16'hBEEF, 8'h60, 8'(10 + random.next(246)))));
        4 : send(make_packet(2'd0, make_key(16'hBEEF, 8'h62, 8'(random.next(5)))));
        5 : send(make_packet(2'd0, make_key(16'hBEEF, 8'h63, 8'd0)));
        6 : send(make_packet(2'd0, make_key(16'hCAFE, 8'h28, 8'd5)));
        7 : send(make_packet(2'd0, make_key(16'hCAFE, 8'h29, 8'd5)));
        8 : send({2'd0, 6'(1 + random.next(63)), make_key(16'hBEEF, 8'h60, 8'(random.next(10)))});
        default : send(make_packet(2'd0, make_key(16'hBEEF, 8'h60, 8'(random.next(10)))));
      endcase
    end
    settle_and_check("misses");
    if (model.lookup_miss == 0 || model.rx_drop_type == 0) begin
      fail("misses run produced no miss or no type drop");
    end

    // the two source lanes each reach their own row
    send(make_packet(2'd0, make_key(16'hCAFE, 8'h28, 8'd5)));
    send(make_packet(2'd0, make_key(16'hCAFE, 8'h29, 8'd5)));
    drain();
    if (model.lanes[4].pending_input(7) < 3000 || model.lanes[4].pending_input(8) < 3000) begin
      fail("model did not route the two source lanes to their rows");
    end
    settle_and_check("two source lanes");
  endtask

  // ==========================================================================
  // Test: overrun
  // ==========================================================================

  // Overrun: transmit credits withheld while markers reach a slow lane
  task automatic test_overrun();
    logic [31:0] words [4];
    logic [31:0] value;
    int          lane;
    int          sums [$];
    int          threshold;
    lane = 5;
    note("overrun: lane 5 at PL1 stalls its update on transmit credits while markers arrive");
    grant_window = 6;
    start_tile(5, 1'b0);
    program_key_base(32'h5555_0000);
    for (int i = 0; i < LANES; i++) begin
      if (i != lane) begin
        write_lane_parameters(i, 32767, 0, 0);
        lane_write(i, PMC_TH, 32'h0);
      end
    end
    write_lane_parameters(lane, -32768, 0, 0);
    lane_write(lane, PMC_TH, 32'h01FF_01FF);
    for (int l = 800; l < 816; l++) begin
      words[0] = make_synapse(1'b1, lane, random.next(neurons), random.between(10, 60));
      for (int w = 1; w < 4; w++) begin
        words[w] = make_synapse(1'b1, (lane + w) % 8, random.next(neurons), random.between(1, 20));
      end
      write_line(l, words);
    end
    write_entry(8'h70, make_entry(1'b1, TAG, 800, 16, 1));

    // first tick: lane 5 moves to PL1 and every neuron spikes
    tick_and_wait();
    wait_update();
    wait_spikes();
    wait_pmc_idle();
    check_level(lane, 1, 0, 1'b1);

    // withhold credits, then markers arrive while the update waits
    grant_auto = 1'b0;
    for (int p = 0; p < 5; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h70, 8'd0)));
    end
    drain();
    tick_and_wait();
    model.lanes[lane].hold_update = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 5; p++) begin
        send(make_packet(2'd0, make_key(TAG, 8'h70, 8'd0)));
      end
      drain();
      tick_and_wait();
    end
    for (int p = 0; p < 5; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h70, 8'd0)));
    end

    // receive keeps flowing with no transmit credit
    drain();
    core_cycles(2000);
    if (tile_credits != 0) begin
      fail($sformatf("tile kept %0d transmit credits while its spikes waited", tile_credits));
    end

    grant_auto = 1'b1;
    wait_spikes();
    model.lanes[lane].hold_update = 1'b0;
    wait_update();

    // a threshold at the median of the merged sums shows which inputs merged
    for (int n = 0; n < neurons; n++) begin
      sums.push_back(model.lanes[lane].pending_input(n));
    end
    sums.sort();
    threshold = sums[neurons / 2];
    if (threshold <= 0) begin
      threshold = 1;
    end
    lane_write(lane, LIF_THRESH, 32'(threshold) & 32'h0000_FFFF);
    ref_cycles(20);
    settle_and_check("overrun");
    lane_read(lane, LANE_OVERRUNS, value);
    if (value != 2) begin
      fail($sformatf("lane %0d LANE_OVERRUNS %0d, expected 2", lane, value));
    end
  endtask

  // ==========================================================================
  // Test: credits
  // ==========================================================================

  // Wait for rx_clk to lead core_clk by a part of the period
  task automatic wait_rx_lead(real lead);
    realtime rx_rise;
    real     last;
    real     now;
    last = 1.0;
    forever begin
      @(posedge rx_clk);
      rx_rise = $realtime;
      @(posedge core_clk);
      now = ($realtime - rx_rise) / period_ns;
      if (last < lead && now >= lead) begin
        break;
      end
      last = now;
    end
  endtask

  // Link reset with 48 rows of no lines waiting at the router
  task automatic reset_link_under_grant();
    #(0.23 * period_ns);
    rst_rx_n = 1'b0;
    core_cycles(2);
    for (int p = 0; p < 48; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h91, 8'(p))));
    end
    core_cycles(18);
    #(0.4 * period_ns);
    rst_rx_n = 1'b1;
    drain(100, 4000);
    if (credits_since_release != 16 + 48) begin
      fail($sformatf("%0d receive credits after the link reset and 48 packets, expected 64", credits_since_release));
    end
  endtask

  // Receive credit loop: the credit latency at every phase of rx_clk, then
  // sustained traffic against a router that needs 5 cycles for each credit.
  // The latency bounds are the built pipeline's own figures, so a credit
  // that leaves one cycle early or late fails.
  localparam int CREDIT_LATENCY_MIN = 8;
  localparam int CREDIT_LATENCY_MAX = 9;
  localparam int ROUTER_LOOP_CYCLES = 5;

  task automatic measure_credit_loop();
    longint start_packet;
    longint first_packet;
    longint first_edge;
    longint last_packet;
    longint last_edge;
    real    packets_per_cycle;

    // lone packets of empty rows, spaced to cross every phase
    drain();
    credit_timing = 1'b1;
    for (int p = 0; p < 48; p++) begin
      int prior;
      prior = credit_samples;
      send(make_packet(2'd0, make_key(TAG, 8'h91, 8'(p))));
      for (int c = 0; c < 60 && credit_samples == prior; c++) begin
        @(posedge core_clk);
      end
      if (credit_samples == prior) begin
        fail($sformatf("packet %0d returned no receive credit within 60 cycles", p));
      end
      core_cycles(8 + random.next(13));
    end

    // rx_clk runs 0.3% slower than core_clk here, so that the tile's one
    // packet per core_clk cycle never holds the link below one per rx_clk cycle
    rx_period_ns = 1.003 * period_ns;
    router_loop  = ROUTER_LOOP_CYCLES;
    start_packet = packets_sent;
    for (int p = 0; p < 1400; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h91, 8'(random.next(255)))));
    end
    while (packets_sent - start_packet < 200) begin
      @(posedge rx_clk);
    end
    first_packet = packets_sent;
    first_edge   = last_arrival_edge;
    while (packets_sent - start_packet < 1200) begin
      @(posedge rx_clk);
    end
    last_packet = packets_sent;
    last_edge   = last_arrival_edge;
    if (send_queue.size() == 0) begin
      fail("credit loop window was not sustained: the router ran out of packets");
    end
    packets_per_cycle = real'(last_packet - first_packet) / real'(last_edge - first_edge);
    drain();
    router_loop   = 0;
    rx_period_ns  = 0.997 * period_ns;
    credit_timing = 1'b0;

    $display("FIGURE rx_credit_latency_min_cycles %0d", credit_latency_min);
    $display("FIGURE rx_credit_latency_max_cycles %0d", credit_latency_max);
    $display("FIGURE link_packets_per_cycle %0.3f", packets_per_cycle);
    if (credit_samples != 48 + 1400) begin
      fail($sformatf("%0d receive credits timed, expected %0d", credit_samples, 48 + 1400));
    end
    if (credit_latency_min < CREDIT_LATENCY_MIN || credit_latency_max > CREDIT_LATENCY_MAX) begin
      fail($sformatf("receive credit left %0d to %0d rx_clk cycles after its packet, expected %0d to %0d",
                     credit_latency_min, credit_latency_max, CREDIT_LATENCY_MIN, CREDIT_LATENCY_MAX));
    end
    if (last_packet - first_packet != last_edge - first_edge) begin
      fail($sformatf("link carried %0.3f packets a cycle with 16 credits and a %0d-cycle router loop, expected 1",
                     packets_per_cycle, ROUTER_LOOP_CYCLES));
    end
  endtask

  task automatic test_credits();
    note("credits: router released 32 cycles late, 255 transmit credits, full-rate short rows");
    grant_window = 255;
    start_tile(32, 1'b0);
    program_key_base(32'hCCCC_0800);
    all_lanes_full_speed();
    program_lanes(300, 900);
    for (int l = 0; l < 16; l++) begin
      write_spread_line(l, 0, 400, 0);
    end
    write_entry(8'h90, make_entry(1'b1, TAG, 0, 2, 8));
    write_entry(8'h91, make_entry(1'b1, TAG, 0, 0, 255));
    begin
      int cycles;
      cycles = 0;
      while (tile_credits < 255 && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
    end
    reg_expect(TX_CREDITS, 32'd255, "TX_CREDITS after 255 grants");

    // grants past 255 are lost and the count stays at 255
    grant_auto   = 1'b0;
    grant_manual = 3;
    while (grant_manual > 0) begin
      @(posedge core_clk);
    end
    core_cycles(20);
    reg_expect(TX_CREDITS, 32'd255, "TX_CREDITS after three grants past 255");
    tile_credits = 255;
    grant_auto   = 1'b1;

    for (int p = 0; p < 300; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h90, 8'(random.next(8)))));
    end
    settle_and_check("credits");

    // A second link reset with the router 31 cycles late. Rows of no lines
    // wait at the router and leave with each credit of the initial grant, so
    // entries are freed while the grant is still being issued.
    router_lag = 31;
    grant_window = 32;
    reset_link_under_grant();

    // Again with the late launch at six phases of rx_clk against core_clk.
    // At some of them eight entries are freed before the grant ends, the
    // most receive credits that the tile can owe the router.
    launch_late = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      wait_rx_lead((phase + 0.5) / 6.0);
      reset_link_under_grant();
    end
    launch_late = 1'b0;
    for (int p = 0; p < 200; p++) begin
      send(make_packet(2'd0, make_key(TAG, 8'h90, 8'(random.next(8)))));
    end
    settle_and_check("credits after the link reset");
    if (credits_since_release < 16 + 200) begin
      fail($sformatf("only %0d receive credits came back for 200 packets", credits_since_release - 16));
    end

    measure_credit_loop();
    settle_and_check("receive credit loop");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  bit run_started = 1'b0;

  initial begin
    int  seed;
    bit  known;
    #0;
    seed = 1;
    foreach (test_name[k]) begin
      seed = seed * 31 + int'(test_name[k]);
    end
    random = new(seed);
    note($sformatf("test %s", test_name));
    known = 1'b0;
    known |= test_name == "workload";
    known |= test_name == "latency";
    known |= test_name == "reset_core";
    known |= test_name == "reset_rx";
    known |= test_name == "reset_ref";
    known |= test_name == "reset_pe";
    known |= test_name == "levels";
    known |= test_name == "memory";
    known |= test_name == "fifo_full";
    known |= test_name == "misses";
    known |= test_name == "overrun";
    known |= test_name == "credits";
    if (!known) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    run_started = 1'b1;
  end

  // One process a test keeps each compiled coroutine small
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_rx") begin
      test_reset_rx();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_ref") begin
      test_reset_ref();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_pe") begin
      test_reset_pe();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "levels") begin
      test_levels();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "memory") begin
      test_memory();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fifo_full") begin
      test_fifo_full();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "misses") begin
      test_misses();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "overrun") begin
      test_overrun();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credits") begin
      test_credits();
      finish_run();
    end
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(150000.0 * period_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  always @(posedge core_clk) begin
    if (errors > 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

endmodule
