// Bench runs

import trace_bench_pkg::*;

class bench_runs;

  bench_env env;
  trace_scoreboard sb;
  stream_source source[STREAMS];
  atb_sink sink;
  ahb_master ahb;
  int lanes;

  function new(bench_env env);
    this.env = env;
    sb = env.sb;
    source = env.source;
    sink = env.sink;
    ahb = env.ahb;
  endfunction

  // Waits and register access
  task clk_wait(int cycles);
    repeat (cycles) @(clk_done);
  endtask

  task hclk_wait(int cycles);
    repeat (cycles) @(hclk_done);
  endtask

  task ahb_run();
    int guard = 0;
    @(hclk_done);
    while (ahb.busy() && guard < 20000) begin
      @(hclk_done);
      guard++;
    end
    if (guard >= 20000)
      fail("AHB transfers did not complete within 20000 hclk cycles");
  endtask

  task reg_write(logic [11:0] addr, logic [31:0] data, int expect_resp = RESP_OKAY,
                 string label = "");
    ahb.requests.push_back(ahb_write_op(addr, data, expect_resp, label));
    ahb_run();
  endtask

  task reg_read(logic [11:0] addr, output logic [31:0] data, input int expect_resp = RESP_OKAY);
    ahb.requests.push_back(ahb_read_op(addr, expect_resp));
    ahb_run();
    data = ahb.results[$].data;
  endtask

  function void queue_check(logic [11:0] addr, logic [31:0] expected,
                            logic [31:0] mask = 32'hffff_ffff, string label = "");
    ahb.requests.push_back(ahb_read_op(addr, RESP_OKAY, 1, expected, mask, label));
  endfunction

  function void queue_filter(int s, filter_t f, int expect_resp = RESP_OKAY);
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN0_BASE_LO), f.base[0][31:0], expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN0_BASE_HI), {24'h0, f.base[0][39:32]}, expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN0_LIMIT_LO), f.limit[0][31:0], expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN0_LIMIT_HI), {24'h0, f.limit[0][39:32]}, expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN1_BASE_LO), f.base[1][31:0], expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN1_BASE_HI), {24'h0, f.base[1][39:32]}, expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN1_LIMIT_LO), f.limit[1][31:0], expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_WIN1_LIMIT_HI), {24'h0, f.limit[1][39:32]}, expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_ID_FILTER), {4'h0, f.id_mask, 4'h0, f.id_value}, expect_resp));
    ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_FILTER_CTRL), {30'h0, f.window_enable}, expect_resp));
  endfunction

  // Read back a stream's filter registers against the model
  function void queue_filter_check(int s);
    logic [31:0] masks[10] = '{32'hffff_ffff, 32'hff, 32'hffff_ffff, 32'hff, 32'hffff_ffff, 32'hff,
                               32'hffff_ffff, 32'hff, 32'h0fff_0fff, 32'h3};
    for (int i = 0; i < 10; i++)
      queue_check(stream_register(s, 6'(4 * i)), env.stream_regs[s][i] & masks[i], 32'hffff_ffff,
                  $sformatf("stream %0d filter register %0d readback", s, i));
  endfunction

  // Poll STATUS until the watched streams show the enable echo given, and the stopped ones are idle
  task wait_status(logic [7:0] seen, logic [7:0] watch, int bound_hclk, output int took);
    logic [31:0] status;
    longint unsigned start = hcycle;
    took = -1;
    while (hcycle - start <= bound_hclk) begin
      reg_read(REG_STATUS, status);
      if (((status[7:0] ^ seen) & watch) == 0 && (status[15:8] & watch & ~seen) == 0) begin
        took = int'(hcycle - start);
        return;
      end
    end
  endtask

  task flush_and_wait(int hold_after = 0);
    int done = sink.flushes_done;
    int guard = 0;
    sink.request_flush(cycle + 2, hold_after);
    while ((sink.flushes_done == done || sink.flush_busy()) && guard < 20000) begin
      @(clk_done);
      guard++;
    end
    if (guard >= 20000)
      fail("flush not answered by atb_afready within 20000 cycles");
  endtask

  // Give the register file a status sample before configuring, since hresetn counts as a fall of every enable
  task wait_resets();
    while (!env.rst_level || !ahb.drive.hresetn || ahb.busy() || env.rst_left > 0)
      @(hclk_done);
    hclk_wait(2 * STATUS_SAMPLE_HCLK);
  endtask

  // Program TRACE_ID, SYNC_INTERVAL and open filters on every stream
  task start_trace(logic [15:0] sync_interval, bit open_filters = 1);
    logic [6:0] trace_id = 7'(random_range(1, 126));
    wait_resets();
    note($sformatf("configure: TRACE_ID %02h, SYNC_INTERVAL %0d", trace_id, sync_interval));
    ahb.requests.push_back(ahb_write_op(REG_TRACE_ID, {25'h0, trace_id}));
    ahb.requests.push_back(ahb_write_op(REG_SYNC_INTERVAL, {16'h0, sync_interval}));
    if (open_filters)
      for (int s = 0; s < STREAMS; s++)
        queue_filter(s, pass_all_filter());
    ahb_run();
  endtask

  // HEADERS and DROPS against the trace
  task check_counters();
    for (int s = 0; s < STREAMS; s++) begin
      longint unsigned drops = sb.overflow_total[s] > 65535 ? 65535 : sb.overflow_total[s];
      queue_check(stream_register(s, OFS_HEADERS), 32'(sb.traced[s]), 32'hffff_ffff,
                  $sformatf("HEADERS of stream %0d", s));
      queue_check(stream_register(s, OFS_DROPS), 32'(drops), 32'hffff_ffff,
                  $sformatf("DROPS of stream %0d", s));
    end
    ahb_run();
  endtask

  // Stop the taps, let the core drain, flush and settle the counters
  task finish_trace(bit check_counts = 1);
    note("drain and flush");
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = stream_source::IDLE;
    sink.set_ready(atb_sink::ALWAYS);
    clk_wait(300);
    flush_and_wait();
    clk_wait(20);
    hclk_wait(2 * STATUS_SAMPLE_HCLK + 8);
    if (check_counts)
      check_counters();
    sb.finish();
  endtask

  function void set_sources(logic [7:0] mask, stream_source::mode_t mode, int rate,
                            int ids = 4, logic [39:0] stride = 40'h40);
    for (int s = 0; s < STREAMS; s++) begin
      if (mask[s]) begin
        source[s].setup_ids(ids, stride);
        source[s].mode = mode;
        source[s].rate_percent = rate;
      end
    end
  endfunction

  function void set_rate(logic [7:0] mask, int rate);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s])
        source[s].rate_percent = rate;
  endfunction

  function void check_late_decoders(logic [7:0] streams);
    foreach (sb.late[i]) begin
      trace_decoder d = sb.late[i];
      if (!d.started) begin
        fail($sformatf("%s never started", d.name));
        continue;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (!streams[s])
          continue;
        if (!d.live[s] || d.headers[s] == 0)
          fail($sformatf("%s decoded no header of stream %0d (sync seen %0d)", d.name, s, d.live[s]));
      end
      note($sformatf("%s from word %0d: %0d %0d %0d %0d %0d %0d %0d %0d headers by stream", d.name, d.start_word,
                     d.headers[0], d.headers[1], d.headers[2], d.headers[3], d.headers[4], d.headers[5],
                     d.headers[6], d.headers[7]));
    end
  endfunction

  // Address region k and ID k of stream s, as stream_source gives them
  function logic [39:0] region(int s, int k);
    return {4'(8 + s), 4'(k), 32'h0100_0000 * k};
  endfunction

  function logic [11:0] stream_id(int s, int k);
    return 12'((s << 9) | (k * 5 + 1));
  endfunction

  // Filter cases over a stream's own regions and IDs
  function filter_t filter_case(int s, int kind);
    filter_t f = pass_all_filter();
    case (kind)
      0: begin
        f.base[0] = region(s, 0);
        f.limit[0] = {4'(8 + s), 4'h1, 32'hffff_ffff};
        f.window_enable = 2'b01;
      end
      1: begin
        f.base[0] = 40'h0;
        f.limit[0] = '1;
        f.base[1] = region(s, 2);
        f.limit[1] = region(s, 2) + 40'hfff;
        f.window_enable = 2'b10;
      end
      2: begin
        f.base[0] = region(s, 0);
        f.limit[0] = region(s, 0) + 40'hfff;
        f.base[1] = region(s, 3);
        f.limit[1] = {4'(8 + s), 4'h3, 32'hffff_ffff};
        f.window_enable = 2'b11;
      end
      3: begin
        f.base[0] = '1;
        f.limit[0] = 40'h0;
      end
      4: begin
        f.id_value = stream_id(s, 1);
        f.id_mask = 12'h00f;
      end
      5: begin
        f.base[0] = region(s, 0);
        f.limit[0] = region(s, 2) + 40'hff_ffff;
        f.window_enable = 2'b01;
        f.id_value = 12'h001;
        f.id_mask = 12'h001;
      end
      6: begin
        f.base[0] = region(s, 0) + 40'h140;
        f.limit[0] = region(s, 0) + 40'h140;
        f.base[1] = 40'hff_ffff_ff00;
        f.limit[1] = '1;
        f.window_enable = 2'b11;
      end
      default: begin
        f.id_value = stream_id(s, 2);
        f.id_mask = 12'hfff;
      end
    endcase
    return f;
  endfunction

  // Let a source hit the window bounds
  function void probe_windows(int s, filter_t f);
    source[s].probes.delete();
    for (int w = 0; w < 2; w++) begin
      source[s].probes.push_back(f.base[w]);
      source[s].probes.push_back(f.limit[w]);
    end
  endfunction

  task wait_limit(int s, int bound);
    int guard = 0;
    while (source[s].limit != 0 && guard < bound) begin
      @(clk_done);
      guard++;
    end
    if (guard >= bound)
      fail($sformatf("bench: stream %0d did not hand over its headers within %0d cycles", s, bound));
  endtask

  // Request a flush at the first edge from cycle + 3 on whose number leaves the given remainder
  // modulo 8. Stepping the remainder from 0 to 7 puts the flush at every phase of an eight-cycle
  // rotation such as the selector's round-robin pointer.
  function longint unsigned flush_on_phase(int phase, int hold_after = 0);
    longint unsigned flush_edge = cycle + 3;
    while (flush_edge % 8 != longint'(phase))
      flush_edge++;
    sink.request_flush(flush_edge, hold_after);
    return flush_edge;
  endfunction

  task wait_flushes(int count, int bound);
    int guard = 0;
    while ((sink.flushes_done < count || sink.flush_busy()) && guard < bound) begin
      @(clk_done);
      guard++;
    end
    if (guard >= bound)
      fail($sformatf("flush not answered by atb_afready within %0d cycles", bound));
  endtask

  // Stop every stream and wait until STATUS allows configuration writes again
  task stop_streams();
    int took;
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = stream_source::IDLE;
    clk_wait(100);
    reg_write(REG_CTRL, 0);
    wait_status(8'h00, 8'hff, IDLE_BOUND_HCLK, took);
    if (took < 0)
      fail($sformatf("STATUS does not show every stream stopped and idle within %0d hclk cycles", IDLE_BOUND_HCLK));
    hclk_wait(2 * STATUS_SAMPLE_HCLK);
  endtask

  // Enable period under test: each stream's epoch and the word of its first traced header
  int period_epoch[STREAMS];
  longint unsigned period_header_word[STREAMS];

  function void open_period();
    for (int s = 0; s < STREAMS; s++) begin
      period_epoch[s] = env.epoch_after_ctrl(s);
      period_header_word[s] = 0;
    end
  endfunction

  // Wait, noting the word that completes each stream's first header of the period
  task period_wait(int cycles);
    repeat (cycles) begin
      @(clk_done);
      for (int s = 0; s < STREAMS; s++)
        if (period_header_word[s] == 0 && sb.epoch_matched[s].exists(period_epoch[s]))
          period_header_word[s] = sb.words;
    end
  endtask

  // Stop the sources with the enables kept on, drain and flush. Sync tokens of different streams
  // may leave out of order, so counts taken in traffic can miss a restart that is already chosen.
  // After this every periodic restart chosen so far is in the trace.
  int syncs_before_drain;

  task settle_periodic();
    stream_source::mode_t modes[STREAMS];
    note("stop the sources with the enables on, drain and flush before counting the periodic syncs");
    syncs_before_drain = sb.sync_log_stream.size();
    for (int s = 0; s < STREAMS; s++) begin
      modes[s] = source[s].mode;
      source[s].mode = stream_source::IDLE;
    end
    clk_wait(300);
    flush_and_wait();
    clk_wait(20);
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = modes[s];
  endtask

  // Periodic restarts take the enabled streams in turn, one every interval words. The counts are
  // taken after settle_periodic. They may differ by one at most, and the streams with one more
  // must follow each other in the order 0 to 7. The spacing is taken over the syncs seen before
  // the drain. Syncs are taken by word position, because a stalled ATB still carries syncs of the
  // previous period after the enable. The period starts at the first of its eight enable syncs,
  // and each stream's enable sync is its last sync at or before the word of its first header. A
  // stream without headers is taken to restart at its first sync from there on.
  function void check_periodic_syncs(int interval);
    longint unsigned period_start = '1;
    int enable_sync[STREAMS];
    int first = -1;
    int last = -1;
    int periodic = 0;
    int spaced = 0;
    int counts[STREAMS];
    int low = 1 << 30;
    int high = 0;

    // Find the first word of the period
    for (int s = 0; s < STREAMS; s++) begin
      longint unsigned word = 0;
      if (period_header_word[s] == 0)
        continue;
      foreach (sb.sync_log_stream[i])
        if (sb.sync_log_stream[i] == s && sb.sync_log_word[i] <= period_header_word[s])
          word = sb.sync_log_word[i];
      if (word == 0) begin
        fail($sformatf("stream %0d: no sync token at or before word %0d, which holds its first header of the period",
                       s, period_header_word[s]));
        return;
      end
      if (word < period_start)
        period_start = word;
    end
    if (period_start == '1) begin
      fail("bench: no stream traced a header in the period, so its first word is unknown");
      return;
    end

    // Set aside the first sync of each stream from there on
    for (int s = 0; s < STREAMS; s++)
      enable_sync[s] = -1;
    foreach (sb.sync_log_stream[i]) begin
      int s = sb.sync_log_stream[i];
      if (sb.sync_log_word[i] < period_start)
        continue;
      if (enable_sync[s] < 0) begin
        enable_sync[s] = i;
        continue;
      end
      if (first < 0)
        first = i;
      if (i < syncs_before_drain) begin
        last = i;
        spaced++;
      end
      periodic++;
      counts[s]++;
    end
    if (periodic <= 2 * STREAMS) begin
      fail($sformatf("%0d periodic syncs in the period from word %0d, more than %0d expected", periodic,
                     period_start, 2 * STREAMS));
      return;
    end
    foreach (counts[s]) begin
      low = counts[s] < low ? counts[s] : low;
      high = counts[s] > high ? counts[s] : high;
    end
    if (high - low > 1) begin
      fail($sformatf("periodic syncs by stream %0d %0d %0d %0d %0d %0d %0d %0d, not in turn", counts[0], counts[1],
                     counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
    end else if (high > low) begin
      int runs = 0;
      for (int s = 0; s < STREAMS; s++)
        if (counts[s] == high && counts[(s + STREAMS - 1) % STREAMS] == low)
          runs++;
      if (runs != 1)
        fail($sformatf("periodic syncs by stream %0d %0d %0d %0d %0d %0d %0d %0d: the streams with one more do not follow each other in turn",
                       counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
    end
    if (spaced < 2) begin
      fail($sformatf("%0d periodic syncs before the drain, too few to measure their spacing", spaced));
      return;
    end
    begin
      real spacing = real'(sb.sync_log_word[last] - sb.sync_log_word[first]) / real'(spaced - 1);
      note($sformatf("period from word %0d: %0d periodic syncs, %0d to %0d a stream, %0.2f words apart",
                     period_start, periodic, low, high, spacing));
      if (spacing < interval - 0.5 || spacing > interval + 1.5)
        fail($sformatf("periodic syncs %0.2f words apart, SYNC_INTERVAL is %0d", spacing, interval));
    end
  endfunction

  // 1. Sustained workload: six predictable streams, ATB always ready
  task run_workload();
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned rate;
    start_trace(0);
    sb.expect_no_drops = 1;
    sb.forbid_overflow = 1;
    set_sources(8'h3f, stream_source::PREDICTABLE, 10);
    reg_write(REG_CTRL, 32'h3f);

    // Warm the contexts at a tenth of the rate, so that the first residual tokens fit the words
    note("warm-up");
    clk_wait(200);
    set_rate(8'h3f, 100);
    window_start = cycle + 40;
    window_end = window_start + 4000;
    sb.latency_from = window_start;
    sb.latency_to = window_end;
    sb.rate_from = window_start;
    sb.rate_to = window_end;
    note("sustained traffic, six headers a cycle");
    clk_wait(40 + 4000 + 10);
    finish_trace();

    rate = sb.rate_count * 1000 / (window_end - window_start);
    note($sformatf("%0d headers traced in %0d cycles; latency taken over %0d tokens in full words",
                   sb.rate_count, window_end - window_start, sb.latency_tokens));
    $display("FIGURE headers_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", sb.max_latency);
    if (rate < 6000)
      fail($sformatf("%0d headers per thousand cycles, the specification's minimum is 6000", rate));
    if (sb.max_latency < 0 || sb.max_latency > 12)
      fail($sformatf("latency %0d cycles, the specification's maximum is 12", sb.max_latency));
  endtask

  // 2. One stream, 1,000 back-to-back headers, a periodic sync every 8 words
  task run_single_stream();
    start_trace(8);
    sb.expect_no_drops = 1;
    sb.forbid_overflow = 1;
    set_sources(8'h20, stream_source::IDLE, 100, 3, 40'h80);
    reg_write(REG_CTRL, 32'h20);
    clk_wait(ENABLE_SETTLE_CLK + 8);
    note("1000 back-to-back headers on stream 5");
    source[5].limit = 1000;
    source[5].mode = stream_source::PREDICTABLE;
    wait_limit(5, 2000);
    finish_trace();
    note($sformatf("stream 5: %0d headers traced, %0d sync tokens", sb.traced[5], sb.sync_tokens[5]));
    if (sb.traced[5] != 1000)
      fail($sformatf("stream 5 traced %0d of 1000 back-to-back headers", sb.traced[5]));
    if (sb.sync_tokens[5] < 8)
      fail($sformatf("stream 5 has %0d sync tokens; periodic restarts every 8 words should give more than 8",
                     sb.sync_tokens[5]));
  endtask

  // 3. Six streams of hit tokens: no overflow, full words
  task run_six_hits();
    longint unsigned early_before;
    full_rate_from_enable();
    full_rate_mixes();
    two_id_mixes();
    lead_pairs_after_flushes();
    early_before = sb.early_words;
    start_trace(0);
    sb.expect_no_drops = 1;
    sb.forbid_overflow = 1;
    set_sources(8'hfc, stream_source::PREDICTABLE, 10, 2);
    reg_write(REG_CTRL, 32'hfc);
    clk_wait(200);
    note("six hit streams at full rate");
    set_rate(8'hfc, 100);
    clk_wait(2000);
    note("six hit streams with random gaps");
    for (int s = 2; s < STREAMS; s++)
      source[s].rate_percent = random_range(60, 100);
    clk_wait(1000);

    // Streams whose tokens add up to exactly one word every cycle: hits of 3 nibbles and residual
    // tokens of 7 + D nibbles, from strides that alternate between two deltas of D nibbles
    note("batches of exactly 128 bits at full rate");
    reg_write(REG_CTRL, 32'hff);
    for (int round = 0; round < 16; round++) begin
      int lengths[8][6] = '{'{3, 3, 3, 3, 9, 11}, '{8, 8, 8, 8, 0, 0}, '{3, 3, 8, 9, 9, 0},
                            '{10, 11, 11, 0, 0, 0}, '{3, 3, 3, 3, 10, 10}, '{3, 9, 9, 11, 0, 0},
                            '{8, 8, 16, 0, 0, 0}, '{10, 10, 12, 0, 0, 0}};
      int set = round % 8;
      int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int base = random_range(0, STREAMS - 1);

      // Neighbouring streams in the first rounds, scattered ones after
      for (int i = 0; i < STREAMS; i++)
        order[i] = (base + i) % STREAMS;
      for (int i = STREAMS - 1; round >= 8 && i > 0; i--) begin
        int j = random_range(0, i);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int s = 0; s < STREAMS; s++)
        source[s].mode = stream_source::IDLE;
      clk_wait(30);
      foreach (lengths[set][lane]) begin
        int s = order[lane];
        int length = lengths[set][lane];
        if (length == 0)
          continue;
        source[s].setup_ids(1, 40'h40);
        if (length > 3) begin
          logic [39:0] first_delta = 40'h1 << (4 * (length - 8));
          source[s].stride[int'(source[s].ids[0])] = first_delta;
          source[s].second_stride[int'(source[s].ids[0])] = 2 * first_delta;
        end
        source[s].rate_percent = 10;
        source[s].mode = stream_source::PREDICTABLE;
      end
      clk_wait(150);
      for (int s = 0; s < STREAMS; s++)
        source[s].rate_percent = 100;
      clk_wait(250);
    end

    // Vary the rates and the share of residual tokens, so that the batches meet many mixes of lengths
    note("eight streams of mixed hit and residual tokens at high load");
    sb.expect_no_drops = 0;
    sb.forbid_overflow = 0;
    for (int s = 0; s < STREAMS; s++) begin
      source[s].mode = stream_source::RANDOM;
      source[s].attribute_percent = 15;
    end
    repeat (24) begin
      for (int s = 0; s < STREAMS; s++) begin
        int rates[5] = '{0, 40, 80, 100, 100};
        source[s].rate_percent = rates[random_range(0, 4)];
        source[s].predict_percent = random_range(20, 95);
      end
      clk_wait(60);
    end
    finish_trace();
    note($sformatf("%0d words, %0d padded before a sync, %0d sent early, %0d of them by the flush at full rate",
                   sb.words, sb.padded_words - sb.early_words - sb.pad_pending, sb.early_words + sb.pad_pending,
                   early_before));
    if (sb.early_words > early_before)
      fail($sformatf("%0d words sent early before the final flush; every word not followed by a sync must be full",
                     sb.early_words - early_before));
  endtask

  // Six streams at full rate from one enable, each with one ID and a stride of 0x100008, whose double needs
  // 6 delta nibbles: the restarts of the enable may cost headers, but a window long after them has no drop.
  // Three enables at different phases of the two clocks and different addresses, then one with periodic
  // restarts. The run also prints what the start, a sync request, a flush and the periodic restarts cost,
  // as headers dropped in the overflow tokens that follow them.
  task full_rate_from_enable();
    for (int trial = 0; trial < 4; trial++) begin
      longint unsigned enable_at;
      longint unsigned dropped;
      int lost;
      start_trace(trial == 3 ? 16'd512 : 16'd0);
      for (int s = 0; s < 6; s++) begin
        source[s].ids.delete();
        source[s].next_address.delete();
        source[s].stride.delete();
        source[s].second_stride.delete();
        source[s].attributes.delete();
        source[s].add_id(12'((s << 9) | 3), {4'(8 + s), 36'(random32()) << 4}, 40'h10_0008,
                         {4'(s), 3'(s + 1), 4'(s + 2), 2'b01, 3'd3, 8'd0});
        source[s].rotate = 0;
        source[s].rate_percent = 100;
        source[s].stall_percent = 0;
        source[s].mode = stream_source::PREDICTABLE;
      end
      note($sformatf("six streams at full rate on a stride of 0x100008 from one enable, trial %0d%s", trial,
                     trial == 3 ? ", SYNC_INTERVAL 512" : ""));
      clk_wait(random_range(1, 8));
      reg_write(REG_CTRL, 32'h3f);
      enable_at = cycle;
      dropped = dropped_total();
      clk_wait(2900);
      note($sformatf("start of six streams at full rate: %0d headers dropped", dropped_total() - dropped));
      if (trial < 3) begin
        full_rate_loss(enable_at + 3000, enable_at + 4000, lost);
        note($sformatf("%0d of 6000 headers traced from cycle 3000 to 4000 after the enable", 6000 - lost));
        if (lost != 0)
          fail($sformatf("%0d headers dropped in 1000 cycles at full rate, 3000 cycles after the enable", lost));
      end
      if (trial == 0) begin
        longint unsigned at = cycle + 2;
        dropped = dropped_total();
        sink.request_sync(at);
        clk_wait(1000);
        note($sformatf("sync request at full rate: %0d headers dropped", dropped_total() - dropped));
      end else if (trial == 1) begin
        longint unsigned at = cycle + 2;
        dropped = dropped_total();
        sink.request_flush(at, 0);
        clk_wait(1000);
        note($sformatf("flush at full rate: %0d headers dropped", dropped_total() - dropped));
      end else if (trial == 3) begin
        int syncs = 0;
        for (int s = 0; s < STREAMS; s++)
          syncs -= sb.sync_tokens[s];
        dropped = dropped_total();
        clk_wait(8000);
        for (int s = 0; s < STREAMS; s++)
          syncs += sb.sync_tokens[s];
        note($sformatf("periodic restarts at full rate: %0d headers dropped in 8000 cycles, which held %0d restarts",
                       dropped_total() - dropped, syncs));
      end
      stop_streams();
    end
  endtask

  // Headers dropped so far, as the overflow tokens report them
  function longint unsigned dropped_total();
    longint unsigned total = 0;
    for (int s = 0; s < STREAMS; s++)
      total += sb.overflow_total[s];
    return total;
  endfunction

  task wait_until(longint unsigned at);
    while (cycle < at)
      @(clk_done);
  endtask

  // Headers of streams 0 to streams - 1 captured from one cycle to another and never traced, with each of them
  // at full rate; returns once the last of them can have been traced. The scoreboard's latency figures then
  // cover the tokens of the same headers.
  task full_rate_loss(longint unsigned from, longint unsigned to, output int lost, input int streams = 6);
    wait_until(from);
    sb.rate_count = 0;
    sb.rate_from = from;
    sb.rate_to = to;
    sb.latency_from = from;
    sb.latency_to = to - 1;
    sb.max_latency = -1;
    sb.latency_tokens = 0;
    wait_until(to + 40);
    lost = int'(streams * (to - from) - sb.rate_count);
    sb.rate_from = '1;
    sb.latency_from = '1;
  endtask

  // 4. A stream disabled in mid-traffic and enabled again in the same trace
  task run_disable();
    int took;
    int syncs;
    start_trace(0);
    set_sources(8'h3f, stream_source::PREDICTABLE, 10, 3);
    reg_write(REG_CTRL, 32'h3f);
    clk_wait(200);
    set_rate(8'h3f, 60);
    clk_wait(400);

    note("disable stream 2 in traffic");
    reg_write(REG_CTRL, 32'h3b);
    wait_status(8'h00, 8'h04, IDLE_BOUND_HCLK, took);
    if (took < 0)
      fail($sformatf("STATUS does not show stream 2 stopped and idle within %0d hclk cycles of the disable",
                     IDLE_BOUND_HCLK));
    else
      note($sformatf("STATUS shows stream 2 stopped and idle %0d hclk cycles after the disable", took));
    clk_wait(300);

    note("enable stream 2 again");
    syncs = sb.sync_tokens[2];
    reg_write(REG_CTRL, 32'h3f);
    clk_wait(400);
    if (sb.sync_tokens[2] == syncs)
      fail("no sync token of stream 2 after it was enabled again");

    note("disable and enable stream 3 in back-to-back writes");
    syncs = sb.sync_tokens[3];
    ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'h37));
    ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'h3f));
    ahb_run();
    clk_wait(400);
    if (sb.sync_tokens[3] == syncs)
      fail("no sync token of stream 3 after its enable was cleared and set again");
    finish_trace();
  endtask

  // 5. AHB-Lite accesses, responses and register values
  task run_ahb();
    logic [11:0] unmapped[14] = '{12'h010, 12'h014, 12'h0f8, 12'h0fc, 12'h130, 12'h134, 12'h138,
                                  12'h13c, 12'h2f0, 12'h2fc, 12'h300, 12'h404, 12'h7fc, 12'hffc};
    logic [2:0] bad_sizes[7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    logic [31:0] value;
    int took;
    ahb_op_t op;

    wait_resets();
    note("reset values");
    queue_check(REG_CTRL, 0, 32'hffff_ffff, "CTRL after reset");
    queue_check(REG_STATUS, 0, 32'hffff_ffff, "STATUS after reset");
    for (int s = 0; s < STREAMS; s++) begin
      queue_check(stream_register(s, OFS_HEADERS), 0, 32'hffff_ffff, $sformatf("HEADERS of stream %0d after reset", s));
      queue_check(stream_register(s, OFS_DROPS), 0, 32'hffff_ffff, $sformatf("DROPS of stream %0d after reset", s));
    end
    ahb_run();

    note("unmapped addresses read 0");
    foreach (unmapped[i])
      queue_check(unmapped[i], 0, 32'hffff_ffff, $sformatf("unmapped %03h", unmapped[i]));
    ahb_run();

    note("write and read back every configuration register");
    ahb.requests.push_back(ahb_write_op(REG_TRACE_ID, 32'hffff_ffff));
    queue_check(REG_TRACE_ID, 32'h7f, 32'hffff_ffff, "TRACE_ID unused bits");
    ahb.requests.push_back(ahb_write_op(REG_SYNC_INTERVAL, 32'hffff_ffff));
    queue_check(REG_SYNC_INTERVAL, 32'hffff, 32'hffff_ffff, "SYNC_INTERVAL unused bits");
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 10; i++)
        ahb.requests.push_back(ahb_write_op(stream_register(s, 6'(4 * i)), 32'hffff_ffff));
    ahb_run();
    for (int s = 0; s < STREAMS; s++)
      queue_filter_check(s);
    ahb_run();
    value = random32();
    ahb.requests.push_back(ahb_write_op(REG_TRACE_ID, value));
    queue_check(REG_TRACE_ID, value & 32'h7f, 32'hffff_ffff, "TRACE_ID");
    value = random32();
    ahb.requests.push_back(ahb_write_op(REG_SYNC_INTERVAL, value));
    queue_check(REG_SYNC_INTERVAL, value & 32'hffff, 32'hffff_ffff, "SYNC_INTERVAL");
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 10; i++)
        ahb.requests.push_back(ahb_write_op(stream_register(s, 6'(4 * i)), random32()));
    ahb_run();
    for (int s = 0; s < STREAMS; s++)
      queue_filter_check(s);
    ahb_run();

    note("writes to read-only and unmapped addresses are ignored");
    ahb.requests.push_back(ahb_write_op(REG_STATUS, 32'hffff_ffff));
    for (int s = 0; s < STREAMS; s++) begin
      ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_HEADERS), 32'hffff_ffff));
      ahb.requests.push_back(ahb_write_op(stream_register(s, OFS_DROPS), 32'hffff_ffff));
    end
    foreach (unmapped[i])
      ahb.requests.push_back(ahb_write_op(unmapped[i], 32'hffff_ffff));
    ahb_run();
    queue_check(REG_STATUS, 0, 32'hffff_ffff, "STATUS after a write");
    for (int s = 0; s < STREAMS; s++) begin
      queue_check(stream_register(s, OFS_HEADERS), 0, 32'hffff_ffff, $sformatf("HEADERS of stream %0d after a write", s));
      queue_check(stream_register(s, OFS_DROPS), 0, 32'hffff_ffff, $sformatf("DROPS of stream %0d after a write", s));
    end
    foreach (unmapped[i])
      queue_check(unmapped[i], 0, 32'hffff_ffff, $sformatf("unmapped %03h after a write", unmapped[i]));
    for (int s = 0; s < STREAMS; s++)
      queue_filter_check(s);
    ahb_run();

    note("sizes other than 32 bits get a two-cycle ERROR and change nothing");
    foreach (bad_sizes[i]) begin
      op = ahb_write_op(REG_TRACE_ID, ~sb.trace_id, RESP_ERROR, $sformatf("TRACE_ID write of size %0d", bad_sizes[i]));
      op.size = bad_sizes[i];
      ahb.requests.push_back(op);
      op = ahb_read_op(REG_CTRL, RESP_ERROR, 0, 0, 0, $sformatf("CTRL read of size %0d", bad_sizes[i]));
      op.size = bad_sizes[i];
      ahb.requests.push_back(op);
      op = ahb_write_op(stream_register(1, OFS_WIN0_BASE_LO), random32(), RESP_ERROR,
                        $sformatf("window write of size %0d", bad_sizes[i]));
      op.size = bad_sizes[i];
      ahb.requests.push_back(op);
      op = ahb_write_op(12'h800, 0, RESP_ERROR, $sformatf("unmapped write of size %0d", bad_sizes[i]));
      op.size = bad_sizes[i];
      op.idle_before = i % 2;
      ahb.requests.push_back(op);
    end
    ahb_run();
    queue_check(REG_TRACE_ID, sb.trace_id, 32'hffff_ffff, "TRACE_ID after size errors");
    queue_filter_check(1);
    ahb_run();

    note("IDLE, BUSY and deselected transfers are ignored, SEQ is taken");
    op = ahb_write_op(REG_TRACE_ID, 32'h11);
    op.trans = 2'b00;
    ahb.requests.push_back(op);
    op.trans = 2'b01;
    op.wdata = 32'h22;
    ahb.requests.push_back(op);
    op.trans = 2'b10;
    op.select = 0;
    op.wdata = 32'h33;
    ahb.requests.push_back(op);
    ahb_run();
    queue_check(REG_TRACE_ID, sb.trace_id, 32'hffff_ffff, "TRACE_ID after ignored transfers");
    op = ahb_write_op(REG_TRACE_ID, 32'h44, RESP_OKAY, "SEQ write of TRACE_ID");
    op.trans = 2'b11;
    ahb.requests.push_back(op);
    queue_check(REG_TRACE_ID, 32'h44, 32'hffff_ffff, "TRACE_ID after a SEQ write");
    ahb_run();

    note("an address phase waits while another slave holds HREADY low");
    value = random32();
    op = ahb_write_op(REG_SYNC_INTERVAL, value, RESP_OKAY, "SYNC_INTERVAL write held by another slave");
    op.bus_wait = 3;
    op.idle_before = 1;
    ahb.requests.push_back(op);
    queue_check(REG_SYNC_INTERVAL, value & 32'hffff, 32'hffff_ffff, "SYNC_INTERVAL after the held write");
    ahb_run();

    note("configuration writes right after an enable get ERROR");
    ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'h08, RESP_OKAY, "CTRL enables stream 3"));
    ahb.requests.push_back(ahb_write_op(stream_register(3, OFS_WIN0_BASE_LO), random32(), RESP_ERROR, "stream 3 WIN0_BASE_LO after the enable"));
    ahb.requests.push_back(ahb_write_op(stream_register(3, OFS_WIN1_LIMIT_HI), random32(), RESP_ERROR, "stream 3 WIN1_LIMIT_HI after the enable"));
    ahb.requests.push_back(ahb_write_op(stream_register(3, OFS_ID_FILTER), random32(), RESP_ERROR, "stream 3 ID_FILTER after the enable"));
    ahb.requests.push_back(ahb_write_op(stream_register(3, OFS_FILTER_CTRL), random32(), RESP_ERROR, "stream 3 FILTER_CTRL after the enable"));
    ahb.requests.push_back(ahb_write_op(REG_TRACE_ID, random32(), RESP_ERROR, "TRACE_ID while stream 3 runs"));
    ahb.requests.push_back(ahb_write_op(REG_SYNC_INTERVAL, random32(), RESP_ERROR, "SYNC_INTERVAL while stream 3 runs"));
    ahb.requests.push_back(ahb_write_op(stream_register(4, OFS_WIN0_BASE_LO), random32(), RESP_OKAY, "stream 4 WIN0_BASE_LO while stream 3 runs"));
    ahb_run();
    queue_filter_check(3);
    queue_filter_check(4);
    queue_check(REG_TRACE_ID, 32'h44, 32'hffff_ffff, "TRACE_ID after the refused write");
    queue_check(REG_CTRL, 32'h08, 32'hffff_ffff, "CTRL");
    ahb_run();

    note("a configuration write right after the disable still gets ERROR");
    ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'h00, RESP_OKAY, "CTRL disables stream 3"));
    ahb.requests.push_back(ahb_write_op(stream_register(3, OFS_WIN0_LIMIT_LO), random32(), RESP_ERROR, "stream 3 WIN0_LIMIT_LO after the disable"));
    ahb_run();
    wait_status(8'h00, 8'h08, IDLE_BOUND_HCLK, took);
    if (took < 0)
      fail($sformatf("STATUS does not show stream 3 stopped within %0d hclk cycles", IDLE_BOUND_HCLK));
    else
      note($sformatf("STATUS shows stream 3 stopped after %0d hclk cycles", took));
    hclk_wait(2 * STATUS_SAMPLE_HCLK);

    note("configuration writes once STATUS shows the stream stopped");
    value = random32();
    ahb.requests.push_back(ahb_write_op(stream_register(3, OFS_WIN0_LIMIT_LO), value, RESP_OKAY, "stream 3 WIN0_LIMIT_LO once stopped"));
    ahb.requests.push_back(ahb_write_op(REG_TRACE_ID, 32'h5a, RESP_OKAY, "TRACE_ID once stopped"));
    ahb_run();
    queue_check(stream_register(3, OFS_WIN0_LIMIT_LO), value, 32'hffff_ffff, "stream 3 WIN0_LIMIT_LO");
    queue_check(REG_TRACE_ID, 32'h5a, 32'hffff_ffff, "TRACE_ID");
    ahb_run();

    note("CTRL read and write");
    ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'hffff_ffff));
    queue_check(REG_CTRL, 32'hff, 32'hffff_ffff, "CTRL unused bits");
    ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'h5a));
    queue_check(REG_CTRL, 32'h5a, 32'hffff_ffff, "CTRL");
    ahb_run();
    stop_streams();
    status_echo_timing();

    note("traffic on two streams, then HEADERS and DROPS");
    queue_filter(0, pass_all_filter());
    queue_filter(1, pass_all_filter());
    ahb_run();
    set_sources(8'h03, stream_source::IDLE, 50, 2);
    reg_write(REG_CTRL, 32'h03);
    clk_wait(ENABLE_SETTLE_CLK + 8);
    source[0].limit = 10;
    source[0].mode = stream_source::PREDICTABLE;
    source[1].limit = 25;
    source[1].mode = stream_source::RANDOM;
    clk_wait(200);
    finish_trace();
    if (sb.traced[0] != 10 || sb.traced[1] != 25)
      fail($sformatf("streams 0 and 1 traced %0d and %0d headers, 10 and 25 expected", sb.traced[0], sb.traced[1]));
  endtask

  // Check the STATUS reads that follow a CTRL write, and return how many hclk cycles after the
  // write the first one with the new echo completed, or -1
  function int check_echo_reads(int first, logic [7:0] echo, logic [7:0] value);
    longint unsigned written = ahb.results[first].hcycle;
    int seen = -1;
    for (int i = first + 1; i < ahb.results.size(); i++) begin
      ahb_result_t r = ahb.results[i];
      int after = int'(r.hcycle - written);
      if (after <= 2 && r.data[7:0] != echo)
        fail($sformatf("STATUS read %0d hclk cycles after CTRL %02h shows ENABLE_SEEN %02h, the old echo %02h expected",
                       after, value, r.data[7:0], echo));
      if (seen < 0 && r.data[7:0] == value)
        seen = after;
    end
    return seen;
  endfunction

  // The enable echo of a CTRL write crosses two two-flop synchronizers, the enable into the core
  // and the status acknowledge back, and the status copy is qualified by the synchronized
  // acknowledge. A read that completes within two hclk cycles of the write must therefore still
  // show the old echo. Back-to-back STATUS reads follow each write, and the writes start from
  // many phases of the handshake, each once the previous echo has settled.
  task status_echo_timing();
    logic [7:0] echo = 8'h00;
    int first_echo[$];
    note("STATUS reads straight after CTRL writes");
    for (int round = 0; round < 24; round++) begin
      logic [7:0] value;
      int first;
      int took;
      value = round % 2 == 0 ? 8'h01 << (round / 2 % STREAMS) : 8'h00;
      hclk_wait(random_range(0, 5));
      first = ahb.results.size();
      ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'(value)));
      repeat (12)
        ahb.requests.push_back(ahb_read_op(REG_STATUS, RESP_OKAY, 0, 0, 0, "STATUS read straight after a CTRL write"));
      ahb_run();
      first_echo.push_back(check_echo_reads(first, echo, value));
      wait_status(value, 8'hff, 3 * STATUS_SAMPLE_HCLK, took);
      if (took < 0)
        fail($sformatf("STATUS does not show ENABLE_SEEN %02h within %0d hclk cycles of the CTRL write", value,
                       3 * STATUS_SAMPLE_HCLK));
      echo = value;
    end
    first_echo.sort();
    note($sformatf("the first read with the new echo completed %0d to %0d hclk cycles after its CTRL write",
                   first_echo[0], first_echo[$]));
    stop_streams();
  endtask

  // 6. hresetn alone in traffic, and a write in the first cycle after it
  task run_hreset();
    int took;
    filter_t f;
    int kinds[6] = '{0, 4, 1, 2, 3, 5};
    start_trace(0, 0);
    note("filters on streams 0 to 5");
    for (int s = 0; s < STREAMS; s++) begin
      f = s < 6 ? filter_case(s, kinds[s]) : pass_all_filter();
      queue_filter(s, f);
      probe_windows(s, f);
    end
    ahb_run();
    set_sources(8'h3f, stream_source::RANDOM, 60, 4);
    for (int s = 0; s < 6; s++)
      source[s].probe_percent = 20;
    sink.set_ready(atb_sink::RANDOM, 90);
    reg_write(REG_CTRL, 32'h3f);

    for (int round = 0; round < 4; round++) begin
      int length = random_range(4, 8);
      ahb_result_t r;
      clk_wait(random_range(200, 400));
      note($sformatf("hresetn low for %0d hclk cycles in traffic", length));
      ahb.reset_request = length;
      ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'h3f, RESP_OKAY, "CTRL write in the first cycle after hresetn"));
      ahb.requests.push_back(ahb_write_op(stream_register(round, OFS_WIN0_BASE_LO), random32(), RESP_ERROR,
                                          "window write right after that CTRL write"));
      ahb_run();
      r = ahb.results[ahb.results.size() - 2];
      if (r.start_hcycle != ahb.release_hcycle)
        fail($sformatf("bench: the CTRL write was sampled at hclk %0d, hresetn rose at %0d", r.start_hcycle,
                       ahb.release_hcycle));
      note($sformatf("CTRL write after hresetn took %0d wait states", r.wait_states));
      queue_check(REG_CTRL, 32'h3f, 32'hffff_ffff, "CTRL after the write in the first cycle after hresetn");
      for (int s = 0; s < 6; s++)
        queue_filter_check(s);
      ahb_run();
      wait_status(8'h3f, 8'h3f, IDLE_BOUND_HCLK, took);
      if (took < 0)
        fail("STATUS does not show streams 0 to 5 enabled after the write that followed hresetn");
    end
    clk_wait(300);
    stop_streams();
    writes_at_hreset();
    finish_trace();
  endtask

  // A write whose address phase meets the first edge of hresetn, to a filter register, TRACE_ID,
  // SYNC_INTERVAL and CTRL with every stream stopped. The master is in reset in the data phase and drives
  // other data, so no register may change and no stream may restart.
  task writes_at_hreset();
    int s = random_range(0, STREAMS - 1);
    logic [11:0] targets[4] = '{stream_register(s, OFS_ID_FILTER), REG_TRACE_ID, REG_SYNC_INTERVAL, REG_CTRL};
    logic [31:0] masks[4] = '{32'h0fff_0fff, 32'h7f, 32'hffff, 32'hff};
    int syncs_before = 0;
    int syncs_after = 0;
    for (int i = 0; i < STREAMS; i++)
      syncs_before += sb.sync_tokens[i];
    for (int t = 0; t < 4; t++) begin
      logic [31:0] kept;
      logic [31:0] meant;
      logic [31:0] bus;
      reg_read(targets[t], kept);
      do begin
        meant = random32() & masks[t];
        bus = random32() & masks[t];
      end while (meant == kept || bus == kept || bus == meant || (t == 3 && bus[5:0] == 0));
      note($sformatf("write of %08h to %03h with its address phase on the first edge of hresetn, %08h on the bus",
                     meant, targets[t], bus));
      ahb.reset_with_address = random_range(4, 6);
      ahb.reset_wdata = bus;
      ahb.requests.push_back(ahb_write_op(targets[t], meant, RESP_ANY, "write at the first edge of hresetn"));
      ahb_run();
      if (ahb.results[$].resp != -1)
        fail("bench: the write at the first edge of hresetn completed as a transfer");
      wait_resets();
      queue_check(targets[t], kept, 32'hffff_ffff,
                  $sformatf("register %03h after a write at the first edge of hresetn", targets[t]));
      ahb_run();
    end
    queue_filter_check(s);
    ahb_run();
    clk_wait(200);
    for (int i = 0; i < STREAMS; i++)
      syncs_after += sb.sync_tokens[i];
    if (syncs_after != syncs_before)
      fail($sformatf("%0d sync tokens after the writes at the first edge of hresetn, with every stream stopped",
                     syncs_after - syncs_before));
  endtask

  // 7. rst_n alone in traffic, and both resets at their minimum lengths
  task run_core_reset();
    int took;
    int reads;
    string variants[3] = '{"rst_n alone", "hresetn alone", "rst_n and hresetn together"};
    start_trace(0);
    note("the run started with rst_n low 8 clk cycles and hresetn low 4 hclk cycles");
    set_sources(8'hff, stream_source::RANDOM, 40, 3);
    source[1].mode = stream_source::PREDICTABLE;
    source[1].rate_percent = 100;
    source[6].mode = stream_source::PREDICTABLE;
    source[6].rate_percent = 100;
    sink.set_ready(atb_sink::RANDOM, 90);
    reg_write(REG_CTRL, 32'hff);

    for (int round = 0; round < 2; round++) begin
      int length = random_range(8, 12);
      clk_wait(random_range(300, 500));
      note($sformatf("rst_n alone low for %0d clk cycles in traffic", length));
      env.read_after_core_reset = 1;
      env.rst_request = length;
      clk_wait(3);
      ahb.requests.push_back(ahb_read_op(stream_register(0, OFS_HEADERS), RESP_OKAY, 0, 0, 0,
                                         "HEADERS read while rst_n is low"));
      clk_wait(length + 60);
      ahb_run();
    end
    reads = 0;
    foreach (ahb.results[i])
      if (ahb.results[i].op.label == "STATUS read in the first cycle after rst_n")
        reads++;
    if (reads != 2)
      fail($sformatf("%0d of 2 STATUS reads after rst_n completed", reads));
    clk_wait(300);

    // Hold the ATB off until the buffer is full and the token FIFOs back up with long residual
    // tokens, then reset the core
    for (int s = 0; s < STREAMS; s++) begin
      source[s].predict_percent = 10;
      source[s].attribute_percent = 30;
    end
    for (int round = 0; round < 4; round++) begin
      int length = round == 0 ? 8 : random_range(8, 12);
      note($sformatf("rst_n alone low for %0d clk cycles while the ATB is stalled and the FIFOs are full", length));
      sink.set_ready(atb_sink::NEVER);
      clk_wait(random_range(280, 360));
      env.rst_request = length;
      clk_wait(length + random_range(2, 6));
      sink.set_ready(atb_sink::RANDOM, 90);
      clk_wait(300);
    end
    for (int s = 0; s < STREAMS; s++) begin
      source[s].predict_percent = 80;
      source[s].attribute_percent = 10;
    end

    note("minimum-length resets stepped over the status handshake");
    set_sources(8'h0f, stream_source::RANDOM, 20, 3);
    set_sources(8'hf0, stream_source::IDLE, 0, 3);
    sink.set_ready(atb_sink::ALWAYS);
    for (int variant = 0; variant < 3; variant++) begin
      note(variants[variant]);
      for (int offset = 0; offset < STATUS_SAMPLE_HCLK; offset++) begin
        hclk_wait(offset);
        if (variant != 1)
          env.rst_request = 8;
        if (variant != 0) begin
          ahb.reset_request = 4;
          ahb.requests.push_back(ahb_write_op(REG_CTRL, 32'hff, RESP_OKAY, "CTRL write in the first cycle after hresetn"));
        end
        clk_wait(12);
        ahb_run();
        wait_status(8'hff, 8'hff, 3 * STATUS_SAMPLE_HCLK, took);
        if (took < 0)
          fail($sformatf("after %s %0d hclk cycles into the handshake, STATUS does not show the streams enabled",
                         variants[variant], offset));
      end
    end
    clk_wait(200);

    note("status registers after each reset, stepped over the handshake");
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = stream_source::IDLE;
    clk_wait(100);
    for (int step = 0; step < 8; step++)
      for (int variant = 0; variant < 3; variant++)
        status_after_reset(variant, 3 * step + variant);

    note("status registers after hresetn held longer than a status sample takes");
    for (int round = 0; round < 8; round++) begin
      bit stalled = round % 2 == 1;
      status_after_long_hreset(stalled ? random_range(2 * STATUS_SAMPLE_HCLK, 2 * STATUS_SAMPLE_HCLK + 8) :
                               random_range(STATUS_SAMPLE_HCLK + 4, 2 * STATUS_SAMPLE_HCLK), stalled);
    end
    finish_trace();
  endtask

  // hresetn in traffic, held long enough that the streams have drained and their counts have been
  // final for more than the status lag by the time it ends, so every read after it must show either
  // the cleared copy or the final counts with the enables at 0. With the ATB stalled into the reset,
  // the streams are still busy when it starts and drain only once the ATB is released.
  task status_after_long_hreset(int length, bit stalled);
    int first;
    int last;
    int took;
    for (int s = 0; s < 4; s++) begin
      source[s].setup_ids(2, 40'h40);
      source[s].limit = -1;
      source[s].rate_percent = 60;
      source[s].mode = stream_source::PREDICTABLE;
    end
    if (stalled)
      sink.set_ready(atb_sink::NEVER);
    clk_wait(stalled ? random_range(300, 360) : random_range(60, 120));
    if (stalled)
      note($sformatf("hresetn low for %0d hclk cycles in traffic, the ATB stalled into its first 6", length));
    else
      note($sformatf("hresetn low for %0d hclk cycles in traffic", length));
    ahb.reset_request = length;
    hclk_wait(1);
    if (stalled) begin
      hclk_wait(6);
      sink.set_ready(atb_sink::ALWAYS);
    end
    while (ahb.reset_request > 0 || ahb.reset_left > 0 || !ahb.drive.hresetn)
      @(hclk_done);
    for (int s = 0; s < 4; s++)
      source[s].mode = stream_source::IDLE;

    // Read from the first cycle after the reset
    first = ahb.results.size();
    for (int k = 0; k < 3 * STATUS_SAMPLE_HCLK / 4; k++) begin
      int s = k % 4;
      ahb.requests.push_back(ahb_read_op(REG_STATUS, RESP_OKAY, 0, 0, 0, "STATUS after a long hresetn"));
      ahb.requests.push_back(ahb_read_op(stream_register(s, OFS_HEADERS), RESP_OKAY, 0, 0, 0,
                                         $sformatf("HEADERS of stream %0d after a long hresetn", s)));
      ahb.requests.push_back(ahb_read_op(stream_register(s, OFS_DROPS), RESP_OKAY, 0, 0, 0,
                                         $sformatf("DROPS of stream %0d after a long hresetn", s)));
    end
    ahb_run();
    last = ahb.results.size();

    // Every header is in the trace after the full stop, so the counts are known
    clk_wait(200);
    for (int i = first; i < last; i++) begin
      ahb_result_t r = ahb.results[i];
      int s = (int'(r.op.addr) - int'(REG_STREAM_BASE)) / STREAM_SPAN;
      logic [31:0] final_value;
      if (r.resp != RESP_OKAY)
        continue;
      if (r.op.addr == REG_STATUS) begin
        if (r.data != 0)
          fail($sformatf("STATUS %08h at hclk %0d, %0d hclk cycles after hresetn low for %0d; 0 expected",
                         r.data, r.hcycle, r.start_hcycle - ahb.release_hcycle, length));
        continue;
      end
      if (r.op.addr[5:0] == OFS_HEADERS)
        final_value = 32'(sb.traced[s]);
      else
        final_value = sb.overflow_total[s] > 65535 ? 32'd65535 : 32'(sb.overflow_total[s]);
      if (r.data != 0 && r.data != final_value)
        fail($sformatf("%s reads %0d at hclk %0d, %0d hclk cycles after hresetn low for %0d; 0 or %0d expected",
                       r.op.label, r.data, r.hcycle, r.start_hcycle - ahb.release_hcycle, length, final_value));
    end
    check_counters();

    reg_write(REG_CTRL, 32'hff);
    wait_status(8'hff, 8'hff, 3 * STATUS_SAMPLE_HCLK, took);
    if (took < 0)
      fail("after a long hresetn, STATUS does not show the streams enabled again");
  endtask

  // One reset with the taps quiet and the counts known. Until the deadline a read may show the
  // copy from before the reset or the cleared copy, and from then on it must show the core's
  // state after the reset. A sample taken before hresetn would still carry the enables.
  task status_after_reset(int variant, int offset);
    string names[3] = '{"rst_n alone", "hresetn alone", "rst_n and hresetn together"};
    bit core_reset = variant != 1;
    bit fabric_reset = variant != 0;
    logic [31:0] headers_before[STREAMS];
    logic [31:0] drops_before[STREAMS];
    logic [31:0] headers_after[STREAMS];
    logic [31:0] drops_after[STREAMS];
    logic [31:0] status_after;
    logic [31:0] status_mask;
    longint unsigned release_hcycle;
    longint unsigned deadline;
    int took;
    int first;

    // Settle the counts: a few headers, then a flush so that every one is in the trace
    for (int s = 0; s < 4; s++) begin
      source[s].setup_ids(2, 40'h40);
      source[s].limit = random_range(1, 4);
      source[s].rate_percent = 100;
      source[s].mode = stream_source::PREDICTABLE;
    end
    clk_wait(20);
    flush_and_wait();
    clk_wait(10);
    hclk_wait(2 * STATUS_SAMPLE_HCLK);
    for (int s = 0; s < STREAMS; s++) begin
      headers_before[s] = 32'(sb.traced[s]);
      drops_before[s] = sb.overflow_total[s] > 65535 ? 32'd65535 : 32'(sb.overflow_total[s]);
      headers_after[s] = core_reset ? 32'd0 : headers_before[s];
      drops_after[s] = core_reset ? 32'd0 : drops_before[s];
    end
    status_after = fabric_reset ? 32'h0 : 32'h0000_00ff;
    // Judge BUSY only for stopped streams, since a running stream with no work may count as busy
    status_mask = fabric_reset ? 32'hffff_ffff : 32'h0000_00ff;
    check_counters();

    // Reset at the given phase
    hclk_wait(offset);
    note($sformatf("%s, %0d hclk cycles into the step", names[variant], offset));
    if (core_reset)
      env.rst_request = 8;
    if (fabric_reset)
      ahb.reset_request = 4;
    hclk_wait(1);
    while (!env.rst_level || env.rst_left > 0 || ahb.reset_request > 0 || ahb.reset_left > 0 || !ahb.drive.hresetn)
      @(hclk_done);
    hclk_wait(1);
    release_hcycle = hcycle;
    deadline = release_hcycle + 2 + STATUS_SAMPLE_HCLK + 4;

    // Read until well past the deadline
    first = ahb.results.size();
    while (hcycle < deadline + STATUS_SAMPLE_HCLK) begin
      int s = random_range(0, STREAMS - 1);
      ahb.requests.push_back(ahb_read_op(REG_STATUS, RESP_OKAY, 0, 0, 0, "STATUS after a reset"));
      ahb.requests.push_back(ahb_read_op(stream_register(s, OFS_HEADERS), RESP_OKAY, 0, 0, 0,
                                         $sformatf("HEADERS of stream %0d after a reset", s)));
      ahb.requests.push_back(ahb_read_op(stream_register(s, OFS_DROPS), RESP_OKAY, 0, 0, 0,
                                         $sformatf("DROPS of stream %0d after a reset", s)));
      ahb_run();
    end
    for (int i = first; i < ahb.results.size(); i++) begin
      ahb_result_t r = ahb.results[i];
      bit late = r.start_hcycle >= deadline;
      logic [31:0] before_value;
      logic [31:0] after_value;
      int s = (int'(r.op.addr) - int'(REG_STREAM_BASE)) / STREAM_SPAN;
      if (r.resp != RESP_OKAY)
        continue;
      if (r.op.addr == REG_STATUS) begin
        if (fabric_reset && r.data[7:0] != 0)
          fail($sformatf("after %s at step offset %0d: STATUS %08h at hclk %0d shows ENABLE_SEEN from before the reset",
                         names[variant], offset, r.data, r.hcycle));
        else if (late && (r.data & status_mask) != status_after)
          fail($sformatf("after %s at step offset %0d: STATUS %08h at hclk %0d, %0d hclk cycles after the release; %08h expected",
                         names[variant], offset, r.data, r.hcycle, r.start_hcycle - release_hcycle, status_after));
        continue;
      end
      if (r.op.addr[5:0] == OFS_HEADERS) begin
        before_value = variant == 2 ? 32'd0 : headers_before[s];
        after_value = headers_after[s];
      end else begin
        before_value = variant == 2 ? 32'd0 : drops_before[s];
        after_value = drops_after[s];
      end
      if (late ? r.data != after_value : (r.data != after_value && r.data != before_value && r.data != 0))
        fail($sformatf("after %s at step offset %0d: %s reads %0d at hclk %0d, %0d hclk cycles after the release; %0d expected%s",
                       names[variant], offset, r.op.label, r.data, r.hcycle, r.start_hcycle - release_hcycle,
                       after_value, late ? "" : $sformatf(", or %0d or 0 before the deadline", before_value)));
    end

    // Enable again after hresetn
    if (fabric_reset) begin
      reg_write(REG_CTRL, 32'hff);
      wait_status(8'hff, 8'hff, 3 * STATUS_SAMPLE_HCLK, took);
      if (took < 0)
        fail($sformatf("after %s, STATUS does not show the streams enabled again", names[variant]));
    end
  endtask

  // 8. Restarts, late decoder starts and same-index headers around a restart
  task run_restart();
    longint unsigned request_edge;
    longint unsigned traced;
    longint unsigned dropped;
    int took;
    int syncs;
    int counts[STREAMS];
    int alternating[2] = '{1, 6};
    trace_decoder late_decoder;
    start_trace(16);
    sb.keep_positions = 1;
    late_decoder = new("decoder from the second sync word", 1, 2);
    sb.late.push_back(late_decoder);
    late_decoder = new("decoder from the third sync word", 1, 3);
    sb.late.push_back(late_decoder);
    late_decoder = new("decoder from the 40th sync word", 1, 40);
    sb.late.push_back(late_decoder);

    set_sources(8'h3f, stream_source::RANDOM, 20, 4);
    for (int s = 0; s < 6; s++)
      source[s].alias_percent = 10;

    // Same context index in every cycle: one ID and its alias on stream 6, one ID on stream 7
    set_sources(8'hc0, stream_source::RANDOM, 100, 1);
    source[6].alias_percent = 25;
    source[6].predict_percent = 90;
    source[6].attribute_percent = 0;
    source[7].predict_percent = 100;
    source[7].attribute_percent = 0;
    reg_write(REG_CTRL, 32'hff);
    open_period();
    period_wait(800);
    settle_periodic();
    check_periodic_syncs(16);

    note("sync request");
    request_edge = cycle + 4;
    sink.request_sync(request_edge);
    late_decoder = new("decoder from the sync request", 1, 1, request_edge);
    sb.late.push_back(late_decoder);
    clk_wait(300);

    note("sync requests around same-index headers");
    repeat (12) begin
      sink.request_sync(cycle + random_range(3, 20));
      clk_wait(random_range(25, 70));
    end
    clk_wait(200);

    // Two IDs of different context indices alternate, so a restart that lands on one of them
    // finds the other ID's previous header one cycle ahead of it, in the write copy
    note("two IDs alternating at full rate on streams 1 and 6, with sync requests");
    set_rate(8'hbd, 5);
    foreach (alternating[i]) begin
      source[alternating[i]].setup_ids(2, 40'h40 + 40'(16 * i));
      source[alternating[i]].rate_percent = 100;
      source[alternating[i]].mode = stream_source::PREDICTABLE;
    end
    clk_wait(60);
    repeat (30) begin
      sink.request_sync(cycle + random_range(3, 9));
      clk_wait(random_range(12, 40));
    end
    set_sources(8'h42, stream_source::RANDOM, 20, 4);
    clk_wait(200);

    note("sync request held for three edges");
    stop_streams();
    reg_write(REG_SYNC_INTERVAL, 0);
    set_sources(8'h0f, stream_source::RANDOM, 30, 2);
    reg_write(REG_CTRL, 32'h0f);
    clk_wait(100);
    for (int s = 0; s < 4; s++)
      counts[s] = sb.sync_tokens[s];
    request_edge = cycle + 4;
    for (int k = 0; k < 3; k++)
      sink.request_sync(request_edge + k);
    clk_wait(300);
    for (int s = 0; s < 4; s++) begin
      if (sb.sync_tokens[s] != counts[s] + 1) begin
        string cycles = "";
        foreach (sb.sync_log_stream[i])
          if (sb.sync_log_stream[i] == s && sb.sync_log_cycle[i] > request_edge)
            cycles = {cycles, $sformatf(" %0d", sb.sync_log_cycle[i])};
        fail($sformatf("stream %0d has %0d sync tokens after a request held for three edges from %0d, one expected (at%s)",
                       s, sb.sync_tokens[s] - counts[s], request_edge, cycles));
      end
    end

    note("one stream at full rate with a restart every two words");
    stop_streams();
    reg_write(REG_SYNC_INTERVAL, 2);
    reg_write(REG_CTRL, 32'h10);
    clk_wait(ENABLE_SETTLE_CLK + 8);
    traced = sb.traced[4];
    dropped = sb.overflow_total[4];
    syncs = sb.sync_tokens[4];
    source[4].setup_ids(3, 40'h40);
    source[4].limit = 600;
    source[4].rate_percent = 100;
    source[4].mode = stream_source::PREDICTABLE;
    wait_limit(4, 1200);
    clk_wait(50);
    flush_and_wait();
    traced = sb.traced[4] - traced;
    dropped = sb.overflow_total[4] - dropped;
    syncs = sb.sync_tokens[4] - syncs;
    note($sformatf("stream 4 alone: %0d headers traced with %0d restarts", traced, syncs));
    if (traced != 600 || dropped != 0)
      fail($sformatf("stream 4 at full rate with restarts every two words traced %0d of 600 headers", traced));
    if (syncs < 20)
      fail($sformatf("only %0d restarts of stream 4 with SYNC_INTERVAL 2", syncs));

    // The new interval must hold from the start of the next period, even with headers waiting
    // at the taps when the enable arrives
    note("SYNC_INTERVAL 7 after a period at 2, traffic on every stream from the enable on");
    stop_streams();
    reg_write(REG_SYNC_INTERVAL, 7);
    source[4].limit = -1;
    set_sources(8'hff, stream_source::RANDOM, 60, 3);
    reg_write(REG_CTRL, 32'hff);
    open_period();
    period_wait(700);
    settle_periodic();
    check_periodic_syncs(7);

    note("SYNC_INTERVAL 11 written while the stalled ATB still holds words of the last period");
    sink.set_ready(atb_sink::NEVER);
    set_rate(8'hff, 10);
    clk_wait(60);
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = stream_source::IDLE;
    clk_wait(40);
    reg_write(REG_CTRL, 0);
    wait_status(8'h00, 8'hff, IDLE_BOUND_HCLK, took);
    if (took < 0)
      fail("STATUS does not show the streams stopped with words left in the stalled buffer");
    hclk_wait(2 * STATUS_SAMPLE_HCLK);
    reg_write(REG_SYNC_INTERVAL, 11);
    set_sources(8'hff, stream_source::RANDOM, 60, 3);
    reg_write(REG_CTRL, 32'hff);
    open_period();
    period_wait(40);
    sink.set_ready(atb_sink::ALWAYS);
    period_wait(900);
    settle_periodic();
    check_periodic_syncs(11);

    short_restart_tokens();
    finish_trace();
    check_late_decoders(8'hff);
  endtask

  // Eight streams at full rate, each giving every header twice at addresses below 0x80 with attributes of 0.
  // A header that carries a restart then makes a residual token of at most 9 nibbles and its repeat a hit
  // of 3, which together would fit one FIFO entry. The tokens add up to more than a word a cycle, so a
  // stream is often behind when its restart arrives. Each request must give exactly one sync token on
  // every stream. The next request waits until all of them are out, so that no restart is still waiting
  // and none merge.
  task short_restart_tokens();
    localparam int REQUESTS = 24;
    localparam int SYNC_BOUND = 500;
    int sync_counts[STREAMS];
    longint unsigned dropped;
    note("eight streams at full rate, each header twice at addresses below 0x80, with sync requests");
    stop_streams();
    reg_write(REG_SYNC_INTERVAL, 0);
    for (int s = 0; s < STREAMS; s++) begin
      source[s].ids.delete();
      source[s].next_address.delete();
      source[s].stride.delete();
      source[s].second_stride.delete();
      source[s].attributes.delete();
      source[s].add_id(stream_id(s, 0), 40'(8 * s), 40'h4, 24'h0);
      source[s].address_mask = 40'h7f;
      source[s].repeats = 2;
      source[s].repeat_left = 0;
      source[s].rotate = 0;
      source[s].rate_percent = 100;
      source[s].stall_percent = 0;
    end
    reg_write(REG_CTRL, 32'hff);
    clk_wait(ENABLE_SETTLE_CLK + 8);
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = stream_source::PREDICTABLE;
    clk_wait(100);
    dropped = dropped_total();

    for (int request = 0; request < REQUESTS; request++) begin
      longint unsigned request_edge = cycle + longint'(random_range(3, 12));
      bit waiting = 1;
      for (int s = 0; s < STREAMS; s++)
        sync_counts[s] = sb.sync_tokens[s];
      sink.request_sync(request_edge);

      // Wait for a sync token of every stream
      while (waiting && cycle < request_edge + SYNC_BOUND) begin
        @(clk_done);
        waiting = 0;
        for (int s = 0; s < STREAMS; s++)
          if (sb.sync_tokens[s] == sync_counts[s])
            waiting = 1;
      end
      clk_wait(random_range(1, 30));

      // Count them
      for (int s = 0; s < STREAMS; s++) begin
        if (sb.sync_tokens[s] == sync_counts[s])
          fail($sformatf("stream %0d shows no sync token within %0d cycles of the sync request sampled at %0d",
                         s, SYNC_BOUND, request_edge));
        else if (sb.sync_tokens[s] != sync_counts[s] + 1)
          fail($sformatf("stream %0d shows %0d sync tokens for the sync request sampled at %0d, one expected",
                         s, sb.sync_tokens[s] - sync_counts[s], request_edge));
      end
    end
    note($sformatf("%0d sync requests, each with a sync token on every stream; %0d headers dropped", REQUESTS,
                   dropped_total() - dropped));

    // Put the sources back to single headers over the whole address range
    for (int s = 0; s < STREAMS; s++) begin
      source[s].mode = stream_source::IDLE;
      source[s].address_mask = '1;
      source[s].repeats = 1;
      source[s].repeat_left = 0;
    end
  endtask

  // 9. Address windows and ID filters
  task run_filters();
    filter_t f;
    int kinds[2] = '{2, 6};
    start_trace(0, 0);
    for (int set = 0; set < 4; set++) begin
      note($sformatf("filter set %0d", set));
      for (int s = 0; s < STREAMS; s++) begin
        f = filter_case(s, set < 2 ? (s + 3 * set) % 8 : kinds[set - 2]);
        queue_filter(s, f);
        probe_windows(s, f);
      end
      ahb_run();
      set_sources(8'hff, stream_source::RANDOM, 30, 4);
      for (int s = 0; s < STREAMS; s++) begin
        source[s].probe_percent = 40;
        source[s].alias_percent = 10;
        source[s].add_id(stream_id(s, 1) ^ 12'h0f0, region(s, 1), 40'h40, 24'h3);
        source[s].add_id(stream_id(s, 2) | 12'h100, region(s, 2), 40'h40, 24'h3);
      end
      reg_write(REG_CTRL, 32'hff);
      clk_wait(set < 2 ? 1500 : 800);
      stop_streams();
    end
    finish_trace();
  endtask

  // 10. Back-pressure and overflow, then a flush during back-pressure with a sync request in it
  task run_overflow();
    longint unsigned flush_edge_at;
    longint unsigned words;
    int overflow_tokens = 0;
    start_trace(0);
    set_sources(8'hff, stream_source::RANDOM, 90, 4);
    for (int s = 0; s < STREAMS; s++)
      source[s].attribute_percent = 20;
    reg_write(REG_CTRL, 32'hff);
    note("ATB always ready");
    clk_wait(200);
    note("ATB stalled, so the buffer fills and the streams drop");
    sink.set_ready(atb_sink::NEVER);
    clk_wait(600);
    note("ATB ready in 30% of cycles");
    sink.set_ready(atb_sink::RANDOM, 30);
    clk_wait(800);
    note("ATB ready in bursts");
    sink.set_ready(atb_sink::BURST, 100, 4, 12);
    clk_wait(600);

    note("ATB stalled again to fill the buffer");
    sink.set_ready(atb_sink::NEVER);
    clk_wait(300);

    note("flush during back-pressure, with a sync request during the flush");
    sink.set_ready(atb_sink::RANDOM, 25);
    words = sb.words;
    flush_edge_at = cycle + 2;
    sink.request_flush(flush_edge_at, 3);
    sink.request_sync(flush_edge_at + 3);
    wait_flushes(1, 20000);
    note($sformatf("flush from %0d answered at %0d after %0d words", env.flush_edge, env.afready_edge,
                   sb.words - words));
    clk_wait(300);

    // A few streams back up behind a full buffer, so each holds most of its FIFO at the flush edge
    for (int round = 0; round < 6; round++) begin
      logic [7:0] loaded;
      int flushes = sink.flushes_done;
      do
        loaded = 8'(random32()) & 8'(random32());
      while ($countones(loaded) < 2 || $countones(loaded) > 4);
      note($sformatf("flush with streams %08b backed up behind the stalled ATB", loaded));
      for (int s = 0; s < STREAMS; s++) begin
        source[s].mode = loaded[s] ? stream_source::RANDOM : stream_source::IDLE;
        source[s].rate_percent = 100;
        source[s].predict_percent = 30;
      end
      sink.set_ready(atb_sink::NEVER);
      clk_wait(random_range(280, 340));
      sink.request_flush(cycle + 2, round % 3);
      clk_wait(2);
      if (round % 2 == 1)
        for (int s = 0; s < STREAMS; s++)
          source[s].mode = stream_source::IDLE;
      sink.set_ready(atb_sink::RANDOM, 20 + 15 * round);
      wait_flushes(flushes + 1, 20000);
      sink.set_ready(atb_sink::ALWAYS);
      clk_wait(100);
    end
    for (int s = 0; s < STREAMS; s++)
      overflow_tokens += sb.overflow_tokens[s];
    if (overflow_tokens == 0)
      fail("no overflow token appeared, so the back-pressure did not fill the buffer");
    full_words_drop();
    finish_trace();
  endtask

  // Eight streams at full rate whose residual tokens are 14 nibbles each (deltas of 7 nibbles, also across
  // drops), so that two heads leave 4 nibbles of a word and an overflow token never fits beside them: it must
  // still go, after its wait, with the ATB ready
  task full_words_drop();
    int tokens_before = 0;
    int tokens_after = 0;
    note("eight streams of 14-nibble residual tokens at full rate, ATB always ready");
    sink.set_ready(atb_sink::ALWAYS);
    for (int s = 0; s < STREAMS; s++) begin
      source[s].setup_ids(1, 40'h100_0000);
      source[s].second_stride[int'(source[s].ids[0])] = 40'h110_0000;
      source[s].rate_percent = 100;
      source[s].mode = stream_source::PREDICTABLE;
    end
    clk_wait(100);
    for (int s = 0; s < STREAMS; s++)
      tokens_before += sb.overflow_tokens[s];
    clk_wait(400);
    for (int s = 0; s < STREAMS; s++)
      tokens_after += sb.overflow_tokens[s];
    note($sformatf("%0d overflow tokens in 400 cycles of full words", tokens_after - tokens_before));
    if (tokens_after - tokens_before < 400 / 20)
      fail($sformatf("%0d overflow tokens in 400 cycles in which every word was full; one at least every 20 cycles expected",
                     tokens_after - tokens_before));
  endtask

  // 11. End of trace: a flush after six hits, and a full stop without one
  task run_end_of_trace();
    longint unsigned capture_edge;
    longint unsigned padded;
    int flushes;
    int guard;
    start_trace(0);
    sb.expect_no_drops = 1;
    sb.forbid_overflow = 1;
    set_sources(8'h3f, stream_source::PREDICTABLE, 10, 1);
    reg_write(REG_CTRL, 32'h3f);
    clk_wait(200);
    for (int s = 0; s < 6; s++)
      source[s].mode = stream_source::SCRIPT;
    clk_wait(30);
    note("flush to empty the residue");
    flush_and_wait();

    for (int offset = 0; offset < 6; offset++) begin
      capture_edge = cycle + 6;
      padded = sb.padded_words;
      flushes = sink.flushes_done;
      for (int s = 0; s < 6; s++)
        source[s].schedule(source[s].predicted(source[s].ids[0]), capture_edge);
      sink.request_flush(capture_edge + offset, offset % 3);
      wait_flushes(flushes + 1, 2000);
      note($sformatf("flush %0d cycles after six hit headers: atb_afready at %0d, %0d padded words, the last padded from nibble %0d at %0d",
                     offset, env.afready_edge, sb.padded_words - padded, sb.last_pad_from, sb.last_padded_cycle));
      if (offset >= 2 && (sb.padded_words != padded + 1 || sb.last_pad_from != 18 ||
                          sb.last_padded_cycle >= env.afready_edge))
        fail($sformatf("flush %0d cycles after six hit headers into an empty residue: one word padded from nibble 18 expected before atb_afready at %0d, seen %0d padded words, the last padded from nibble %0d at %0d",
                       offset, env.afready_edge, sb.padded_words - padded, sb.last_pad_from, sb.last_padded_cycle));
      clk_wait(20);
      flush_and_wait();
      clk_wait(10);
    end

    note("every stream disabled: the padded word leaves without a flush");
    padded = sb.padded_words;
    capture_edge = cycle + 6;
    for (int s = 0; s < 6; s++)
      source[s].schedule(source[s].predicted(source[s].ids[0]), capture_edge);
    clk_wait(10);
    reg_write(REG_CTRL, 0);
    guard = 0;
    while (sb.padded_words == padded && guard < 400) begin
      @(clk_done);
      guard++;
    end
    if (sb.padded_words == padded)
      fail("no padded word within 400 cycles of disabling every stream");
    else if (sb.last_pad_from != 18)
      fail($sformatf("word sent at the full stop is padded from nibble %0d, 18 expected for six hit tokens",
                     sb.last_pad_from));
    else
      note($sformatf("word padded from nibble 18 sent %0d cycles after the disable", guard));

    note("enable again");
    reg_write(REG_CTRL, 32'h3f);
    set_sources(8'h3f, stream_source::PREDICTABLE, 10, 1);
    clk_wait(200);

    // Streams 2 and 3 send residual tokens of 17 nibbles at full rate, two of which never share a
    // batch, so one of them backs up and holds up to six headers at the flush edge. The taps stop
    // at the edge, and the flush must end once the last flushed header is in a word, never
    // earlier and never later. The edge is stepped over eight cycles, so that the flushed headers
    // leave their FIFOs from every start of the rotating pointer.
    note("flushes as streams 2 and 3 stop after sending long residual tokens at full rate");
    sb.expect_no_drops = 0;
    sb.forbid_overflow = 0;
    for (int s = 0; s < 6; s++)
      source[s].mode = stream_source::IDLE;
    clk_wait(30);
    for (int s = 2; s < 4; s++) begin
      source[s].setup_ids(1, 40'h1 << 36);
      source[s].second_stride[int'(source[s].ids[0])] = 40'h1 << 37;
    end
    set_rate(8'h0c, 100);
    for (int phase = 0; phase < 8; phase++) begin
      longint unsigned flush_edge;
      flushes = sink.flushes_done;
      source[2].mode = stream_source::PREDICTABLE;
      source[3].mode = stream_source::PREDICTABLE;
      clk_wait(random_range(30, 40));
      flush_edge = flush_on_phase(phase, phase % 3);

      // Stop the taps so that the last header is captured at the edge before the flush edge
      while (cycle + 2 < flush_edge)
        @(clk_done);
      source[2].mode = stream_source::IDLE;
      source[3].mode = stream_source::IDLE;
      wait_flushes(flushes + 1, 400);
      note($sformatf("flush at %0d (remainder %0d) answered at %0d", flush_edge, phase, env.afready_edge));
      clk_wait(10);
    end

    // Heads that wait through the pad cycle of a flush start the next batch together. Streams 0
    // and 4 at full rate sit four places apart in the round-robin order, so over eight flush edges
    // the waiting pair takes every split of the order, and each batch must place its second hit
    // straight after the first. The wait costs each stream a header at full rate, and the taps
    // pause after each flush so that every flush starts from the same state.
    note("flushes with streams 0 and 4 at full rate");
    set_rate(8'h11, 100);
    for (int phase = 0; phase < 8; phase++) begin
      flushes = sink.flushes_done;
      source[0].mode = stream_source::PREDICTABLE;
      source[4].mode = stream_source::PREDICTABLE;
      clk_wait(random_range(20, 30));
      void'(flush_on_phase(phase, phase % 2));
      wait_flushes(flushes + 1, 400);
      source[0].mode = stream_source::IDLE;
      source[4].mode = stream_source::IDLE;
      clk_wait(8);
    end
    flushes_beside_residual_streams();
    note($sformatf("%0d flushes in all, %0d padded words", sink.flushes_done, sb.padded_words));
    finish_trace();
  endtask

  // Stream 1 sends hits and streams 2 and 6 send 12-nibble residual tokens, all at full rate (27 nibbles a cycle).
  // The residual streams never catch up after the pad cycle of a flush, so once two entries behind each drops a
  // header at every flush. Their overflow tokens find room beside the heads, so a flush costs each stream one
  // header at most. The flush edge is stepped over eight cycles, so the pad cycle falls at every phase of the
  // order.
  task flushes_beside_residual_streams();
    int lengths[STREAMS] = '{0, 3, 12, 0, 0, 0, 12, 0};
    logic [7:0] enables = '0;
    longint unsigned dropped;

    note("flushes with stream 1 at full rate on hits beside streams 2 and 6 on 12-nibble residual tokens");
    stop_streams();
    start_trace(0);
    for (int s = 0; s < STREAMS; s++) begin
      source[s].mode = stream_source::IDLE;
      if (lengths[s] > 0) begin
        void'(full_rate_source(s, lengths[s]));
        enables[s] = 1;
      end
    end
    reg_write(REG_CTRL, 32'(enables));
    clk_wait(2000);
    dropped = dropped_total();
    clk_wait(500);
    if (dropped_total() != dropped)
      fail($sformatf("%0d headers dropped in 500 cycles at 27 nibbles a cycle, 2000 cycles after the enable",
                     dropped_total() - dropped));

    for (int phase = 0; phase < 8; phase++) begin
      longint unsigned before_flush[STREAMS];
      string costs = "";
      for (int s = 0; s < STREAMS; s++)
        before_flush[s] = sb.overflow_total[s];
      void'(flush_on_phase(phase));
      clk_wait(300);
      for (int s = 0; s < STREAMS; s++) begin
        longint unsigned cost = sb.overflow_total[s] - before_flush[s];
        if (enables[s])
          costs = {costs, $sformatf(" %0d", cost)};
        if (cost > 1)
          fail($sformatf("flush at remainder %0d cost stream %0d %0d headers; a pad cycle puts a stream one entry further behind at most",
                         phase, s, cost));
      end
      note($sformatf("flush at remainder %0d: headers dropped on streams 1, 2 and 6:%s", phase, costs));
    end
    stop_streams();
  endtask

  // 12. Packer corners
  task run_packer();
    // The residue can't be set from the ports. Two streams at full rate carry each restart on a
    // header at once, and a seeded mix of token lengths with periodic syncs every five words and
    // frequent sync requests makes a residue of one nibble meet a sync token and an 80-bit residual
    // token in one batch. The decoder counts how often it sees that shape.
    start_trace(5);
    set_sources(8'h03, stream_source::PREDICTABLE, 100, 3);
    set_sources(8'hfc, stream_source::RANDOM, 10, 3);
    for (int s = 0; s < STREAMS; s++) begin
      source[s].predict_percent = 60;
      source[s].attribute_percent = 5;

      // Length and size only, so that the first residual after a restart is 7 + 10 + 3 nibbles
      foreach (source[s].ids[k])
        source[s].attributes[int'(source[s].ids[k])] = {13'h0, 3'd4, 8'd3};
    end
    sink.set_ready(atb_sink::RANDOM, 90);
    reg_write(REG_CTRL, 32'hff);
    note("random mix with sync requests");
    repeat (60) begin
      sink.request_sync(cycle + random_range(5, 30));
      clk_wait(random_range(20, 60));
    end
    finish_trace();
    note($sformatf("words padded from nibble 1 before a sync word: %0d, of them opening with a 20-nibble residual: %0d",
                   sb.decoder.corner_words, sb.decoder.corner_batches));
  endtask

  // Hit and residual tokens at full rate on up to LANES streams, with each cycle's tokens within one word. A
  // stream that falls behind at the start, a sync request or a flush must catch up. The windows after each must
  // have no drop and no token later than 12 cycles, up to and including 32 nibbles a cycle.
  task full_rate_mixes();
    int residual_lengths[6][2];
    int used[6];
    int placements[2][3] = '{'{7, 5, 6}, '{3, 1, 2}};
    int placed_lengths[4][3] = '{'{3, 12, 13}, '{3, 10, 15}, '{3, 12, 14}, '{3, 13, 16}};

    // Streams used and residual token lengths of each mix, with hits on the other streams; the fourth mix
    // uses four streams, two of them residual, whose backlog can only move between them
    case (lanes)
      4: residual_lengths = '{'{17, 0}, '{10, 13}, '{11, 12}, '{11, 11}, '{12, 14}, '{8, 8}};
      5: residual_lengths = '{'{14, 0}, '{9, 10}, '{10, 10}, '{11, 11}, '{11, 12}, '{8, 8}};
      6: residual_lengths = '{'{11, 0}, '{13, 0}, '{8, 9}, '{11, 11}, '{17, 0}, '{8, 8}};
      7: residual_lengths = '{'{8, 0}, '{10, 0}, '{11, 0}, '{11, 11}, '{14, 0}, '{8, 8}};
      8: residual_lengths = '{'{8, 0}, '{9, 0}, '{10, 0}, '{11, 11}, '{11, 0}, '{8, 8}};
      default: begin
        fail($sformatf("no full-rate mixes for LANES %0d", lanes));
        return;
      end
    endcase

    // The sixth mix leaves out a hit stream at LANES 8, where six hits and two 8-nibble tokens need 34 nibbles
    used = '{lanes, lanes, lanes, 4, lanes, lanes < 8 ? lanes : 7};
    if (lanes == 4)
      used[2] = 3;

    // Hits on the first streams, residual tokens on the last
    for (int mix = 0; mix < 6; mix++) begin
      int streams[$];
      int lengths[$];
      int residual_streams = 0;
      foreach (residual_lengths[mix][k])
        if (residual_lengths[mix][k] > 0)
          residual_streams++;
      for (int s = 0; s < used[mix]; s++) begin
        int k = s - (used[mix] - residual_streams);
        streams.push_back(s);
        lengths.push_back(k < 0 ? 3 : residual_lengths[mix][k]);
      end
      full_rate_mix(streams, lengths);
    end

    // One hit stream beside two residual streams, on streams other than the first ones and with the hit
    // stream next after the residual streams in the round-robin order. Three streams fit every build of
    // 4 to 8 lanes.
    foreach (placements[place]) begin
      foreach (placed_lengths[mix]) begin
        int streams[$];
        int lengths[$];
        foreach (placements[place][k]) begin
          streams.push_back(placements[place][k]);
          lengths.push_back(placed_lengths[mix][k]);
        end
        full_rate_mix(streams, lengths);
      end
    end

    // Three hit streams beside 14 and 9 nibbles, 32 nibbles a cycle, with the CTRL write 1 to 12 cycles after the
    // taps start. Five streams at full rate need five lanes, so builds of 4 lanes leave it out.
    if (lanes >= 5) begin
      int streams[$] = '{0, 7, 6, 5, 2};
      int lengths[$] = '{3, 3, 3, 14, 9};
      for (int phase = 1; phase <= 12; phase++)
        full_rate_mix(streams, lengths, phase);
    end

    // Settle the drops of the last mix against its overflow tokens before the next part
    finish_trace();
  endtask

  // Enable the given streams at full rate, each with hit tokens (a length of 3) or residual tokens of its own
  // length, and write CTRL the given number of cycles after the taps start, or 1 to 8 cycles at random. Window
  // W1 runs from 3,000 to 4,000 cycles after the enable, then a sync request at 4,500 and a flush at 5,500 put
  // the streams behind again, and window W2 runs from 7,000 to 8,000. Each window must have no drop, and no
  // token may take more than 12 cycles from its capture edge to its ATB transfer. The scoreboard times tokens
  // in full words only, so every traced token of the window must be timed.
  task full_rate_mix(int streams[$], int lengths[$], int phase = 0);
    longint unsigned enable_at;
    longint unsigned acts_at;
    longint unsigned dropped;
    logic [7:0] mask = 0;
    int residual_streams = 0;
    int nibbles = 0;
    string residual = "";
    string names = "";
    string hits;
    string mix;

    start_trace(0);

    // Start the taps where the write that follows phase cycles later acts at a cycle of phase - 1 modulo 8, so
    // that phases 1 to 8 enable the streams with each stream in turn leading the round-robin order. The write
    // waits for an hclk edge, which would otherwise leave some of those eight cycles out.
    if (phase > 0) begin
      hclk_wait(2);
      clk_wait(1);
      acts_at = ctrl_acts_at(phase);
      while (acts_at == 0 || acts_at % 8 != (phase - 1) % 8) begin
        clk_wait(1);
        acts_at = ctrl_acts_at(phase);
      end
    end

    // Set the sources and name the mix
    for (int s = 0; s < STREAMS; s++)
      source[s].mode = stream_source::IDLE;
    foreach (streams[i]) begin
      int length = full_rate_source(streams[i], lengths[i]);
      nibbles += length;
      mask[streams[i]] = 1;
      if (length > 3) begin
        residual = {residual, residual_streams > 0 ? " and " : "", $sformatf("%0d", length)};
        residual_streams++;
      end
      names = {names, i == 0 ? "" : (i == streams.size() - 1 ? " and " : ", "), $sformatf("%0d", streams[i])};
    end
    hits = $sformatf("%0d streams", streams.size() - residual_streams);
    if (streams.size() - residual_streams == 1)
      hits = "1 stream";
    mix = $sformatf("%0d nibbles a cycle", nibbles);
    if (phase > 0)
      mix = $sformatf("%s, CTRL %02h at phase %0d", mix, mask, phase);
    note($sformatf("%s of hit tokens and %0d of %s-nibble residual tokens on streams %s at full rate, %0d nibbles a cycle, CTRL %02h%s",
                   hits, residual_streams, residual, names, nibbles, mask,
                   phase > 0 ? $sformatf(", written at cycle %0d after the taps start", phase) : ""));

    // Enable at the given or a random phase
    clk_wait(phase > 0 ? phase : random_range(1, 8));
    reg_write(REG_CTRL, {24'h0, mask});
    enable_at = cycle;
    dropped = dropped_total();
    wait_until(enable_at + 2900);
    if (phase > 0 && sb.enable_cycle[streams[0]] != acts_at)
      fail($sformatf("bench: %s: the CTRL write acted at cycle %0d, %0d expected", mix, sb.enable_cycle[streams[0]],
                     acts_at));
    note($sformatf("%s: start of %0d streams at cycle %0d dropped %0d headers", mix, streams.size(),
                   sb.enable_cycle[streams[0]], dropped_total() - dropped));
    full_rate_window("W1", mix, enable_at, 3000, streams.size());

    // Sync request
    wait_until(enable_at + 4498);
    dropped = dropped_total();
    sink.request_sync(enable_at + 4500);
    wait_until(enable_at + 5498);
    note($sformatf("%s: sync request at cycle 4500 after the enable dropped %0d headers", mix,
                   dropped_total() - dropped));

    // Flush
    dropped = dropped_total();
    flush_and_wait();
    wait_until(enable_at + 6900);
    note($sformatf("%s: flush at cycle 5500 after the enable dropped %0d headers", mix, dropped_total() - dropped));
    if (cycle > enable_at + 6900)
      fail($sformatf("%s: the flush at cycle 5500 after the enable ended at cycle %0d, after window W2 began", mix,
                     cycle - enable_at));
    else
      full_rate_window("W2", mix, enable_at, 7000, streams.size());

    stop_streams();
  endtask

  // Cycle at which bench_env applies a CTRL write queued at the clk edge the given number of cycles after this
  // one: the AHB master takes it at the next hclk edge, and it acts at the third clk edge after the hclk edge
  // three edges later. Returns 0 where a clk edge and an hclk edge that decide the count meet, since their order
  // is then free. The AHB master must have been idle for an hclk cycle.
  function longint unsigned ctrl_acts_at(int cycles);
    real queued = env.clk_edge_at + cycles * env.clk_period;
    real taken = env.hclk_edge_at;
    real edges;
    while (taken < queued - 0.001)
      taken += 4.0;
    if (taken < queued + 0.001)
      return 0;
    edges = (taken + 12.0 - queued) / env.clk_period;
    if (edges - $floor(edges) < 0.001 || edges - $floor(edges) > 0.999)
      return 0;
    return cycle + longint'(cycles) + longint'($floor(edges)) + 3;
  endfunction

  // Judge one kilocycle of a full-rate mix from the given cycle after the enable
  task full_rate_window(string window, string mix, longint unsigned enable_at, int start, int streams);
    int lost;
    int traced;
    string latency = "no token timed";
    full_rate_loss(enable_at + start, enable_at + start + 1000, lost, streams);
    traced = 1000 * streams - lost;
    if (sb.max_latency >= 0)
      latency = $sformatf("latency at most %0d cycles over %0d tokens", sb.max_latency, sb.latency_tokens);

    note($sformatf("%s, %s: %0d of %0d headers traced from cycle %0d to %0d after the enable, %0d dropped, %s",
                   window, mix, traced, 1000 * streams, start, start + 1000, lost, latency));
    if (lost != 0)
      fail($sformatf("%s: %0d headers dropped in 1000 cycles at %s, %0d cycles after the enable",
                     window, lost, mix, start));
    if (sb.max_latency > 12)
      fail($sformatf("%s: a token took %0d cycles from tap to ATB at %s, %0d cycles after the enable; the specification's maximum is 12",
                     window, sb.max_latency, mix, start));
    if (sb.latency_tokens != traced)
      fail($sformatf("%s: %0d of %0d traced tokens timed at %s, %0d cycles after the enable; the others were in padded words",
                     window, sb.latency_tokens, traced, mix, start));
  endtask

  // Set stream s at full rate on one ID with fixed attributes. A length of 3 gives hits on a stride of 0x100008
  // from the third header on; a longer one gives residual tokens of that length from the second header on, since
  // the address steps by two deltas of length - 7 nibbles in turn. Returns the length given by the deltas.
  function int full_rate_source(int s, int length);
    logic [11:0] id = 12'((s << 9) | 3);
    logic [39:0] delta = length > 3 ? 40'h1 << (4 * (length - 8)) : 40'h10_0008;
    source[s].ids.delete();
    source[s].next_address.delete();
    source[s].stride.delete();
    source[s].second_stride.delete();
    source[s].attributes.delete();
    source[s].add_id(id, {4'(8 + s), 36'(random32()) << 4}, delta, {4'(s), 3'(s + 1), 4'(s + 2), 2'b01, 3'd3, 8'd0});
    source[s].rotate = 0;
    source[s].rate_percent = 100;
    source[s].stall_percent = 0;
    source[s].mode = stream_source::PREDICTABLE;
    if (length <= 3)
      return 3;
    source[s].second_stride[int'(id)] = delta << 1;
    return 7 + delta_nibbles(delta);
  endfunction

  // Streams at full rate that alternate two IDs: one walks a stride of 0x40 and hits, the other hops by deltas
  // of one or two nibbles and gives residual tokens of 8 or 9 nibbles. Hit streams fill up to six lanes, so the
  // tokens of a cycle fit one word. The waits after the enable and after a sync request leave the two-ID streams
  // behind, and they catch up by joining a hit and a residual token into one entry, in either order. Each mix
  // puts the two-ID streams on another pair of streams; no header may drop in a kilocycle long after either event.
  task two_id_mixes();
    int lengths[3][STREAMS] = '{'{0, 0, 0, 0, 8, 8, 0, 0}, '{0, 0, 9, 8, 0, 0, 0, 0}, '{8, 9, 0, 0, 0, 0, 0, 0}};
    int used = lanes < 6 ? lanes : 6;
    for (int mix = 0; mix < 3; mix++) begin
      longint unsigned enable_at;
      longint unsigned request_at;
      longint unsigned dropped;
      int lost;
      string pairs = "";

      start_trace(0);
      for (int s = 0; s < STREAMS; s++) begin
        source[s].mode = stream_source::IDLE;
        if (s < used)
          two_id_source(s, lengths[mix][s]);
        if (s < used && lengths[mix][s] > 0)
          pairs = {pairs, $sformatf(" %0d (%0d nibbles)", s, lengths[mix][s])};
      end
      note($sformatf("%0d streams at full rate, with a hit ID and a residual ID in turn on streams%s", used, pairs));

      clk_wait(random_range(1, 8));
      reg_write(REG_CTRL, 32'((1 << used) - 1));
      enable_at = cycle;
      dropped = dropped_total();
      clk_wait(900);
      note($sformatf("start of the two-ID mix: %0d headers dropped", dropped_total() - dropped));
      full_rate_loss(enable_at + 1000, enable_at + 2000, lost, used);
      note($sformatf("two-ID mix: %0d of %0d headers traced from cycle 1000 to 2000 after the enable", 1000 * used - lost,
                     1000 * used));
      if (lost != 0)
        fail($sformatf("%0d headers dropped in 1000 cycles of the two-ID mix, 1000 cycles after the enable", lost));

      // Restart every stream in mid-traffic
      request_at = cycle + 2;
      dropped = dropped_total();
      sink.request_sync(request_at);
      clk_wait(900);
      note($sformatf("sync request in the two-ID mix: %0d headers dropped", dropped_total() - dropped));
      full_rate_loss(request_at + 1000, request_at + 2000, lost, used);
      if (lost != 0)
        fail($sformatf("%0d headers dropped in 1000 cycles of the two-ID mix, 1000 cycles after a sync request", lost));
      stop_streams();
    end
    finish_trace();
  endtask

  // Set stream s at full rate on one ID with a stride of 0x40, or, for a residual length of 8 or 9 nibbles, on that
  // ID and a second one in turn, whose address steps by two deltas of length - 7 nibbles. The second ID flips bit
  // 10, which an entry that joins a hit and then its residual token carries in its tenth nibble, and has a context
  // of its own.
  function void two_id_source(int s, int length);
    logic [11:0] id = 12'((s << 9) | 3);
    logic [39:0] base = {4'(8 + s), 36'(random32()) << 4};
    logic [23:0] attributes = {4'(s), 3'(s + 1), 4'(s + 2), 2'b01, 3'd3, 8'd0};
    source[s].ids.delete();
    source[s].next_address.delete();
    source[s].stride.delete();
    source[s].second_stride.delete();
    source[s].attributes.delete();
    source[s].add_id(id, base, 40'h40, attributes);
    if (length > 7) begin
      logic [11:0] other = id ^ 12'h406;
      logic [39:0] delta = 40'h4 << (4 * (length - 8));
      source[s].add_id(other, base + 40'h100_0000, delta, attributes);
      source[s].second_stride[int'(other)] = delta >> 1;
    end
    source[s].rotate = 0;
    source[s].rate_percent = 100;
    source[s].stall_percent = 0;
    source[s].mode = stream_source::PREDICTABLE;
  endfunction

  // Up to six hit streams at full rate, with a flush edge at each phase of the round-robin order. The pad cycle of a
  // flush chooses no token, so every stream falls one entry behind. The stream that leads the order next then takes
  // its head and the entry behind it together in the cycle in which its FIFO writes the next hit, and the FIFO and
  // the selector must agree whether that hit joins the tail entry. The placements start at every second stream and
  // wrap, so each stream meets this at least twice. No flush may cost a header.
  task lead_pairs_after_flushes();
    int used = lanes < 6 ? lanes : 6;
    for (int first = 0; first < STREAMS; first += 2) begin
      logic [7:0] mask = '0;
      longint unsigned dropped;
      string names = "";

      start_trace(0);
      for (int s = 0; s < STREAMS; s++)
        source[s].mode = stream_source::IDLE;
      for (int k = 0; k < used; k++) begin
        int s = (first + k) % STREAMS;
        void'(full_rate_source(s, 3));
        mask[s] = 1;
        names = {names, k == 0 ? "" : " ", $sformatf("%0d", s)};
      end
      note($sformatf("hit streams %s at full rate, CTRL %02h, with a flush at each phase of the order", names, mask));
      reg_write(REG_CTRL, {24'h0, mask});
      clk_wait(300);

      // Step the flush edge over eight cycles
      dropped = dropped_total();
      sb.expect_no_drops = 1;
      for (int phase = 0; phase < 8; phase++) begin
        int flushes = sink.flushes_done;
        void'(flush_on_phase(phase));
        wait_flushes(flushes + 1, 400);
        clk_wait(50);
      end
      sb.expect_no_drops = 0;
      note($sformatf("hit streams %s: 8 flushes at full rate dropped %0d headers", names, dropped_total() - dropped));
      if (dropped_total() != dropped)
        fail($sformatf("%0d headers dropped by 8 flushes with hit streams %s at full rate", dropped_total() - dropped,
                       names));
      stop_streams();
    end
    finish_trace();
  endtask

  task run(string name);
    case (name)
      "workload": run_workload();
      "single_stream": run_single_stream();
      "six_hits": run_six_hits();
      "disable": run_disable();
      "ahb": run_ahb();
      "hreset": run_hreset();
      "core_reset": run_core_reset();
      "restart": run_restart();
      "filters": run_filters();
      "overflow": run_overflow();
      "end_of_trace": run_end_of_trace();
      "packer": run_packer();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endclass
