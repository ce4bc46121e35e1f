// ============================================================================
// brv_tb.sv : self-checking testbench of brv_top
// ============================================================================

module brv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import brv_pkg::*;
  import brv_model_pkg::*;

  // ==========================================================================
  // Register map and TAP instructions
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_SCRATCH     = 12'h004;
  localparam logic [11:0] REG_CORE_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL0  = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL1  = 12'h01C;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h024;

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_BIST_START   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'h9;
  localparam logic [3:0]  IR_BYPASS       = 4'hF;

  localparam int          RESP_OKAY       = 0;
  localparam int          RESP_ERROR      = 1;
  localparam int          RESP_ABORTED    = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk           = 1'b0;
  logic          rst_n         = 1'b1;
  logic          pay_valid     = 1'b0;
  logic          pay_ready;
  logic [127:0]  pay_data      = '0;
  logic [7:0]    pay_sid       = '0;
  logic [4:0]    pay_bytes     = '0;
  logic          pay_first     = 1'b0;
  logic          pay_last      = 1'b0;
  logic          cand_valid    = 1'b0;
  logic          cand_ready;
  logic [63:0]   cand_data     = '0;
  logic          vrd_valid;
  logic          vrd_ready     = 1'b0;
  logic [31:0]   vrd_data;
  logic          hclk          = 1'b0;
  logic          hresetn       = 1'b1;
  logic          ahb_hsel      = 1'b0;
  logic [11:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = 2'b00;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'b010;
  logic [31:0]   ahb_hwdata    = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          tck           = 1'b0;
  logic          trst_n        = 1'b1;
  logic          tms           = 1'b1;
  logic          tdi           = 1'b0;
  logic          tdo;
  logic          tdo_en;
  logic          scan_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;

  // single slave on the bus, or another slave's data phase, ready or waited
  bit ahb_hready_other = 1'b0;
  bit ahb_hready_low   = 1'b0;
  assign ahb_hready = ahb_hready_low ? 1'b0 : ahb_hready_other ? 1'b1 : ahb_hreadyout;

  brv_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .pay_data      (pay_data),
    .pay_sid       (pay_sid),
    .pay_bytes     (pay_bytes),
    .pay_first     (pay_first),
    .pay_last      (pay_last),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string    test_name      = "random";
  int       seed           = 1;
  real      clk_period     = 1.111;
  real      hclk_period    = 2.222;
  real      tck_period     = 10.0;
  real      clk_offset     = 0.3137;
  real      tck_offset     = 3.1416;
  bit       clocks_set     = 1'b0;
  int       error_total    = 0;
  real      watchdog_ns    = 100000.0;
  brv_model model;

  function automatic void fail(string text);
    error_total++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_total >= 12) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", error_total);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    int total;
    total = error_total + ((model == null) ? 0 : model.error_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("bench failed with %0d errors", total);
    end
    $finish;
  endfunction

  initial begin
    wait (clocks_set);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint edge_count = 0;
  event   clk_sample;
  event   clk_high_sample;
  event   hclk_sample;
  event   tck_sample;
  event   tck_late;

  // Outputs are sampled 20 ps ahead of each rising edge, where gate netlists
  // without delays have settled as well.
  initial begin
    real high;
    real low;
    wait (clocks_set);
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    low  = clk_period - high;
    #(clk_offset);
    forever begin
      clk = 1'b1;
      edge_count++;
      #(high - 0.020);
      ->clk_high_sample;
      #(0.020);
      clk = 1'b0;
      #(low - 0.020);
      ->clk_sample;
      #(0.020);
    end
  end

  initial begin
    real high;
    real low;
    wait (clocks_set);
    high = $floor(hclk_period * 500.0 + 0.5) / 1000.0;
    low  = hclk_period - high;
    #(0.7071);
    forever begin
      hclk = 1'b1;
      #(high);
      hclk = 1'b0;
      #(low - 0.020);
      ->hclk_sample;
      #(0.020);
    end
  end

  initial begin
    real half;
    wait (clocks_set);
    half = tck_period / 2.0;
    #(tck_offset);
    forever begin
      tck = 1'b1;
      #(1.0);
      ->tck_late;
      #(half - 1.0);
      tck = 1'b0;
      #(half - 0.1);
      ->tck_sample;
      #(0.1);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ==========================================================================
  // West sources and east sink
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    logic [7:0]   sid;
    logic [4:0]   count;
    logic         first;
    logic         last;
  } beat_t;

  typedef struct {
    logic [63:0]  record;
    int           expect_status;
    int           expect_alt;
    int           tag;
  } cand_t;

  beat_t  pay_queue[$];
  cand_t  cand_queue[$];
  int     pay_idle_pct    = 0;
  int     cand_idle_pct   = 0;
  int     vrd_stall_pct   = 0;
  bit     pay_fired       = 1'b0;
  bit     cand_fired      = 1'b0;
  bit     source_flush    = 1'b0;
  longint pay_accepted    = 0;
  longint cand_accepted   = 0;
  longint last_transfer   = 0;
  longint beat_edge       = -1;
  longint cand_edge       = -1;

  // Inputs change at the falling edge, clear of the multiplexed core clock.
  always @(negedge clk) begin
    if (source_flush) begin
      pay_valid  <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (!pay_valid || pay_fired) begin
        if (pay_queue.size() > 0 && !chance(pay_idle_pct)) begin
          pay_valid <= 1'b1;
          pay_data  <= pay_queue[0].data;
          pay_sid   <= pay_queue[0].sid;
          pay_bytes <= pay_queue[0].count;
          pay_first <= pay_queue[0].first;
          pay_last  <= pay_queue[0].last;
        end else begin
          pay_valid <= 1'b0;
        end
      end
      if (!cand_valid || cand_fired) begin
        if (cand_queue.size() > 0 && !chance(cand_idle_pct)) begin
          cand_valid <= 1'b1;
          cand_data  <= cand_queue[0].record;
        end else begin
          cand_valid <= 1'b0;
        end
      end
    end
    vrd_ready  <= !chance(vrd_stall_pct);
    pay_fired  = 1'b0;
    cand_fired = 1'b0;
  end

  // source reset
  task automatic flush_sources();
    pay_queue.delete();
    cand_queue.delete();
    source_flush = 1'b1;
    @(negedge clk);
    @(negedge clk);
    source_flush = 1'b0;
  endtask

  // ==========================================================================
  // Port monitor and protocol checks
  // ==========================================================================

  bit     checks_on        = 1'b0;
  bit     core_reset_seen  = 1'b0;
  bit     vrd_held         = 1'b0;
  logic [31:0] vrd_held_data = '0;
  int     model_errors     = 0;
  bit     latency_armed    = 1'b0;
  longint latency_accept   = 0;
  longint latency_seen     = -1;

  // Registered outputs change only after a rising edge, so they must read the
  // same just before the falling edge and just before the next rising edge.
  logic [34:0] high_outputs;
  bit          high_in_reset;

  always @(clk_high_sample) begin
    high_outputs  = {pay_ready, cand_ready, vrd_valid, vrd_data};
    high_in_reset = !rst_n;
  end

  always @(clk_sample) begin
    if (checks_on && !high_in_reset && rst_n && !core_reset_seen &&
        {pay_ready, cand_ready, vrd_valid, vrd_data} !== high_outputs) begin
      fail($sformatf("edge %0d: west or east outputs changed in the low phase of clk", edge_count + 1));
    end
  end

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    if (model != null) begin
      model.reset();
    end
  end

  always @(clk_sample) begin
    longint upcoming;
    bit     in_reset;
    upcoming = edge_count + 1;
    in_reset = core_reset_seen || !rst_n;

    // no transfer in core reset
    if (checks_on && in_reset && (pay_ready !== 1'b0 || cand_ready !== 1'b0 || vrd_valid !== 1'b0)) begin
      fail($sformatf("edge %0d: port active in core reset (pay_ready %b cand_ready %b vrd_valid %b)",
                     upcoming, pay_ready, cand_ready, vrd_valid));
    end

    // known control outputs
    if (checks_on && $isunknown({pay_ready, cand_ready, vrd_valid, ahb_hreadyout, ahb_hresp, tdo_en, scan_out})) begin
      fail($sformatf("edge %0d: unknown value on a control output", upcoming));
    end
    if (checks_on && scan_mode === 1'b0 && scan_out !== 16'h0000) begin
      fail($sformatf("edge %0d: scan_out 0x%04h while scan_mode is low", upcoming, scan_out));
    end

    // verdict held until taken
    if (checks_on && vrd_held && !in_reset) begin
      if (vrd_valid !== 1'b1 || vrd_data !== vrd_held_data) begin
        fail($sformatf("edge %0d: verdict 0x%08h withdrawn or changed to %b/0x%08h before it was taken",
                       upcoming, vrd_held_data, vrd_valid, vrd_data));
      end
    end
    vrd_held      = vrd_valid === 1'b1 && vrd_ready === 1'b0 && !in_reset;
    vrd_held_data = vrd_data;

    if (latency_armed && latency_seen < 0 && vrd_valid === 1'b1) begin
      latency_seen = upcoming;
    end

    if (!in_reset && model != null) begin
      // payload beat
      if (pay_valid && pay_ready === 1'b1) begin
        model.beat(pay_sid, pay_data, int'(pay_bytes), pay_first, pay_last, upcoming);
        if (pay_queue.size() > 0) begin
          void'(pay_queue.pop_front());
        end
        pay_fired = 1'b1;
        pay_accepted++;
        beat_edge     = upcoming;
        last_transfer = upcoming;
      end

      // candidate
      if (cand_valid && cand_ready === 1'b1) begin
        if (cand_queue.size() > 0 && cand_queue[0].record == cand_data) begin
          model.candidate(cand_data, upcoming, cand_queue[0].expect_status, cand_queue[0].expect_alt,
                          cand_queue[0].tag);
        end else begin
          model.candidate(cand_data, upcoming);
        end
        if (cand_queue.size() > 0) begin
          void'(cand_queue.pop_front());
        end
        cand_fired = 1'b1;
        cand_accepted++;
        cand_edge     = upcoming;
        last_transfer = upcoming;
        if (latency_armed) begin
          latency_accept = upcoming;
          latency_seen   = -1;
        end
      end

      // verdict
      if (vrd_valid === 1'b1 && vrd_ready) begin
        model.verdict(vrd_data, upcoming);
      end
      if (model.error_count != model_errors) begin
        model_errors = model.error_count;
        fail("scoreboard mismatch (see model message above)");
      end
    end

    core_reset_seen = !rst_n;
  end

  // ==========================================================================
  // Stream content and stimulus
  // ==========================================================================

  // Each stream is a sequence of runs. A run repeats a base of distinct bytes
  // with its own period, so a span copied forward by a multiple of the period
  // matches until it crosses into the next run.
  byte unsigned content[256][$];
  int           run_start[256][$];
  int           run_period[256][$];
  int           queued[256];

  function automatic void content_clear(int sid);
    content[sid].delete();
    run_start[sid].delete();
    run_period[sid].delete();
    queued[sid] = 0;
  endfunction

  function automatic void content_run(int sid, int length, int period);
    byte unsigned pool[256];
    byte unsigned base[$];
    byte unsigned swap;
    int           start;
    int           pick;

    for (int i = 0; i < 256; i++) begin
      pool[i] = 8'(i);
    end
    for (int i = 255; i > 0; i--) begin
      pick       = int'(random32() % unsigned'(i + 1));
      swap       = pool[i];
      pool[i]    = pool[pick];
      pool[pick] = swap;
    end
    for (int i = 0; i < period; i++) begin
      base.push_back(pool[i]);
    end

    // the first byte must break the previous run's period
    start = content[sid].size();
    if (start > 0 && start >= run_period[sid][$]) begin
      if (base[0] == content[sid][start - run_period[sid][$]]) begin
        base.push_back(base.pop_front());
      end
    end

    run_start[sid].push_back(start);
    run_period[sid].push_back(period);
    for (int i = 0; i < length; i++) begin
      content[sid].push_back(base[i % period]);
    end
  endfunction

  // next bytes of a stream as beats
  // Bytes above the count are filled with noise, which the design must ignore.
  function automatic void queue_bytes(int sid, int count, bit first, bit last, bit random_size = 1'b0);
    beat_t beat;
    int    left;
    int    size;
    bit    opening;

    if (queued[sid] + count > content[sid].size()) begin
      fail($sformatf("stimulus: stream 0x%02h has no content for %0d more bytes", sid, count));
      return;
    end
    left    = count;
    opening = first;
    do begin
      size = random_size ? random_range(1, 16) : 16;
      if (size > left) begin
        size = left;
      end
      for (int i = 0; i < 4; i++) begin
        beat.data[32 * i +: 32] = random32();
      end
      for (int i = 0; i < size; i++) begin
        beat.data[8 * i +: 8] = content[sid][queued[sid] + i];
      end
      beat.sid   = 8'(sid);
      beat.count = 5'(size);
      beat.first = opening;
      beat.last  = last && (left == size);
      pay_queue.push_back(beat);
      queued[sid] += size;
      left        -= size;
      opening      = 1'b0;
    end while (left > 0);
  endfunction

  function automatic logic [63:0] make_record(int sid, int pos, int gap, int len0, int len1 = 0,
                                              int len2 = 0, int len3 = 0);
    return {8'(sid), 16'(pos), 8'(gap), 8'(len3), 8'(len2), 8'(len1), 8'(len0)};
  endfunction

  function automatic void queue_candidate(logic [63:0] record, int expect_status = -1,
                                          int expect_alt = 0, int tag = 0);
    cand_t item;
    item.record        = record;
    item.expect_status = expect_status;
    item.expect_alt    = expect_alt;
    item.tag           = tag;
    cand_queue.push_back(item);
  endfunction

  function automatic int sid_on_engine(int engine, int index);
    int found;
    found = 0;
    for (int s = 0; s < 256; s++) begin
      if (int'(stream_hash(8'(s))) == engine) begin
        if (found == index) begin
          return s;
        end
        found++;
      end
    end
    return -1;
  endfunction

  // run lookup
  function automatic int run_of(int sid, int offset);
    for (int j = run_start[sid].size() - 1; j >= 0; j--) begin
      if (run_start[sid][j] <= offset) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic int run_end(int sid, int run);
    if (run + 1 < run_start[sid].size()) begin
      return run_start[sid][run + 1];
    end
    return content[sid].size();
  endfunction

  // random candidate on accepted bytes, well inside the held window
  function automatic bit random_candidate(int sid, int max_length, output logic [63:0] record);
    int written;
    int low;
    int pos;
    int gap;
    int period;
    int length[4];
    int room;

    written = model.stream_written(sid);
    if (!model.stream_open(sid) && written < 0) begin
      return 1'b0;
    end
    low = (written > brv_model_pkg::HELD_LIMIT) ? written - brv_model_pkg::HELD_LIMIT : 0;
    if (written < 200) begin
      return 1'b0;
    end
    pos    = random_range(((low + 1400 > written) ? low : written - 1400) + 2 * max_length + 160, written - 1);
    if (pos >= written) begin
      return 1'b0;
    end
    period = run_period[sid][run_of(sid, pos)];
    gap    = random_range(0, max_length);
    room   = written - pos;
    for (int k = 0; k < 4; k++) begin
      if (chance(20)) begin
        length[k] = 0;
      end else if (chance(50)) begin
        // aligned to the run period
        length[k] = period - (gap % period);
        while (length[k] + period <= max_length && chance(60)) begin
          length[k] += period;
        end
      end else begin
        length[k] = random_range(1, max_length);
      end
      if (length[k] > room) begin
        length[k] = room;
      end
      if (length[k] > 255) begin
        length[k] = 255;
      end
    end
    record = make_record(sid, pos, gap, length[0], length[1], length[2], length[3]);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit  traffic_on        = 1'b0;
  bit  traffic_reopen    = 1'b1;
  int  traffic_sids[$];
  int  traffic_cand_pct  = 60;
  int  traffic_max_len   = 64;
  bit  traffic_opened[256];

  initial begin
    int          sid;
    logic [63:0] record;
    for (int s = 0; s < 256; s++) begin
      traffic_opened[s] = 1'b0;
    end
    forever begin
      @(posedge clk);
      if (traffic_on && traffic_sids.size() > 0) begin
        if (pay_queue.size() < 3) begin
          sid = traffic_sids[random_range(0, traffic_sids.size() - 1)];
          if (!traffic_opened[sid] && traffic_reopen) begin
            content_clear(sid);
            content_run(sid, 160, 16);
            queue_bytes(sid, 16, 1'b1, 1'b0);
            traffic_opened[sid] = 1'b1;
          end else if (traffic_opened[sid]) begin
            if (queued[sid] + 16 > content[sid].size()) begin
              content_run(sid, 160, 16);
            end
            queue_bytes(sid, 16, 1'b0, 1'b0);
          end
        end
        if (cand_queue.size() < 3 && chance(traffic_cand_pct)) begin
          sid = traffic_sids[random_range(0, traffic_sids.size() - 1)];
          if (model.stream_open(sid) && random_candidate(sid, traffic_max_len, record)) begin
            queue_candidate(record);
          end
        end
      end
    end
  end

  task automatic traffic_restart();
    foreach (traffic_sids[i]) begin
      traffic_opened[traffic_sids[i]] = 1'b0;
    end
  endtask

  // drain sources and verdicts
  task automatic wait_drain(int limit, string what);
    int waited;
    waited = 0;
    while (pay_queue.size() > 0 || cand_queue.size() > 0 || pay_valid || cand_valid || model.pending() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d beats, %0d candidates queued, %0d verdicts pending)",
                       what, limit, pay_queue.size(), cand_queue.size(), model.pending()));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    do begin
      @(clk_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: west ports not ready %0d cycles after reset", what, limit));
        return;
      end
    end while (pay_ready !== 1'b1 || cand_ready !== 1'b1);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit ahb_busy         = 1'b0;
  bit ahb_checks       = 1'b0;
  int hreset_settle    = 0;

  always @(negedge hresetn) begin
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
  end

  // idle slave response
  always @(hclk_sample) begin
    if (!hresetn) begin
      hreset_settle = 0;
    end else if (hreset_settle < 100) begin
      hreset_settle++;
    end
    if (ahb_checks && !ahb_busy && hreset_settle > 6 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB: idle slave shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // single transfer
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output int response, output int wait_states,
                              input logic [2:0] size = 3'b010);
    bit error_first;
    read_data   = '0;
    response    = RESP_ABORTED;
    wait_states = 0;
    error_first = 1'b0;

    @(posedge hclk);
    if (!hresetn) begin
      return;
    end
    ahb_busy   = 1'b1;
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize  <= size;

    // address phase
    forever begin
      @(hclk_sample);
      if (!hresetn) begin
        ahb_busy = 1'b0;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      @(posedge hclk);
    end
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? write_data : 32'h0;

    // data phase
    forever begin
      @(hclk_sample);
      if (!hresetn) begin
        ahb_busy = 1'b0;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_first) begin
          fail($sformatf("AHB: ERROR on 0x%03h without its first cycle", address));
        end
        if (ahb_hresp === 1'b0 && error_first) begin
          fail($sformatf("AHB: ERROR on 0x%03h not completed in its second cycle", address));
        end
        response  = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
        read_data = ahb_hrdata;
        break;
      end
      if (error_first) begin
        fail($sformatf("AHB: ERROR on 0x%03h longer than two cycles", address));
      end
      error_first = ahb_hresp === 1'b1;
      wait_states++;
      if (wait_states > 300) begin
        fail($sformatf("AHB: access to 0x%03h hangs with HREADYOUT low", address));
        ahb_busy = 1'b0;
        return;
      end
      @(posedge hclk);
    end
    @(posedge hclk);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int wait_states;
    ahb_transfer(1'b0, address, 32'h0, data, response, wait_states);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int response);
    logic [31:0] ignored;
    int          wait_states;
    ahb_transfer(1'b1, address, data, ignored, response, wait_states);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    int          response;
    ahb_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AHB: read of %s (0x%03h) got response %0d", what, address, response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AHB: %s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data & mask,
                     expected & mask));
    end
  endtask

  task automatic ahb_poke(input logic [11:0] address, input logic [31:0] data, input string what);
    int response;
    ahb_write(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AHB: write of %s (0x%03h) got response %0d", what, address, response));
    end
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state      = TAP_RESET;
  bit         tap_checks     = 1'b0;
  bit         tdo_sampled    = 1'b0;
  bit         tdo_en_sampled = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TAP state and tdo_en
  always @(tck_sample) begin
    if (!trst_n) begin
      tap_state = TAP_RESET;
    end else begin
      if (tap_checks && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("TAP: tdo_en %b in state %s", tdo_en, tap_state.name()));
      end
      tdo_sampled    = tdo;
      tdo_en_sampled = tdo_en;
      tap_state      = tap_next(tap_state, tms);
    end
  end

  // tdo stable at the rising edge
  always @(tck_late) begin
    if (tap_checks && trst_n && tdo_en_sampled && tdo !== tdo_sampled) begin
      fail("TAP: tdo changed at the rising edge of tck");
    end
  end

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms <= mode;
    tdi <= data_in;
    @(tck_sample);
    data_out = tdo;
  endtask

  // Six edges with TMS high cover the two edges that the TAP reset
  // synchronizer may still hold after trst_n is released.
  task automatic tap_reset_tms();
    bit ignored;
    repeat (6) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_read_status(output logic [67:0] status);
    logic [3:0]   captured;
    logic [127:0] data;
    tap_ir(IR_BIST_STATUS, captured);
    tap_dr(68, '0, data);
    status = data[67:0];
  endtask

  task automatic tap_start_bist();
    logic [3:0]   captured;
    logic [127:0] data;
    tap_ir(IR_BIST_START, captured);
    tap_dr(1, 128'h1, data);
  endtask

  task automatic tap_expect_status(input logic [67:0] expected, input string what);
    logic [67:0] status;
    tap_read_status(status);
    if (status !== expected) begin
      fail($sformatf("TAP: BIST_STATUS %s reads 0x%017h, expected 0x%017h", what, status, expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all(real hold);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #(hold);
    rst_n = 1'b1;
    #(3.37);
    hresetn = 1'b1;
    #(4.71);
    trst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real hold);
    rst_n = 1'b0;
    #(hold);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Measurement helpers
  // ==========================================================================

  function automatic longint compares_between(longint first, longint last);
    longint total;
    total = 0;
    foreach (model.results[i]) begin
      if (model.results[i].verdict_cycle >= first && model.results[i].verdict_cycle < last) begin
        total += model.results[i].compares;
      end
    end
    return total;
  endfunction

  function automatic int verdicts_between(longint first, longint last);
    int total;
    total = 0;
    foreach (model.results[i]) begin
      if (model.results[i].verdict_cycle >= first && model.results[i].verdict_cycle < last) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int accepted_between(longint first, longint last);
    int total;
    total = 0;
    foreach (model.results[i]) begin
      if (model.results[i].accept_cycle >= first && model.results[i].accept_cycle < last) begin
        total++;
      end
    end
    return total;
  endfunction

  // preload of period-16 runs
  task automatic preload(int sids[$], int runs, int length);
    foreach (sids[i]) begin
      content_clear(sids[i]);
      for (int j = 0; j < runs; j++) begin
        content_run(sids[i], length, 16);
      end
      content_run(sids[i], length, 16);
    end
    for (int b = 0; b < runs * length / 16 + 1; b++) begin
      foreach (sids[i]) begin
        queue_bytes(sids[i], 16, b == 0, 1'b0);
      end
    end
    wait_drain(40 * sids.size() * (runs * length / 16 + 1) + 2000, "preload");
    wait_cycles(40);
  endtask

  // ==========================================================================
  // Test: sustained compare rate
  // ==========================================================================

  localparam int SUSTAINED_WARMUP = 300;
  localparam int SUSTAINED_WINDOW = 8000;
  localparam int ENGINE_WINDOW    = 2000;
  // At one beat a cycle the port changes state for good once a beat has
  // waited in the beat port's hold, which twelve stream draws met within
  // 14,000 cycles. The load runs this long before the window opens, and
  // the window's 2,000-cycle parts must agree, so that the figure is the
  // settled state's and not that of the start.
  localparam int SUSTAINED_SETTLE = 24000;
  localparam int SUSTAINED_PART   = 2000;
  localparam real SUSTAINED_SPREAD = 0.02;

  // matching single alternative inside one period-16 run of accepted bytes
  function automatic bit span_candidate(int sid, int length, output logic [63:0] record);
    int written;
    int last;
    int low;
    int high;

    written = model.stream_written(sid);
    if (written <= 0) begin
      return 1'b0;
    end
    last = run_of(sid, written - 1);
    for (int run = last; run >= 0 && run >= last - 1; run--) begin
      low  = run_start[sid][run] + 16 + length;
      high = ((run_end(sid, run) < written) ? run_end(sid, run) : written) - length;
      if (high >= low) begin
        record = make_record(sid, random_range(low, high), 16, length);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Candidates are kept queued so that one is offered every cycle. Beats go
  // to random streams with a chance of beat_permille in 1000 each cycle.
  task automatic offer_load(int sids[$], int length, int beat_permille, int warmup, int window,
                            output longint window_start, output longint window_end,
                            output longint beats);
    int          sid;
    logic [63:0] record;
    longint      beats_before;

    window_start = -1;
    beats_before = 0;
    for (int cycle = 0; cycle < warmup + window; cycle++) begin
      @(posedge clk);
      if (cycle == warmup) begin
        window_start = edge_count;
        beats_before = pay_accepted;
      end

      // payload
      if (pay_queue.size() < 4 && random_range(0, 999) < beat_permille) begin
        sid = sids[random_range(0, sids.size() - 1)];
        if (queued[sid] + 16 > content[sid].size()) begin
          content_run(sid, 512, 16);
        end
        queue_bytes(sid, 16, 1'b0, 1'b0);
      end

      // candidates
      for (int tries = 0; tries < 8 && cand_queue.size() < 2; tries++) begin
        sid = sids[random_range(0, sids.size() - 1)];
        if (span_candidate(sid, length, record)) begin
          queue_candidate(record, STATUS_MATCH, 0, 900 + length);
        end
      end
    end
    window_end = edge_count;
    beats      = pay_accepted - beats_before;
    wait_drain(4000, "sustained drain");
  endtask

  task automatic sustained_rate(int sids[$], int beat_permille, output real rate);
    longint window_start;
    longint window_end;
    longint beats;
    longint compares;
    int     candidates;
    real    cycles;
    string  label;

    real    part;
    real    lowest_part;
    real    highest_part;

    offer_load(sids, 96, beat_permille, (beat_permille >= 1000) ? SUSTAINED_SETTLE : SUSTAINED_WARMUP,
               SUSTAINED_WINDOW, window_start, window_end, beats);
    compares   = compares_between(window_start, window_end);
    candidates = accepted_between(window_start, window_end);
    cycles     = real'(window_end - window_start);
    rate       = real'(compares) / cycles;
    label      = $sformatf("%0d_%03d", beat_permille / 1000, beat_permille % 1000);
    $display("sustained, %0d beats offered per 1000 cycles, edges %0d to %0d: %0d candidates, %0d compares, %0d beats accepted (%0.3f per cycle)",
             beat_permille, window_start, window_end, candidates, compares, beats, real'(beats) / cycles);

    // the window's parts, each checked against the whole at one beat a cycle
    lowest_part  = 0.0;
    highest_part = 0.0;
    for (longint first = window_start; first + SUSTAINED_PART <= window_end; first += SUSTAINED_PART) begin
      part = real'(compares_between(first, first + SUSTAINED_PART)) / real'(SUSTAINED_PART);
      if (first == window_start || part < lowest_part) begin
        lowest_part = part;
      end
      if (first == window_start || part > highest_part) begin
        highest_part = part;
      end
    end
    $display("sustained, %0d beats offered per 1000 cycles: %0d-cycle parts from %0.3f to %0.3f compares a cycle",
             beat_permille, SUSTAINED_PART, lowest_part, highest_part);
    if (beat_permille >= 1000 && (highest_part - lowest_part > SUSTAINED_SPREAD * rate)) begin
      fail($sformatf("sustained at %0d beats per 1000 cycles: parts of the window from %0.3f to %0.3f compares a cycle, so the state changed inside it",
                     beat_permille, lowest_part, highest_part));
    end
    $display("FIGURE sustained_beats_%s_compares_per_cycle %0.3f", label, rate);
    $display("FIGURE sustained_beats_%s_candidates_per_cycle %0.4f", label, real'(candidates) / cycles);
  endtask

  // one engine alone on its four streams, no payload
  task automatic engine_rate(int sids[$], int engine, int length, string name);
    int     own[$];
    longint window_start;
    longint window_end;
    longint beats;
    longint compares;
    int     candidates;

    foreach (sids[i]) begin
      if (stream_hash(8'(sids[i])) == engine) begin
        own.push_back(sids[i]);
      end
    end
    offer_load(own, length, 0, SUSTAINED_WARMUP, ENGINE_WINDOW, window_start, window_end, beats);
    compares   = compares_between(window_start, window_end);
    candidates = accepted_between(window_start, window_end);
    $display("engine %0d on%s, %0d-byte candidates, edges %0d to %0d: %0d candidates, %0d compares",
             engine, sid_list(own), length, window_start, window_end, candidates, compares);
    $display("FIGURE engine_%s_compares_per_cycle %0.3f", name,
             real'(compares) / real'(window_end - window_start));
  endtask

  task automatic test_sustained(bit random_ids);
    int  sids[$];
    int  per_engine[ENGINES];
    int  sid;
    int  rates[$];
    real rate;
    real lowest;

    // four streams an engine
    foreach (per_engine[e]) begin
      per_engine[e] = 0;
    end
    if (!random_ids) begin
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < ENGINES; e++) begin
          sids.push_back(sid_on_engine(e, 3 * k + (seed % 3)));
        end
      end
    end else begin
      while (sids.size() < 4 * ENGINES) begin
        sid = random_range(0, 255);
        if (!listed(sids, sid) && per_engine[stream_hash(8'(sid))] < 4) begin
          sids.push_back(sid);
          per_engine[stream_hash(8'(sid))]++;
        end
      end
      $display("random streams:%s", sid_list(sids));
    end
    preload(sids, 1, 512);
    vrd_ready = 1'b1;

    // payload rates, beats per 1000 cycles
    if (!random_ids) begin
      rates = '{0, 125};
    end else begin
      rates = '{500, 1000};
    end
    lowest = 0.0;
    foreach (rates[i]) begin
      sustained_rate(sids, rates[i], rate);
      if (i == 0 || rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE compares_per_cycle %0.3f", lowest);

    if (!random_ids) begin
      engine_rate(sids, 0, 16, "one_chunk");
      engine_rate(sids, 0, 48, "three_chunk");
      pulse_core_reset(40.0);
      recover_core("hold sweep");
      wait_cycles(40);
      hold_sweep();
    end else begin
      pulse_core_reset(40.0);
      recover_core("random stream IDs");
      wait_cycles(40);
      random_id_rate();
    end
  endtask

  // Eight stream IDs drawn at random, at most four on an engine. Engines
  // that no stream hashes to stay idle, so this figure is reported only.
  task automatic random_id_rate();
    int          sids[$];
    int          per_engine[ENGINES];
    int          cand_engine[ENGINES];
    int          total;
    int          sid;
    int          busiest;
    int          hit;
    logic [63:0] record;
    longint      first_accept;
    longint      window_start;
    longint      window_end;
    longint      compares;
    int          verdicts;
    real         rate;

    foreach (per_engine[e]) begin
      per_engine[e]  = 0;
      cand_engine[e] = 0;
    end
    while (sids.size() < 8) begin
      sid = random_range(0, 255);
      if (!listed(sids, sid) && per_engine[stream_hash(8'(sid))] < 4) begin
        sids.push_back(sid);
        per_engine[stream_hash(8'(sid))]++;
      end
    end
    preload(sids, 1, 512);

    total = 3000;
    for (int i = 0; i < total; i++) begin
      sid = sids[random_range(0, sids.size() - 1)];
      if (!span_candidate(sid, 96, record)) begin
        fail($sformatf("random stream IDs: no candidate room on stream 0x%02h", sid));
        return;
      end
      queue_candidate(record, STATUS_MATCH, 0, i);
      cand_engine[stream_hash(8'(sid))]++;
    end

    first_accept = edge_count + 2;
    wait_drain(40000, "random stream IDs");

    window_start = first_accept + 200;
    window_end   = last_transfer;
    compares     = compares_between(window_start, window_end);
    verdicts     = verdicts_between(window_start, window_end);
    rate         = real'(compares) / real'(window_end - window_start);
    $display("random stream IDs, edges %0d to %0d (%0d cycles): %0d verdicts, %0d compares",
             window_start, window_end, window_end - window_start, verdicts, compares);

    busiest = 0;
    hit     = 0;
    foreach (cand_engine[e]) begin
      if (cand_engine[e] > 0) begin
        hit++;
      end
      if (cand_engine[e] > cand_engine[busiest]) begin
        busiest = e;
      end
    end
    $display("random streams:%s", sid_list(sids));
    $display("FIGURE random_compares_per_cycle %0.3f", rate);
    $display("shortfall: the %0d streams hit %0d of 8 engines; engine %0d takes %0.1f%% of the candidates, so it needs %0.2f compares per cycle at one candidate a cycle against its one read a cycle",
             sids.size(), hit, busiest, 100.0 * real'(cand_engine[busiest]) / real'(total),
             6.0 * real'(cand_engine[busiest]) / real'(total));
  endtask

  // ==========================================================================
  // Beat hold sweep
  // ==========================================================================

  // Each round gives one engine three slots that read 17 chunks each, one
  // slot that reads nothing and one held slot whose capture starts 1,980
  // bytes behind W, 16 blocks back. Only a held slot keeps the hold from
  // that distance, because W is past the trigger block. Sixteen beats then
  // follow on the same stream and must wait until the held slot has read
  // its capture. Five slots a round cover every slot in 32 rounds, and the
  // stream of engine e lies in region 3 - e % 4.
  //
  // The engines take their rounds in turn, because the held beats of one
  // engine stop the west port for the beats of the others. The stream has a
  // period of 48 bytes, so a line rewritten 2 KB on holds other bytes, and a
  // hold that lapses early gives WINDOW or NOMATCH.
  task automatic hold_sweep();
    int sids[ENGINES];
    int absent[ENGINES];
    int written;
    int region;

    for (int e = 0; e < ENGINES; e++) begin
      region = 3 - e % 4;
      for (int r = 0; r < region; r++) begin
        open_stream(sid_on_engine(e, 20 + r), 160, 32, 1'b0);
      end
      wait_drain(400, "hold sweep region fill");
      sids[e]   = sid_on_engine(e, 24);
      absent[e] = sid_on_engine(e, 25);
      content_clear(sids[e]);
      content_run(sids[e], 16384, 48);
      queue_bytes(sids[e], 2064, 1'b1, 1'b0);
    end
    wait_drain(4000, "hold sweep streams");
    wait_cycles(40);

    // W stays 16 bytes past a 128-byte block
    for (int e = 0; e < ENGINES; e++) begin
      written = 2064;
      for (int round = 0; round < 32; round++) begin
        for (int i = 0; i < 3; i++) begin
          queue_candidate(make_record(sids[e], written - 256 - i, 16, 17, 18, 19, 224), STATUS_MATCH, 3, 870);
        end
        queue_candidate(make_record(absent[e], 40, 0, 4), STATUS_NOTHELD, 0, 871);
        queue_candidate(make_record(sids[e], written - 1740, 0, 240), STATUS_MATCH, 0, 872);
        while (cand_queue.size() > 0 || cand_valid) begin
          @(posedge clk);
        end
        queue_bytes(sids[e], 256, 1'b0, 1'b0);
        written += 256;
        wait_drain(4000, $sformatf("hold sweep, engine %0d round %0d", e, round));
      end
    end
  endtask

  function automatic bit listed(int sids[$], int sid);
    foreach (sids[i]) begin
      if (sids[i] == sid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string sid_list(int sids[$]);
    string text;
    text = "";
    foreach (sids[i]) begin
      text = {text, $sformatf(" 0x%02h(e%0d)", sids[i], stream_hash(8'(sids[i])))};
    end
    return text;
  endfunction

  // ==========================================================================
  // Resume beside a new slot
  // ==========================================================================

  // Four slots park on an open stream, then one beat wakes them while a
  // burst of one-chunk candidates is offered to the same engine. A woken
  // slot then reaches the scheduler with both context registers free in
  // the cycle that a new slot is allocated. The woken slot is made active
  // and the new one must be placed in standby. A new slot dropped there
  // would never retire and would hold back every later verdict of its
  // engine. The burst is queued 0 to 5 cycles after the beat to cover the
  // wake-up delay.
  task automatic resume_beside_alloc();
    int sid;
    int written;
    int pos;
    int tag;
    int errors;

    // A lost slot stalls its engine for good, so the phase stops at the first
    // stall to avoid a cascade of drain errors.
    errors = error_total;
    for (int e = 0; e < ENGINES; e++) begin
      sid = sid_on_engine(e, 8);
      content_clear(sid);
      content_run(sid, 640, 16);
      queue_bytes(sid, 96, 1'b1, 1'b0);
      wait_drain(400, $sformatf("resume phase stream, engine %0d", e));
      wait_cycles(20);

      for (int lead = 0; lead < 6; lead++) begin
        written = model.stream_written(sid);
        tag     = 1500 + 100 * e + 10 * lead;

        // payload ends past W
        for (int k = 0; k < 4; k++) begin
          queue_candidate(make_record(sid, written - 12 + 4 * k, 16, 16), STATUS_MATCH, 0, tag + k);
        end
        wait_cycles(30);

        // wake beat and burst
        queue_bytes(sid, 16, 1'b0, 1'b0);
        wait_cycles(lead);
        for (int j = 0; j < 8; j++) begin
          pos = written - 20 - 3 * j;
          if (j % 2 == 0) begin
            queue_candidate(make_record(sid, pos, 0, 16), STATUS_MATCH, 0, tag + 4);
          end else begin
            queue_candidate(make_record(sid, pos, 0, 8), STATUS_NOMATCH, 0, tag + 5);
          end
        end
        wait_drain(600, $sformatf("resume phase, engine %0d lead %0d", e, lead));
        if (error_total != errors) begin
          return;
        end
      end

      queue_bytes(sid, 0, 1'b0, 1'b1);
      wait_drain(200, $sformatf("resume phase close, engine %0d", e));
    end
  endtask

  // ==========================================================================
  // Test: uncontended latency
  // ==========================================================================

  task automatic test_latency();
    int  sids[$];
    int  worst;
    int  worst_case[5][2];
    int  sid;
    int  gap;
    int  match_length;
    int  length[4];
    int  run;
    int  pos;
    int  latency;
    int  verdicts_seen;
    int  waited;

    for (int e = 0; e < ENGINES; e++) begin
      sids.push_back(sid_on_engine(e, 7));
    end
    preload(sids, 3, 160);
    vrd_ready     = 1'b1;
    latency_armed = 1'b1;
    worst         = 0;
    foreach (worst_case[n, k]) begin
      worst_case[n][k] = 0;
    end

    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      for (int alternatives = 1; alternatives <= 4; alternatives++) begin
        for (int matching = 0; matching < 2; matching++) begin
          sid          = sids[(repeat_index * 8 + alternatives * 2 + matching) % 8];
          gap          = random_range(0, 40);
          match_length = 16 - (gap % 16);
          for (int k = 0; k < 4; k++) begin
            length[k] = 0;
            if (k < alternatives) begin
              do begin
                length[k] = random_range(1, 16);
              end while (length[k] == match_length);
            end
          end
          if (matching != 0) begin
            length[alternatives - 1] = match_length;
          end
          run = random_range(1, 2);
          pos = random_range(run_start[sid][run] + gap + 16, run_start[sid][run] + 160 - 16);

          verdicts_seen = model.verdict_count;
          queue_candidate(make_record(sid, pos, gap, length[0], length[1], length[2], length[3]),
                          matching ? STATUS_MATCH : STATUS_NOMATCH, alternatives - 1,
                          alternatives * 2 + matching);
          waited = 0;
          while (model.verdict_count == verdicts_seen && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          if (model.verdict_count == verdicts_seen) begin
            fail($sformatf("latency: no verdict for stream 0x%02h pos %0d", sid, pos));
            return;
          end
          latency = int'(latency_seen - 1 - latency_accept);
          if (latency > worst) begin
            worst = latency;
          end
          if (latency > worst_case[alternatives][matching]) begin
            worst_case[alternatives][matching] = latency;
          end
          wait_cycles(12);
        end
      end
    end
    latency_armed = 1'b0;

    for (int n = 1; n <= 4; n++) begin
      $display("latency with %0d alternatives: last matching %0d, none matching %0d cycles", n,
               worst_case[n][1], worst_case[n][0]);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("latency: worst case %0d cycles is above 12", worst));
    end

    resume_beside_alloc();
  endtask

  // ==========================================================================
  // BIST helpers
  // ==========================================================================

  longint bist_start_edge = 0;
  longint bist_busy_edge  = 0;
  longint bist_done_edge  = 0;

  // poll until done
  // The model frees every region when busy is first seen, because the west
  // ports are closed from then until the march ends.
  task automatic bist_wait_done(input bit check_ports, output logic [31:0] status);
    int          response;
    int          polls;
    int          probe;
    bit          busy_seen;
    busy_seen = 1'b0;
    polls     = 0;
    status    = '0;
    forever begin
      ahb_read(REG_BIST_STATUS, status, response);
      polls++;
      if (response != RESP_OKAY) begin
        fail($sformatf("BIST: BIST_STATUS poll got response %0d", response));
        return;
      end
      if (status[0] && !busy_seen) begin
        busy_seen      = 1'b1;
        bist_busy_edge = edge_count;
        if (check_ports && (pay_ready !== 1'b0 || cand_ready !== 1'b0)) begin
          fail("BIST: west ports ready while BIST_STATUS shows busy");
        end
        model.free_all(edge_count);
        bist_transfer_edge = -1;
        bist_watch         = 1'b1;

        // sources kept offering
        if (check_ports) begin
          probe = sid_on_engine(0, 30);
          content_clear(probe);
          content_run(probe, 32, 16);
          queue_bytes(probe, 16, 1'b0, 1'b0);
          queue_candidate(make_record(probe, 10, 0, 4), STATUS_NOTHELD, 0, 2);
        end
      end
      if (status[1] && !status[0]) begin
        bist_done_edge = edge_count;
        break;
      end
      if (polls > 20000) begin
        fail("BIST: done never seen");
        return;
      end
    end
    bist_watch = 1'b0;
    if (!busy_seen) begin
      fail("BIST: busy never seen before done");
      model.free_all(edge_count);
    end else if (check_ports && bist_transfer_edge >= 0 && bist_transfer_edge < bist_done_edge - 60) begin
      fail($sformatf("BIST: a west transfer at edge %0d while the march ran (done seen at %0d)",
                     bist_transfer_edge, bist_done_edge));
    end
  endtask

  // transfers during the march
  bit     bist_watch        = 1'b0;
  longint bist_transfer_edge = -1;

  always @(clk_sample) begin
    if (bist_watch && bist_transfer_edge < 0 && rst_n &&
        ((pay_valid && pay_ready === 1'b1) || (cand_valid && cand_ready === 1'b1))) begin
      bist_transfer_edge = edge_count + 1;
    end
  end

  function automatic logic [67:0] tap_status_word(logic [63:0] flags, bit done, bit busy, bit ignored,
                                                 bit core);
    return {core, ignored, busy, done, flags};
  endfunction

  // ==========================================================================
  // Test: BIST in mid-traffic
  // ==========================================================================

  task automatic test_bist();
    int          sid;
    int          old_sids[$];
    int          new_sids[$];
    int          waiting_sids[ENGINES];
    int          waited;
    logic [31:0] status;
    int          drops;
    longint      figure;

    for (int e = 0; e < ENGINES; e++) begin
      old_sids.push_back(sid_on_engine(e, 1));
      old_sids.push_back(sid_on_engine(e, 2));
      new_sids.push_back(sid_on_engine(e, 4));
    end
    tap_reset_tms();
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS before any run");

    // traffic on every engine
    traffic_sids = old_sids;
    traffic_restart();
    traffic_cand_pct = 70;
    vrd_stall_pct    = 10;
    traffic_on       = 1'b1;
    wait_cycles(600);

    // A slot waiting for bytes in every engine holds the verdicts behind it,
    // so candidates back up into the engine queues and the west port until
    // the request resolves the waiting slots.
    for (int e = 0; e < ENGINES; e++) begin
      waiting_sids[e] = sid_on_engine(e, 6);
      content_clear(waiting_sids[e]);
      content_run(waiting_sids[e], 160, 16);
      queue_bytes(waiting_sids[e], 64, 1'b1, 1'b0);
    end
    wait_cycles(80);
    for (int e = 0; e < ENGINES; e++) begin
      queue_candidate(make_record(waiting_sids[e], 120, 16, 16), STATUS_EVICTED, 0, 3);
    end
    wait_cycles(300);

    // AHB start, then TAP start
    model.drain_cycle = edge_count;
    ahb_poke(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    bist_start_edge = edge_count;
    traffic_on      = 1'b0;
    fork
      begin
        wait_cycles(3000);
        tap_start_bist();
      end
    join_none
    bist_wait_done(1'b1, status);
    figure = bist_done_edge - bist_start_edge;
    $display("BIST request at edge %0d, busy seen at %0d, done seen at %0d", bist_start_edge,
             bist_busy_edge, bist_done_edge);
    $display("FIGURE bist_cycles %0d", figure);
    if (figure >= 50000) begin
      fail($sformatf("BIST: %0d cycles, limit 50,000", figure));
    end
    wait_drain(4000, "BIST traffic before the march");
    model.drain_cycle = -1;

    // status after the run
    ahb_expect(REG_BIST_STATUS, 32'h6, "BIST_STATUS after the run");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1");
    ahb_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL");
    wait_cycles(200);
    tap_expect_status(tap_status_word(64'h0, 1'b1, 1'b0, 1'b1, 1'b1), "after the run");

    // start-ignored clear
    ahb_poke(REG_BIST_STATUS, 32'hB, "BIST_STATUS");
    ahb_expect(REG_BIST_STATUS, 32'h6, "BIST_STATUS after writing 0xB");
    ahb_poke(REG_BIST_STATUS, 32'h4, "BIST_STATUS");
    ahb_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after clearing start ignored");
    wait_cycles(200);
    tap_expect_status(tap_status_word(64'h0, 1'b1, 1'b0, 1'b0, 1'b1), "after clearing start ignored");

    // old streams released
    drops = 0;
    foreach (old_sids[i]) begin
      if (queued[old_sids[i]] + 16 > content[old_sids[i]].size()) begin
        content_run(old_sids[i], 160, 16);
      end
      queue_bytes(old_sids[i], 16, 1'b0, 1'b0);
      queue_candidate(make_record(old_sids[i], 100, 16, 16), STATUS_NOTHELD, 0, 1);
      drops++;
    end
    wait_drain(2000, "old streams after BIST");
    ahb_expect(REG_DROP_COUNT, model.drop_count, "DROP_COUNT after BIST");
    ahb_expect(REG_ERR_STATUS, {30'h0, 1'b0, model.drop_flag}, "ERR_STATUS after BIST");

    // new streams
    traffic_sids = new_sids;
    traffic_restart();
    traffic_on = 1'b1;
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_drain(4000, "traffic after BIST");
    if (model.verdict_count < 200) begin
      fail($sformatf("BIST: only %0d verdicts checked", model.verdict_count));
    end

    // requests that meet fresh slots
    // A waiting slot backs the candidates up, and the request lets them into
    // slots while it drains the engines. Those slots do not wait and must be
    // decided as usual. Each pass starts the backlog five slots further on
    // and ends the march with a core reset.
    for (int pass = 0; pass < 7; pass++) begin
      pulse_core_reset(40.0);
      recover_core($sformatf("BIST drain pass %0d", pass));
      wait_cycles(20);
      for (int i = 0; i < 5 * pass; i++) begin
        for (int e = 0; e < ENGINES; e++) begin
          queue_candidate(make_record(sid_on_engine(e, 21), 40, 0, 4), STATUS_NOTHELD, 0, 500);
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        content_clear(waiting_sids[e]);
        content_run(waiting_sids[e], 160, 16);
        queue_bytes(waiting_sids[e], 160, 1'b1, 1'b0);
      end
      wait_drain(1000, "BIST drain streams");
      wait_cycles(40);
      for (int e = 0; e < ENGINES; e++) begin
        queue_candidate(make_record(waiting_sids[e], 200, 16, 16), STATUS_EVICTED, 0, 501);
      end
      for (int k = 0; k < 40; k++) begin
        for (int e = 0; e < ENGINES; e++) begin
          queue_candidate(make_record(waiting_sids[e], 100 + k, 16, 16), STATUS_MATCH, 0, 502);
        end
      end
      wait_cycles(300);
      model.drain_cycle = edge_count;
      ahb_poke(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
      waited = 0;
      while (model.pending() > 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (model.pending() > 0) begin
        fail($sformatf("BIST: %0d verdicts missing after the drain in pass %0d", model.pending(), pass));
      end
      wait_cycles(20);
    end
    pulse_core_reset(40.0);
    recover_core("after the BIST drain passes");

    // request from an idle block with one slot waiting for bytes
    // The slot's bytes can no longer enter once the ports close, so the
    // request must resolve it before the select rises.
    sid = sid_on_engine(5, 8);
    content_clear(sid);
    content_run(sid, 160, 16);
    queue_bytes(sid, 100, 1'b1, 1'b0);
    wait_drain(400, "stream before the idle request");
    wait_cycles(40);
    queue_candidate(make_record(sid, 96, 0, 8), STATUS_EVICTED, 0, 700);
    wait_cycles(60);
    model.drain_cycle = edge_count;
    ahb_poke(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    waited = 0;
    while (model.pending() > 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (model.pending() > 0) begin
      fail("BIST: slot waiting for bytes not resolved 500 cycles after a request from an idle block");
      pulse_core_reset(40.0);
      recover_core("BIST request with a waiting slot");
      return;
    end
    bist_wait_done(1'b0, status);
    model.drain_cycle = -1;
    ahb_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after the run with a waiting slot");
    wait_ready(20, "BIST run with a waiting slot");
    content_clear(sid);
    content_run(sid, 160, 16);
    queue_bytes(sid, 160, 1'b1, 1'b1);
    wait_drain(400, "stream after the run with a waiting slot");
    wait_cycles(40);
    queue_candidate(make_record(sid, 96, 0, 8), STATUS_NOMATCH, 0, 701);
    queue_candidate(make_record(sid, 96, 24, 8), STATUS_MATCH, 0, 702);
    wait_drain(200, "candidates after the run with a waiting slot");
    show_case("BIST with a waiting slot", 700, 702);
    bist_last_candidates(3);
    bist_drain_match_sweep(2);
  endtask

  // ==========================================================================
  // BIST request against a slot with a compare in flight
  // ==========================================================================

  function automatic bit matched_first(int tag);
    foreach (model.results[i]) begin
      if (model.results[i].tag == tag && model.results[i].status == STATUS_MATCH &&
          model.results[i].alternative == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Alternative 0 matches 11 bytes back in a period-11 run of 200 written
  // bytes, and alternative 3 needs bytes past W, so only alternative 3 can
  // wait. The candidate is taken a
  // given number of edges after the BIST_CTRL write starts, so the scheduler
  // parks the slot on alternative 3 while the compare of alternative 0 is
  // still in flight, and the drain must leave that slot to its compare. Each
  // pass ends the march with a core reset.
  task automatic bist_drain_match_sweep(int engine);
    int          sid;
    logic [63:0] record;
    longint      anchor;
    longint      start;
    longint      target;
    longint      taken;
    int          waited;
    string       missed;

    sid    = sid_on_engine(engine, 14);
    missed = "";
    for (int delay = 0; delay <= 12; delay++) begin
      wait_cycles(20);
      pulse_core_reset(40.0);
      recover_core($sformatf("BIST drain match, delay %0d", delay));
      wait_cycles(20);
      content_clear(sid);
      content_run(sid, 200, 11);
      queue_bytes(sid, 200, 1'b1, 1'b0);
      wait_drain(400, "BIST drain match stream");
      wait_cycles(40);
      record = make_record(sid, 100, 3, 8, (delay % 2 == 0) ? 0 : 40, 0, 150 + 8 * delay);

      // request, then the candidate
      model.drain_cycle = edge_count;
      taken             = cand_accepted;
      @(posedge hclk);
      anchor = edge_count;
      target = anchor + 2 + delay;
      fork
        ahb_poke(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
        begin
          @(posedge hclk);
          start = edge_count;
        end
        begin
          do begin
            @(clk_sample);
          end while (edge_count + 2 < target);
          queue_candidate(record, STATUS_MATCH, 0, 910 + delay);
        end
      join

      waited = 0;
      while (model.pending() > 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (cand_accepted == taken) begin
        missed = {missed, $sformatf(" %0d", target - start)};
      end else if (cand_edge != target) begin
        fail($sformatf("BIST drain match: candidate taken at edge %0d, %0d edges after the write started, not %0d",
                       cand_edge, cand_edge - start, target - start));
      end else if (model.pending() > 0) begin
        fail($sformatf("BIST drain match: no verdict 200 cycles after the candidate taken %0d edges after the write started",
                       target - start));
      end else if (!matched_first(910 + delay)) begin
        fail($sformatf("BIST drain match: candidate taken %0d edges after the write started did not give MATCH/0",
                       target - start));
      end
    end
    $display("BIST drain match: candidates not taken at%s edges after the write started",
             (missed == "") ? " no" : missed);
    show_case("BIST drain match", 910, 922);
    end_case("BIST drain match sweep");
  endtask

  // ==========================================================================
  // BIST request behind the last candidates
  // ==========================================================================

  // Starts a request at an hclk edge. With a lead above 1, two candidates
  // are queued to be taken lead - 1 and lead edges after that hclk edge.
  // Returns the edge of the request and the last edge at which cand_ready
  // was high.
  task automatic bist_request_timed(input int lead, input logic [63:0] first, input logic [63:0] second,
                                    input int tag, output longint request, output longint last_ready);
    @(posedge hclk);
    request    = edge_count;
    last_ready = -1;
    fork
      ahb_poke(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
      begin
        do begin
          @(clk_sample);
          if (lead > 1 && edge_count + 1 == request + lead - 2) begin
            queue_candidate(first, STATUS_MATCH, 3, tag);
            queue_candidate(second, STATUS_NOMATCH, 0, tag + 1);
          end
          if (cand_ready === 1'b1) begin
            last_ready = edge_count + 1;
          end
        end while (cand_ready === 1'b1 && edge_count - request < 2000);
      end
    join
  endtask

  // The west port takes two candidates in its last two ready cycles before
  // a request closes it, while every engine is idle. Both are still on the
  // spine or in the engine queue when the engines first report idle to the
  // sequencer, so only the steering's empty flag keeps the select low until
  // they are decided. The first matches in alternative 3 after three early
  // mismatches, and the second fails all four alternatives in their eighth
  // chunk, where the payload crosses into the next run.
  task automatic bist_last_candidates(int engine);
    int          sid;
    logic [63:0] first;
    logic [63:0] second;
    longint      request;
    longint      last_ready;
    longint      lead;
    longint      taken;
    int          waited;
    logic [31:0] status;

    // request latency, from a request that a core reset ends
    bist_request_timed(0, '0, '0, 0, request, last_ready);
    lead = last_ready - request;
    $display("timed request: cand_ready last high %0d edges after the request edge", lead);
    pulse_core_reset(40.0);
    recover_core("timed request");
    wait_cycles(40);
    if (lead < 3) begin
      fail($sformatf("timed request: west port closed %0d edges after the request", lead));
      return;
    end

    sid = sid_on_engine(engine, 13);
    content_clear(sid);
    content_run(sid, 720, 16);
    content_run(sid, 320, 16);
    queue_bytes(sid, 1040, 1'b1, 1'b0);
    wait_drain(800, "stream before the timed request");
    wait_cycles(40);
    first  = make_record(sid, 560, 100, 20, 21, 22, 124);
    second = make_record(sid, 600, 112, 128, 144, 160, 176);
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");

    // request against the last two candidates
    model.drain_cycle = edge_count;
    taken             = cand_accepted;
    bist_request_timed(int'(lead), first, second, 900, request, last_ready);
    wait_cycles(2);
    if (cand_accepted != taken + 2 || cand_edge != last_ready) begin
      fail($sformatf("timed request: %0d candidates taken, the last at edge %0d, but the port was last ready at %0d",
                     cand_accepted - taken, cand_edge, last_ready));
    end
    waited = 0;
    while (model.pending() > 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (model.pending() > 0) begin
      fail($sformatf("timed request: %0d verdicts missing 1,000 cycles after the request", model.pending()));
    end
    bist_wait_done(1'b0, status);
    model.drain_cycle = -1;
    ahb_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after the timed request");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after the timed request");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after the timed request");
    wait_ready(20, "timed request");
    show_case("timed request", 900, 901);
  endtask

  // ==========================================================================
  // Test: BIST with stuck bits
  // ==========================================================================

  // A watched run must start from an idle block, so that the march makes
  // every access that the SRAM models see until done. Each macro then has
  // the whole march in the specified address order.
  function automatic void check_march(string what);
    int depth;
    int macros;

    brv_fault_pkg::end_march();
    foreach (brv_fault_pkg::march_errors[i]) begin
      fail($sformatf("BIST order, %s: %s", what, brv_fault_pkg::march_errors[i]));
    end
    macros = 0;
    foreach (brv_fault_pkg::march_steps[path]) begin
      depth = brv_fault_pkg::contains(path, "u_bank_alt") ? 64 : 256;
      if (brv_fault_pkg::march_steps[path] >= 0 && brv_fault_pkg::march_steps[path] != 40 * depth) begin
        fail($sformatf("BIST order, %s: %s made %0d operations, the march has %0d", what, path,
                       brv_fault_pkg::march_steps[path], 40 * depth));
      end
      macros++;
    end
    if (macros != 8 * ENGINES) begin
      fail($sformatf("BIST order, %s: %0d macros accessed, %0d expected", what, macros, 8 * ENGINES));
    end
  endfunction

  task automatic test_bist_fault();
    string       macro_names[8];
    int          window_macro;
    int          capture_macro;
    logic [63:0] expected;
    logic [31:0] status;

    // Every engine gets a stuck bit in one window bank at every address and
    // one in a capture bank at a single address.
    macro_names = '{"u_bank_a_even", "u_bank_a_odd", "u_bank_b_even", "u_bank_b_odd",
                    "u_bank_alt0", "u_bank_alt1", "u_bank_alt2", "u_bank_alt3"};
    expected    = '0;
    tap_reset_tms();
    brv_fault_pkg::clear_stuck();
    for (int e = 0; e < ENGINES; e++) begin
      window_macro  = random_range(0, 3);
      capture_macro = random_range(4, 7);
      brv_fault_pkg::add_stuck($sformatf("u_eng_%0d", e), macro_names[window_macro], random_range(0, 127),
                               1'(random_range(0, 1)));
      brv_fault_pkg::add_stuck($sformatf("u_eng_%0d", e), macro_names[capture_macro], random_range(0, 27),
                               1'(random_range(0, 1)), random_range(0, 63));
      expected[8 * e + window_macro]  = 1'b1;
      expected[8 * e + capture_macro] = 1'b1;
      $display("stuck bits in u_eng_%0d.%s and u_eng_%0d.%s", e, macro_names[window_macro], e,
               macro_names[capture_macro]);
    end
    brv_fault_pkg::watch_march();
    ahb_poke(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    bist_start_edge = edge_count;
    bist_wait_done(1'b0, status);
    check_march("run with faults");
    wait_cycles(20);
    brv_fault_pkg::clear_stuck();

    ahb_expect(REG_BIST_STATUS, 32'hA, "BIST_STATUS with faults");
    ahb_expect(REG_BIST_FAIL0, expected[31:0], "BIST_FAIL0 with faults");
    ahb_expect(REG_BIST_FAIL1, expected[63:32], "BIST_FAIL1 with faults");
    wait_cycles(200);
    tap_expect_status(tap_status_word(expected, 1'b1, 1'b0, 1'b0, 1'b1), "with faults");

    // clean run from the TAP
    brv_fault_pkg::watch_march();
    tap_start_bist();
    wait_cycles(100);
    bist_wait_done(1'b0, status);
    check_march("clean run");
    ahb_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a clean run");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after a clean run");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after a clean run");
    wait_cycles(200);
    tap_expect_status(tap_status_word(64'h0, 1'b1, 1'b0, 1'b0, 1'b1), "after a clean run");

    // traffic after both runs
    traffic_sids.delete();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_sids.push_back(sid_on_engine(e, 5));
    end
    traffic_restart();
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_drain(4000, "traffic after BIST");
  endtask

  // ==========================================================================
  // Test: peak power workload
  // ==========================================================================

  int peak_runs_done[256];

  // next run of a peak stream
  function automatic void peak_extend(int sid);
    int period;
    period = chance(50) ? 48 : 80;
    content_run(sid, (period == 48) ? 304 : 336, period);
  endfunction

  function automatic bit peak_candidate(int sid, output logic [63:0] record);
    int written;
    int candidates[$];
    int run;
    int period;
    int first_length;
    int second_length;
    int end_offset;
    int pos;

    written = model.stream_written(sid);
    if (written < 0) begin
      return 1'b0;
    end
    for (int j = 1; j + 1 < run_start[sid].size(); j++) begin
      if (run_start[sid][j + 1] + 16 <= written && run_start[sid][j] + 1024 > written) begin
        candidates.push_back(j);
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end
    run           = candidates[random_range(0, candidates.size() - 1)];
    period        = run_period[sid][run];
    first_length  = (period == 48) ? 128 : 144;
    second_length = (period == 48) ? 32 : 64;
    end_offset    = run_start[sid][run + 1];
    pos           = end_offset - first_length + 1 + random_range(0, 15);
    record        = make_record(sid, pos, 16, first_length, second_length);
    return 1'b1;
  endfunction

  task automatic test_peak();
    int          sids[$];
    int          sid;
    int          next_beat;
    int          next_cand;
    logic [63:0] record;
    longint      window_start;
    longint      window_end;
    real         start_ns;
    real         end_ns;
    longint      compares;
    int          verdicts;
    real         rate;
    longint      engine_compares;

    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        sids.push_back(sid_on_engine(e, 2 * k + 1));
      end
    end

    // stream content
    foreach (sids[i]) begin
      content_clear(sids[i]);
      peak_extend(sids[i]);
      peak_extend(sids[i]);
      peak_extend(sids[i]);
    end
    vrd_ready = 1'b1;
    next_beat = 0;
    next_cand = 0;
    for (int b = 0; b < 42; b++) begin
      foreach (sids[i]) begin
        queue_bytes(sids[i], 16, b == 0, 1'b0);
      end
    end

    // steady workload
    window_start = -1;
    window_end   = -1;
    for (int cycle = 0; cycle < 6400; cycle++) begin
      @(posedge clk);
      while (pay_queue.size() < 4) begin
        sid = sids[next_beat % sids.size()];
        next_beat++;
        if (queued[sid] + 16 > content[sid].size()) begin
          peak_extend(sid);
        end
        queue_bytes(sid, 16, 1'b0, 1'b0);
      end
      if (cycle < 6200) begin
        for (int tries = 0; tries < 4 && cand_queue.size() < 2; tries++) begin
          sid = sids[next_cand % sids.size()];
          next_cand++;
          if (peak_candidate(sid, record)) begin
            queue_candidate(record, STATUS_MATCH, 1, 0);
          end
        end
      end
      if (cycle == 3000) begin
        window_start = edge_count;
        start_ns     = $realtime;
      end
      if (cycle == 6000) begin
        window_end = edge_count;
        end_ns     = $realtime;
      end
    end
    wait_drain(20000, "peak");

    compares = compares_between(window_start, window_end);
    verdicts = verdicts_between(window_start, window_end);
    rate     = real'(compares) / real'(window_end - window_start);
    $display("peak window edges %0d to %0d (%0d cycles, %0.1f ns): %0d verdicts, %0d compares, %0d beats accepted in all",
             window_start, window_end, window_end - window_start, end_ns - start_ns, verdicts, compares,
             pay_accepted);
    for (longint part = window_start; part < window_end; part += 500) begin
      $display("peak edges %0d to %0d: %0.3f compares per cycle", part, part + 500,
               real'(compares_between(part, part + 500)) / 500.0);
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine_compares = 0;
      foreach (model.results[i]) begin
        if (stream_hash(8'(model.results[i].sid)) == e && model.results[i].verdict_cycle >= window_start &&
            model.results[i].verdict_cycle < window_end) begin
          engine_compares += model.results[i].compares;
        end
      end
      $display("peak engine %0d: %0.3f compares per cycle", e,
               real'(engine_compares) / real'(window_end - window_start));
    end
    $display("FIGURE peak_compares_per_cycle %0.3f", rate);
    $display("FIGURE peak_start_ns %0.1f", start_ns);
    $display("FIGURE peak_end_ns %0.1f", end_ns);
    if (rate < 6.9) begin
      fail($sformatf("peak: %0.3f compares per cycle, below 6.9", rate));
    end
  endtask

  // ==========================================================================
  // Test: stream table, eviction and window edges
  // ==========================================================================

  task automatic streams_pass(int shift);
    int          first;
    int          second;
    int          stray;
    int          evict[7];
    int          reuse;
    int          expire;
    int          waiting;
    int          never;
    int          empty;
    int          position;
    int          drops;
    byte unsigned saved[$];

    // colliding IDs
    first  = sid_on_engine((2 + shift) % ENGINES, 0);
    second = sid_on_engine((2 + shift) % ENGINES, 1);
    $display("streams: colliding 0x%02h and 0x%02h on engine %0d", first, second, (2 + shift) % ENGINES);
    content_clear(first);
    content_clear(second);
    for (int j = 0; j < 4; j++) begin
      content_run(first, 160, 16);
      content_run(second, 160, 16);
    end
    content_run(first, 163, 16);
    content_run(second, 163, 16);
    for (int b = 0; b < 50; b++) begin
      queue_bytes(first, 16, b == 0, 1'b0);
      queue_bytes(second, 16, b == 0, 1'b0);
      wait_cycles(3);
      if (b >= 20 && b % 4 == 0) begin
        position = run_start[first][1] + 160 - 64 + 1 + random_range(0, 15);
        queue_candidate(make_record(first, position, 16, 64, 32), STATUS_MATCH, 1, 1);
        position = run_start[second][2] + 40;
        queue_candidate(make_record(second, position, 5, 11), STATUS_MATCH, 0, 2);
        queue_candidate(make_record(second, position, 5, 10, 27), STATUS_MATCH, 1, 3);
        queue_candidate(make_record(first, position, 4, 13, 0, 0, 20), STATUS_NOMATCH, 0, 4);
        queue_candidate(make_record(second, position, 0, 0, 0, 0, 0), STATUS_NOMATCH, 0, 5);
      end
    end
    wait_drain(3000, "colliding streams");

    // close mid-line, late candidates
    queue_bytes(first, 3, 1'b0, 1'b1);
    queue_bytes(second, 3, 1'b0, 1'b1);
    wait_drain(500, "closing");
    wait_cycles(60);
    queue_candidate(make_record(first, 803 - 19, 13, 19), STATUS_MATCH, 0, 10);
    queue_candidate(make_record(first, 803 - 19, 12, 20), STATUS_WINDOW, 0, 11);
    queue_candidate(make_record(second, 803 - 3, 13, 3, 19), STATUS_MATCH, 0, 12);
    queue_candidate(make_record(second, 900, 0, 4), STATUS_WINDOW, 0, 13);
    queue_candidate(make_record(second, 780, 12, 40, 21), STATUS_WINDOW, 0, 14);
    wait_drain(500, "late candidates");

    // stray beats
    stray = sid_on_engine((3 + shift) % ENGINES, 0);
    content_clear(stray);
    content_run(stray, 64, 16);
    queue_bytes(stray, 16, 1'b0, 1'b0);
    content_run(first, 64, 16);
    queue_bytes(first, 16, 1'b0, 1'b0);
    drops = 2;
    wait_drain(500, "stray beats");
    wait_cycles(40);
    ahb_expect(REG_DROP_COUNT, drops, "DROP_COUNT after two stray beats");
    ahb_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after stray beats");
    ahb_poke(REG_ERR_STATUS, 32'h0, "ERR_STATUS");
    ahb_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after writing 0");
    ahb_poke(REG_ERR_STATUS, 32'h1, "ERR_STATUS");
    ahb_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after writing 1");
    ahb_expect(REG_DROP_COUNT, drops, "DROP_COUNT after clearing ERR_STATUS");
    queue_candidate(make_record(stray, 20, 4, 4), STATUS_NOTHELD, 0, 20);
    never = sid_on_engine((4 + shift) % ENGINES, 9);
    queue_candidate(make_record(never, 300, 10, 30), STATUS_NOTHELD, 0, 21);
    wait_drain(500, "unheld candidates");

    // eviction order
    for (int k = 0; k < 7; k++) begin
      evict[k] = sid_on_engine((5 + shift) % ENGINES, k);
      content_clear(evict[k]);
      content_run(evict[k], 160, 16);
      content_run(evict[k], 160, 16);
      content_run(evict[k], 160, 16);
    end
    for (int k = 0; k < 4; k++) begin
      queue_bytes(evict[k], 320, 1'b1, 1'b0);
    end
    wait_drain(500, "four streams");
    queue_bytes(evict[1], 16, 1'b0, 1'b1);
    wait_cycles(50);
    queue_bytes(evict[2], 16, 1'b0, 1'b1);
    wait_cycles(100);
    queue_bytes(evict[4], 320, 1'b1, 1'b0);
    wait_drain(500, "fifth stream");
    wait_cycles(100);
    queue_candidate(make_record(evict[1], 200, 16, 16), STATUS_NOTHELD, 0, 30);
    queue_candidate(make_record(evict[2], 200, 16, 16), STATUS_MATCH, 0, 31);
    wait_drain(500, "closed streams");
    queue_bytes(evict[5], 320, 1'b1, 1'b0);
    wait_drain(500, "sixth stream");
    wait_cycles(100);
    queue_candidate(make_record(evict[2], 200, 16, 16), STATUS_NOTHELD, 0, 32);

    // waiting slot on the next victim
    queue_bytes(evict[0], 16, 1'b0, 1'b0);
    queue_bytes(evict[4], 16, 1'b0, 1'b0);
    queue_bytes(evict[5], 16, 1'b0, 1'b0);
    queue_candidate(make_record(evict[3], 330, 16, 16), STATUS_EVICTED, 0, 33);
    wait_cycles(150);
    queue_bytes(evict[6], 320, 1'b1, 1'b0);
    wait_drain(800, "seventh stream");
    wait_cycles(100);
    queue_bytes(evict[3], 16, 1'b0, 1'b0);
    queue_candidate(make_record(evict[3], 200, 16, 16), STATUS_NOTHELD, 0, 34);
    queue_candidate(make_record(evict[0], 200, 16, 16), STATUS_MATCH, 0, 35);
    queue_candidate(make_record(evict[4], 200, 16, 16), STATUS_MATCH, 0, 36);
    queue_candidate(make_record(evict[5], 200, 16, 16), STATUS_MATCH, 0, 37);
    queue_candidate(make_record(evict[6], 200, 16, 16), STATUS_MATCH, 0, 38);
    drops++;
    wait_drain(800, "after eviction");
    ahb_expect(REG_DROP_COUNT, drops, "DROP_COUNT after the evicted stream's beat");

    // region reuse with equal data
    reuse = sid_on_engine((6 + shift) % ENGINES, 3);
    content_clear(reuse);
    content_run(reuse, 2080, 16);
    saved = content[reuse];
    queue_bytes(reuse, 2080, 1'b1, 1'b1);
    wait_drain(1000, "old stream");
    wait_cycles(60);
    queue_candidate(make_record(reuse, 1000, 16, 64), STATUS_MATCH, 0, 40);
    wait_drain(200, "old stream candidate");
    content[reuse] = saved;
    queued[reuse]  = 0;
    queue_bytes(reuse, 400, 1'b1, 1'b0);
    wait_drain(400, "reused region");
    wait_cycles(60);
    queue_candidate(make_record(reuse, 40, 88, 24), STATUS_WINDOW, 0, 41);
    queue_candidate(make_record(reuse, 10, 100, 6), STATUS_WINDOW, 0, 42);
    queue_candidate(make_record(reuse, 200, 88, 24), STATUS_MATCH, 0, 43);
    queue_candidate(make_record(reuse, 100, 20, 156, 0, 12), STATUS_MATCH, 2, 44);
    wait_drain(400, "reused region candidates");

    // window expiry
    expire = sid_on_engine((7 + shift) % ENGINES, 2);
    content_clear(expire);
    for (int j = 0; j < 19; j++) begin
      content_run(expire, 160, 16);
    end
    queue_bytes(expire, 3000, 1'b1, 1'b0);
    wait_drain(1500, "long stream");
    wait_cycles(60);
    queue_candidate(make_record(expire, 880, 16, 64), STATUS_WINDOW, 0, 50);
    queue_candidate(make_record(expire, 1200, 16, 64), STATUS_MATCH, 0, 51);
    queue_candidate(make_record(expire, 880, 16, 64, 0, 0, 48), STATUS_WINDOW, 0, 52);
    queue_candidate(make_record(expire, 2970, 16, 16), STATUS_MATCH, 0, 53);
    wait_drain(400, "expiry candidates");

    // waiting for bytes
    waiting = sid_on_engine((1 + shift) % ENGINES, 4);
    content_clear(waiting);
    for (int j = 0; j < 4; j++) begin
      content_run(waiting, 160, 16);
    end
    queue_bytes(waiting, 320, 1'b1, 1'b0);
    wait_drain(400, "waiting stream");
    wait_cycles(40);
    queue_candidate(make_record(waiting, 440, 16, 16), STATUS_MATCH, 0, 60);
    queue_candidate(make_record(waiting, 200, 16, 16), STATUS_MATCH, 0, 61);
    queue_candidate(make_record(waiting, 600, 16, 40), STATUS_WINDOW, 0, 62);
    wait_cycles(300);
    if (model.pending() != 3) begin
      fail($sformatf("streams: %0d verdicts pending while a slot waits for bytes, expected 3", model.pending()));
    end
    queue_bytes(waiting, 160, 1'b0, 1'b0);
    queue_bytes(waiting, 100, 1'b0, 1'b1);
    wait_drain(600, "waited bytes");

    // zero-byte beats
    empty = sid_on_engine(shift % ENGINES, 6);
    content_clear(empty);
    content_run(empty, 160, 16);
    content_run(empty, 160, 16);
    queue_bytes(empty, 0, 1'b1, 1'b0);
    queue_bytes(empty, 300, 1'b0, 1'b0);
    queue_bytes(empty, 0, 1'b0, 1'b1);
    wait_drain(400, "zero-byte beats");
    wait_cycles(40);
    queue_candidate(make_record(empty, 220, 16, 16), STATUS_MATCH, 0, 70);
    queue_candidate(make_record(empty, 290, 0, 16), STATUS_WINDOW, 0, 71);
    wait_drain(400, "zero-byte stream candidates");

    ahb_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS at the end");
    ahb_expect(REG_DROP_COUNT, drops, "DROP_COUNT at the end");
  endtask

  // Every scenario runs once on each engine, and a core reset between passes
  // gives each pass empty stream tables and counters.
  task automatic test_streams();
    for (int shift = 0; shift < ENGINES; shift++) begin
      if (shift > 0) begin
        pulse_core_reset(40.0);
        recover_core($sformatf("streams pass %0d", shift));
        wait_cycles(40);
      end
      streams_pass(shift);
    end
    pulse_core_reset(40.0);
    recover_core("slot sweep");
    wait_cycles(40);
    slot_sweep();
    stale_compare_sweep();
    full_queue_beat();
    for (int e = 0; e < ENGINES; e++) begin
      end_case($sformatf("queue order, engine %0d", e));
      held_queue_order(e);
    end
    show_case("queue order", 880, 880);
    show_case("queue order", 885, 885);
    pulse_core_reset(40.0);
    recover_core("victim sweep");
    wait_cycles(40);
    victim_sweep();
    eviction_sweep();
    end_case("review cases");
    review_cases();
    first_beat_sweep_reading(1);
    end_case("first-beat sweep behind reads");
    first_beat_sweep_free();
    end_case("first-beat sweep on free regions");
    burst_backlog(4);
  endtask

  // ==========================================================================
  // Victim and eviction sweeps
  // ==========================================================================

  // candidate on each held stream, decided by the model
  task automatic probe_streams(int sids[$]);
    foreach (sids[i]) begin
      queue_candidate(make_record(sids[i], 90, 4, 12));
    end
    wait_drain(600, "victim probes");
  endtask

  // Each region of every engine is taken once as the only closed region and
  // once as the least recently written open one.
  task automatic victim_sweep();
    int held[ENGINES][4];
    int fresh;
    int region;
    int probes[$];

    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < ENGINES; e++) begin
        held[e][r] = sid_on_engine(e, 20 + r);
        content_clear(held[e][r]);
        content_run(held[e][r], 1000, 16);
        queue_bytes(held[e][r], 112, 1'b1, 1'b0);
      end
      wait_drain(400, "victim streams");
    end
    wait_cycles(60);

    for (int round = 0; round < 8; round++) begin
      region = round % 4;
      for (int e = 0; e < ENGINES; e++) begin
        if (round < 4) begin
          queue_bytes(held[e][region], 16, 1'b0, 1'b1);
        end else begin
          for (int r = 1; r < 4; r++) begin
            queue_bytes(held[e][(region + r) % 4], 16, 1'b0, 1'b0);
          end
        end
      end
      wait_drain(400, "victim choice");
      wait_cycles(10);

      probes.delete();
      for (int e = 0; e < ENGINES; e++) begin
        fresh = sid_on_engine(e, 24 + round);
        content_clear(fresh);
        content_run(fresh, 1000, 16);
        queue_bytes(fresh, 112, 1'b1, 1'b0);
        for (int r = 0; r < 4; r++) begin
          probes.push_back(held[e][r]);
        end
        probes.push_back(fresh);
        held[e][region] = fresh;
      end
      wait_drain(400, "victim take");
      wait_cycles(60);
      probe_streams(probes);
    end
  endtask

  // Two rounds of 31 slots waiting for bytes cover every slot of every
  // engine. A first beat of the same stream takes the region back, so every
  // waiting slot resolves with EVICTED.
  task automatic eviction_sweep();
    int sids[ENGINES];

    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        sids[e] = sid_on_engine(e, 17);
        content_clear(sids[e]);
        content_run(sids[e], 160, 16);
        queue_bytes(sids[e], 64, 1'b1, 1'b0);
      end
      wait_drain(400, "eviction streams");
      wait_cycles(60);
      for (int k = 0; k < 31; k++) begin
        for (int e = 0; e < ENGINES; e++) begin
          queue_candidate(make_record(sids[e], 100 + k, 16, 16), STATUS_EVICTED, 0, 600 + k);
        end
      end
      while (cand_queue.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(60);
      for (int e = 0; e < ENGINES; e++) begin
        content_clear(sids[e]);
        content_run(sids[e], 32, 16);
        queue_bytes(sids[e], 16, 1'b1, 1'b0);
      end
      wait_drain(800, "eviction sweep");
    end
  endtask

  // ==========================================================================
  // Review cases on the stream table and the window
  // ==========================================================================

  // opens a stream of period-16 runs on an engine
  task automatic open_stream(int sid, int length, int written, bit close);
    content_clear(sid);
    for (int j = 0; j < (length + 159) / 160; j++) begin
      content_run(sid, 160, 16);
    end
    queue_bytes(sid, written, 1'b1, close);
  endtask

  // directed verdicts of a case, for the log
  function automatic void show_case(string what, int first_tag, int last_tag);
    foreach (model.results[i]) begin
      if (model.results[i].tag >= first_tag && model.results[i].tag <= last_tag) begin
        $display("%s: case %0d stream 0x%02h pos %0d gave %s/%0d at edge %0d, accepted at %0d", what,
                 model.results[i].tag, model.results[i].sid, model.results[i].pos,
                 brv_model::status_name(model.results[i].status), model.results[i].alternative,
                 model.results[i].verdict_cycle, model.results[i].accept_cycle);
      end
    end
  endfunction

  task automatic end_case(string what);
    pulse_core_reset(40.0);
    recover_core(what);
    wait_cycles(40);
  endtask

  // A first beat that takes a closed region must not wait for that region's
  // decided slot to retire behind a slot that waits for bytes queued behind
  // the beat itself.
  task automatic case_first_beat_wait(int engine);
    int waiting;
    int closed;
    int fresh;

    waiting = sid_on_engine(engine, 0);
    closed  = sid_on_engine(engine, 1);
    fresh   = sid_on_engine(engine, 4);
    open_stream(waiting, 320, 64, 1'b0);
    open_stream(closed, 160, 64, 1'b1);
    open_stream(sid_on_engine(engine, 2), 160, 32, 1'b0);
    open_stream(sid_on_engine(engine, 3), 160, 32, 1'b0);
    wait_drain(400, "first-beat case streams");
    wait_cycles(40);

    queue_candidate(make_record(waiting, 100, 16, 16), STATUS_MATCH, 0, 800);
    queue_candidate(make_record(closed, 40, 16, 16), -1, 0, 801);
    wait_cycles(60);

    open_stream(fresh, 160, 16, 1'b0);
    queue_bytes(waiting, 64, 1'b0, 1'b0);
    wait_drain(400, "first beat behind a waiting slot");
    show_case("first-beat case", 800, 801);
    end_case("first-beat case");
  endtask

  // A run of beats to one engine must not overwrite a capture that an
  // allocated slot has still to read.
  task automatic case_burst_overwrite(int engine);
    int     sid;
    longint start;

    sid = sid_on_engine(engine, 7);
    content_clear(sid);
    content_run(sid, 1104, 8);
    content_run(sid, 1968, 16);
    start = pay_accepted;
    queue_bytes(sid, 3072, 1'b1, 1'b0);
    while (pay_accepted < start + 65) begin
      @(posedge clk);
    end
    queue_candidate(make_record(sid, 1024, 0, 8), STATUS_MATCH, 0, 810);
    wait_drain(800, "burst on one engine");
    queue_bytes(sid, 0, 1'b0, 1'b1);
    wait_drain(200, "burst close");
    show_case("burst case", 810, 810);
    end_case("burst case");
  endtask

  // A candidate accepted well after its stream's first beat must see that
  // stream, and a first beat takes the region that holds its ID.
  task automatic case_first_beat_order(int engine);
    int long_sid;
    int closed;
    int fresh;
    int filler;
    int reused;
    longint start;

    // first beat behind long reads of another region
    long_sid = sid_on_engine(engine, 0);
    closed   = sid_on_engine(engine, 1);
    fresh    = sid_on_engine(engine, 4);
    content_clear(long_sid);
    content_run(long_sid, 600, 16);
    content_run(long_sid, 200, 16);
    queue_bytes(long_sid, 800, 1'b1, 1'b0);
    open_stream(closed, 160, 64, 1'b1);
    open_stream(sid_on_engine(engine, 2), 160, 32, 1'b0);
    open_stream(sid_on_engine(engine, 3), 160, 32, 1'b0);
    wait_drain(800, "first-beat order streams");
    wait_cycles(40);
    for (int i = 0; i < 4; i++) begin
      queue_candidate(make_record(long_sid, 360, 1, 255, 255, 255, 255), STATUS_NOMATCH, 0, 820);
    end
    queue_candidate(make_record(closed, 40, 16, 16), -1, 0, 821);
    while (cand_queue.size() > 0) begin
      @(posedge clk);
    end
    content_clear(fresh);
    content_run(fresh, 64, 4);
    start = pay_accepted;
    queue_bytes(fresh, 64, 1'b1, 1'b0);
    while (pay_accepted == start) begin
      @(posedge clk);
    end
    wait_cycles(40);
    queue_candidate(make_record(fresh, 40, 0, 4), STATUS_MATCH, 0, 822);
    wait_drain(800, "candidate after a waiting first beat");
    end_case("first-beat order case");

    // reused ID with free regions
    reused = sid_on_engine(engine, 5);
    open_stream(reused, 160, 64, 1'b1);
    wait_drain(200, "old stream");
    wait_cycles(40);
    open_stream(reused, 320, 320, 1'b0);
    wait_drain(400, "reused ID");
    wait_cycles(40);
    queue_candidate(make_record(reused, 200, 16, 16), STATUS_MATCH, 0, 823);
    wait_drain(200, "reused ID candidate");
    end_case("reused ID case");

    // reused ID with every region taken
    filler = sid_on_engine(engine, 6);
    open_stream(filler, 160, 64, 1'b1);
    open_stream(sid_on_engine(engine, 7), 160, 32, 1'b0);
    open_stream(reused, 160, 64, 1'b1);
    open_stream(sid_on_engine(engine, 8), 160, 32, 1'b0);
    wait_drain(400, "full table");
    wait_cycles(40);
    open_stream(reused, 320, 320, 1'b0);
    wait_drain(400, "reused ID in a full table");
    wait_cycles(40);
    queue_candidate(make_record(reused, 200, 16, 16), STATUS_MATCH, 0, 824);
    queue_candidate(make_record(filler, 40, 16, 16), STATUS_MATCH, 0, 825);
    wait_drain(200, "reused ID candidates in a full table");
    show_case("first-beat order case", 820, 825);
    end_case("reused ID in a full table");
  endtask

  // A last beat that wraps into a partial line rewrites the whole line, so
  // the oldest bytes of that line are no longer held.
  task automatic case_partial_wrap(int engine);
    int sid;

    sid = sid_on_engine(engine, 9);
    content_clear(sid);
    content_run(sid, 2056, 48);
    queue_bytes(sid, 2056, 1'b1, 1'b1);
    wait_drain(800, "wrapped stream");
    wait_cycles(60);
    queue_candidate(make_record(sid, 16, 0, 8), STATUS_WINDOW, 0, 830);
    queue_candidate(make_record(sid, 56, 40, 8), STATUS_WINDOW, 0, 831);
    queue_candidate(make_record(sid, 71, 40, 8), STATUS_WINDOW, 0, 832);
    queue_candidate(make_record(sid, 72, 40, 8), STATUS_MATCH, 0, 833);
    queue_candidate(make_record(sid, 2040, 32, 16), STATUS_MATCH, 0, 834);
    wait_drain(400, "wrapped stream candidates");
    show_case("partial wrap case", 830, 834);
    end_case("partial wrap case");
  endtask

  // Candidate on a quiet engine whose verdict must leave within the latency
  // bound, whether or not its payload is written.
  task automatic timed_verdict(logic [63:0] record, int status, int alternative, int tag, string what);
    int verdicts_seen;
    int waited;
    int latency;

    verdicts_seen = model.verdict_count;
    latency_armed = 1'b1;
    queue_candidate(record, status, alternative, tag);
    waited = 0;
    while (model.verdict_count == verdicts_seen && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    latency_armed = 1'b0;
    if (model.verdict_count == verdicts_seen) begin
      fail($sformatf("%s: case %0d has no verdict %0d cycles after acceptance at edge %0d", what, tag, waited,
                     latency_accept));
      return;
    end
    latency = int'(latency_seen - 1 - latency_accept);
    if (latency > 12) begin
      fail($sformatf("%s: case %0d took %0d cycles, above 12", what, tag, latency));
    end
  endtask

  // The captures start before offset 0 of an open stream of 80 bytes, so
  // W - HELD is 0 and alternative 0 fails at the window check while its
  // payload is still missing. The second candidate then matches in
  // alternative 1, 15 bytes back in a period-15 run. A restart of the stream
  // follows, which must not turn either candidate into EVICTED.
  task automatic case_unheld_capture(int engine);
    int sid;

    sid = sid_on_engine(engine, 10);
    content_clear(sid);
    content_run(sid, 160, 15);
    queue_bytes(sid, 80, 1'b1, 1'b0);
    wait_drain(400, "unheld capture stream");
    wait_cycles(40);

    timed_verdict(make_record(sid, 43, 149, 207), STATUS_WINDOW, 0, 840, "unheld capture");
    timed_verdict(make_record(sid, 60, 5, 200, 10), STATUS_MATCH, 1, 841, "unheld capture");

    open_stream(sid, 160, 16, 1'b0);
    wait_drain(400, "unheld capture restart");
    show_case("unheld capture case", 840, 841);
    end_case("unheld capture case");
  endtask

  task automatic review_cases();
    case_first_beat_wait(3);
    case_burst_overwrite(4);
    case_first_beat_order(5);
    case_partial_wrap(6);
    case_unheld_capture(7);
  endtask

  // ==========================================================================
  // First-beat order sweep
  // ==========================================================================

  // Sends a first beat of 16 bytes and, a given number of edges after the
  // edge that accepts it, a candidate that matches only on the new stream.
  // A delay of 0 puts both on the same edge.
  task automatic first_beat_then_candidate(int sid, int delay, int tag);
    logic [63:0] record;
    longint      taken;
    longint      start;

    content_clear(sid);
    content_run(sid, 64, 4);
    record = make_record(sid, 8, 0, 4);
    start  = pay_accepted;
    queue_bytes(sid, 16, 1'b1, 1'b0);
    if (delay == 0) begin
      queue_candidate(record, STATUS_MATCH, 0, tag);
    end
    while (pay_accepted == start) begin
      @(posedge clk);
    end
    taken = beat_edge;
    if (delay > 0) begin
      wait_cycles(delay - 1);
      queue_candidate(record, STATUS_MATCH, 0, tag);
    end
    while (cand_queue.size() > 0 || cand_valid) begin
      @(posedge clk);
    end
    if (cand_edge - taken != delay) begin
      fail($sformatf("first-beat sweep: candidate of case %0d accepted %0d edges after its first beat, not %0d",
                     tag, cand_edge - taken, delay));
    end
  endtask

  // delays of a sweep whose candidate did not match
  function automatic void report_sweep(string what, int first_tag);
    string delays;
    bit    matched;
    delays = "";
    for (int delay = 0; delay <= 40; delay++) begin
      matched = 1'b0;
      foreach (model.results[i]) begin
        if (model.results[i].tag == first_tag + delay && model.results[i].status == STATUS_MATCH) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        delays = {delays, $sformatf(" %0d", delay)};
      end
    end
    $display("%s: delays without a match:%s", what, (delays == "") ? " none" : delays);
  endfunction

  // The first beat restarts a stream whose region is still being read by
  // slots of the old stream. Those slots compare alternative 0 for 15 chunks
  // and then wait for bytes in alternative 1, so they are EVICTED.
  task automatic first_beat_sweep_reading(int engine);
    int sid;

    sid = sid_on_engine(engine, 10);
    for (int delay = 0; delay <= 40; delay++) begin
      content_clear(sid);
      content_run(sid, 640, 16);
      content_run(sid, 160, 16);
      queue_bytes(sid, 648, 1'b1, 1'b0);
      wait_drain(400, "first-beat sweep, old stream");
      wait_cycles(20);
      for (int i = 0; i < 6; i++) begin
        queue_candidate(make_record(sid, 405, 16, 240, 255), STATUS_EVICTED, 0, 1000 + delay);
      end
      while (cand_queue.size() > 0 || cand_valid) begin
        @(posedge clk);
      end
      wait_cycles(8);
      first_beat_then_candidate(sid, delay, 1100 + delay);
      wait_drain(800, $sformatf("first-beat sweep behind reads, delay %0d", delay));
    end
    report_sweep("first-beat sweep behind reads", 1100);
  endtask

  // Each engine has four free regions after a reset, so the sweep takes them
  // in turn and resets once on the way.
  task automatic first_beat_sweep_free();
    int engine;
    for (int delay = 0; delay <= 40; delay++) begin
      if (delay == 32) begin
        end_case("first-beat sweep on free regions");
      end
      engine = delay % ENGINES;
      first_beat_then_candidate(sid_on_engine(engine, 30 + delay / ENGINES), delay, 1200 + delay);
      wait_drain(400, $sformatf("first-beat sweep on a free region, delay %0d", delay));
    end
    report_sweep("first-beat sweep on free regions", 1200);
  endtask

  // ==========================================================================
  // Burst into a deep backlog
  // ==========================================================================

  localparam int BACKLOG_SLOTS      = 32;
  localparam int BACKLOG_BEATS      = 256;
  localparam int BACKLOG_READS      = 11;
  // A held beat waits only for the reads of the slots ahead of the one that
  // holds it. Each read is given two cycles, for the capture-table resume
  // and the cancelled read after a mismatch, plus 64 cycles of pipeline.
  localparam int BACKLOG_GAP_LIMIT  = BACKLOG_SLOTS * BACKLOG_READS * 2 + 64;

  // Alternatives 0 to 2 mismatch in their first chunk and alternative 3
  // matches over 8 chunks, with a capture 1,100 to 1,900 bytes behind W.
  function automatic logic [63:0] backlog_record(int sid, int written);
    int pos;
    int gap;
    int length[4];

    pos = written - random_range(1000, 1500);
    gap = random_range(100, 255);
    for (int k = 0; k < 3; k++) begin
      do begin
        length[k] = random_range(17, 48);
      end while ((gap + length[k]) % 16 == 0);
    end
    length[3] = 128 - (gap + 128) % 16;
    return make_record(sid, pos, gap, length[0], length[1], length[2], length[3]);
  endfunction

  // One stream bursts a beat a cycle into one engine while every slot there
  // holds a candidate. Each capture is held at allocation and must match,
  // and the payload port may only slow down.
  task automatic burst_backlog(int engine);
    int     sid;
    longint first_beat;
    longint last_beat;
    longint longest_gap;
    longint seen;
    int     most_pending;
    int     candidates;
    int     matched;
    int     first_result;

    sid = sid_on_engine(engine, 11);
    content_clear(sid);
    content_run(sid, 2048 + 16 * BACKLOG_BEATS, 16);
    queue_bytes(sid, 2048, 1'b1, 1'b0);
    wait_drain(800, "backlog stream");
    wait_cycles(20);

    first_result = model.results.size();
    candidates   = 0;
    most_pending = 0;
    longest_gap  = 0;
    first_beat   = -1;
    last_beat    = -1;
    seen         = pay_accepted;

    // The backlog is filled before the burst, because a candidate is not
    // passed ahead of beats that were accepted before it.
    for (int cycle = 0; cycle < 2000 && model.pending() < BACKLOG_SLOTS; cycle++) begin
      @(posedge clk);
      #(0.1);
      if (cand_queue.size() == 0 && cand_ready === 1'b1) begin
        queue_candidate(backlog_record(sid, model.stream_written(sid)), STATUS_MATCH, 3, 1300);
        candidates++;
      end
      if (model.pending() > most_pending) begin
        most_pending = model.pending();
      end
    end

    queue_bytes(sid, 16 * BACKLOG_BEATS, 1'b0, 1'b0);
    while (pay_queue.size() > 0 || pay_valid) begin
      @(posedge clk);
      #(0.1);
      if (pay_accepted != seen) begin
        if (first_beat < 0) begin
          first_beat = beat_edge;
        end
        seen      = pay_accepted;
        last_beat = beat_edge;
      end
      if (first_beat >= 0 && edge_count - last_beat > longest_gap) begin
        longest_gap = edge_count - last_beat;
      end
      if (longest_gap > BACKLOG_GAP_LIMIT) begin
        fail($sformatf("burst backlog: no beat accepted for %0d cycles, above %0d", longest_gap,
                       BACKLOG_GAP_LIMIT));
        break;
      end

      // A candidate is queued only after the edge has set cand_ready high, so
      // it is taken at the next edge against the W it was made from.
      if (cand_queue.size() == 0 && cand_ready === 1'b1) begin
        queue_candidate(backlog_record(sid, model.stream_written(sid)), STATUS_MATCH, 3, 1300);
        candidates++;
      end
      if (model.pending() > most_pending) begin
        most_pending = model.pending();
      end
    end
    wait_drain(BACKLOG_SLOTS * BACKLOG_READS * 8 + 2000, "burst backlog");
    queue_bytes(sid, 0, 1'b0, 1'b1);
    wait_drain(200, "burst backlog close");

    matched = 0;
    for (int i = first_result; i < model.results.size(); i++) begin
      if (model.results[i].tag == 1300 && model.results[i].status == STATUS_MATCH) begin
        matched++;
      end
    end
    $display("burst backlog: %0d beats in %0d cycles, longest gap %0d cycles, %0d candidates, %0d matched, at most %0d pending",
             BACKLOG_BEATS, last_beat - first_beat, longest_gap, candidates, matched, most_pending);
    if (most_pending < BACKLOG_SLOTS) begin
      fail($sformatf("burst backlog: at most %0d candidates pending, the backlog never filled %0d slots",
                     most_pending, BACKLOG_SLOTS));
    end
    if (matched != candidates) begin
      fail($sformatf("burst backlog: %0d of %0d held captures matched", matched, candidates));
    end
  endtask

  // ==========================================================================
  // Slot sweep
  // ==========================================================================

  // Shapes of a record, one letter per alternative: M matches, X mismatches
  // in its first chunk, W fails without a read, and - is absent.
  function automatic int shape_length(byte letter);
    case (letter)
      "M":     return 6;
      "X":     return 7;
      "W":     return 255;
      default: return 0;
    endcase
  endfunction

  // Each shape fills every slot of every engine in turn, since slots are
  // allocated in order and no engine has more than 64. A later alternative
  // that fails its window check must not cancel the compare of an earlier one
  // that is still in flight.
  task automatic slot_sweep();
    string       shapes[$];
    int          sids[ENGINES];
    int          length[4];
    int          status;
    int          alternative;
    int          pos;

    // The stream is one period-16 run of 2720 bytes, so W - HELD is 688. With
    // a gap of 250, M and X compare captures from offset 789 on, and W starts
    // below offset 591.
    for (int e = 0; e < ENGINES; e++) begin
      sids[e] = sid_on_engine(e, 12);
      content_clear(sids[e]);
      content_run(sids[e], 2720, 16);
      queue_bytes(sids[e], 2720, 1'b1, 1'b0);
    end
    wait_drain(3000, "sweep streams");
    wait_cycles(60);

    shapes = '{"W", "MW", "XMW", "XXMW", "XWM", "W--M", "X-XM"};
    foreach (shapes[n]) begin
      status      = STATUS_WINDOW;
      alternative = 0;
      for (int k = 3; k >= 0; k--) begin
        length[k] = (k < shapes[n].len()) ? shape_length(shapes[n][k]) : 0;
        if (k < shapes[n].len() && shapes[n][k] == "M") begin
          status      = STATUS_MATCH;
          alternative = k;
        end
      end
      for (int i = 0; i < 64; i++) begin
        for (int e = 0; e < ENGINES; e++) begin
          pos = 1046 + (7 * i + e) % 50;
          queue_candidate(make_record(sids[e], pos, 250, length[0], length[1], length[2], length[3]), status,
                          alternative, 400 + n);
        end
      end
      wait_drain(4000, $sformatf("slot sweep shape %s", shapes[n]));
    end
  endtask

  // The compare stage keeps the slot and result of its last read while no
  // read follows. In each pass every engine compares one slot to a match,
  // takes 31 candidates that read nothing, and then gives the same slot a
  // candidate that mismatches, which must not see the old match. A pass
  // moves the slot on by one, so 32 passes cover every slot.
  task automatic stale_compare_sweep();
    int sids[ENGINES];
    int absent[ENGINES];

    for (int e = 0; e < ENGINES; e++) begin
      sids[e]   = sid_on_engine(e, 15);
      absent[e] = sid_on_engine(e, 16);
      open_stream(sids[e], 320, 320, 1'b0);
    end
    wait_drain(1000, "stale compare streams");
    wait_cycles(40);

    for (int pass = 0; pass < 32; pass++) begin
      for (int e = 0; e < ENGINES; e++) begin
        queue_candidate(make_record(sids[e], 200, 16, 16), STATUS_MATCH, 0, 850);
      end
      for (int i = 0; i < 31; i++) begin
        for (int e = 0; e < ENGINES; e++) begin
          queue_candidate(make_record(absent[e], 40 + i, 0, 4), STATUS_NOTHELD, 0, 851);
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        queue_candidate(make_record(sids[e], 200, 8, 16), STATUS_NOMATCH, 0, 852);
      end
      wait_drain(1000, $sformatf("stale compare pass %0d", pass));
    end
  endtask

  // A slot that waits for bytes heads every engine's slots, 31 more fill
  // them, and four candidates fill the engine queue, the last with no beat
  // ahead of it. The beat that the waiting slot needs comes later, so it must
  // leave that candidate's count at zero, or the candidate is held for good
  // once it heads the queue.
  task automatic full_queue_beat();
    int sids[ENGINES];
    int absent[ENGINES];

    for (int e = 0; e < ENGINES; e++) begin
      sids[e]   = sid_on_engine(e, 17);
      absent[e] = sid_on_engine(e, 18);
      open_stream(sids[e], 320, 100, 1'b0);
    end
    wait_drain(1000, "full queue streams");
    wait_cycles(40);

    for (int e = 0; e < ENGINES; e++) begin
      queue_candidate(make_record(sids[e], 96, 8, 8), STATUS_MATCH, 0, 860);
    end
    for (int i = 0; i < 35; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        queue_candidate(make_record(absent[e], 40 + i, 0, 4), STATUS_NOTHELD, 0, 861);
      end
    end
    while (cand_queue.size() > 0 || cand_valid) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (model.pending() != 36 * ENGINES) begin
      fail($sformatf("full queue: %0d verdicts pending before the beat, expected %0d", model.pending(),
                     36 * ENGINES));
    end

    for (int e = 0; e < ENGINES; e++) begin
      queue_bytes(sids[e], 16, 1'b0, 1'b0);
    end
    wait_drain(2000, "full queue after the beat");
  endtask

  // The second entry of the engine queue must count the beats ahead of its
  // own candidate, not those of the entry in front. Every slot of the engine
  // is taken behind a slot that reads for 64 cycles, and a held slot at the
  // end of the ring keeps the beats of its stream in ingress. A candidate
  // then waits for a slot with no beat ahead of it, a beat of the held
  // stream and the first beat of a new stream follow, and a last candidate
  // on the new stream takes the second entry. It must wait until that first
  // beat has left ingress, so it matches, where a count copied from the entry
  // in front lets it look the table up as soon as a slot frees and gives
  // NOTHELD.
  task automatic held_queue_order(int engine);
    int     long_sid;
    int     held_sid;
    int     absent;
    int     fresh;
    int     written;
    longint start;
    longint waiting_edge;

    long_sid = sid_on_engine(engine, 26);
    held_sid = sid_on_engine(engine, 27);
    absent   = sid_on_engine(engine, 28);
    fresh    = sid_on_engine(engine, 29);
    content_clear(long_sid);
    content_run(long_sid, 600, 16);
    content_run(long_sid, 200, 16);
    queue_bytes(long_sid, 800, 1'b1, 1'b0);
    written = 2064;
    content_clear(held_sid);
    content_run(held_sid, written + 64, 16);
    queue_bytes(held_sid, written, 1'b1, 1'b0);
    wait_drain(1000, "queue order streams");
    wait_cycles(40);

    // 32 slots: 64 reads, four readers, 26 without reads, the held slot
    queue_candidate(make_record(long_sid, 360, 1, 255, 255, 255, 255), STATUS_NOMATCH, 0, 880);
    for (int i = 0; i < 4; i++) begin
      queue_candidate(make_record(held_sid, written - 256 - i, 16, 240), STATUS_MATCH, 0, 881);
    end
    for (int i = 0; i < 26; i++) begin
      queue_candidate(make_record(absent, 40 + i, 0, 4), STATUS_NOTHELD, 0, 882);
    end
    queue_candidate(make_record(held_sid, written - 1724, 16, 240), STATUS_MATCH, 0, 883);
    queue_candidate(make_record(absent, 99, 0, 4), STATUS_NOTHELD, 0, 884);
    while (cand_queue.size() > 0 || cand_valid) begin
      @(posedge clk);
    end
    waiting_edge = cand_edge;

    content_clear(fresh);
    content_run(fresh, 64, 4);
    start = pay_accepted;
    queue_bytes(held_sid, 16, 1'b0, 1'b0);
    queue_bytes(fresh, 16, 1'b1, 1'b0);
    while (pay_accepted < start + 2) begin
      @(posedge clk);
    end
    queue_candidate(make_record(fresh, 8, 0, 4), STATUS_MATCH, 0, 885);
    while (cand_queue.size() > 0 || cand_valid) begin
      @(posedge clk);
    end
    $display("queue order, engine %0d: waiting candidate at edge %0d, new stream at %0d, its candidate at %0d",
             engine, waiting_edge, beat_edge, cand_edge);
    wait_drain(2000, $sformatf("queue order, engine %0d", engine));
  endtask

  // ==========================================================================
  // Test: registers, TAP and capture parity
  // ==========================================================================

  task automatic test_registers();
    logic [31:0]  data;
    logic [31:0]  pattern;
    int           response;
    int           wait_states;
    logic [3:0]   captured;
    logic [127:0] shifted;
    logic [11:0]  unmapped[$];
    int           sids[ENGINES];
    int           base;
    int           waited;

    // hclk registers
    tap_reset_tms();
    ahb_transfer(1'b0, REG_ID, 32'h0, data, response, wait_states);
    if (response != RESP_OKAY || data !== AHB_ID || wait_states != 0) begin
      fail($sformatf("AHB: ID reads 0x%08h response %0d with %0d wait states", data, response, wait_states));
    end
    ahb_poke(REG_ID, 32'hFFFF_FFFF, "ID");
    ahb_expect(REG_ID, AHB_ID, "ID after a write");
    ahb_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");
    for (int i = 0; i < 36; i++) begin
      case (i)
        32:      pattern = 32'hFFFF_FFFF;
        33:      pattern = 32'hA5A5_A5A5;
        34:      pattern = 32'h5A5A_5A5A;
        35:      pattern = 32'h0000_0000;
        default: pattern = 32'h1 << i;
      endcase
      ahb_transfer(1'b1, REG_SCRATCH, pattern, data, response, wait_states, (i % 3 == 0) ? 3'b000 : 3'b010);
      if (response != RESP_OKAY || wait_states != 0) begin
        fail($sformatf("AHB: SCRATCH write response %0d with %0d wait states", response, wait_states));
      end
      ahb_transfer(1'b0, REG_SCRATCH, 32'h0, data, response, wait_states, (i % 4 == 1) ? 3'b001 : 3'b010);
      if (response != RESP_OKAY || data !== pattern || wait_states != 0) begin
        fail($sformatf("AHB: SCRATCH reads 0x%08h after writing 0x%08h", data, pattern));
      end
    end
    ahb_other_transfers();
    ahb_poke(REG_SCRATCH, 32'hC0DE_0042, "SCRATCH");
    ahb_expect(REG_CORE_STATUS, 32'h1, "CORE_STATUS");
    ahb_poke(REG_CORE_STATUS, 32'h0, "CORE_STATUS");
    ahb_expect(REG_CORE_STATUS, 32'h1, "CORE_STATUS after a write");

    // core registers at rest
    ahb_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1");
    ahb_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS");
    ahb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT");
    ahb_poke(REG_DROP_COUNT, 32'h1234, "DROP_COUNT");
    ahb_poke(REG_BIST_FAIL0, 32'hFFFF_FFFF, "BIST_FAIL0");
    ahb_poke(REG_BIST_FAIL1, 32'hFFFF_FFFF, "BIST_FAIL1");
    ahb_poke(REG_ERR_STATUS, 32'hFFFF_FFFF, "ERR_STATUS");
    ahb_poke(REG_BIST_STATUS, 32'hFFFF_FFF0, "BIST_STATUS");
    ahb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after a write");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after a write");
    ahb_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after a write");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");

    // unmapped offsets
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h100, 12'h404, 12'h800, 12'hFFC, 12'h034, 12'h0A0};
    foreach (unmapped[i]) begin
      ahb_poke(unmapped[i], 32'hFFFF_FFFF, "an unmapped offset");
      ahb_expect(unmapped[i], 32'h0, $sformatf("unmapped offset 0x%03h", unmapped[i]));
    end
    ahb_expect(REG_SCRATCH, 32'hC0DE_0042, "SCRATCH after unmapped writes");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after unmapped writes");

    // TAP instructions
    trst_n = 1'b0;
    #(45.0);
    trst_n = 1'b1;
    tap_reset_tms();
    tap_dr(32, 128'h0, shifted);
    if (shifted[31:0] !== IDCODE) begin
      fail($sformatf("TAP: IDCODE after trst_n reads 0x%08h", shifted[31:0]));
    end
    tap_ir(IR_BYPASS, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("TAP: IR capture 0x%0h, the two low bits must be 01", captured));
    end
    tap_dr(40, 128'hA5_C3F0_0F5A, shifted);
    if (shifted[0] !== 1'b0 || shifted[39:1] !== 39'h25_C3F0_0F5A) begin
      fail($sformatf("TAP: BYPASS shifts 0x%010h", shifted[39:0]));
    end
    tap_ir(4'h5, captured);
    tap_dr(24, 128'h3C_5A96, shifted);
    if (shifted[0] !== 1'b0 || shifted[23:1] !== 23'(24'h3C_5A96)) begin
      fail($sformatf("TAP: instruction 0x5 does not act as BYPASS (0x%06h)", shifted[23:0]));
    end
    tap_ir(IR_IDCODE, captured);
    tap_dr(32, 128'h0, shifted);
    if (shifted[31:0] !== IDCODE) begin
      fail($sformatf("TAP: IDCODE instruction reads 0x%08h", shifted[31:0]));
    end
    tap_ir(IR_BYPASS, captured);
    tap_reset_tms();
    tap_dr(32, 128'h0, shifted);
    if (shifted[31:0] !== IDCODE) begin
      fail($sformatf("TAP: IDCODE after a TMS reset reads 0x%08h", shifted[31:0]));
    end
    tap_expect_status(tap_status_word(64'h0, 1'b0, 1'b0, 1'b0, 1'b1), "at rest");

    // capture parity in every engine and slot
    // Bit 16 of a capture entry is bit 0 of its length, so alternative 0 of
    // length 16 reads back with a parity error. Alternative 1 of the second
    // kind of candidate lies in a sound bank.
    for (int e = 0; e < ENGINES; e++) begin
      brv_fault_pkg::add_stuck($sformatf("u_eng_%0d", e), "u_bank_alt0", 16, 1'b1);
      sids[e] = sid_on_engine(e, 2);
      content_clear(sids[e]);
      content_run(sids[e], 2000, 16);
      queue_bytes(sids[e], 160, 1'b1, 1'b0);
    end
    wait_drain(800, "parity streams");
    wait_cycles(40);

    // issued at once, no read-back
    for (int e = 0; e < ENGINES; e++) begin
      queue_candidate(make_record(sids[e], 100, 16, 16), STATUS_MATCH, 0, 100);
    end
    wait_drain(400, "parity direct candidates");
    for (int e = 0; e < ENGINES; e++) begin
      queue_candidate(make_record(sids[e], 120, 4, 12, 20), STATUS_MATCH, 0, 101);
    end
    wait_drain(400, "parity direct candidates");

    // Rounds of 31 waiting slots, odd so that every slot holds both kinds in
    // turn. Nothing moves the region while they wait, so none may resolve.
    model.parity_every_engine = 1'b1;
    model.parity_alternative  = 0;
    for (int round = 0; round < 4; round++) begin
      base = queued[sids[0]];
      for (int k = 0; k < 31; k++) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (k % 2 == 0) begin
            queue_candidate(make_record(sids[e], base + 20 + 3 * k, 16, 16), STATUS_PARITY, 0, 200 + k);
          end else begin
            queue_candidate(make_record(sids[e], base + 20 + 3 * k, 16, 0, 16), STATUS_MATCH, 1, 200 + k);
          end
        end
      end
      waited = 0;
      while (cand_queue.size() > 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(150);
      if (model.pending() != 31 * ENGINES) begin
        fail($sformatf("parity: %0d of %0d waiting candidates resolved before their bytes came",
                       31 * ENGINES - model.pending(), 31 * ENGINES));
      end
      for (int e = 0; e < ENGINES; e++) begin
        queue_bytes(sids[e], 160, 1'b0, 1'b0);
      end
      wait_drain(1500, $sformatf("parity round %0d", round));
    end

    // A verdict leaves only from the oldest slot, so a slot that resolves too
    // early shows only while it is the oldest. One slot waits at a time.
    for (int i = 0; i < 32; i++) begin
      base = queued[sids[0]];
      for (int e = 0; e < ENGINES; e++) begin
        queue_candidate(make_record(sids[e], base + 4, 16, 16), STATUS_PARITY, 0, 300 + i);
      end
      while (cand_queue.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(40);
      if (model.pending() != ENGINES) begin
        fail($sformatf("parity: %0d lone waiting candidates resolved before their bytes came",
                       ENGINES - model.pending()));
      end
      for (int e = 0; e < ENGINES; e++) begin
        queue_bytes(sids[e], 32, 1'b0, 1'b0);
      end
      wait_drain(400, "parity lone candidate");
    end
    brv_fault_pkg::clear_stuck();
    model.parity_every_engine = 1'b0;
    model.parity_alternative  = -1;

    ahb_expect(REG_ERR_STATUS, 32'h2, "ERR_STATUS after parity errors");
    ahb_poke(REG_ERR_STATUS, 32'h2, "ERR_STATUS");
    ahb_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing parity");
    ahb_expect(REG_SCRATCH, 32'hC0DE_0042, "SCRATCH at the end");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic start_traffic(int offset);
    traffic_sids.delete();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_sids.push_back(sid_on_engine(e, 10 + offset));
    end
    traffic_restart();
    traffic_cand_pct = 60;
    traffic_on       = 1'b1;
  endtask

  // restart after core reset
  task automatic recover_core(string what);
    traffic_on = 1'b0;
    flush_sources();
    wait_ready(200, what);
    traffic_restart();
  endtask

  task automatic expect_core_error(logic [11:0] address, string what);
    logic [31:0] data;
    int          response;
    int          wait_states;
    ahb_transfer(1'b0, address, 32'h0, data, response, wait_states);
    if (response != RESP_ERROR || wait_states > 2) begin
      fail($sformatf("AHB: %s in core reset got response %0d after %0d wait states", what, response,
                     wait_states));
    end
  endtask

  task automatic make_drops(int count);
    int stray;
    stray = sid_on_engine(6, 20);
    for (int i = 0; i < count; i++) begin
      content_clear(stray);
      content_run(stray, 16, 16);
      queue_bytes(stray, 4, 1'b0, 1'b0);
    end
  endtask

  task automatic test_resets();
    logic [31:0]  data;
    logic [67:0]  status;
    logic [127:0] shifted;
    logic [3:0]   captured;
    int           response;
    int           wait_states;
    real          phase;
    bit           ignored;
    longint       verdicts_before;
    int           filler_sids[ENGINES];
    int           long_sids[ENGINES];
    int           short_sids[ENGINES];

    tap_reset_tms();
    vrd_stall_pct = 20;

    // core reset in mid-traffic
    ahb_poke(REG_SCRATCH, 32'h1234_5678, "SCRATCH");
    start_traffic(0);
    wait_cycles(400);
    make_drops(3);
    wait_cycles(300);
    ahb_expect(REG_DROP_COUNT, model.drop_count, "DROP_COUNT before core reset");
    #(0.37);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    wait_hclk(8);
    expect_core_error(REG_DROP_COUNT, "DROP_COUNT");
    expect_core_error(REG_BIST_STATUS, "BIST_STATUS");
    ahb_expect(REG_CORE_STATUS, 32'h0, "CORE_STATUS in core reset");
    ahb_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH in core reset");
    wait_cycles(120);
    tap_expect_status(68'h0, "in core reset");

    // access as the reset ends
    rst_n = 1'b1;
    ahb_transfer(1'b0, REG_DROP_COUNT, 32'h0, data, response, wait_states);
    if (!(response == RESP_ERROR && wait_states <= 2) && !(response == RESP_OKAY && data === 32'h0)) begin
      fail($sformatf("AHB: DROP_COUNT read as core reset ends gets response %0d, data 0x%08h, %0d wait states",
                     response, data, wait_states));
    end
    recover_core("core reset");
    ahb_expect(REG_CORE_STATUS, 32'h1, "CORE_STATUS after core reset");
    ahb_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH kept over core reset");
    ahb_expect(REG_DROP_COUNT, model.drop_count, "DROP_COUNT after core reset");
    ahb_expect(REG_ERR_STATUS, {30'h0, 1'b0, model.drop_flag}, "ERR_STATUS after core reset");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after core reset");
    wait_cycles(100);
    tap_expect_status(tap_status_word(64'h0, 1'b0, 1'b0, 1'b0, 1'b1), "after core reset");
    verdicts_before = model.verdict_count;
    traffic_on = 1'b1;
    wait_cycles(400);

    // core reset in each clock phase
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      phase = clk_period * real'(k) / 8.0 + 0.011;
      #(phase);
      pulse_core_reset(40.0);
      recover_core($sformatf("core reset in phase %0d", k));
      traffic_on = 1'b1;
      wait_cycles(150);
    end
    traffic_on = 1'b0;
    wait_drain(3000, "traffic after phase resets");
    if (model.verdict_count - verdicts_before < 100) begin
      fail($sformatf("resets: only %0d verdicts after core resets", model.verdict_count - verdicts_before));
    end

    // core reset in each handshake cycle
    for (int k = 0; k < 12; k++) begin
      make_drops(2);
      wait_drain(200, "drops before handshake reset");
      fork
        begin
          if (k % 2 == 0) begin
            ahb_transfer(1'b0, REG_DROP_COUNT, 32'h0, data, response, wait_states);
            if (response == RESP_OKAY && data !== 32'h2 && data !== 32'h0) begin
              fail($sformatf("AHB: DROP_COUNT read cut by core reset returns 0x%08h", data));
            end
          end else begin
            ahb_transfer(1'b1, REG_ERR_STATUS, 32'h1, data, response, wait_states);
          end
          if (response == RESP_ABORTED) begin
            fail("AHB: access cut by core reset did not finish");
          end
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #(0.29);
          pulse_core_reset(40.0);
        end
      join
      recover_core($sformatf("core reset in handshake cycle %0d", k));
      // first access after release
      ahb_read(REG_DROP_COUNT, data, response);
      if (response == RESP_OKAY && data !== 32'h0) begin
        fail($sformatf("AHB: DROP_COUNT right after core reset reads 0x%08h", data));
      end
      wait_cycles(20);
      ahb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after handshake reset");
      make_drops(1);
      wait_drain(200, "drop after handshake reset");
      ahb_expect(REG_DROP_COUNT, 32'h1, "DROP_COUNT counts again");
      ahb_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS counts again");
      ahb_poke(REG_ERR_STATUS, 32'h1, "ERR_STATUS");
      pulse_core_reset(40.0);
      recover_core("core reset between handshakes");
    end

    // AHB reset in mid-traffic
    ahb_poke(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH");
    start_traffic(1);
    wait_cycles(300);
    make_drops(2);
    wait_cycles(200);
    verdicts_before = model.verdict_count;
    hresetn = 1'b0;
    #(40.0);
    hresetn = 1'b1;
    ahb_expect(REG_SCRATCH, 32'h0, "SCRATCH after AHB reset");
    ahb_expect(REG_CORE_STATUS, 32'h1, "CORE_STATUS after AHB reset");
    ahb_expect(REG_DROP_COUNT, model.drop_count, "DROP_COUNT kept over AHB reset");
    wait_cycles(300);
    if (model.verdict_count == verdicts_before) begin
      fail("resets: traffic stopped over an AHB reset");
    end

    // AHB reset in each handshake cycle
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          if (k % 2 == 0) begin
            ahb_transfer(1'b0, REG_DROP_COUNT, 32'h0, data, response, wait_states);
          end else begin
            ahb_transfer(1'b1, REG_SCRATCH, 32'h5555_0000 + k, data, response, wait_states);
          end
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #(0.41);
          hresetn = 1'b0;
          #(40.0);
          hresetn = 1'b1;
        end
      join
      // first access after release
      ahb_expect(REG_DROP_COUNT, model.drop_count, $sformatf("DROP_COUNT after AHB reset in cycle %0d", k));
      ahb_expect(REG_SCRATCH, 32'h0, "SCRATCH after AHB reset in a handshake");
      ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after AHB reset in a handshake");
    end

    // TAP reset inside shifts
    verdicts_before = model.verdict_count;
    tap_ir(IR_BIST_STATUS, captured);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    repeat (30) tap_step(1'b0, 1'b0, ignored);
    trst_n = 1'b0;
    #(40.0);
    trst_n = 1'b1;
    tap_reset_tms();
    tap_dr(32, 128'h0, shifted);
    if (shifted[31:0] !== IDCODE) begin
      fail($sformatf("TAP: first access after trst_n reads 0x%08h, not IDCODE", shifted[31:0]));
    end
    tap_expect_status(tap_status_word(64'h0, 1'b0, 1'b0, 1'b0, 1'b1), "after TAP reset");
    tap_ir(IR_BIST_START, captured);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b1, ignored);
    trst_n = 1'b0;
    #(40.0);
    trst_n = 1'b1;
    tap_reset_tms();
    wait_cycles(400);
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after TAP reset inside BIST_START");
    if (model.verdict_count == verdicts_before) begin
      fail("resets: traffic stopped over TAP resets");
    end

    // core reset in a TAP read
    tap_ir(IR_BIST_STATUS, captured);
    fork
      begin
        tap_dr(68, '0, shifted);
      end
      begin
        wait_cycles(10);
        pulse_core_reset(60.0);
      end
    join
    recover_core("core reset in a TAP read");
    wait_cycles(100);
    tap_expect_status(tap_status_word(64'h0, 1'b0, 1'b0, 1'b0, 1'b1), "after core reset in a TAP read");

    // core reset during long reads
    // Each engine opens a filler stream in region 0 and a long one in region
    // 1. The reset comes a few cycles into a candidate whose four alternatives
    // read 16 chunks each, in slot 0. The first candidate after the reset
    // lands in slot 0 again, and its outcome must not show the reads that the
    // reset cut off. That candidate and its stream's first beat are queued
    // before the west ports open again, so slot 0 is taken a few cycles after
    // the reset, while a read context that survived the reset would still
    // run. Such a context fails every alternative of the new slot.
    traffic_on = 1'b0;
    wait_drain(3000, "traffic before long reads");
    pulse_core_reset(40.0);
    recover_core("long reads");
    for (int e = 0; e < ENGINES; e++) begin
      filler_sids[e] = sid_on_engine(e, 13);
      long_sids[e]   = sid_on_engine(e, 14);
      short_sids[e]  = sid_on_engine(e, 15);
      content_clear(filler_sids[e]);
      content_run(filler_sids[e], 16, 16);
      queue_bytes(filler_sids[e], 16, 1'b1, 1'b0);
    end
    for (int e = 0; e < ENGINES; e++) begin
      content_clear(long_sids[e]);
      content_run(long_sids[e], 600, 16);
      content_run(long_sids[e], 200, 16);
      queue_bytes(long_sids[e], 800, 1'b1, 1'b0);
    end
    wait_drain(1500, "long streams");
    wait_cycles(60);

    // Each alternative matches up to offset 600 and breaks in its last chunk.
    for (int e = 0; e < ENGINES; e++) begin
      queue_candidate(make_record(long_sids[e], 360, 1, 255, 255, 255, 255), STATUS_NOMATCH, 0, 90);
    end
    while (cand_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    pulse_core_reset(40.0);
    flush_sources();

    // alternatives 0 to 2 mismatch and alternative 3 matches
    for (int e = 0; e < ENGINES; e++) begin
      content_clear(short_sids[e]);
      content_run(short_sids[e], 64, 4);
      queue_bytes(short_sids[e], 16, 1'b1, 1'b0);
      queue_candidate(make_record(short_sids[e], 8, 0, 3, 5, 6, 4), STATUS_MATCH, 3, 91);
    end
    wait_ready(200, "reset in long reads");
    traffic_restart();
    wait_drain(1500, "candidates after the reset in long reads");
    show_case("reset in long reads", 91, 91);

    // closed stream, every alternative mismatching
    for (int e = 0; e < ENGINES; e++) begin
      content_clear(short_sids[e]);
      content_run(short_sids[e], 160, 16);
      queue_bytes(short_sids[e], 160, 1'b1, 1'b1);
    end
    wait_cycles(12);
    for (int e = 0; e < ENGINES; e++) begin
      queue_candidate(make_record(short_sids[e], 120, 3, 5, 6, 7, 9), -1, 0, 92);
    end
    wait_drain(1500, "closed streams after the reset in long reads");

    // all resets together
    traffic_on = 1'b1;
    ahb_poke(REG_SCRATCH, 32'h7777_1111, "SCRATCH");
    make_drops(1);
    wait_cycles(300);
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    trst_n     = 1'b0;
    traffic_on = 1'b0;
    #(40.0);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;
    tap_reset_tms();
    tap_dr(32, 128'h0, shifted);
    if (shifted[31:0] !== IDCODE) begin
      fail($sformatf("TAP: first access after all resets reads 0x%08h", shifted[31:0]));
    end
    recover_core("all resets");
    ahb_expect(REG_SCRATCH, 32'h0, "SCRATCH after all resets");
    ahb_expect(REG_DROP_COUNT, model.drop_count, "DROP_COUNT after all resets");
    ahb_expect(REG_CORE_STATUS, 32'h1, "CORE_STATUS after all resets");
    verdicts_before = model.verdict_count;
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drain(3000, "traffic after all resets");
    if (model.verdict_count - verdicts_before < 50) begin
      fail("resets: too few verdicts after all resets");
    end

    // accesses in the first cycles after hresetn
    ahb_after_reset();
    err_status_over_ahb_reset();
    hreadyout_over_kept_phase();
  endtask

  // ==========================================================================
  // Core registers over a lone hresetn
  // ==========================================================================

  // The last core access before each hresetn is a write of 1 to ERR_STATUS,
  // and it is the first since the previous hresetn, so both handshake
  // toggles rest at 1 with that write held. A drop then sets bit 0, which the
  // reset must leave alone. Two reads after each reset keep the count of
  // accesses even, and the assertion sweeps one hclk period in eight steps,
  // because the core side of the link sees the reset one or two clk edges
  // before the hclk side does.
  task automatic err_status_over_ahb_reset();
    hresetn = 1'b0;
    #(40.0);
    hresetn = 1'b1;

    for (int k = 0; k < 8; k++) begin
      ahb_poke(REG_ERR_STATUS, 32'h1, "ERR_STATUS");
      make_drops(1);
      wait_drain(200, "drop before a lone hresetn");
      wait_cycles(250);
      @(posedge hclk);
      #(0.05 + hclk_period * real'(k) / 8.0);
      hresetn = 1'b0;
      #(40.0);
      hresetn = 1'b1;
      ahb_expect(REG_ERR_STATUS, 32'h1, $sformatf("ERR_STATUS after a lone hresetn in phase %0d", k));
      ahb_expect(REG_DROP_COUNT, model.drop_count, $sformatf("DROP_COUNT after a lone hresetn in phase %0d", k));
    end
  endtask

  // ==========================================================================
  // Bus cycles that are not an address phase of this slave
  // ==========================================================================

  // An AHB-Lite slave takes an address phase only in a cycle where HSEL,
  // HREADY and HTRANS[1] are all high. The other slaves' transfers (HSEL low
  // with NONSEQ or SEQ) and IDLE or BUSY cycles with HSEL high must leave
  // every register as it was and the slave idle: HREADYOUT high and OKAY in
  // each cycle, the transfers' address and data phases overlapped as the bus
  // runs them.
  task automatic ahb_not_addressed(input logic select, input logic [1:0] trans, input bit write,
                                   input logic [11:0] address, input logic [31:0] write_data,
                                   input int transfers, input string what);
    @(posedge hclk);
    #(0.1);
    for (int i = 0; i <= transfers; i++) begin
      if (i < transfers) begin
        ahb_hsel   <= select;
        ahb_haddr  <= address;
        ahb_htrans <= (trans == 2'b10 && i > 0) ? 2'b11 : trans;
        ahb_hwrite <= write;
        ahb_hsize  <= 3'b010;
      end else begin
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      // the data phase of the cycle before
      ahb_hwdata <= (i > 0 && write) ? write_data ^ 32'(i) : 32'h0;
      @(hclk_sample);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB: hreadyout %b hresp %b in cycle %0d of %s", ahb_hreadyout, ahb_hresp, i, what));
      end
      @(posedge hclk);
      #(0.1);
    end
    ahb_hwdata <= 32'h0;
  endtask

  // A transfer to this slave whose address phase waits while another
  // slave's data phase holds HREADY low: the slave takes the address phase
  // once, in the cycle where HREADY rises, and stays idle until then. The
  // write data on the bus in the waited cycles belongs to the other slave.
  task automatic ahb_waited_address(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                    input logic [31:0] other_data, input int waited, output logic [31:0] read_data,
                                    output int response);
    int wait_states;
    read_data = '0;
    response  = RESP_ABORTED;
    ahb_busy  = 1'b1;

    @(posedge hclk);
    #(0.1);
    ahb_hready_low = 1'b1;
    ahb_hsel      <= 1'b1;
    ahb_haddr     <= address;
    ahb_htrans    <= 2'b10;
    ahb_hwrite    <= write;
    ahb_hsize     <= 3'b010;
    ahb_hwdata    <= other_data;
    for (int i = 0; i < waited; i++) begin
      @(hclk_sample);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB: hreadyout %b hresp %b in waited cycle %0d of an address phase to 0x%03h",
                       ahb_hreadyout, ahb_hresp, i, address));
      end
      @(posedge hclk);
      #(0.1);
      if (i == waited - 1) begin
        ahb_hready_low = 1'b0;
      end
    end

    // the other slave's data phase has ended: this address phase is taken
    @(posedge hclk);
    #(0.1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? write_data : 32'h0;
    wait_states = 0;
    forever begin
      @(hclk_sample);
      if (ahb_hreadyout === 1'b1) begin
        response  = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
        read_data = ahb_hrdata;
        break;
      end
      wait_states++;
      if (wait_states > 300) begin
        fail($sformatf("AHB: waited address phase to 0x%03h hangs with HREADYOUT low", address));
        break;
      end
      @(posedge hclk);
    end
    @(posedge hclk);
    #(0.1);
    ahb_hwdata <= 32'h0;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_other_transfers();
    logic [31:0] data;
    int          response;

    ahb_poke(REG_SCRATCH, 32'h3C3C_0F0F, "SCRATCH");
    // the other slaves' transfers, at this slave's offsets
    ahb_not_addressed(1'b0, 2'b10, 1'b1, REG_SCRATCH, 32'hDEAD_0001, 4, "writes to another slave");
    ahb_not_addressed(1'b0, 2'b10, 1'b0, REG_SCRATCH, 32'h0, 3, "reads from another slave");
    ahb_not_addressed(1'b0, 2'b10, 1'b1, REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "core writes to another slave");
    ahb_not_addressed(1'b0, 2'b10, 1'b0, REG_DROP_COUNT, 32'h0, 2, "core reads from another slave");
    ahb_not_addressed(1'b0, 2'b10, 1'b1, 12'h0FC, 32'hFFFF_FFFF, 2, "unmapped writes to another slave");
    ahb_expect(REG_SCRATCH, 32'h3C3C_0F0F, "SCRATCH after writes to another slave");
    // IDLE and BUSY with this slave selected
    ahb_not_addressed(1'b1, 2'b00, 1'b1, REG_SCRATCH, 32'hDEAD_0002, 3, "IDLE writes");
    ahb_not_addressed(1'b1, 2'b01, 1'b1, REG_SCRATCH, 32'hDEAD_0003, 3, "BUSY writes");
    ahb_not_addressed(1'b1, 2'b00, 1'b0, REG_BIST_STATUS, 32'h0, 2, "IDLE core reads");
    ahb_not_addressed(1'b1, 2'b01, 1'b1, 12'h0FC, 32'hFFFF_FFFF, 2, "BUSY unmapped writes");
    ahb_expect(REG_SCRATCH, 32'h3C3C_0F0F, "SCRATCH after IDLE and BUSY cycles");

    // address phases waited by another slave's data phase
    ahb_waited_address(1'b0, REG_DROP_COUNT, 32'h0, 32'hDEAD_0004, 3, data, response);
    if (response != RESP_OKAY || data !== 32'h0) begin
      fail($sformatf("AHB: waited DROP_COUNT read gives 0x%08h response %0d", data, response));
    end
    ahb_waited_address(1'b1, REG_SCRATCH, 32'h6996_A55A, 32'hDEAD_0005, 3, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AHB: waited SCRATCH write response %0d", response));
    end
    ahb_waited_address(1'b0, 12'h0FC, 32'h0, 32'hDEAD_0006, 2, data, response);
    if (response != RESP_OKAY || data !== 32'h0) begin
      fail($sformatf("AHB: waited unmapped read gives 0x%08h response %0d", data, response));
    end
    ahb_expect(REG_SCRATCH, 32'h6996_A55A, "SCRATCH after a waited write");
    ahb_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after the other slaves' transfers");
  endtask

  // ==========================================================================
  // Ready output as hresetn falls on a kept address phase
  // ==========================================================================

  // An address phase in the first cycle after hresetn rises is kept, which
  // holds ahb_hreadyout low until the slave leaves reset. A new hresetn in
  // the next two cycles must raise the output at once, not at the next hclk
  // edge.
  task automatic hreadyout_over_kept_phase();
    real phase;

    for (int k = 0; k < 4; k++) begin
      ahb_busy = 1'b1;
      @(posedge hclk);
      #(0.2);
      hresetn = 1'b0;
      repeat (18) @(posedge hclk);
      #(0.1);
      hresetn = 1'b1;

      // kept address phase
      ahb_hready_other = 1'b1;
      ahb_hsel        <= 1'b1;
      ahb_haddr       <= REG_SCRATCH;
      ahb_htrans      <= 2'b10;
      ahb_hwrite      <= 1'b0;
      @(posedge hclk);
      #(0.1);
      ahb_hready_other = 1'b0;
      ahb_hsel        <= 1'b0;
      ahb_htrans      <= 2'b00;
      repeat (k / 2) @(posedge hclk);
      phase = 0.3 + 0.8 * real'(k % 2);
      #(phase);
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("AHB: hreadyout %b with a kept address phase in step %0d", ahb_hreadyout, k));
      end

      hresetn = 1'b0;
      #(0.05);
      if (ahb_hreadyout !== 1'b1) begin
        fail($sformatf("AHB: hreadyout %b just after hresetn fell on a kept address phase in step %0d",
                       ahb_hreadyout, k));
      end
      #(40.0);
      hresetn = 1'b1;
      repeat (4) @(posedge hclk);
      ahb_busy = 1'b0;
    end
    ahb_expect(REG_SCRATCH, 32'h0, "SCRATCH after resets on kept address phases");
  endtask

  // ==========================================================================
  // AHB access right after hresetn
  // ==========================================================================

  // Another slave's data phase holds HREADY high, so an address phase in the
  // first cycles after hresetn completes whatever this slave drives.
  task automatic ahb_first_access(input int delay, input bit write, input logic [11:0] address,
                                  input logic [31:0] write_data, output logic [31:0] read_data,
                                  output int response, output int wait_states);
    ahb_busy    = 1'b1;
    response    = RESP_ABORTED;
    read_data   = '0;
    wait_states = 0;

    @(posedge hclk);
    #(0.2);
    hresetn = 1'b0;
    repeat (4) @(hclk_sample);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("AHB: hreadyout %b while hresetn is low", ahb_hreadyout));
    end
    repeat (14) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    repeat (delay) @(posedge hclk);
    #(0.1);

    // address phase
    ahb_hready_other = 1'b1;
    ahb_hsel        <= 1'b1;
    ahb_haddr       <= address;
    ahb_htrans      <= 2'b10;
    ahb_hwrite      <= write;
    ahb_hsize       <= 3'b010;
    @(posedge hclk);
    #(0.1);
    ahb_hready_other = 1'b0;
    ahb_hsel        <= 1'b0;
    ahb_htrans      <= 2'b00;
    ahb_hwdata      <= write ? write_data : 32'h0;

    // data phase
    forever begin
      @(hclk_sample);
      if (ahb_hreadyout === 1'b1) begin
        response  = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
        read_data = ahb_hrdata;
        break;
      end
      wait_states++;
      if (wait_states > 40) begin
        break;
      end
    end
    @(posedge hclk);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_after_reset();
    logic [31:0] data;
    int          response;
    int          wait_states;

    for (int delay = 0; delay < 4; delay++) begin
      ahb_first_access(delay, 1'b1, REG_SCRATCH, 32'hCA5E_0000 + delay, data, response, wait_states);
      if (response != RESP_OKAY) begin
        fail($sformatf("AHB: SCRATCH write %0d cycles after hresetn got response %0d after %0d wait states",
                       delay, response, wait_states));
      end
      ahb_expect(REG_SCRATCH, 32'hCA5E_0000 + delay,
                 $sformatf("SCRATCH written %0d cycles after hresetn", delay));
      ahb_first_access(delay, 1'b0, REG_ID, 32'h0, data, response, wait_states);
      if (response != RESP_OKAY || data !== AHB_ID) begin
        fail($sformatf("AHB: ID read %0d cycles after hresetn got response %0d, data 0x%08h", delay,
                       response, data));
      end
    end
  endtask

  // ==========================================================================
  // Test: scan capture mode
  // ==========================================================================

  // Every clock runs from tck and the resets act straight from their ports.
  // The chains are not used, so traffic must pass as in functional mode.
  task automatic test_scan();
    int           per_engine[ENGINES];
    int           first_result;
    logic [127:0] shifted;

    tap_reset_tms();
    tap_dr(32, 128'h0, shifted);
    if (shifted[31:0] !== IDCODE) begin
      fail($sformatf("scan: IDCODE reads 0x%08h in scan mode", shifted[31:0]));
    end

    for (int pass = 0; pass < 2; pass++) begin
      // The reset acts without a synchronizer here, so it is released away
      // from the clock edge.
      if (pass > 0) begin
        @(negedge clk);
        pulse_core_reset(40.0);
        recover_core("scan core reset");
      end
      first_result = model.results.size();
      start_traffic(pass);
      wait_cycles(500);
      traffic_on = 1'b0;
      wait_drain(2000, "scan traffic");

      foreach (per_engine[e]) begin
        per_engine[e] = 0;
      end
      for (int i = first_result; i < model.results.size(); i++) begin
        per_engine[stream_hash(8'(model.results[i].sid))]++;
      end
      foreach (per_engine[e]) begin
        if (per_engine[e] < 5) begin
          fail($sformatf("scan: engine %0d gave %0d verdicts in pass %0d", e, per_engine[e], pass));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: long random traffic
  // ==========================================================================

  task automatic test_random();
    int          pool[$];
    int          state[256];
    int          sid;
    int          written;
    int          pos;
    int          gap;
    int          length[4];
    int          chooser;
    int          crowded;
    logic [63:0] record;
    int          cycles;
    int          tally[6];

    // A slot that waits for bytes holds every later slot of its engine, so
    // table checks and takes can come long after acceptance.
    model.lenient_eviction = 1'b1;
    model.lenient_table    = 1'b1;
    pay_idle_pct  = 15;
    cand_idle_pct = 25;
    vrd_stall_pct = 30;

    // stream pool with one crowded engine
    crowded = random_range(0, 7);
    for (int k = 0; k < 5; k++) begin
      pool.push_back(sid_on_engine(crowded, random_range(0, 4) * 6 + k));
    end
    while (pool.size() < 12) begin
      sid = random_range(0, 255);
      if (!listed(pool, sid)) begin
        pool.push_back(sid);
      end
    end
    foreach (state[s]) begin
      state[s] = 0;
    end
    $display("random: streams%s", sid_list(pool));

    cycles = 16000;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);

      // beats
      if (pay_queue.size() < 3) begin
        sid = pool[random_range(0, pool.size() - 1)];
        if (state[sid] == 0) begin
          if (chance(30) || cycle > cycles - 600) begin
            content_clear(sid);
            content_run(sid, random_range(40, 400), 16 * random_range(1, 3));
            queue_bytes(sid, chance(10) ? 0 : random_range(1, 16), 1'b1, 1'b0, 1'b1);
            state[sid] = 1;
          end else if (chance(10)) begin
            // stray beat
            content_clear(sid);
            content_run(sid, 16, 16);
            queue_bytes(sid, random_range(1, 16), 1'b0, 1'b0, 1'b1);
          end
        end else if (cycle > cycles - 600 || chance(3)) begin
          if (queued[sid] + 16 > content[sid].size()) begin
            content_run(sid, random_range(40, 400), 16 * random_range(1, 3));
          end
          queue_bytes(sid, random_range(0, 16), 1'b0, 1'b1, 1'b1);
          state[sid] = 0;
        end else begin
          if (queued[sid] + 64 > content[sid].size()) begin
            content_run(sid, random_range(40, 400), 16 * random_range(1, 3));
          end
          queue_bytes(sid, random_range(1, 48), 1'b0, 1'b0, 1'b1);
        end
      end

      // candidates
      if (cand_queue.size() < 3 && cycle < cycles - 300) begin
        sid     = pool[random_range(0, pool.size() - 1)];
        chooser = random_range(0, 99);
        written = model.stream_written(sid);
        if (chooser < 55 && written > 0) begin
          if (random_candidate(sid, chance(30) ? 255 : 64, record)) begin
            queue_candidate(record);
          end
        end else if (chooser < 70 && state[sid] == 1) begin
          // ahead of the accepted bytes
          pos = queued[sid] + random_range(-40, 60);
          gap = random_range(0, 40);
          for (int k = 0; k < 4; k++) begin
            length[k] = chance(30) ? 0 : random_range(1, 80);
          end
          if (pos < 0) begin
            pos = 0;
          end
          queue_candidate(make_record(sid, pos, gap, length[0], length[1], length[2], length[3]));
        end else if (chooser < 80 && written > 2300) begin
          // behind the held window
          pos = written - brv_model_pkg::HELD_LIMIT - random_range(100, 300);
          queue_candidate(make_record(sid, pos + 200, 200, random_range(1, 100), random_range(0, 100)));
        end else if (chooser < 90) begin
          // any shape
          pos = random_range(0, ((written > 0) ? written : 0) + 300);
          queue_candidate(make_record(sid, pos, random_range(0, 255), random_range(0, 255),
                                      random_range(0, 255), random_range(0, 255), random_range(0, 255)));
        end else begin
          queue_candidate(make_record(sid, random_range(0, 400), random_range(0, 255), random_range(0, 32),
                                      random_range(0, 32)));
        end
      end
    end

    // close every stream
    foreach (pool[i]) begin
      if (state[pool[i]] == 1) begin
        queue_bytes(pool[i], 0, 1'b0, 1'b1);
      end
    end
    vrd_stall_pct = 10;
    wait_drain(30000, "random");
    ahb_expect(REG_DROP_COUNT, model.drop_count, "DROP_COUNT after random traffic");
    ahb_expect(REG_ERR_STATUS, {30'h0, 1'b0, model.drop_flag}, "ERR_STATUS after random traffic");
    $display("random: %0d beats, %0d candidates, %0d verdicts checked, %0d beats dropped", pay_accepted,
             cand_accepted, model.verdict_count, model.drop_count);
    foreach (tally[i]) begin
      tally[i] = 0;
    end
    foreach (model.results[i]) begin
      tally[model.results[i].status % 6]++;
    end
    $display("random: verdicts MATCH %0d, NOMATCH %0d, WINDOW %0d, NOTHELD %0d, EVICTED %0d, PARITY %0d",
             tally[0], tally[1], tally[2], tally[3], tally[4], tally[5]);
    if (model.verdict_count < 1000) begin
      fail($sformatf("random: only %0d verdicts checked", model.verdict_count));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    real period_arg;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      clk_period = period_arg;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4) void'(random32());
    model = new();
    void'($value$plusargs("trace_engine=%d", model.trace_engine));

    // the core clock follows tck in scan mode
    if (test_name == "scan") begin
      clk_period = tck_period;
      clk_offset = tck_offset;
      scan_mode  = 1'b1;
    end

    case (test_name)
      "sustained":          watchdog_ns = 80000.0;
      "sustained_random":   watchdog_ns = 120000.0;
      "bist", "bist_fault": watchdog_ns = 120000.0;
      "resets", "streams":  watchdog_ns = 150000.0;
      "random":             watchdog_ns = 120000.0;
      "scan":               watchdog_ns = 200000.0;
      default:              watchdog_ns = 60000.0;
    endcase
    clocks_set = 1'b1;
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, tck %0.1f ns", test_name, seed, clk_period,
             hclk_period, tck_period);

    // reset at start
    #(1.0);
    fork
      reset_all(60.0);
      begin
        #(2.0);
        checks_on = 1'b1;
      end
    join
    wait_ready(200, "start-up");
    ahb_checks = 1'b1;
    tap_checks = 1'b1;
    vrd_ready  = 1'b1;

    case (test_name)
      "sustained":        test_sustained(1'b0);
      "sustained_random": test_sustained(1'b1);
      "latency":          test_latency();
      "bist":             test_bist();
      "bist_fault":       test_bist_fault();
      "peak":             test_peak();
      "streams":          test_streams();
      "registers":        test_registers();
      "resets":           test_resets();
      "random":           test_random();
      "scan":             test_scan();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.pending() != 0) begin
      fail($sformatf("%0d verdicts never arrived", model.pending()));
    end
    $display("%0d verdicts checked, %0d compares counted", model.verdict_count, model.total_compares);
    finish_run();
  end

endmodule
