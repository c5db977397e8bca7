`timescale 1ns / 1ps

// Self-checking top-level testbench of Cutter-SCE
module cutter_sce_tb;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'd0;
  localparam logic [7:0] ADDRESS_LAYER = 8'd1;
  localparam logic [7:0] ADDRESS_CONTROL = 8'd2;
  localparam logic [7:0] ADDRESS_STATUS = 8'd3;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int WEIGHT_LENGTH_ERROR = 8;
  localparam int TILE_SIZE_ERROR = 9;
  localparam int SITE_COUNT_ERROR = 10;
  localparam int LOAD_ORDER_ERROR = 11;
  localparam int START_REFUSED = 16;
  localparam int CORE_RESET_SEEN = 17;
  localparam logic [31:0] STATUS_MASK = 32'h0003_0F03;
  localparam logic [31:0] ERROR_MASK = 32'h0000_0F00;

  // array size of the RTL build
  localparam int COLUMNS = cutter_pkg::ARRAY_COLUMNS;
  localparam int GROUPS_MAX = (32 + COLUMNS - 1) / COLUMNS;
  localparam logic [31:0] ID_VALUE = {16'h5CE0, 8'(GROUPS_MAX), 8'(COLUMNS)};
  localparam int WEIGHT_BEATS = 54 * COLUMNS + 1;

  // Packets of a case, in file order
  localparam int PACKET_CLEAR = 0;
  localparam int PACKET_FEATURES = 1;
  localparam int PACKET_HASH = 2;
  localparam int PACKET_WEIGHTS = 3;

  // Inputs change this long after a clock edge, so that no register behind a clock gate
  // can take a value that was driven at the same edge.
  localparam realtime DRIVE_DELAY = 0.1;

  // Clocks
  real period_ns = 0.8889;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring clock at a phase unrelated to the core clock
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic load_tvalid = 1'b0;
  logic load_tlast = 1'b0;
  logic [1:0] load_tdest = 2'd0;
  logic [127:0] load_tdata = '0;
  logic load_tready;

  logic site_tvalid = 1'b0;
  logic site_tlast = 1'b0;
  logic [31:0] site_tdata = '0;
  logic site_tready;

  logic out_tvalid;
  logic out_tlast;
  logic [31:0] out_tdata;
  logic out_tready = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cutter_sce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .load_tvalid(load_tvalid),
    .load_tlast(load_tlast),
    .load_tdest(load_tdest),
    .load_tdata(load_tdata),
    .load_tready(load_tready),
    .site_tvalid(site_tvalid),
    .site_tlast(site_tlast),
    .site_tdata(site_tdata),
    .site_tready(site_tready),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tdata(out_tdata),
    .out_tready(out_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // $finish lets the calling process run on to its next wait, so it is stopped here
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // a run that hangs ends here, at about twice the workload's time and three times any other run's
  initial begin
    #1us;
    if (test_name == "workload")
      #(149us * GROUPS_MAX / 8);
    else
      #(49us * GROUPS_MAX / 8);
    fatal("watchdog: the run did not finish in time");
  end

  // Case storage
  localparam int CASES = 8;
  localparam int LOAD_POOL = 16384;
  localparam int SITE_POOL = 8192;
  localparam int OUT_POOL = 8192;

  logic [130:0] load_pool[LOAD_POOL];
  logic [24:0] site_pool[SITE_POOL];
  logic [32:0] out_pool[OUT_POOL];
  logic [31:0] shape[8];

  string case_name[CASES];
  int case_sites[CASES];
  int case_groups[CASES];
  int case_relu[CASES];
  int case_load_base[CASES];
  int case_load_beats[CASES];
  int case_site_base[CASES];
  int case_site_beats[CASES];
  int case_out_base[CASES];
  int case_out_beats[CASES];
  int case_packet_first[CASES][16];
  int case_packet_beats[CASES][16];
  int load_used = 0;
  int site_used = 0;
  int out_used = 0;

  task automatic read_case_now(int slot, string name);
    string stem;
    int packet;
    stem = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      shape[i] = '0;
    $readmemh({stem, ".shape.hex"}, shape);
    if (shape[6] != COLUMNS || shape[0] == 0 || shape[1] == 0)
      fatal($sformatf("case %s: bad or missing shape file", name));
    case_name[slot] = name;
    case_sites[slot] = int'(shape[0]);
    case_groups[slot] = int'(shape[1]);
    case_relu[slot] = int'(shape[2]);
    case_load_beats[slot] = int'(shape[3]);
    case_site_beats[slot] = int'(shape[4]);
    case_out_beats[slot] = int'(shape[5]);
    if (load_used + case_load_beats[slot] > LOAD_POOL || site_used + case_site_beats[slot] > SITE_POOL ||
        out_used + case_out_beats[slot] > OUT_POOL)
      fatal($sformatf("case %s does not fit the bench's pools", name));

    case_load_base[slot] = load_used;
    case_site_base[slot] = site_used;
    case_out_base[slot] = out_used;
    $readmemh({stem, ".load.hex"}, load_pool, load_used, load_used + case_load_beats[slot] - 1);
    $readmemh({stem, ".site.hex"}, site_pool, site_used, site_used + case_site_beats[slot] - 1);
    $readmemh({stem, ".out.hex"}, out_pool, out_used, out_used + case_out_beats[slot] - 1);
    load_used += case_load_beats[slot];
    site_used += case_site_beats[slot];
    out_used += case_out_beats[slot];

    // packet boundaries from tlast
    packet = 0;
    case_packet_first[slot][0] = case_load_base[slot];
    for (int i = 0; i < case_load_beats[slot]; i++) begin
      if (load_pool[case_load_base[slot] + i][128]) begin
        case_packet_beats[slot][packet] = case_load_base[slot] + i + 1 - case_packet_first[slot][packet];
        packet++;
        if (packet < 16)
          case_packet_first[slot][packet] = case_load_base[slot] + i + 1;
      end
    end
    if (packet != int'(shape[7]) || packet != PACKET_WEIGHTS + case_groups[slot])
      fatal($sformatf("case %s: %0d packets in the load file, expected %0d", name, packet, shape[7]));
  endtask

  function automatic logic [31:0] layer_word(int slot);
    return {7'd0, 1'(case_relu[slot]), 4'd0, 4'(case_groups[slot]), 6'd0, 10'(case_sites[slot])};
  endfunction

  // Bench state shared by the stream processes
  longint core_cycle = 0;
  logic core_reset_sampled = 1'b0;

  // layer_active spans the first site_tready after a start up to the layer's last output beat
  logic layer_pending = 1'b0;
  logic layer_active = 1'b0;
  longint ready_cycle = -1;
  real ready_ns = 0.0;
  longint last_out_cycle = -1;
  real last_out_ns = 0.0;
  longint load_taken_at_end = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Load source
  logic [130:0] load_queue[$];
  int load_gap_percent = 0;
  logic load_flush = 1'b0;
  longint load_taken = 0;
  longint load_mark = -1;
  longint load_mark_cycle = -1;
  longint clear_taken_cycle = -1000;
  real clear_taken_ns = 0.0;
  longint weight_packets_taken = 0;
  int weight_beats_taken = 0;
  logic paused_with_ready = 1'b0;

  always @(posedge core_clk) begin : load_source
    // Two beats into a weight packet, a cycle without a beat must not lower load_tready, so a pause
    // of the source costs no cycle.
    if (paused_with_ready && !load_tready && core_rst_n)
      fail($sformatf("load_tready fell in a pause after beat %0d of a weight packet", weight_beats_taken));
    paused_with_ready = weight_beats_taken >= 2 && load_tready && !load_tvalid && core_rst_n;

    if (load_tvalid && load_tready && core_rst_n) begin
      if (core_cycle - clear_taken_cycle < 256)
        fail($sformatf("load beat taken %0d cycles after a hash clear, which takes 256", core_cycle - clear_taken_cycle));
      if (layer_active && load_tdest != 2'd2)
        fail($sformatf("load beat of type %0d taken while a layer runs", load_tdest));
      if (load_tdest == 2'd3) begin
        clear_taken_cycle = core_cycle;
        clear_taken_ns = $realtime;
      end
      if (load_tdest == 2'd2 && load_tlast)
        weight_packets_taken++;
      if (load_tdest == 2'd2 && !load_tlast)
        weight_beats_taken++;
      else
        weight_beats_taken = 0;
      load_taken++;
      if (load_taken == load_mark)
        load_mark_cycle = core_cycle;
      void'(load_queue.pop_front());
    end else if (load_tvalid && load_tready) begin
      // a beat offered at the edge that starts a core reset is lost, as any packet in flight
      void'(load_queue.pop_front());
    end
    if (!core_rst_n)
      weight_beats_taken = 0;

    if (load_flush) begin
      load_queue.delete();
      load_flush = 1'b0;
      load_tvalid <= #(DRIVE_DELAY) 1'b0;
    end else if (!load_tvalid || load_tready) begin
      if (load_queue.size() != 0 && $urandom_range(99) >= load_gap_percent) begin
        load_tvalid <= #(DRIVE_DELAY) 1'b1;
        load_tdest <= #(DRIVE_DELAY) load_queue[0][130:129];
        load_tlast <= #(DRIVE_DELAY) load_queue[0][128];
        load_tdata <= #(DRIVE_DELAY) load_queue[0][127:0];
      end else begin
        load_tvalid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  function automatic void push_beat(logic [130:0] beat);
    // hash entry beats carry noise in the bits that the engine ignores
    if (beat[130:129] == 2'd1) begin
      beat[127:50] = {$urandom, $urandom, $urandom};
      beat[15:10] = 6'($urandom);
    end
    load_queue.push_back(beat);
  endfunction

  // packets first to last of a case; a length of 0 or more cuts or stretches one weight packet to that many beats
  function automatic void send_now(int slot, int first, int last, int length);
    logic [130:0] beat;
    for (int packet = first; packet <= last; packet++) begin
      if (length < 0) begin
        for (int i = 0; i < case_packet_beats[slot][packet]; i++)
          push_beat(load_pool[case_packet_first[slot][packet] + i]);
      end else begin
        for (int i = 0; i < length; i++) begin
          beat = load_pool[case_packet_first[slot][packet] + (i % WEIGHT_BEATS)];
          beat[128] = (i == length - 1);
          push_beat(beat);
        end
      end
    end
  endfunction

  task automatic wait_loads_now(int limit);
    for (int i = 0; i < limit; i++) begin
      if (load_queue.size() == 0 && !load_tvalid)
        return;
      @(posedge core_clk);
    end
    fatal($sformatf("load stream stuck with %0d beats left (load_tready %b)", load_queue.size(), load_tready));
  endtask

  // Site source
  logic [32:0] site_queue[$];
  int site_gap_percent = 0;
  logic site_flush = 1'b0;
  longint site_taken = 0;
  longint site_budget = 0;
  longint first_site_cycle = -1;
  longint site_mark = -1;
  longint site_mark_cycle = -1;

  always @(posedge core_clk) begin : site_source
    if (layer_pending && site_tready && core_rst_n) begin
      layer_pending = 1'b0;
      layer_active = 1'b1;
      ready_cycle = core_cycle;
      ready_ns = $realtime;
    end

    if (site_tvalid && site_tready && core_rst_n) begin
      if (site_budget == 0)
        fail("site beat taken while no layer wants sites");
      else
        site_budget--;
      if (first_site_cycle < 0)
        first_site_cycle = core_cycle;
      site_taken++;
      if (site_taken == site_mark)
        site_mark_cycle = core_cycle;
      void'(site_queue.pop_front());
    end else if (site_tvalid && site_tready) begin
      void'(site_queue.pop_front());
    end

    if (site_flush) begin
      site_queue.delete();
      site_flush = 1'b0;
      site_tvalid <= #(DRIVE_DELAY) 1'b0;
    end else if (!site_tvalid || site_tready) begin
      if (site_queue.size() != 0 && $urandom_range(99) >= site_gap_percent) begin
        site_tvalid <= #(DRIVE_DELAY) 1'b1;
        site_tlast <= #(DRIVE_DELAY) site_queue[0][32];
        site_tdata <= #(DRIVE_DELAY) site_queue[0][31:0];
      end else begin
        site_tvalid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  function automatic void push_sites(int slot, int first, int count);
    logic [24:0] beat;
    for (int i = first; i < first + count; i++) begin
      beat = site_pool[case_site_base[slot] + i];
      // bits 31 to 24 are ignored by the engine
      site_queue.push_back({beat[24], 8'($urandom), beat[23:0]});
    end
  endfunction

  function automatic void send_sites_now(int slot);
    push_sites(slot, 0, case_site_beats[slot]);
  endfunction

  // Output sink
  logic [32:0] expect_queue[$];
  int expect_label[$];
  int out_ready_percent = 100;
  longint out_stall_until = 0;
  int stall_on_first_valid = 0;
  int stall_after_mark = 0;
  int pass_check_sites = 0;
  longint pass_check_base = 0;
  longint pass_check_packets = 0;
  longint out_taken = 0;
  longint out_mark = -1;
  longint out_mark_cycle = -1;
  longint first_out_cycle = -1;
  longint progress_cycle = 0;
  logic out_ready_enable = 1'b0;
  logic out_held = 1'b0;
  logic [32:0] out_held_beat = '0;

  always @(posedge core_clk) begin : output_sink
    if (out_held && core_rst_n && !core_reset_sampled && (!out_tvalid || {out_tlast, out_tdata} != out_held_beat))
      fail($sformatf("output beat %09h changed or dropped while out_tready was low", out_held_beat));
    out_held <= out_tvalid && !out_tready && core_rst_n;
    out_held_beat <= {out_tlast, out_tdata};

    if (out_tvalid && out_tready && core_rst_n) begin
      progress_cycle = core_cycle;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected output beat tlast %b data %08h", out_tlast, out_tdata));
      end else begin
        // A pass must not send before its own weight packet has been accepted.
        if (pass_check_sites != 0 && (out_taken - pass_check_base) % pass_check_sites == 0 &&
            weight_packets_taken - pass_check_packets <= (out_taken - pass_check_base) / pass_check_sites)
          fail($sformatf("pass %0d sent its first beat %08h with only %0d of the layer's weight packets accepted",
                         (out_taken - pass_check_base) / pass_check_sites, out_tdata,
                         weight_packets_taken - pass_check_packets));
        if ({out_tlast, out_tdata} != expect_queue[0])
          fail($sformatf("output beat %0d of case %s: got tlast %b data %08h, expected tlast %b data %08h",
                         expect_label[0] % 65536, case_name[expect_label[0] / 65536],
                         out_tlast, out_tdata, expect_queue[0][32], expect_queue[0][31:0]));
        void'(expect_queue.pop_front());
        void'(expect_label.pop_front());
        if (first_out_cycle < 0)
          first_out_cycle = core_cycle;
        if (expect_queue.size() == 0) begin
          layer_active = 1'b0;
          load_taken_at_end = load_taken;
          last_out_cycle = core_cycle;
          last_out_ns = $realtime;
        end
      end
      out_taken++;
      if (out_taken == out_mark) begin
        out_mark_cycle = core_cycle;
        if (stall_after_mark != 0)
          out_stall_until = core_cycle + stall_after_mark;
        stall_after_mark = 0;
      end
    end

    if (stall_on_first_valid != 0 && out_tvalid) begin
      out_stall_until = core_cycle + stall_on_first_valid;
      stall_on_first_valid = 0;
    end
    out_tready <= #(DRIVE_DELAY) out_ready_enable && core_cycle >= out_stall_until && $urandom_range(99) < out_ready_percent;
  end

  function automatic void expect_outputs(int slot);
    for (int i = 0; i < case_out_beats[slot]; i++) begin
      expect_queue.push_back(out_pool[case_out_base[slot] + i]);
      expect_label.push_back(slot * 65536 + i);
    end
  endfunction

  task automatic wait_outputs_now(int stall_limit);
    progress_cycle = core_cycle;
    while (expect_queue.size() != 0) begin
      if (core_cycle - progress_cycle > stall_limit)
        fatal($sformatf("no output beat for %0d cycles with %0d beats still expected (out_tvalid %b, site_tready %b, load_tready %b)",
                        stall_limit, expect_queue.size(), out_tvalid, site_tready, load_tready));
      @(posedge core_clk);
    end
  endtask

  // Reset rules at the stream ports

  always @(posedge core_clk) begin : reset_rules
    if (core_reset_sampled) begin
      if (load_tready)
        fail("load_tready high during a core reset or in the first cycle after it");
      if (site_tready)
        fail("site_tready high during a core reset or in the first cycle after it");
      if (out_tvalid)
        fail("out_tvalid high during a core reset or in the first cycle after it");
    end
    core_reset_sampled <= !core_rst_n;
  end

  // Cycle n after a core reset is the nth cycle with core_rst_n high. The reset's hash clear holds
  // load_tready low up to cycle 257, and it rises in cycle 258 unless a layer has been started.
  localparam int RESET_READY_CYCLE = 258;
  int cycles_after_reset = 0;
  int ready_after_reset = -1;
  int reset_ready_checks = 0;

  always @(posedge core_clk) begin : reset_clear_rule
    if (!core_rst_n) begin
      cycles_after_reset = 0;
      ready_after_reset = -1;
    end else if (cycles_after_reset < RESET_READY_CYCLE) begin
      cycles_after_reset++;
      if (load_tready && ready_after_reset < 0)
        ready_after_reset = cycles_after_reset;
      if (load_tready && cycles_after_reset < RESET_READY_CYCLE)
        fail($sformatf("load_tready high in cycle %0d after a core reset, during its hash clear", cycles_after_reset));
      if (cycles_after_reset == RESET_READY_CYCLE && !layer_pending && !layer_active) begin
        reset_ready_checks++;
        if (!load_tready)
          fail($sformatf("load_tready still low in cycle %0d after a core reset", RESET_READY_CYCLE));
      end
    end
  end

  // flush drops the packets, tiles and results in flight, as a host restarting at a boundary
  task automatic core_reset_assert(logic flush);
    @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b0;
    if (flush) begin
      load_flush = 1'b1;
      site_flush = 1'b1;
      expect_queue.delete();
      expect_label.delete();
    end
    site_budget = 0;
    layer_pending = 1'b0;
    layer_active = 1'b0;
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
  endtask

  task automatic core_reset(int cycles, logic flush);
    core_reset_assert(flush);
    core_reset_release(cycles);
  endtask

  // After a core reset no layer runs, so site_tready and out_tvalid stay low until the next start.
  logic reset_quiet = 1'b0;
  int quiet_cycle = 0;
  logic quiet_site_seen = 1'b0;
  logic quiet_out_seen = 1'b0;

  always @(posedge core_clk) begin : reset_quiet_rule
    if (reset_quiet && core_rst_n) begin
      quiet_cycle++;
      if (site_tready && !quiet_site_seen) begin
        quiet_site_seen = 1'b1;
        fail($sformatf("site_tready high in cycle %0d after a one-cycle core reset, with no layer started", quiet_cycle));
      end
      if (out_tvalid && !quiet_out_seen) begin
        quiet_out_seen = 1'b1;
        fail($sformatf("out_tvalid high in cycle %0d after a one-cycle core reset, data %08h of the dropped layer",
                       quiet_cycle, out_tdata));
      end
    end
  end

  // core_rst_n is sampled low at exactly one core_clk edge. The host drops what it had in flight
  // there and queues its next stimulus in the first cycle after the reset, so it is on offer from
  // the next edge on.
  longint pulse_first_edge = 0;

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(period_ns / 4);
    core_rst_n = 1'b0;
    load_flush = 1'b1;
    site_flush = 1'b1;
    expect_queue.delete();
    expect_label.delete();
    site_budget = 0;
    layer_pending = 1'b0;
    layer_active = 1'b0;
    quiet_cycle = 0;
    quiet_site_seen = 1'b0;
    quiet_out_seen = 1'b0;
    reset_quiet = 1'b1;

    @(posedge core_clk);
    #(period_ns / 4);
    core_rst_n = 1'b1;
    pulse_first_edge = core_cycle;
    load_mark = load_taken + 1;
    load_mark_cycle = -1;
  endtask

  // the first load beat after the pulse is taken in cycle 258, once the reset's hash clear is over
  task automatic expect_load_after_pulse(string what);
    longint taken;
    for (int i = 0; i < 400 && load_mark_cycle < 0; i++)
      @(posedge core_clk);
    taken = load_mark_cycle - pulse_first_edge + 1;
    if (load_mark_cycle < 0)
      fail($sformatf("%s: no load beat taken within 400 cycles of a one-cycle core reset", what));
    else if (taken != RESET_READY_CYCLE)
      fail($sformatf("%s: first load beat taken in cycle %0d after a one-cycle core reset, expected cycle %0d",
                     what, taken, RESET_READY_CYCLE));
  endtask

  // Ring source: {reset_n, valid, data} per ring cycle
  logic [9:0] ring_queue[$];
  longint ring_sent = 0;

  always @(posedge ring_clk) begin : ring_source
    logic [9:0] entry;
    entry = {1'b1, 1'b0, 8'd0};
    if (ring_queue.size() != 0)
      entry = ring_queue.pop_front();
    ring_rst_n <= #(DRIVE_DELAY) entry[9];
    ring_in_valid <= #(DRIVE_DELAY) entry[8];
    ring_in_data <= #(DRIVE_DELAY) entry[7:0];
    ring_sent++;
  end

  function automatic void push_frame(logic [7:0] header, logic [7:0] address, logic [31:0] data);
    ring_queue.push_back({2'b11, header});
    ring_queue.push_back({2'b11, address});
    for (int i = 0; i < 4; i++)
      ring_queue.push_back({2'b11, data[8 * i +: 8]});
  endfunction

  function automatic void push_idle(int cycles, logic reset_n);
    for (int i = 0; i < cycles; i++)
      ring_queue.push_back({reset_n, 1'b0, 8'd0});
  endfunction

  // Ring node reference: every byte is forwarded one ring cycle later
  logic ring_check = 1'b0;
  logic ring_armed = 1'b0;
  int ring_position = 0;
  logic ring_execute = 1'b0;
  logic ring_header_write = 1'b0;
  logic ring_expect_valid = 1'b0;
  logic ring_expect_known = 1'b0;
  logic [7:0] ring_expect_data = '0;
  int ring_input_run = 0;
  int ring_last_input_run = 0;
  int ring_run_mismatches = 0;
  string ring_run_note = "";
  logic [7:0] ring_run[$];
  logic [47:0] ring_return_frame[$];
  int ring_return_length[$];

  always @(posedge ring_clk) begin : ring_monitor
    // compare with the prediction made at the previous edge
    if (ring_check) begin
      if (ring_out_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
      else if (ring_out_valid && ring_expect_known && ring_out_data !== ring_expect_data) begin
        ring_run_mismatches++;
        ring_run_note = $sformatf("byte %0d of the frame: got %02h, expected %02h", ring_run.size(),
                                  ring_out_data, ring_expect_data);
      end
    end

    // collect returned runs
    if (ring_check && ring_out_valid) begin
      ring_run.push_back(ring_out_data);
    end else if (ring_run.size() != 0) begin
      logic [47:0] frame;
      frame = '0;
      for (int i = 0; i < ring_run.size() && i < 6; i++)
        frame[8 * i +: 8] = ring_run[i];
      if (ring_run.size() == 6 && ring_last_input_run == 6 && ring_run_mismatches != 0)
        fail({"ring frame forwarded wrongly, ", ring_run_note});
      ring_return_frame.push_back(frame);
      ring_return_length.push_back(ring_run.size());
      ring_run.delete();
      ring_run_mismatches = 0;
    end

    // predict the byte after this edge from the inputs sampled at it
    ring_expect_known = 1'b1;
    if (!ring_rst_n) begin
      ring_check = 1'b1;
      ring_armed = 1'b0;
      ring_input_run = 0;
      ring_position = 0;
      ring_expect_valid = 1'b0;
    end else if (!ring_in_valid) begin
      ring_armed = ring_check;
      if (ring_input_run != 0)
        ring_last_input_run = ring_input_run;
      ring_input_run = 0;
      ring_position = 0;
      ring_expect_valid = 1'b0;
    end else begin
      ring_input_run++;
      ring_expect_valid = ring_armed;
      ring_expect_data = ring_in_data;
      if (ring_position == 0) begin
        ring_execute = !ring_in_data[6] && ring_in_data[5:0] == 6'd0;
        if (ring_in_data[6])
          ring_expect_data = ring_in_data;
        else if (ring_in_data[5:0] != 6'd0)
          ring_expect_data = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
        else
          ring_expect_data = ring_in_data | 8'h40;
      end else if (ring_position >= 6 || (ring_position >= 2 && ring_execute && !ring_header_write)) begin
        ring_expect_known = 1'b0;
      end
      if (ring_position == 0)
        ring_header_write = ring_in_data[7];
      ring_position++;
    end
  end

  function automatic logic [7:0] header(logic write, logic done, int hop);
    return {write, done, 6'(hop)};
  endfunction

  // Ring accesses run in one server process, which keeps the generated model small
  logic ring_request = 1'b0;
  logic ring_request_write = 1'b0;
  logic [7:0] ring_request_address = '0;
  logic [31:0] ring_request_data = '0;
  logic [31:0] ring_request_expected = '0;
  logic [31:0] ring_request_mask = '0;
  int ring_request_reads = 1;
  string ring_request_what = "";
  logic [31:0] ring_response = '0;

  initial begin : ring_server
    logic [47:0] frame;
    logic [31:0] value;
    logic matched;
    forever begin
      wait (ring_request);
      while (ring_queue.size() != 0 || ring_in_valid || ring_out_valid)
        @(posedge ring_clk);
      repeat (2) @(posedge ring_clk);
      matched = 1'b0;
      value = '0;
      for (int attempt = 0; attempt < ring_request_reads && !matched; attempt++) begin
        ring_return_frame.delete();
        ring_return_length.delete();
        push_frame(header(ring_request_write, 1'b0, 0), ring_request_address, ring_request_data);
        push_idle(1, 1'b1);
        for (int i = 0; i < 40 && ring_return_frame.size() == 0; i++)
          @(posedge ring_clk);
        if (ring_return_frame.size() == 0)
          fatal($sformatf("ring frame to address %0d did not come back", ring_request_address));
        frame = ring_return_frame.pop_front();
        if (ring_return_length.pop_front() != 6 || frame[7:0] != header(ring_request_write, 1'b1, 0) ||
            frame[15:8] != ring_request_address)
          fail($sformatf("ring frame to address %0d came back as %012h", ring_request_address, frame));
        if (ring_request_write && frame[47:16] != ring_request_data)
          fail($sformatf("ring write to address %0d came back with data %08h", ring_request_address, frame[47:16]));
        value = frame[47:16];
        matched = (value & ring_request_mask) == (ring_request_expected & ring_request_mask);
      end
      if (!matched) begin
        if (ring_request_reads == 1)
          fail($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", ring_request_what,
                         ring_request_address, value, ring_request_expected, ring_request_mask));
        else
          fatal($sformatf("%s: register %0d stays %08h, waiting for %08h under mask %08h", ring_request_what,
                          ring_request_address, value, ring_request_expected, ring_request_mask));
      end
      ring_response = value;
      ring_request = 1'b0;
    end
  end

  // reads polls up to that many times for (value & mask) == (expected & mask)
  task automatic ring_access(logic write, logic [7:0] address, logic [31:0] data, logic [31:0] expected,
                             logic [31:0] mask, int reads, string what, output logic [31:0] value);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_expected = expected;
    ring_request_mask = mask;
    ring_request_reads = reads;
    ring_request_what = what;
    ring_request = 1'b1;
    wait (!ring_request);
    value = ring_response;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, 0, 0, 1, "", ignored);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'hA5A5_A5A5, 0, 0, 1, "", value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ring_access(1'b0, address, 32'hA5A5_A5A5, expected, mask, 1, what, value);
  endtask

  function automatic logic [31:0] bit_of(int position);
    return 32'd1 << position;
  endfunction

  task automatic wait_status(logic [31:0] expected, logic [31:0] mask, int reads, string what, output logic [31:0] value);
    ring_access(1'b0, ADDRESS_STATUS, 32'hA5A5_A5A5, expected, mask, reads, what, value);
  endtask

  task automatic clear_reset_seen_now();
    logic [31:0] value;
    wait_status(bit_of(CORE_RESET_SEEN), bit_of(CORE_RESET_SEEN), 20, "core reset not seen by the ring", value);
    ring_write(ADDRESS_STATUS, bit_of(CORE_RESET_SEEN));
    expect_register(ADDRESS_STATUS, 0, bit_of(CORE_RESET_SEEN), "core_reset_seen after write 1 to clear");
  endtask

  longint layer_start_cycle = 0;
  int load_beats_at_start = 0;

  // where the layer's sites are when the start is written
  localparam int SITES_AFTER = 0;
  localparam int SITES_BEFORE = 1;
  localparam int SITES_QUEUED = 2;
  localparam int SITES_LATER = 3;

  // feature, hash and clear beats still queued would wait for the layer's end, and the weights behind them with them
  function automatic logic chunk_pending();
    if (load_tvalid && load_tdest != 2'd2)
      return 1'b1;
    foreach (load_queue[i])
      if (load_queue[i][130:129] != 2'd2)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic start_layer_now(int slot, int sites);
    logic [31:0] word;
    for (int i = 0; chunk_pending(); i++) begin
      if (i == 5000)
        fatal("chunk packets not taken before a start");
      @(posedge core_clk);
    end
    word = layer_word(slot);
    ring_write(ADDRESS_LAYER, word);
    expect_register(ADDRESS_LAYER, word, '1, "LAYER write");
    expect_outputs(slot);
    first_site_cycle = -1;
    first_out_cycle = -1;
    if (sites == SITES_BEFORE)
      send_sites_now(slot);
    site_budget += case_site_beats[slot];
    layer_pending = 1'b1;
    layer_start_cycle = core_cycle;
    load_beats_at_start = load_queue.size();
    ring_write(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_STATUS, bit_of(BUSY), bit_of(BUSY) | bit_of(START_REFUSED), "STATUS after start");
    if (sites == SITES_AFTER)
      send_sites_now(slot);
  endtask

  // wait for the layer's last beat, then for busy to clear
  task automatic finish_layer_now(int slot, logic [31:0] status);
    logic [31:0] value;
    wait_outputs_now(20000);
    wait_status(0, bit_of(BUSY), 20, {"layer of case ", case_name[slot], " never clears busy"}, value);
    if ((value & STATUS_MASK) != (status | bit_of(DONE)))
      fail($sformatf("case %s: STATUS %08h after the layer, expected %08h", case_name[slot], value & STATUS_MASK,
                     status | bit_of(DONE)));
    if (site_budget != 0)
      fail($sformatf("case %s: %0d sites not taken", case_name[slot], site_budget));
    $display("case %-16s done, %0d cycles from start to last output", case_name[slot], last_out_cycle - layer_start_cycle);
  endtask

  // Commands run in one server process, which keeps the generated model small
  typedef enum int {
    RUN_READ_CASE,
    RUN_SEND,
    RUN_SEND_SITES,
    RUN_WAIT_LOADS,
    RUN_WAIT_OUTPUTS,
    RUN_START,
    RUN_FINISH,
    RUN_CLEAR_RESET_SEEN
  } command_t;

  command_t command = RUN_SEND;
  logic command_request = 1'b0;
  int command_slot = 0;
  int command_first = 0;
  int command_last = 0;
  int command_length = 0;
  logic [31:0] command_word = '0;
  string command_text = "";

  initial begin : command_server
    forever begin
      wait (command_request);
      case (command)
        RUN_READ_CASE: read_case_now(command_slot, command_text);
        RUN_SEND: send_now(command_slot, command_first, command_last, command_length);
        RUN_SEND_SITES: send_sites_now(command_slot);
        RUN_WAIT_LOADS: wait_loads_now(command_length);
        RUN_WAIT_OUTPUTS: wait_outputs_now(command_length);
        RUN_START: start_layer_now(command_slot, command_length);
        RUN_FINISH: finish_layer_now(command_slot, command_word);
        RUN_CLEAR_RESET_SEEN: clear_reset_seen_now();
        default: fatal("unknown bench command");
      endcase
      command_request = 1'b0;
    end
  end

  task automatic run_command(command_t kind, int slot, int first, int last, int length, logic [31:0] word, string text);
    command = kind;
    command_slot = slot;
    command_first = first;
    command_last = last;
    command_length = length;
    command_word = word;
    command_text = text;
    command_request = 1'b1;
    wait (!command_request);
  endtask

  task automatic read_case(int slot, string name);
    run_command(RUN_READ_CASE, slot, 0, 0, 0, 0, name);
  endtask

  task automatic send_packet(int slot, int packet);
    run_command(RUN_SEND, slot, packet, packet, -1, 0, "");
  endtask

  task automatic send_chunk(int slot);
    run_command(RUN_SEND, slot, PACKET_CLEAR, PACKET_HASH, -1, 0, "");
  endtask

  task automatic send_weights(int slot, int group);
    run_command(RUN_SEND, slot, PACKET_WEIGHTS + group, PACKET_WEIGHTS + group, -1, 0, "");
  endtask

  // weight packet of the wrong length
  task automatic send_weights_length(int slot, int group, int beats);
    run_command(RUN_SEND, slot, PACKET_WEIGHTS + group, PACKET_WEIGHTS + group, beats, 0, "");
  endtask

  task automatic send_sites(int slot);
    run_command(RUN_SEND_SITES, slot, 0, 0, 0, 0, "");
  endtask

  task automatic wait_loads(int limit);
    run_command(RUN_WAIT_LOADS, 0, 0, 0, limit, 0, "");
  endtask

  task automatic wait_outputs(int stall_limit);
    run_command(RUN_WAIT_OUTPUTS, 0, 0, 0, stall_limit, 0, "");
  endtask

  task automatic start_layer(int slot, int sites);
    run_command(RUN_START, slot, 0, 0, sites, 0, "");
  endtask

  task automatic finish_layer(int slot, logic [31:0] status);
    run_command(RUN_FINISH, slot, 0, 0, 0, status, "");
  endtask

  task automatic clear_reset_seen();
    run_command(RUN_CLEAR_RESET_SEEN, 0, 0, 0, 0, 0, "");
  endtask

  // Power-up and layers
  task automatic power_up();
    push_idle(8, 1'b0);
    core_rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (12) @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    wait (ring_queue.size() == 0);
    repeat (4) @(posedge ring_clk);
    out_ready_enable = 1'b1;

    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID");
    expect_register(ADDRESS_LAYER, 0, '1, "LAYER after reset");
    expect_register(ADDRESS_CONTROL, 0, '1, "CONTROL reads as zero");
    expect_register(ADDRESS_STATUS, 0, bit_of(BUSY) | bit_of(DONE) | ERROR_MASK | bit_of(START_REFUSED),
                    "STATUS after reset");
    clear_reset_seen();
  endtask

  // group 0 is loaded before the start, and the others go to the idle bank pass by pass
  task automatic run_case(int slot);
    send_chunk(slot);
    send_weights(slot, 0);
    wait_loads(5000);
    start_layer(slot, SITES_AFTER);
    for (int group = 1; group < case_groups[slot]; group++)
      send_weights(slot, group);
    finish_layer(slot, 0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Tests

  // With both tile buffers free, the engine takes sites in consecutive cycles until it holds two whole tiles.
  int two_tile_sites = 0;

  function automatic void mark_two_tiles(int slot);
    int ends = 0;
    two_tile_sites = 0;
    while (ends < 2 && two_tile_sites < case_site_beats[slot]) begin
      ends += int'(site_pool[case_site_base[slot] + two_tile_sites][24]);
      two_tile_sites++;
    end
    site_mark = site_taken + two_tile_sites;
    site_mark_cycle = -1;
  endfunction

  function automatic void check_two_tiles(int slot);
    if (site_mark_cycle - first_site_cycle != two_tile_sites - 1)
      fail($sformatf("case %s: its first two tiles (%0d sites) took %0d cycles to enter", case_name[slot],
                     two_tile_sites, site_mark_cycle - first_site_cycle + 1));
  endfunction

  task automatic test_workload();
    longint sustained;
    real idle_start_ns;
    // the surface patch of the sustained test: 128 sites with 1,024 hits (8.0 per site), G = 8, ReLU on
    read_case(0, "workload");
    power_up();

    // chunk and group 0 first, the other groups as the engine takes them
    send_chunk(0);
    send_weights(0, 0);
    wait_loads(5000);
    for (int group = 1; group < case_groups[0]; group++)
      send_weights(0, group);

    if (case_groups[0] != GROUPS_MAX)
      fatal($sformatf("the workload has %0d column groups, the full layer %0d", case_groups[0], GROUPS_MAX));
    mark_two_tiles(0);
    start_layer(0, SITES_BEFORE);
    wait_outputs(20000);
    sustained = last_out_cycle - ready_cycle;
    $display("FIGURE sustained_cycles %0d", sustained);
    $display("FIGURE column_groups %0d", GROUPS_MAX);
    $display("FIGURE load_start_ns %0d", longint'(ready_ns));
    $display("FIGURE load_end_ns %0d", longint'(last_out_ns));

    // idle window, clocks running and nothing in flight
    cycles(200);
    idle_start_ns = $realtime;
    cycles(4000);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    finish_layer(0, 0);
    check_two_tiles(0);
    if (load_queue.size() != 0)
      fail("weights of later groups not all taken");

    // the same chunk in tiles of 4 sites, printed without a bound
    read_case(1, "workload_small");
    send_weights(1, 0);
    wait_loads(5000);
    for (int group = 1; group < case_groups[1]; group++)
      send_weights(1, group);
    mark_two_tiles(1);
    start_layer(1, SITES_BEFORE);
    finish_layer(1, 0);
    check_two_tiles(1);
    $display("FIGURE small_tile_cycles %0d", last_out_cycle - ready_cycle);
  endtask

  task automatic test_probe_slots();
    longint home_latency;
    longint second_latency;
    read_case(0, "probe_home");
    read_case(1, "probe_second");
    read_case(2, "probe_pair");
    read_case(3, "probe_second_all");
    power_up();

    // neighbour in its home slot
    run_case(0);
    home_latency = first_out_cycle - first_site_cycle;

    // the same chunk with that neighbour in its second slot
    send_packet(1, PACKET_CLEAR);
    send_packet(1, PACKET_HASH);
    send_weights(1, 0);
    wait_loads(5000);
    start_layer(1, SITES_AFTER);
    send_weights(1, 1);
    finish_layer(1, 0);
    second_latency = first_out_cycle - first_site_cycle;
    $display("site to output: %0d cycles with the home slot, %0d with the second slot", home_latency, second_latency);
    if (home_latency != second_latency)
      fail("a hit in the second slot takes longer than one in the home slot");

    run_case(2);

    // neighbours in their second slot at every site position, each second fold bit seen at 0 and 1
    run_case(3);
  endtask

  // Cycles from the first site_tready to the last output beat of each pass of late_handover, measured on RTL:
  // 1,006 and 1,870 at four columns, 990 and 1,854 at three, where the last tile's 16 sites drain one cycle
  // faster each. A tile end left with the empty offset 26 would hold its table until offset 25's hits are
  // done, and the next tile's probe would then fall behind.
  localparam longint LATE_HANDOVER_PASS_CYCLES = 942 + 16 * COLUMNS;
  localparam longint LATE_HANDOVER_CYCLES = 1806 + 16 * COLUMNS;

  task automatic test_probe_banks();
    longint pass_cycles;
    longint layer_cycles;
    read_case(0, "bank_poles");
    read_case(1, "probe_dense");
    power_up();

    // all keys of an offset in one bank, some tiles against the faces of the range
    run_case(0);

    // every offset hits, in tiles of one to three sites
    run_case(1);

    // offset 26 finds nothing and hands the tile end to offset 25, whose last second read has waited
    read_case(2, "end_handover");
    run_case(2);

    // offset 26 hands the tile end to offset 25 after the next tile's offset 0 has loaded
    read_case(3, "late_handover");
    send_chunk(3);
    send_weights(3, 0);
    wait_loads(5000);
    send_weights(3, 1);
    out_mark = out_taken + case_sites[3];
    out_mark_cycle = -1;
    start_layer(3, SITES_BEFORE);
    finish_layer(3, 0);
    pass_cycles = out_mark_cycle - ready_cycle;
    layer_cycles = last_out_cycle - ready_cycle;
    $display("late_handover: pass 0 ends after %0d cycles, the layer after %0d", pass_cycles, layer_cycles);
    if (pass_cycles != LATE_HANDOVER_PASS_CYCLES || layer_cycles != LATE_HANDOVER_CYCLES)
      fail($sformatf("late_handover: pass 0 and the layer took %0d and %0d cycles, expected %0d and %0d",
                     pass_cycles, layer_cycles, LATE_HANDOVER_PASS_CYCLES, LATE_HANDOVER_CYCLES));
  endtask

  task automatic test_placement();
    read_case(0, "placement_plane");
    read_case(1, "placement_full");
    power_up();
    run_case(0);
    run_case(1);
  endtask

  task automatic test_layers();
    longint sent;
    read_case(0, "layers_a");
    read_case(1, "layers_b");
    read_case(2, "layers_c");
    read_case(3, "layers_d");
    power_up();

    // G = 1, started while its group 0 is still arriving, with the next layer's sites already offered
    send_chunk(0);
    wait_loads(3000);
    sent = load_taken;
    load_gap_percent = 90;
    send_weights(0, 0);
    wait (load_taken >= sent + 30);
    start_layer(0, SITES_AFTER);
    if (load_beats_at_start == 0)
      fail("group 0 was complete at the start, so the case was not reached");
    load_gap_percent = 0;
    send_sites(1);
    finish_layer(0, 0);

    // G = 2, group 0 loaded after the previous layer is done
    send_weights(1, 0);
    wait_loads(2000);
    start_layer(1, SITES_QUEUED);
    send_weights(1, 1);
    finish_layer(1, 0);

    // G = 3, and the next layer's group 0 queued behind it, so it lands in the last pass
    send_weights(2, 0);
    wait_loads(2000);
    start_layer(2, SITES_AFTER);
    send_weights(2, 1);
    send_weights(2, 2);
    load_mark = load_taken + 2 * WEIGHT_BEATS + 1;
    send_weights(3, 0);
    finish_layer(2, 0);
    if (load_mark_cycle < 0 || load_mark_cycle > last_out_cycle)
      fail("group 0 of the next layer was not taken during the last pass");

    // G = 8
    start_layer(3, SITES_AFTER);
    for (int group = 1; group < case_groups[3]; group++)
      send_weights(3, group);
    finish_layer(3, 0);
  endtask

  task automatic test_drain_backpressure();
    read_case(0, "drain");
    power_up();
    send_chunk(0);
    send_weights(0, 0);
    wait_loads(3000);
    send_weights(0, 1);
    load_mark = load_taken + WEIGHT_BEATS + 1;
    send_weights(0, 2);

    // stall the output from the first beat on, while group 2 loads into pass 0's bank
    stall_on_first_valid = 300;
    out_mark = out_taken + 17;
    start_layer(0, SITES_AFTER);
    finish_layer(0, 0);
    $display("group 2 starts loading at cycle %0d, pass 0's last tile drains from cycle %0d", load_mark_cycle,
             out_mark_cycle);
    if (load_mark_cycle < 0 || load_mark_cycle >= out_mark_cycle)
      fail("pass 0's last tile drained before group 2 started loading, so the case was not reached");

    // tiles of 1 to 16 sites whose last site holds the tile's last hit
    read_case(1, "tile_ends");
    run_case(1);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [47:0] frame;
    int count;
    power_up();

    // registers that ignore writes
    ring_write(8'd7, 32'hFFFF_FFFF);
    expect_register(8'd7, 0, '1, "unused address");
    ring_write(ADDRESS_CONTROL, 32'h0000_0000);
    expect_register(ADDRESS_CONTROL, 0, '1, "CONTROL");
    ring_write(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID after a write");

    // ring resets alone of one to four cycles leave core_reset_seen clear, since the core was not reset
    for (int length = 1; length <= 4; length++) begin
      ring_write(ADDRESS_LAYER, 32'h0002_0030);
      push_idle(length, 1'b0);
      push_idle(3 * length, 1'b1);
      wait (ring_queue.size() == 0);
      expect_register(ADDRESS_STATUS, 0, STATUS_MASK, "STATUS after a ring reset alone");
      expect_register(ADDRESS_LAYER, 0, '1, "LAYER after a ring reset alone");
    end

    // runs of five, seven and twelve valid bytes write nothing
    ring_write(ADDRESS_LAYER, 32'h0001_0010);
    ring_return_frame.delete();
    ring_return_length.delete();
    push_frame(header(1'b1, 1'b0, 0), ADDRESS_LAYER, 32'h0008_0200);
    void'(ring_queue.pop_back());
    push_idle(1, 1'b1);
    push_frame(header(1'b1, 1'b0, 0), ADDRESS_LAYER, 32'h0008_0200);
    ring_queue.push_back({2'b11, 8'h00});
    push_idle(1, 1'b1);
    push_frame(header(1'b1, 1'b0, 0), ADDRESS_LAYER, 32'h0008_0200);
    push_frame(header(1'b1, 1'b0, 0), ADDRESS_LAYER, 32'h0004_0100);
    push_idle(2, 1'b1);
    wait (ring_queue.size() == 0);
    repeat (3) @(posedge ring_clk);
    expect_register(ADDRESS_LAYER, 32'h0001_0010, '1, "LAYER after runs of five, seven and twelve bytes");

    for (int position = 0; position < 6; position++) begin
      logic [31:0] layer_value;
      layer_value = 32'h0100_0000 | (32'(position + 2) << 16) | 32'(17 * position + 3);
      ring_write(ADDRESS_LAYER, 32'h0003_0040);
      ring_return_frame.delete();
      ring_return_length.delete();

      // back-to-back frames, the reset held for three cycles before byte position of the cut frame
      push_frame(header(1'b0, 1'b0, 0), ADDRESS_ID, 32'h0);
      push_idle(1, 1'b1);
      push_frame(header(1'b1, 1'b0, 0), ADDRESS_LAYER, 32'h0001_0280);
      push_idle(1, 1'b1);
      count = ring_queue.size();
      for (int i = 0; i < 3; i++)
        ring_queue[count - 2 - 6 + position - i][9] = 1'b0;
      // its data bytes read as a write of start, if a node takes byte 2 for a header
      ring_queue[count - 5][7:0] = 8'h80;
      ring_queue[count - 4][7:0] = ADDRESS_CONTROL;
      ring_queue[count - 3][7:0] = 8'h01;
      ring_queue[count - 2][7:0] = 8'h00;

      push_frame(header(1'b0, 1'b0, 0), ADDRESS_LAYER, 32'h0);
      push_idle(1, 1'b1);
      push_frame(header(1'b1, 1'b0, 0), ADDRESS_LAYER, layer_value);
      push_idle(1, 1'b1);
      push_frame(header(1'b0, 1'b0, 0), ADDRESS_LAYER, 32'h0);
      push_idle(1, 1'b1);
      push_frame(header(1'b1, 1'b0, 3), ADDRESS_LAYER, 32'h0000_0000);
      push_idle(1, 1'b1);
      push_frame(header(1'b1, 1'b1, 0), ADDRESS_LAYER, 32'h0000_0000);
      push_idle(1, 1'b1);
      push_frame(header(1'b0, 1'b0, 0), ADDRESS_ID, 32'h0);
      push_idle(1, 1'b1);
      push_frame(header(1'b0, 1'b0, 0), ADDRESS_STATUS, 32'h0);
      push_idle(1, 1'b1);
      push_frame(header(1'b0, 1'b0, 0), ADDRESS_LAYER, 32'h0);
      push_idle(3, 1'b1);
      wait (ring_queue.size() == 0);
      repeat (4) @(posedge ring_clk);

      // the last eight runs are the frames after the cut one
      if (ring_return_frame.size() < 8)
        fatal($sformatf("reset at byte %0d: only %0d runs came back", position, ring_return_frame.size()));
      while (ring_return_frame.size() > 8) begin
        void'(ring_return_frame.pop_front());
        void'(ring_return_length.pop_front());
      end
      for (int i = 0; i < 8; i++)
        if (ring_return_length[i] != 6)
          fail($sformatf("reset at byte %0d: frame %0d after it came back with %0d bytes", position, i,
                         ring_return_length[i]));
      frame = ring_return_frame[0];
      if (frame != {32'h0, ADDRESS_LAYER, header(1'b0, 1'b1, 0)})
        fail($sformatf("reset at byte %0d: LAYER read back as %012h, the cut frame took effect", position, frame));
      if (ring_return_frame[1] != {layer_value, ADDRESS_LAYER, header(1'b1, 1'b1, 0)})
        fail($sformatf("reset at byte %0d: write after the cut frame came back as %012h", position,
                       ring_return_frame[1]));
      if (ring_return_frame[2] != {layer_value, ADDRESS_LAYER, header(1'b0, 1'b1, 0)})
        fail($sformatf("reset at byte %0d: frame after the cut one not executed, %012h", position,
                       ring_return_frame[2]));
      if (ring_return_frame[3] != {32'h0, ADDRESS_LAYER, header(1'b1, 1'b0, 2)})
        fail($sformatf("frame for another engine came back as %012h", ring_return_frame[3]));
      if (ring_return_frame[4] != {32'h0, ADDRESS_LAYER, header(1'b1, 1'b1, 0)})
        fail($sformatf("done frame came back as %012h", ring_return_frame[4]));
      if (ring_return_frame[5] != {ID_VALUE, ADDRESS_ID, header(1'b0, 1'b1, 0)})
        fail($sformatf("ID read came back as %012h", ring_return_frame[5]));
      value = ring_return_frame[6][47:16];
      if ((value & (bit_of(BUSY) | bit_of(START_REFUSED) | ERROR_MASK)) != 0)
        fail($sformatf("reset at byte %0d: STATUS %08h, a start or write was taken from the cut frame", position, value));
      if (value[CORE_RESET_SEEN])
        fail($sformatf("reset at byte %0d: STATUS %08h, core_reset_seen set by a ring reset alone", position, value));
      if (ring_return_frame[7] != {layer_value, ADDRESS_LAYER, header(1'b0, 1'b1, 0)})
        fail($sformatf("reset at byte %0d: frames for other engines changed LAYER, %012h", position,
                       ring_return_frame[7]));
    end

    // the engine still runs a layer after all this
    ring_write(ADDRESS_STATUS, bit_of(CORE_RESET_SEEN));
    read_case(0, "errors_base");
    run_case(0);

    test_ring_reset_in_handshake();
  endtask

  // A core reset that begins 4 ns after a ring edge R0 raises the core's reset report about ten core
  // cycles later, so the ring samples it at R2, acknowledges it at R4, and sees it withdrawn at R5. A ring
  // reset of one cycle sampled at edge R2 to R4 cuts the handshake, which then runs again, so STATUS shows
  // core_reset_seen afterwards; one sampled at R5 or later comes after it and leaves the bit clear.
  localparam int HANDSHAKE_FIRST_EDGE = 2;
  localparam int HANDSHAKE_LAST_EDGE = 8;
  localparam int HANDSHAKE_SEEN_LAST = 4;

  task automatic test_ring_reset_in_handshake();
    logic [31:0] value;
    for (int edge_index = HANDSHAKE_FIRST_EDGE; edge_index <= HANDSHAKE_LAST_EDGE; edge_index++) begin
      @(posedge ring_clk);
      push_idle(edge_index - 2, 1'b1);
      push_idle(1, 1'b0);
      push_idle(4, 1'b1);
      #4;
      core_reset(4, 1'b0);
      wait (ring_queue.size() == 0);
      repeat (2) @(posedge ring_clk);
      ring_read(ADDRESS_STATUS, value);
      $display("ring reset at ring edge %0d of a core reset's handshake: STATUS %08h", edge_index, value & STATUS_MASK);
      if (value[CORE_RESET_SEEN] != (edge_index <= HANDSHAKE_SEEN_LAST))
        fail($sformatf("ring reset at ring edge %0d of a core reset's handshake: core_reset_seen %b, expected %b",
                       edge_index, value[CORE_RESET_SEEN], edge_index <= HANDSHAKE_SEEN_LAST));
      ring_write(ADDRESS_STATUS, bit_of(CORE_RESET_SEEN));
      expect_register(ADDRESS_STATUS, 0, bit_of(CORE_RESET_SEEN), "core_reset_seen after write 1 to clear");
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint sent;
    int phases[6] = '{0, 2, 5, 7, 9, 11};
    read_case(0, "core_a");
    power_up();
    send_chunk(0);
    wait_loads(3000);

    // short resets at several phases of ring_clk, nothing pending
    foreach (phases[i]) begin
      @(posedge ring_clk);
      cycles(phases[i]);
      core_reset(3 + i % 2, 1'b0);
      cycles(2);
      clear_reset_seen();
      expect_register(ADDRESS_STATUS, 0, STATUS_MASK, "STATUS after a short core reset");
    end

    // short resets soon after a start, which is dropped or ended
    foreach (phases[i]) begin
      ring_write(ADDRESS_LAYER, layer_word(0));
      push_frame(header(1'b1, 1'b0, 0), ADDRESS_CONTROL, 32'd1);
      push_idle(1, 1'b1);
      sent = ring_sent + ring_queue.size() - 1;
      wait (ring_sent >= sent);
      @(posedge ring_clk);
      cycles(2 * phases[i]);
      core_reset(4, 1'b0);
      wait_status(bit_of(CORE_RESET_SEEN), bit_of(BUSY) | bit_of(CORE_RESET_SEEN), 20,
                  "start pending at a core reset", value);
      if (value[DONE])
        fail("done set after a start that a core reset dropped");
      clear_reset_seen();
    end

    // start written during a long core reset
    @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b0;
    ring_write(ADDRESS_LAYER, layer_word(0));
    ring_write(ADDRESS_CONTROL, 32'd1);
    repeat (20) @(posedge ring_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    wait_status(bit_of(CORE_RESET_SEEN), bit_of(BUSY) | bit_of(CORE_RESET_SEEN), 20, "start during a core reset", value);
    clear_reset_seen();

    // reset after 100 beats of a weight packet, the source sending the rest
    sent = load_taken;
    send_weights(0, 0);
    wait (load_taken >= sent + 100);
    core_reset(4, 1'b0);
    wait_loads(3000);
    cycles(10);
    wait_status(bit_of(WEIGHT_LENGTH_ERROR), bit_of(WEIGHT_LENGTH_ERROR), 10, "cut weight packet", value);
    clear_reset_seen();
    expect_register(ADDRESS_STATUS, bit_of(WEIGHT_LENGTH_ERROR), STATUS_MASK & ~bit_of(DONE), "after the cut weight packet");

    // the bank is empty again and takes a whole packet; the resets cleared the table
    send_chunk(0);
    send_weights(0, 0);
    wait_loads(3000);
    start_layer(0, SITES_AFTER);
    send_weights(0, 1);
    finish_layer(0, 0);

    // reset in the middle of a layer, with a feature packet on the pin when it ends
    send_weights(0, 0);
    start_layer(0, SITES_AFTER);
    send_weights(0, 1);
    sent = out_taken;
    wait (out_taken >= sent + 30);
    cycles(7);
    core_reset_assert(1'b1);
    cycles(2);
    send_packet(0, PACKET_FEATURES);
    core_reset_release(3);
    wait_status(bit_of(CORE_RESET_SEEN), bit_of(BUSY) | bit_of(DONE) | bit_of(CORE_RESET_SEEN), 20,
                "core reset in a layer", value);
    clear_reset_seen();
    wait_loads(3000);
    send_packet(0, PACKET_CLEAR);
    send_packet(0, PACKET_HASH);
    send_weights(0, 0);
    start_layer(0, SITES_AFTER);
    send_weights(0, 1);
    finish_layer(0, 0);
  endtask

  task automatic test_loads_in_layer();
    longint sent;
    read_case(0, "loads_a");
    read_case(1, "loads_b");
    power_up();
    send_chunk(0);
    send_weights(0, 0);
    wait_loads(5000);
    sent = load_taken + (case_groups[0] - 1) * WEIGHT_BEATS;
    start_layer(0, SITES_AFTER);
    for (int group = 1; group < case_groups[0]; group++)
      send_weights(0, group);

    // the next chunk's features arrive once pass 2 has drained its first beat, and wait at the pin
    wait (out_taken >= 2 * case_sites[0] + 1);
    send_packet(1, PACKET_FEATURES);
    send_packet(1, PACKET_CLEAR);
    send_packet(1, PACKET_HASH);
    send_weights(1, 0);
    finish_layer(0, 0);
    if (load_taken_at_end > sent + 1)
      fail($sformatf("%0d beats of the next chunk taken during the layer", load_taken_at_end - sent));

    wait_loads(5000);
    start_layer(1, SITES_AFTER);
    send_weights(1, 1);
    finish_layer(1, 0);
  endtask

  task automatic test_requant();
    read_case(0, "requant_plain");
    read_case(1, "requant_relu");
    read_case(2, "requant_sweep");
    power_up();
    run_case(0);
    for (int group = 0; group < case_groups[1]; group++)
      send_weights(1, group);
    start_layer(1, SITES_AFTER);
    finish_layer(1, 0);

    // saturation at every quotient bit from 7 to 30
    run_case(2);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    longint sent;
    logic [31:0] refused[5] = '{32'h0001_0000, 32'h0001_0201, 32'h0000_0001, {12'd0, 4'(GROUPS_MAX + 1), 16'h0001},
                                32'h010F_03FF};
    read_case(0, "errors_base");
    read_case(1, "errors_other");
    read_case(2, "errors_tile");
    read_case(3, "errors_count");
    power_up();

    // starts with N or G out of range
    foreach (refused[i]) begin
      ring_write(ADDRESS_LAYER, refused[i]);
      expect_register(ADDRESS_LAYER, refused[i], 32'h010F_03FF, "LAYER fields");
      ring_write(ADDRESS_CONTROL, 32'd1);
      expect_register(ADDRESS_STATUS, bit_of(START_REFUSED), STATUS_MASK, "start with a bad shape");
      ring_write(ADDRESS_STATUS, 32'h0000_07FF);
      ring_write(ADDRESS_STATUS, 32'h0002_0000);
      expect_register(ADDRESS_STATUS, bit_of(START_REFUSED), STATUS_MASK, "writes that must not clear start_refused");
      ring_write(ADDRESS_STATUS, bit_of(START_REFUSED));
      expect_register(ADDRESS_STATUS, 0, STATUS_MASK, "start_refused after write 1 to clear");
    end

    // a short weight packet leaves its bank empty
    send_chunk(0);
    send_weights_length(1, 0, 100);
    wait_loads(3000);
    wait_status(bit_of(WEIGHT_LENGTH_ERROR), STATUS_MASK, 10, "short weight packet", value);
    send_weights(0, 0);
    wait_loads(3000);

    // busy: a second start is refused and LAYER writes are ignored; a long packet goes to the idle bank
    start_layer(0, SITES_LATER);
    ring_write(ADDRESS_CONTROL, 32'd1);
    ring_write(ADDRESS_LAYER, 32'h0002_0005);
    expect_register(ADDRESS_LAYER, layer_word(0), '1, "LAYER written while busy");
    send_weights_length(1, 0, 2 * WEIGHT_BEATS + 100);
    for (int i = 0; i < 1000 && (load_queue.size() != 0 || load_tvalid); i++)
      cycles(1);
    if (load_queue.size() != 0 || load_tvalid)
      fail($sformatf("weight packet for the idle bank held after the start, %0d beats left before any site", load_queue.size()));
    send_sites(0);
    wait_loads(3000);
    finish_layer(0, bit_of(WEIGHT_LENGTH_ERROR) | bit_of(START_REFUSED));
    expect_register(ADDRESS_LAYER, layer_word(0), '1, "LAYER after the layer");
    ring_write(ADDRESS_STATUS, bit_of(START_REFUSED));

    // start before the weights: pass 0 waits for its bank
    start_layer(0, SITES_AFTER);
    sent = out_taken;
    cycles(800);
    if (out_taken != sent)
      fail("output before the weights of pass 0 were loaded");
    expect_register(ADDRESS_STATUS, bit_of(BUSY), bit_of(BUSY) | ERROR_MASK, "waiting for weights after a start");
    send_weights(0, 0);
    finish_layer(0, 0);

    // 17 sites in a tile
    send_weights(2, 0);
    start_layer(2, SITES_AFTER);
    finish_layer(2, bit_of(TILE_SIZE_ERROR));

    // site N of pass 0 without tlast
    send_weights(3, 0);
    send_weights(3, 1);
    start_layer(3, SITES_AFTER);
    finish_layer(3, bit_of(SITE_COUNT_ERROR));
  endtask

  task automatic test_streams();
    logic [31:0] value;
    longint sent;
    read_case(0, "streams_a");
    read_case(1, "streams_b");
    read_case(2, "core_a");
    power_up();
    load_gap_percent = 30;
    site_gap_percent = 40;
    out_ready_percent = 50;

    // ring reset alone in the middle of a layer and of a ring frame
    send_chunk(0);
    send_weights(0, 0);
    start_layer(0, SITES_AFTER);
    send_weights(0, 1);
    wait (out_taken >= 12);
    ring_return_frame.delete();
    ring_return_length.delete();
    push_frame(header(1'b0, 1'b0, 0), ADDRESS_STATUS, 32'h0);
    for (int i = 1; i <= 3; i++)
      ring_queue[ring_queue.size() - i][9] = 1'b0;
    push_idle(3, 1'b0);
    push_idle(2, 1'b1);
    wait (ring_queue.size() == 0);
    repeat (2) @(posedge ring_clk);
    expect_register(ADDRESS_LAYER, 0, '1, "LAYER after a ring reset");
    expect_register(ADDRESS_STATUS, 0, bit_of(CORE_RESET_SEEN), "core_reset_seen after a ring reset alone in a layer");
    ring_write(ADDRESS_STATUS, bit_of(CORE_RESET_SEEN));
    finish_layer(0, 0);

    // tiles of one site, G = 1
    run_case(1);

    // core reset alone in mid-traffic, then the same layer again
    send_chunk(2);
    send_weights(2, 0);
    start_layer(2, SITES_AFTER);
    send_weights(2, 1);
    sent = out_taken;
    wait (out_taken >= sent + 9);
    core_reset(6, 1'b1);
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID read right after a core reset");
    wait_status(bit_of(CORE_RESET_SEEN), bit_of(BUSY) | bit_of(DONE) | bit_of(CORE_RESET_SEEN), 20,
                "core reset in mid-traffic", value);
    clear_reset_seen();
    send_chunk(2);
    send_weights(2, 0);
    start_layer(2, SITES_AFTER);
    send_weights(2, 1);
    finish_layer(2, 0);
  endtask

  // Start, load order and reset-clear cases

  // the first count output beats of a case, for a layer that is not expected to finish
  function automatic void expect_first_outputs(int slot, int count);
    for (int i = 0; i < count; i++) begin
      expect_queue.push_back(out_pool[case_out_base[slot] + i]);
      expect_label.push_back(slot * 65536 + i);
    end
  endfunction

  // a layer of the case that the engine is expected to start from a raw start frame
  function automatic void arm_layer(int slot, int outputs);
    expect_first_outputs(slot, outputs);
    first_site_cycle = -1;
    first_out_cycle = -1;
    site_budget += case_site_beats[slot];
    layer_pending = 1'b1;
    layer_start_cycle = core_cycle;
  endfunction

  function automatic void push_start();
    push_frame(header(1'b1, 1'b0, 0), ADDRESS_CONTROL, 32'd1);
    push_idle(1, 1'b1);
  endfunction

  // polls STATUS for a bit that has to come up, and reports once if it does not
  task automatic poll_status_bit(int position, int reads, string what, output logic [31:0] value);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < reads && !seen; i++) begin
      ring_read(ADDRESS_STATUS, value);
      seen = value[position];
    end
    if (!seen)
      fail($sformatf("%s: STATUS %08h, bit %0d still clear after %0d reads", what, value, position, reads));
  endtask

  task automatic expect_load_order_clear(string what);
    expect_register(ADDRESS_STATUS, 0, bit_of(LOAD_ORDER_ERROR), what);
  endtask

  // sites and results of a layer that the host queued but never started
  task automatic expect_queued_layer_idle(int slot, string what);
    cycles(600);
    if (site_queue.size() != case_site_beats[slot])
      fail($sformatf("%s: %0d of the queued layer's sites taken without a start", what,
                     case_site_beats[slot] - site_queue.size()));
  endtask

  task automatic test_start_near_reset();
    logic [31:0] value;
    longint sent;
    real write_ns;
    real reset_ns;
    real offset;
    int side;
    int refused = 0;
    string place[3] = '{"before", "during", "after"};
    real offsets[23] = '{-60, -48, -38, -30, -20, -16, -12, -9, -7, -5, -4, -3.5, -2.5, -1.5, -0.5, 0.5, 1.5, 3, 5, 8, 12, 18, 26};
    ring_write(ADDRESS_LAYER, layer_word(0));

    // A write takes effect at the ring edge that samples the idle cycle after its sixth byte
    // (write_ns), since a longer run writes nothing. The four-cycle reset starts a chosen number of
    // core cycles from that edge. Negative offsets put the write inside the reset, or just after it
    // while the reset-seen handshake is still under way.
    foreach (offsets[i]) begin
      site_flush = 1'b1;
      push_start();
      sent = ring_sent + ring_queue.size() - 1;
      wait (ring_sent >= sent - 1);
      write_ns = $realtime + 30.0;
      @(posedge core_clk);
      while ($realtime < write_ns + (offsets[i] - 1.5) * period_ns)
        @(posedge core_clk);
      core_rst_n <= #(DRIVE_DELAY) 1'b0;
      site_budget = 0;
      reset_ns = $realtime + period_ns;
      core_reset_release(4);

      // sites on offer from the first cycle after the reset, which no layer may take
      send_sites_now(0);
      offset = (reset_ns - write_ns) / period_ns;
      if (offset > 0.01)
        side = 0;
      else if (offset > -3.01)
        side = 1;
      else
        side = 2;
      wait_status(bit_of(CORE_RESET_SEEN), bit_of(BUSY) | bit_of(CORE_RESET_SEEN), 20,
                  "start near a short core reset", value);
      $display("core reset %0.2f core cycles from the start's ring edge, write %s the reset: STATUS %08h", offset,
               place[side], value & STATUS_MASK);
      if (value[DONE])
        fail($sformatf("start %0.2f core cycles from a core reset: done set, so a layer ran", offset));
      // A start written after the reset but before the reset-seen handshake has begun is dropped with
      // core_reset_seen set, and one written during the handshake is refused as well.
      if (side == 2 && value[START_REFUSED])
        refused++;
      if (site_queue.size() != case_site_beats[0])
        fail($sformatf("start %0.2f core cycles from a core reset: %0d sites taken after the reset", offset,
                       case_site_beats[0] - site_queue.size()));
      ring_write(ADDRESS_STATUS, bit_of(CORE_RESET_SEEN) | bit_of(START_REFUSED));
    end

    if (refused == 0)
      fail("no start written after a short core reset met the reset-seen handshake and was refused");

    // the sites have waited through the last handshake untouched, and a new start runs the layer
    expect_queued_layer_idle(0, "after the last start near a core reset");
    site_flush = 1'b1;
    send_chunk(0);
    send_weights(0, 0);
    wait_loads(3000);
    start_layer(0, SITES_AFTER);
    send_weights(0, 1);
    finish_layer(0, 0);
  endtask

  // Core resets of one cycle, with beats offered from the first cycle after them
  task automatic test_core_reset_pulse();
    int first_tile = 0;
    longint sites_before;
    read_case(1, "core_a");

    // no layer running, the first beat of a hash packet on offer
    core_reset_pulse();
    send_packet(1, PACKET_HASH);
    send_packet(1, PACKET_FEATURES);
    send_weights(1, 0);
    expect_load_after_pulse("hash beat offered through a one-cycle core reset");
    clear_reset_seen();
    wait_loads(5000);
    reset_quiet = 1'b0;
    start_layer(1, SITES_AFTER);
    send_weights(1, 1);
    finish_layer(1, 0);

    // a layer with the first tile and one site of the next taken, and its first beat waiting at the pin
    while (!site_pool[case_site_base[1] + first_tile][24])
      first_tile++;
    first_tile++;
    send_weights(1, 0);
    wait_loads(3000);
    out_ready_enable = 1'b0;
    sites_before = site_taken;
    start_layer(1, SITES_LATER);
    push_sites(1, 0, first_tile + 1);
    send_weights(1, 1);
    for (int i = 0; i < 3000 && (site_taken < sites_before + first_tile + 1 || !out_tvalid); i++)
      cycles(1);
    cycles(20);
    if (site_taken != sites_before + first_tile + 1 || !out_tvalid)
      fail($sformatf("one-cycle core reset: %0d sites taken and out_tvalid %b, so the case was not reached",
                     site_taken - sites_before, out_tvalid));

    // The reset drops the layer. The host then offers the next layer's first site and the chunk
    // again, which must wait for the start and for the reset's hash clear.
    core_reset_pulse();
    send_sites(1);
    send_chunk(1);
    send_weights(1, 0);
    expect_load_after_pulse("layer dropped by a one-cycle core reset");
    out_ready_enable = 1'b1;
    clear_reset_seen();
    wait_loads(5000);
    reset_quiet = 1'b0;
    if (site_queue.size() != case_site_beats[1])
      fail($sformatf("one-cycle core reset: %0d sites of the next layer taken before its start",
                     case_site_beats[1] - site_queue.size()));
    start_layer(1, SITES_QUEUED);
    send_weights(1, 1);
    finish_layer(1, 0);
  endtask

  task automatic test_extra_starts();
    longint sent;
    read_case(4, "core_a");
    send_chunk(4);
    send_weights(4, 0);
    wait_loads(5000);

    // start written while a layer runs, with the host's next layer already queued
    start_layer(4, SITES_AFTER);
    send_sites(4);
    send_weights(4, 1);
    sent = out_taken;
    wait (out_taken >= sent + 5);
    ring_write(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_STATUS, bit_of(BUSY) | bit_of(START_REFUSED),
                    bit_of(BUSY) | bit_of(DONE) | bit_of(START_REFUSED), "start written while a layer runs");
    finish_layer(4, bit_of(START_REFUSED));
    expect_queued_layer_idle(4, "start written while a layer runs");

    // the queued layer runs once it is started
    ring_write(ADDRESS_STATUS, bit_of(START_REFUSED));
    send_weights(4, 0);
    wait_loads(3000);
    start_layer(4, SITES_QUEUED);
    send_weights(4, 1);
    finish_layer(4, 0);

    // two starts in back-to-back frames
    send_weights(4, 0);
    wait_loads(3000);
    ring_write(ADDRESS_LAYER, layer_word(4));
    arm_layer(4, case_out_beats[4]);
    push_start();
    push_start();
    expect_register(ADDRESS_STATUS, bit_of(BUSY) | bit_of(START_REFUSED), bit_of(BUSY) | bit_of(START_REFUSED),
                    "two starts in a row");
    send_sites(4);
    send_sites(4);
    send_weights(4, 1);
    finish_layer(4, bit_of(START_REFUSED));
    expect_queued_layer_idle(4, "two starts in a row");
    site_flush = 1'b1;
    ring_write(ADDRESS_STATUS, bit_of(START_REFUSED));
  endtask

  task automatic test_first_hit_late();
    read_case(4, "probe_far");
    send_chunk(4);
    send_weights(4, 0);
    wait_loads(5000);

    // the first tile is one site whose only neighbour is at offset 26
    start_layer(4, SITES_BEFORE);
    send_weights(4, 1);
    finish_layer(4, 0);
    $display("FIGURE first_output_cycles %0d", first_out_cycle - ready_cycle);
  endtask

  // Cycles from the first site_tready to the last output beat of each pass, measured on RTL: 193 and 403 at
  // four columns, 188 and 344 at three. A site's beat takes one cycle per column in the drain, and pass 1
  // also waits for group 1's 54 x COLUMNS + 1 beats, which follow the start.
  localparam longint FETCH_LAST_TILE_PASS_CYCLES = 173 + 5 * COLUMNS;
  localparam longint FETCH_LAST_TILE_CYCLES = 167 + 59 * COLUMNS;

  task automatic test_fetch_last_tile();
    longint pass_cycles;
    longint layer_cycles;
    read_case(5, "fetch_last_tile");
    send_chunk(5);
    send_weights(5, 0);
    wait_loads(5000);

    // Group 1 waits at the pin until the start turns the bank pointer, so the count does not depend
    // on the ring. Pass 0's tile ends before group 1 is in, and pass 1 has no group after it.
    send_weights(5, 1);
    out_mark = out_taken + case_sites[5];
    out_mark_cycle = -1;
    start_layer(5, SITES_BEFORE);
    finish_layer(5, 0);
    pass_cycles = out_mark_cycle - ready_cycle;
    layer_cycles = last_out_cycle - ready_cycle;
    $display("fetch_last_tile: pass 0 ends after %0d cycles, the layer after %0d", pass_cycles, layer_cycles);
    if (pass_cycles != FETCH_LAST_TILE_PASS_CYCLES || layer_cycles != FETCH_LAST_TILE_CYCLES)
      fail($sformatf("fetch_last_tile: pass 0 and the layer took %0d and %0d cycles, expected %0d and %0d",
                     pass_cycles, layer_cycles, FETCH_LAST_TILE_PASS_CYCLES, FETCH_LAST_TILE_CYCLES));
  endtask

  task automatic test_load_order();
    longint sent;

    // legal: the next chunk queued right behind the last weight packet of the running layer
    send_weights(1, 0);
    wait_loads(3000);
    sent = load_taken + WEIGHT_BEATS;
    start_layer(1, SITES_AFTER);
    send_weights(1, 1);
    send_packet(0, PACKET_FEATURES);
    send_packet(0, PACKET_CLEAR);
    send_packet(0, PACKET_HASH);
    send_weights(0, 0);
    finish_layer(1, 0);
    if (load_taken_at_end > sent + 1)
      fail($sformatf("%0d beats of the next chunk taken during the layer", load_taken_at_end - sent));
    expect_load_order_clear("load_order_error after a layer with the next chunk behind its weights");
    wait_loads(5000);
    start_layer(0, SITES_AFTER);
    for (int group = 1; group < case_groups[0]; group++)
      send_weights(0, group);
    finish_layer(0, 0);
    expect_load_order_clear("load_order_error after the next chunk's layer");

    // start written during the chunk's hash clear, with features, hash entries and weights behind it
    ring_write(ADDRESS_LAYER, layer_word(1));
    send_chunk(1);
    for (int group = 0; group < case_groups[1]; group++)
      send_weights(1, group);
    arm_layer(1, 0);
    push_start();
    send_sites(1);
    wait (ring_queue.size() == 0);
    sent = out_taken;
    cycles(300);
    expect_load_deadlock(sent, "start written before the chunk's features were taken");

    // a core reset ends the wait, and the chunk is sent again in order
    recover_load_deadlock("load_order_error after the layer that followed the core reset");

    // group 0 loaded first, then the chunk's features queued ahead of group 1 as the start is written
    send_weights(1, 0);
    wait_loads(3000);
    arm_layer(1, case_sites[1]);
    push_start();
    sent = ring_sent + ring_queue.size() - 1;
    wait (ring_sent >= sent);
    send_packet(1, PACKET_FEATURES);
    send_weights(1, 1);
    send_sites(1);
    wait_outputs(20000);
    sent = out_taken;
    expect_load_deadlock(sent, "pass 1 waiting for weights behind the chunk's features");
    recover_load_deadlock("load_order_error after the second recovery");
  endtask

  // a layer that waits for weights held behind a chunk beat flags it, stays busy and sends nothing more
  task automatic expect_load_deadlock(longint sent, string what);
    logic [31:0] value;
    poll_status_bit(LOAD_ORDER_ERROR, 4, what, value);
    if (!value[BUSY])
      fail($sformatf("%s: the layer ended by itself, STATUS %08h", what, value));
    cycles(1000);
    if (out_taken != sent)
      fail($sformatf("%s: output while the weights were held", what));
  endtask

  task automatic recover_load_deadlock(string what);
    core_reset(4, 1'b1);
    clear_reset_seen();
    send_chunk(1);
    send_weights(1, 0);
    wait_loads(5000);
    start_layer(1, SITES_AFTER);
    send_weights(1, 1);
    finish_layer(1, 0);
    expect_load_order_clear(what);
  endtask

  task automatic test_reset_in_clear();
    longint clear_cycle;
    int checks;
    read_case(2, "clear_a");
    read_case(3, "clear_b");
    run_case(2);

    // core reset about 100 cycles into a hash clear, with chunk B's features and table offered at once
    clear_cycle = clear_taken_cycle;
    send_packet(3, PACKET_CLEAR);
    wait (clear_taken_cycle != clear_cycle);
    cycles(98);
    core_reset_assert(1'b0);
    send_packet(3, PACKET_FEATURES);
    send_packet(3, PACKET_HASH);
    core_reset_release(4);

    // the reset's own clear holds the load stream for 256 cycles, and load_tready rises in cycle 258
    checks = reset_ready_checks;
    cycles(RESET_READY_CYCLE + 2);
    $display("load_tready rises in cycle %0d after a core reset", ready_after_reset);
    if (ready_after_reset != RESET_READY_CYCLE || reset_ready_checks != checks + 1)
      fail($sformatf("load_tready rises in cycle %0d after a core reset in a hash clear, expected %0d",
                     ready_after_reset, RESET_READY_CYCLE));
    wait_loads(3000);
    clear_reset_seen();

    // chunk B alone: its neighbours that were active in A must miss
    send_weights(3, 0);
    wait_loads(3000);
    start_layer(3, SITES_AFTER);
    send_weights(3, 1);
    finish_layer(3, 0);
  endtask

  // Hash clear accepted just before a start

  // A start write takes effect at the ring edge that samples the idle cycle after its sixth byte,
  // 70 ns after the edge that drives its first byte.
  localparam real START_FRAME_NS = 70.0;
  localparam int CLEAR_START_CYCLES = 4000;

  task automatic clear_before_start(int slot, int distance);
    longint sent;
    real write_ns;
    real measured;
    logic [31:0] value;
    string what;
    what = $sformatf("clear %0d core cycles before the start, G = %0d", distance, case_groups[slot]);

    // the chunk's own layer on its table, then the next layer's group 0
    run_case(4);
    send_weights(slot, 0);
    wait_loads(3000);
    ring_write(ADDRESS_LAYER, layer_word(slot));

    arm_layer(slot, case_out_beats[slot]);
    push_start();
    sent = ring_sent + ring_queue.size() - 1;
    wait (ring_sent >= sent - 5);
    write_ns = $realtime + START_FRAME_NS;

    // The clear is queued a quarter cycle after edge t0, driven at the next edge and taken at the one
    // after, so t0 is the last edge at least distance + 2 cycles before the write.
    @(posedge core_clk);
    while ($realtime + period_ns <= write_ns - (distance + 2) * period_ns)
      @(posedge core_clk);
    #(period_ns / 4);
    send_packet(slot, PACKET_CLEAR);
    for (int group = 1; group < case_groups[slot]; group++)
      send_weights(slot, group);
    send_sites(slot);
    while ($realtime < write_ns + period_ns)
      @(posedge core_clk);
    measured = (write_ns - clear_taken_ns) / period_ns;
    $display("%s: clear taken %0.2f core cycles before the start write", what, measured);
    if (measured < distance || measured >= distance + 1)
      fail($sformatf("%s: the clear was taken %0.2f cycles before the write, so the case was not reached", what,
                     measured));

    // The start may wait for the clear to end, and the layer must then complete on the empty table.
    for (int i = 0; i < CLEAR_START_CYCLES && expect_queue.size() != 0; i++)
      cycles(1);
    if (expect_queue.size() != 0) begin
      ring_read(ADDRESS_STATUS, value);
      fail($sformatf("%s: %0d of %0d output beats after %0d cycles, STATUS %08h", what,
                     case_out_beats[slot] - expect_queue.size(), case_out_beats[slot], CLEAR_START_CYCLES,
                     value & STATUS_MASK));
      core_reset(4, 1'b1);
      clear_reset_seen();
      return;
    end
    finish_layer(slot, 0);
  endtask

  task automatic test_clear_at_start();
    int distances[3] = '{3, 20, 40};
    read_case(4, "clear_start");
    read_case(5, "clear_start_one");
    read_case(6, "clear_start_two");
    foreach (distances[i]) begin
      clear_before_start(5, distances[i]);
      clear_before_start(6, distances[i]);
    end
  endtask

  // Weight banks under output back pressure
  task automatic test_stale_bank();
    read_case(2, "stale_bank");
    core_reset(4, 1'b1);
    clear_reset_seen();
    send_chunk(2);
    wait_loads(3000);

    // every pass is one tile, and the output stalls for 600 cycles after pass 1's last beat
    out_mark = out_taken + 2 * case_sites[2];
    out_mark_cycle = -1;
    stall_after_mark = 600;
    pass_check_sites = case_sites[2];
    pass_check_base = out_taken;
    pass_check_packets = weight_packets_taken;
    start_layer(2, SITES_AFTER);
    for (int group = 0; group < case_groups[2]; group++)
      send_weights(2, group);
    finish_layer(2, 0);
    pass_check_sites = 0;
    if (out_mark_cycle < 0 || out_stall_until != out_mark_cycle + 600)
      fail("stale_bank: the output stall after pass 1 was not applied, so the case was not reached");
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core clock period %0.4f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "probe_slots": begin
        test_probe_slots();
        test_first_hit_late();
        test_fetch_last_tile();
      end
      "probe_banks": test_probe_banks();
      "placement": test_placement();
      "layers": test_layers();
      "drain_backpressure": begin
        test_drain_backpressure();
        test_stale_bank();
      end
      "ring_reset": test_ring_reset();
      "core_reset": begin
        test_core_reset();
        test_start_near_reset();
        test_core_reset_pulse();
      end
      "loads_in_layer": begin
        test_loads_in_layer();
        test_load_order();
        test_reset_in_clear();
        test_clear_at_start();
      end
      "requant": test_requant();
      "errors": begin
        test_errors();
        test_extra_starts();
      end
      "streams": test_streams();
      default: fatal({"unknown test ", test_name});
    endcase

    if (expect_queue.size() != 0)
      fail($sformatf("%0d output beats never came", expect_queue.size()));
    if (site_queue.size() != 0 || load_queue.size() != 0)
      fail("stimulus left over at the end of the test");
    cycles(20);
    finish_run();
  end

endmodule
