// Trace compressor testbench

module trace_compressor_tb;

  import trace_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Lanes of the build under test, which a netlist no longer shows
  parameter int LANES = 6;
  localparam int WATCHDOG_US = 500;

  // Clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  real period_ns = 1.1765;
  real hclk_phase_ns;
  string test_name;
  int unsigned seed;
  bit running;
  bit verbose;

  // ATB
  logic atb_valid;
  logic atb_ready = 0;
  logic [127:0] atb_data;
  logic [3:0] atb_bytes;
  logic [6:0] atb_id;
  logic atb_afvalid = 0;
  logic atb_afready;
  logic atb_syncreq = 0;

  // AHB-Lite
  logic ahb_sel = 0;
  logic [11:0] ahb_addr = 0;
  logic [1:0] ahb_trans = 0;
  logic ahb_write = 0;
  logic [2:0] ahb_size = 0;
  logic [2:0] ahb_burst = 0;
  logic [3:0] ahb_prot = 0;
  logic [31:0] ahb_wdata = 0;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic ahb_other_wait = 0;
  logic ahb_data_phase = 0;

  // HREADY as the bus mux gives it
  assign ahb_ready = ahb_other_wait ? 1'b0 : (ahb_data_phase ? ahb_readyout : 1'b1);

  // Scan, held off
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  trace_compressor dut (
    .tap0_arvalid(taps[0].valid),
    .tap0_arready(taps[0].ready),
    .tap0_arid(taps[0].header.id),
    .tap0_araddr(taps[0].header.addr),
    .tap0_arlen(taps[0].header.len),
    .tap0_arsize(taps[0].header.size),
    .tap0_arburst(taps[0].header.burst),
    .tap0_arcache(taps[0].header.cache),
    .tap0_arprot(taps[0].header.prot),
    .tap0_arqos(taps[0].header.qos),
    .tap0_awvalid(taps[1].valid),
    .tap0_awready(taps[1].ready),
    .tap0_awid(taps[1].header.id),
    .tap0_awaddr(taps[1].header.addr),
    .tap0_awlen(taps[1].header.len),
    .tap0_awsize(taps[1].header.size),
    .tap0_awburst(taps[1].header.burst),
    .tap0_awcache(taps[1].header.cache),
    .tap0_awprot(taps[1].header.prot),
    .tap0_awqos(taps[1].header.qos),
    .tap1_arvalid(taps[2].valid),
    .tap1_arready(taps[2].ready),
    .tap1_arid(taps[2].header.id),
    .tap1_araddr(taps[2].header.addr),
    .tap1_arlen(taps[2].header.len),
    .tap1_arsize(taps[2].header.size),
    .tap1_arburst(taps[2].header.burst),
    .tap1_arcache(taps[2].header.cache),
    .tap1_arprot(taps[2].header.prot),
    .tap1_arqos(taps[2].header.qos),
    .tap1_awvalid(taps[3].valid),
    .tap1_awready(taps[3].ready),
    .tap1_awid(taps[3].header.id),
    .tap1_awaddr(taps[3].header.addr),
    .tap1_awlen(taps[3].header.len),
    .tap1_awsize(taps[3].header.size),
    .tap1_awburst(taps[3].header.burst),
    .tap1_awcache(taps[3].header.cache),
    .tap1_awprot(taps[3].header.prot),
    .tap1_awqos(taps[3].header.qos),
    .tap2_arvalid(taps[4].valid),
    .tap2_arready(taps[4].ready),
    .tap2_arid(taps[4].header.id),
    .tap2_araddr(taps[4].header.addr),
    .tap2_arlen(taps[4].header.len),
    .tap2_arsize(taps[4].header.size),
    .tap2_arburst(taps[4].header.burst),
    .tap2_arcache(taps[4].header.cache),
    .tap2_arprot(taps[4].header.prot),
    .tap2_arqos(taps[4].header.qos),
    .tap2_awvalid(taps[5].valid),
    .tap2_awready(taps[5].ready),
    .tap2_awid(taps[5].header.id),
    .tap2_awaddr(taps[5].header.addr),
    .tap2_awlen(taps[5].header.len),
    .tap2_awsize(taps[5].header.size),
    .tap2_awburst(taps[5].header.burst),
    .tap2_awcache(taps[5].header.cache),
    .tap2_awprot(taps[5].header.prot),
    .tap2_awqos(taps[5].header.qos),
    .tap3_arvalid(taps[6].valid),
    .tap3_arready(taps[6].ready),
    .tap3_arid(taps[6].header.id),
    .tap3_araddr(taps[6].header.addr),
    .tap3_arlen(taps[6].header.len),
    .tap3_arsize(taps[6].header.size),
    .tap3_arburst(taps[6].header.burst),
    .tap3_arcache(taps[6].header.cache),
    .tap3_arprot(taps[6].header.prot),
    .tap3_arqos(taps[6].header.qos),
    .tap3_awvalid(taps[7].valid),
    .tap3_awready(taps[7].ready),
    .tap3_awid(taps[7].header.id),
    .tap3_awaddr(taps[7].header.addr),
    .tap3_awlen(taps[7].header.len),
    .tap3_awsize(taps[7].header.size),
    .tap3_awburst(taps[7].header.burst),
    .tap3_awcache(taps[7].header.cache),
    .tap3_awprot(taps[7].header.prot),
    .tap3_awqos(taps[7].header.qos),
    .atb_valid(atb_valid),
    .atb_ready(atb_ready),
    .atb_data(atb_data),
    .atb_bytes(atb_bytes),
    .atb_id(atb_id),
    .atb_afvalid(atb_afvalid),
    .atb_afready(atb_afready),
    .atb_syncreq(atb_syncreq),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench parts
  bench_env env;
  bench_runs runs;
  tap_t [STREAMS-1:0] taps;
  tap_t [STREAMS-1:0] next_taps;
  atb_in_t next_atb;
  bit next_rst_n;

  always @(posedge clk) begin
    cycle++;
    if (running) begin
      env.clk_edge(rst_n, taps, {atb_valid, atb_data, atb_bytes, atb_id, atb_afready},
                   {atb_ready, atb_afvalid, atb_syncreq}, next_taps, next_atb, next_rst_n);
      taps <= next_taps;
      atb_ready <= next_atb.ready;
      atb_afvalid <= next_atb.afvalid;
      atb_syncreq <= next_atb.syncreq;
      rst_n <= next_rst_n;
      -> clk_done;
    end
  end

  always @(posedge hclk) begin
    hcycle++;
    if (running) begin
      if (verbose)
        $display("[%0d] hclk %0d: hresetn %b sel %b trans %0d addr %03h write %b size %0d wdata %08h ready %b readyout %b resp %b rdata %08h",
                 cycle, hcycle, hresetn, ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_size, ahb_wdata, ahb_ready,
                 ahb_readyout, ahb_resp, ahb_rdata);
      env.hclk_edge(hresetn, ahb_ready, ahb_readyout, ahb_rdata, ahb_resp);
      hresetn <= env.ahb.drive.hresetn;
      ahb_sel <= env.ahb.drive.sel;
      ahb_addr <= env.ahb.drive.addr;
      ahb_trans <= env.ahb.drive.trans;
      ahb_write <= env.ahb.drive.write;
      ahb_size <= env.ahb.drive.size;
      ahb_burst <= env.ahb.drive.burst;
      ahb_prot <= env.ahb.drive.prot;
      ahb_wdata <= env.ahb.drive.wdata;
      ahb_other_wait <= env.ahb.drive.other_wait;
      ahb_data_phase <= env.ahb.drive.data_phase;
      -> hclk_done;
    end
  end

  // Start
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    foreach (test_name[i])
      seed = seed * 33 + test_name[i];
    if ($value$plusargs("seed=%s", text))
      seed = text.atoi();
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    hclk_phase_ns = real'(random_range(0, 3999)) / 1000.0;
    $display("test %s, seed %0d, clk %0.4f ns, hclk 4.0 ns from %0.3f ns", test_name, seed, period_ns,
             hclk_phase_ns);

    // Resets start low; the reset run uses exactly the minimum lengths
    if (test_name == "core_reset")
      env = new(8, 4, period_ns, verbose);
    else
      env = new(16, 6, period_ns, verbose);
    runs = new(env);
    runs.lanes = LANES;
    taps = '0;
    running = 1;

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          #2.0 hclk = ~hclk;
        end
      end
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, WATCHDOG_US));
        verdict();
      end
    join_none

    runs.run(test_name);
    verdict();
  end

endmodule
