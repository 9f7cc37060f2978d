// Trace scoreboard

import trace_bench_pkg::*;

class trace_scoreboard;

  trace_decoder decoder;
  trace_decoder late[$];
  header_t by_position[longint unsigned];
  bit keep_positions;
  bit verbose;

  // Stream model
  filter_t filter[STREAMS];
  bit filter_known[STREAMS];
  bit enabled[STREAMS];
  longint unsigned enable_cycle[STREAMS];
  int head_window[STREAMS];
  longint unsigned disable_cycle[STREAMS];
  int tail_window[STREAMS];
  int epoch[STREAMS];
  bit epoch_matched[STREAMS][int];
  bit tail_stopped[STREAMS][int];
  int synced_epoch[STREAMS];
  expected_t expected[STREAMS][$];
  logic [6:0] trace_id = '0;
  bit trace_id_known;

  // Counts since the last core reset
  longint unsigned captured[STREAMS];
  longint unsigned traced[STREAMS];
  longint unsigned skipped[STREAMS];
  longint unsigned flush_missing[STREAMS];
  longint unsigned overflow_total[STREAMS];
  int overflow_tokens[STREAMS];
  int sync_tokens[STREAMS];
  longint unsigned last_sync_cycle[STREAMS];
  int sync_log_stream[$];
  longint unsigned sync_log_word[$];
  longint unsigned sync_log_cycle[$];
  longint unsigned last_match_cycle[STREAMS];

  bit in_reset = 1;
  longint unsigned blocked_cycle;

  // Words
  longint unsigned words;
  longint unsigned padded_words;
  longint unsigned early_words;
  int last_pad_from = -1;
  longint unsigned last_padded_cycle;

  // A flush or a full stop may send one padded word early; other pads come before a sync word
  typedef enum int {NO_LICENSE, FLUSH_LICENSE, STOP_LICENSE} license_t;
  bit flush_license;
  bit stop_license;
  int flush_generation;
  bit flush_active;
  bit pad_pending;
  longint unsigned pad_word;
  int pad_word_from;
  license_t pad_license;
  int pad_generation;
  bit forbid_overflow;
  bit expect_no_drops;

  // Figures
  longint unsigned latency_from = '1;
  longint unsigned latency_to;
  int max_latency = -1;
  longint unsigned latency_tokens;
  longint unsigned rate_from = '1;
  longint unsigned rate_to;
  longint unsigned rate_count;

  function new();
    decoder = new("decoder");
  endfunction

  function bit any_enabled();
    for (int s = 0; s < STREAMS; s++)
      if (enabled[s])
        return 1;
    return 0;
  endfunction

  function void capture(int s, header_t h, longint unsigned now);
    expected_t e;
    captured[s]++;
    if (in_reset || now == blocked_cycle)
      return;
    if (!enabled[s] && now > disable_cycle[s] + tail_window[s])
      return;
    if (!filter_known[s]) begin
      fail($sformatf("bench: stream %0d runs before its filter was written", s));
      return;
    end
    if (!filter_pass(filter[s], h))
      return;
    e.header = h;
    e.cycle = now;
    e.epoch = epoch[s];
    e.optional_head = now <= enable_cycle[s] + head_window[s];
    e.optional_tail = !enabled[s];
    expected[s].push_back(e);
    if (verbose) begin
      string text = $sformatf("stream %0d captures %s, epoch %0d", s, header_text(h), e.epoch);
      if (e.optional_head)
        text = {text, ", may be missing at the start"};
      if (e.optional_tail)
        text = {text, ", may be missing at the end"};
      note(text);
    end
  endfunction

  function void set_enable(int s, bit value, longint unsigned now, int window = DISABLE_SETTLE_CLK);
    if (value && !enabled[s]) begin
      enabled[s] = 1;
      epoch[s]++;
      enable_cycle[s] = now;
      head_window[s] = ENABLE_SETTLE_CLK;
    end else if (!value && enabled[s]) begin
      enabled[s] = 0;
      disable_cycle[s] = now;
      tail_window[s] = window;
      if (!any_enabled())
        stop_license = 1;
    end
  endfunction

  // Core reset has acted: everything in the core is gone
  function void reset_act();
    in_reset = 1;
    decoder.reset();
    foreach (late[i])
      late[i].reset();
    for (int s = 0; s < STREAMS; s++) begin
      expected[s].delete();
      captured[s] = 0;
      traced[s] = 0;
      skipped[s] = 0;
      flush_missing[s] = 0;
      overflow_total[s] = 0;
      overflow_tokens[s] = 0;
      sync_tokens[s] = 0;
    end
    flush_license = 0;
    stop_license = 0;
    pad_pending = 0;
  endfunction

  // The first edge with rst_n high; the design ignores the taps there. A stream that the model
  // shows stopping may still see its enable once more, so it gets a new epoch as well.
  function void reset_release(longint unsigned now);
    in_reset = 0;
    blocked_cycle = now;
    for (int s = 0; s < STREAMS; s++) begin
      epoch[s]++;
      enable_cycle[s] = now;
      head_window[s] = RESET_SETTLE_CLK;
    end
  endfunction

  function bit free_skip(int s, expected_t x);
    if (x.optional_head && !epoch_matched[s].exists(x.epoch))
      return 1;
    if (x.optional_tail) begin
      if (epoch_matched[s].exists(x.epoch))
        tail_stopped[s][x.epoch] = 1;
      return 1;
    end
    return 0;
  endfunction

  function void match(int s, header_t h, longint unsigned now, bit full_word);
    int found = -1;
    expected_t m;
    for (int i = 0; i < expected[s].size(); i++) begin
      if (expected[s][i].header == h) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (expected[s].size() > 0)
        fail($sformatf("stream %0d: traced header %s was never captured or is traced twice; next expected %s, captured at %0d",
                       s, header_text(h), header_text(expected[s][0].header), expected[s][0].cycle));
      else
        fail($sformatf("stream %0d: traced header %s was never captured or is traced twice; none expected",
                       s, header_text(h)));
      return;
    end

    for (int i = 0; i < found; i++) begin
      expected_t x = expected[s].pop_front();
      if (free_skip(s, x))
        continue;
      skipped[s]++;
      if (expect_no_drops)
        fail($sformatf("stream %0d: header %s captured at %0d is missing from the trace",
                       s, header_text(x.header), x.cycle));
    end

    m = expected[s].pop_front();
    if (verbose)
      note($sformatf("stream %0d traces the header captured at %0d, %0d earlier ones not traced", s, m.cycle, found));
    if (m.optional_tail && tail_stopped[s].exists(m.epoch))
      fail($sformatf("stream %0d: header captured at %0d is traced after an earlier one was not, so the stream did not stop cleanly",
                     s, m.cycle));
    epoch_matched[s][m.epoch] = 1;
    if (synced_epoch[s] < m.epoch)
      fail($sformatf("stream %0d: header captured at %0d is traced before the sync token that must follow the enable or reset",
                     s, m.cycle));
    traced[s]++;
    last_match_cycle[s] = now;

    if (full_word && m.cycle >= latency_from && m.cycle <= latency_to) begin
      int latency = int'(now - m.cycle);
      latency_tokens++;
      if (latency > max_latency)
        max_latency = latency;
    end
    if (m.cycle >= rate_from && m.cycle < rate_to)
      rate_count++;
  endfunction

  function void handle(token_event_t e, longint unsigned now, bit full_word);
    int s = e.stream;
    case (e.kind)
      TOKEN_SYNC: begin
        sync_tokens[s]++;
        synced_epoch[s] = epoch[s];
        last_sync_cycle[s] = now;
        sync_log_stream.push_back(s);
        sync_log_word.push_back(e.word);
        sync_log_cycle.push_back(now);
        if (any_enabled())
          stop_license = 0;
      end
      TOKEN_OVERFLOW: begin
        overflow_tokens[s]++;
        overflow_total[s] += e.count;
        if (forbid_overflow)
          fail($sformatf("overflow token of stream %0d with count %0d where none may appear", s, e.count));
      end
      default: begin
        if (e.decoded) begin
          if (keep_positions)
            by_position[e.word * 64 + e.offset] = e.header;
          match(s, e.header, now, full_word);
        end
      end
    endcase
  endfunction

  // One completed ATB transfer
  function void transfer(logic [127:0] data, logic [3:0] bytes, logic [6:0] id, longint unsigned now);
    words++;
    if (bytes != 4'd15)
      fail($sformatf("word %0d has atb_bytes %0d; every word is whole, so 15 is expected", words, bytes));
    if (trace_id_known && id != trace_id)
      fail($sformatf("word %0d: atb_id %02h, TRACE_ID %02h expected", words, id, trace_id));

    // Settle the previous padded word: sync pads give their license back
    if (pad_pending) begin
      if (trace_decoder::opens_with_sync(data)) begin
        if (pad_license == FLUSH_LICENSE && flush_active && pad_generation == flush_generation)
          flush_license = 1;
        else if (pad_license == STOP_LICENSE)
          stop_license = 1;
      end else if (pad_license == NO_LICENSE) begin
        fail($sformatf("word %0d is padded from nibble %0d outside a flush or a full stop, and word %0d does not open with a sync token",
                       pad_word, pad_word_from, words));
      end else begin
        early_words++;
      end
      pad_pending = 0;
    end

    decoder.word(data, words, now, trace_decoder::opens_with_sync(data));
    while (decoder.events.size() > 0)
      handle(decoder.events.pop_front(), now, decoder.pad_from < 0);

    if (decoder.pad_from >= 0) begin
      padded_words++;
      last_pad_from = decoder.pad_from;
      last_padded_cycle = now;
      pad_pending = 1;
      pad_word = words;
      pad_word_from = decoder.pad_from;
      pad_generation = flush_generation;
      if (flush_license) begin
        pad_license = FLUSH_LICENSE;
        flush_license = 0;
      end else if (stop_license) begin
        pad_license = STOP_LICENSE;
        stop_license = 0;
      end else begin
        pad_license = NO_LICENSE;
      end
    end

    foreach (late[i]) begin
      late[i].word(data, words, now, decoder.opened_with_sync);
      while (late[i].events.size() > 0) begin
        token_event_t e = late[i].events.pop_front();
        longint unsigned key = e.word * 64 + e.offset;
        if (!e.decoded)
          continue;
        if (!by_position.exists(key))
          fail($sformatf("%s: header %s at word %0d nibble %0d, where the full decoder found none",
                         late[i].name, header_text(e.header), e.word, e.offset));
        else if (by_position[key] != e.header)
          fail($sformatf("%s: stream %0d header %s at word %0d nibble %0d, the full decoder gives %s",
                         late[i].name, e.stream, header_text(e.header), e.word, e.offset,
                         header_text(by_position[key])));
      end
    end
  endfunction

  function void flush_start();
    flush_generation++;
    flush_active = 1;
    flush_license = 1;
  endfunction

  // atb_afready rose: headers captured two or more cycles before the flush edge are in
  function void flush_done(longint unsigned flush_edge, longint unsigned now);
    for (int s = 0; s < STREAMS; s++) begin
      while (expected[s].size() > 0 && expected[s][0].cycle + 2 <= flush_edge) begin
        expected_t x = expected[s].pop_front();
        if (free_skip(s, x))
          continue;
        flush_missing[s]++;
        if (expect_no_drops || flush_missing[s] <= 3)
          fail_or_note(expect_no_drops,
                       $sformatf("stream %0d: header %s captured at %0d is not in the trace when atb_afready rises at %0d for the flush at %0d",
                                 s, header_text(x.header), x.cycle, now, flush_edge));
      end
    end
    flush_active = 0;
    flush_license = 0;
  endfunction

  function void fail_or_note(bit hard, string message);
    if (hard)
      fail(message);
    else
      note({"counted as dropped: ", message});
  endfunction

  // Headers missing from the trace must be exactly those counted in overflow tokens
  function void finish();
    if (pad_pending && pad_license == NO_LICENSE)
      fail($sformatf("the last word %0d is padded from nibble %0d outside a flush or a full stop", pad_word,
                     pad_word_from));
    for (int s = 0; s < STREAMS; s++) begin
      longint unsigned never = 0;
      longint unsigned missing;
      while (expected[s].size() > 0) begin
        expected_t x = expected[s].pop_front();
        if (!free_skip(s, x)) begin
          never++;
          if (never <= 3)
            note($sformatf("stream %0d: header %s captured at %0d never traced", s, header_text(x.header), x.cycle));
        end
      end
      missing = skipped[s] + flush_missing[s] + never;
      if (missing != overflow_total[s])
        fail($sformatf("stream %0d: %0d headers missing from the trace (%0d skipped, %0d at a flush, %0d never traced), overflow tokens count %0d",
                       s, missing, skipped[s], flush_missing[s], never, overflow_total[s]));
      if (captured[s] > 0 || traced[s] > 0)
        note($sformatf("stream %0d: %0d captured, %0d traced, %0d dropped in %0d overflow tokens, %0d sync tokens",
                       s, captured[s], traced[s], overflow_total[s], overflow_tokens[s], sync_tokens[s]));
    end
  endfunction

endclass
