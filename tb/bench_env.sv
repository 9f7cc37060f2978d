// Bench environment: drivers, monitors and the register model

import trace_bench_pkg::*;

class bench_env;

  trace_scoreboard sb;
  stream_source source[STREAMS];
  atb_sink sink;
  ahb_master ahb;
  bit verbose;

  // Register model
  logic [7:0] ctrl_model = '0;
  longint unsigned fall_hcycle[STREAMS];
  logic [31:0] stream_regs[STREAMS][10];
  logic [9:0] stream_written[STREAMS] = '{default: '0};
  logic [15:0] sync_interval_model = '0;
  logic [7:0] hreset_enabled = '0;
  int hreset_low_edges;
  int hreset_window;

  // CTRL writes that have not yet acted at the taps
  typedef struct {
    int stream;
    bit value;
    longint unsigned hclk_edge;
    bit timed;
    real from;
    int clk_edges;
  } ctrl_change_t;
  ctrl_change_t ctrl_changes[$];

  // Times of the latest clk and hclk edges
  real clk_edge_at;
  real clk_period;
  real hclk_edge_at;

  // Core reset
  bit rst_level;
  int rst_left;
  int rst_request;
  int rst_low_edges;
  longint unsigned atb_quiet_until;
  bit read_after_core_reset;

  // ATB monitor
  bit atb_judged;
  bit atb_held;
  logic [138:0] held_word = '0;
  int flush_state;
  longint unsigned flush_edge;
  longint unsigned afready_edge;

  function new(int rst_cycles, int hreset_cycles, real period_ns, bit verbose);
    sb = new();
    sink = new();
    ahb = new(hreset_cycles);
    for (int s = 0; s < STREAMS; s++)
      source[s] = new(s);
    rst_left = rst_cycles;
    this.verbose = verbose;
    sb.verbose = verbose;

    // hresetn reaches CTRL through its synchronizer, then the enables cross to clk
    hreset_window = int'(3.0 * 4.0 / period_ns) + 1 + DISABLE_SETTLE_CLK;
  endfunction

  // One clk edge: sample, check, and choose the inputs for the next edge
  function void clk_edge(bit rst_n, tap_t [STREAMS-1:0] taps, atb_out_t atb, atb_in_t atb_in,
                         output tap_t [STREAMS-1:0] next_taps, output atb_in_t next_atb, output bit next_rst_n);
    clk_period = $realtime - clk_edge_at;
    clk_edge_at = $realtime;
    core_reset_edge(rst_n);
    ctrl_edge();
    for (int s = 0; s < STREAMS; s++)
      if (taps[s].valid && taps[s].ready)
        sb.capture(s, taps[s].header, cycle);
    atb_monitor(atb, atb_in);
    if (!rst_n && rst_low_edges == RESET_ACT_CLK) begin
      sb.reset_act();
      atb_judged = 1;
    end

    for (int s = 0; s < STREAMS; s++) begin
      bit valid;
      bit ready;
      header_t h;
      source[s].next(cycle, valid, ready, h);
      next_taps[s].valid = valid;
      next_taps[s].ready = ready;
      next_taps[s].header = h;
    end
    begin
      bit ready;
      bit afvalid;
      bit syncreq;
      sink.step(cycle, atb.afready, ready, afvalid, syncreq);
      next_atb.ready = ready;
      next_atb.afvalid = afvalid;
      next_atb.syncreq = syncreq;
    end

    if (rst_left > 0) begin
      rst_left--;
      if (rst_left == 0)
        rst_level = 1;
    end else if (rst_request > 0) begin
      rst_level = 0;
      rst_left = rst_request;
      rst_request = 0;
    end
    next_rst_n = rst_level;

    if (error_count > 40)
      verdict();
  endfunction

  // One hclk edge
  function void hclk_edge(bit hresetn, bit ready, bit readyout, logic [31:0] rdata, bit resp);
    hclk_edge_at = $realtime;

    // Start the clk count of CTRL writes completed at the previous hclk edge
    foreach (ctrl_changes[i])
      if (!ctrl_changes[i].timed && ctrl_changes[i].hclk_edge <= hcycle) begin
        ctrl_changes[i].timed = 1;
        ctrl_changes[i].from = $realtime;
      end
    hreset_edge(hresetn);
    ahb.step(hcycle, cycle, hresetn, ready, readyout, rdata, resp);
    while (ahb.completed.size() > 0)
      register_effect(ahb.completed.pop_front());
  endfunction

  // Apply CTRL writes at the third clk edge after the hclk edge that follows their completion, the earliest
  // edge at which they act at the taps. A clk edge at the same time as that hclk edge does not count. The
  // windows around each enable and disable cover the fourth edge.
  function void ctrl_edge();
    foreach (ctrl_changes[i])
      if (ctrl_changes[i].timed && $realtime > ctrl_changes[i].from)
        ctrl_changes[i].clk_edges++;
    while (ctrl_changes.size() > 0 && ctrl_changes[0].timed && ctrl_changes[0].clk_edges >= 3) begin
      ctrl_change_t c = ctrl_changes.pop_front();
      sb.set_enable(c.stream, c.value, cycle);
    end
  endfunction

  // Epoch of stream s once its waiting CTRL writes have acted
  function int epoch_after_ctrl(int s);
    bit on = sb.enabled[s];
    int epoch = sb.epoch[s];
    foreach (ctrl_changes[i])
      if (ctrl_changes[i].stream == s) begin
        if (ctrl_changes[i].value && !on)
          epoch++;
        on = ctrl_changes[i].value;
      end
    return epoch;
  endfunction

  // Track rst_n as the core samples it
  function void core_reset_edge(bit rst_n);
    if (!rst_n) begin
      rst_low_edges++;
    end else if (rst_low_edges > 0) begin
      if (rst_low_edges >= RESET_ACT_CLK) begin
        sb.reset_release(cycle);
        atb_quiet_until = cycle + 1;
      end
      rst_low_edges = 0;
      if (read_after_core_reset) begin
        ahb.requests.push_back(ahb_read_op(REG_STATUS, RESP_OKAY, 0, 0, 0,
                                           "STATUS read in the first cycle after rst_n"));
        read_after_core_reset = 0;
      end
    end
  endfunction

  // Track hresetn: it clears CTRL, and the streams stop and drain
  function void hreset_edge(bit hresetn);
    if (!hresetn) begin
      hreset_low_edges++;

      // Apply waiting CTRL writes at once, so that the reset's own disable follows them
      if (hreset_low_edges == 1)
        while (ctrl_changes.size() > 0) begin
          ctrl_change_t c = ctrl_changes.pop_front();
          sb.set_enable(c.stream, c.value, cycle, hreset_window);
        end
      if (hreset_low_edges == 1 && ctrl_model != 0) begin
        hreset_enabled = ctrl_model;
        for (int s = 0; s < STREAMS; s++)
          if (ctrl_model[s])
            sb.set_enable(s, 0, cycle, hreset_window);
        ctrl_model = 0;
      end
    end else if (hreset_low_edges > 0) begin
      for (int s = 0; s < STREAMS; s++)
        if (hreset_enabled[s])
          fall_hcycle[s] = hcycle + 2;
      hreset_enabled = 0;
      hreset_low_edges = 0;
    end
  endfunction

  function bit stream_runs(int s, longint unsigned now_h);
    return ctrl_model[s] || now_h < fall_hcycle[s] + 3;
  endfunction

  function filter_t filter_from_registers(int s);
    filter_t f;
    f.base[0] = {stream_regs[s][1][7:0], stream_regs[s][0]};
    f.limit[0] = {stream_regs[s][3][7:0], stream_regs[s][2]};
    f.base[1] = {stream_regs[s][5][7:0], stream_regs[s][4]};
    f.limit[1] = {stream_regs[s][7][7:0], stream_regs[s][6]};
    f.id_value = stream_regs[s][8][11:0];
    f.id_mask = stream_regs[s][8][27:16];
    f.window_enable = stream_regs[s][9][1:0];
    return f;
  endfunction

  // Apply a completed AHB transfer to the model; no stream's configuration may change while it runs
  function void register_effect(ahb_result_t r);
    logic [11:0] addr = r.op.addr;
    logic [31:0] data = r.op.wdata;
    if (r.resp != RESP_OKAY)
      return;
    if (r.op.size != 3'd2) begin
      fail($sformatf("AHB %s with ahb_size %0d got OKAY, ERROR expected", r.op.label, r.op.size));
      return;
    end
    if (!r.op.write)
      return;

    if (addr == REG_CTRL) begin
      for (int s = 0; s < STREAMS; s++) begin
        ctrl_change_t c;
        if (!data[s] && ctrl_model[s])
          fall_hcycle[s] = r.hcycle;
        c.stream = s;
        c.value = data[s];
        c.hclk_edge = r.hcycle + 1;
        c.timed = 0;
        c.from = 0;
        c.clk_edges = 0;
        ctrl_changes.push_back(c);
      end
      ctrl_model = data[7:0];
    end else if (addr == REG_TRACE_ID || addr == REG_SYNC_INTERVAL) begin
      for (int s = 0; s < STREAMS; s++)
        assert (!stream_runs(s, r.hcycle))
        else fail($sformatf("AHB %s got OKAY while stream %0d runs", r.op.label, s));
      if (addr == REG_TRACE_ID) begin
        sb.trace_id = data[6:0];
        sb.trace_id_known = 1;
      end else begin
        sync_interval_model = data[15:0];
      end
    end else if (addr >= REG_STREAM_BASE && addr < REG_STREAM_BASE + 12'(STREAMS * STREAM_SPAN)) begin
      int s = (int'(addr) - int'(REG_STREAM_BASE)) / STREAM_SPAN;
      int index = int'(addr[5:0]) / 4;
      if (index < 10) begin
        assert (!stream_runs(s, r.hcycle))
        else fail($sformatf("configuration of stream %0d changed by %s with OKAY while the stream runs",
                            s, r.op.label));
        stream_regs[s][index] = data;
        stream_written[s][index] = 1;
        sb.filter[s] = filter_from_registers(s);
        sb.filter_known[s] = &stream_written[s];
      end
    end
  endfunction

  // ATB checks at each clk edge
  function void atb_monitor(atb_out_t atb, atb_in_t atb_in);
    bit quiet;
    if (!atb_judged)
      return;
    quiet = rst_low_edges > RESET_ACT_CLK || cycle <= atb_quiet_until;
    if (quiet) begin
      if (atb.valid)
        fail("atb_valid is high while the core is in reset");
      if (atb.afready)
        fail("atb_afready is high while the core is in reset");
      atb_held = 0;
      flush_state = 0;
      return;
    end

    // Flush handshake
    case (flush_state)
      0: begin
        if (atb.afready)
          fail("atb_afready is high with no flush requested");
        if (atb_in.afvalid) begin
          flush_state = 1;
          flush_edge = cycle;
          sb.flush_start();
        end
      end
      1: begin
        if (atb.afready) begin
          afready_edge = cycle;
          sb.flush_done(flush_edge, cycle);
          flush_state = 2;
        end else if (!atb_in.afvalid) begin
          fail("bench: atb_afvalid fell before atb_afready");
          flush_state = 0;
        end
      end
      default: begin
        if (atb.afready)
          fail($sformatf("atb_afready is high again at %0d, after the flush completed at %0d and before atb_afvalid fell",
                         cycle, afready_edge));
        if (!atb_in.afvalid)
          flush_state = 0;
      end
    endcase

    // Back-pressure
    if (atb_held) begin
      if (!atb.valid)
        fail("atb_valid fell while the word was not taken");
      else if ({atb.data, atb.bytes, atb.id} != held_word)
        fail($sformatf("word changed under back-pressure: %032h bytes %0d id %02h became %032h bytes %0d id %02h",
                       held_word[138:11], held_word[10:7], held_word[6:0], atb.data, atb.bytes, atb.id));
    end
    if (atb.valid && atb_in.ready) begin
      if (verbose)
        $display("[%0d] word %032h bytes %0d id %02h", cycle, atb.data, atb.bytes, atb.id);
      sb.transfer(atb.data, atb.bytes, atb.id, cycle);
    end
    atb_held = atb.valid && !atb_in.ready;
    held_word = {atb.data, atb.bytes, atb.id};
  endfunction

endclass
