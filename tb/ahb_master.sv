// AHB-Lite master and response checker

import trace_bench_pkg::*;

class ahb_master;

  typedef struct packed {
    logic hresetn;
    logic sel;
    logic [11:0] addr;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] prot;
    logic [31:0] wdata;
    logic other_wait;
    logic data_phase;
  } drive_t;

  drive_t drive;

  ahb_op_t requests[$];
  ahb_result_t results[$];
  ahb_result_t completed[$];

  bit next_valid;
  ahb_op_t next_op;
  int idle_left;

  bit address_valid;
  ahb_op_t address_op;
  int bus_wait_left;

  bit data_valid;
  ahb_op_t data_op;
  bit error_first;
  int waits;
  longint unsigned data_start;

  int reset_request;
  int reset_left;

  // hresetn falls together with the next address phase, so that the first edge of the reset samples it; the
  // master, then in reset, leaves the transfer and drives reset_wdata in the data phase that follows
  int reset_with_address;
  logic [31:0] reset_wdata;
  bit address_left;
  int low_edges;
  bit judged;
  longint unsigned release_hcycle;

  // hresetn starts low for the given number of edges
  function new(int reset_cycles);
    drive = '0;
    drive.size = 3'd2;
    drive.prot = 4'b0011;
    reset_left = reset_cycles;
  endfunction

  function bit busy();
    return requests.size() > 0 || next_valid || address_valid || data_valid ||
           reset_left > 0 || reset_request > 0 || reset_with_address > 0;
  endfunction

  function void idle_phase();
    drive.sel = chance(50);
    drive.addr = 12'(random32());
    drive.trans = 2'b00;
    drive.write = chance(50);
    drive.size = 3'd2;
    drive.burst = 3'(random32());
    drive.prot = 4'(random32());
  endfunction

  function void present(ahb_op_t op);
    drive.sel = op.select;
    drive.addr = op.addr;
    drive.trans = op.trans;
    drive.write = op.write;
    drive.size = op.size;
    drive.burst = 3'(random32());
    drive.prot = 4'(random32());
  endfunction

  function string response_name(int resp);
    return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "OKAY or ERROR";
  endfunction

  function void finish_transfer(int resp, logic [31:0] data, longint unsigned now_h,
                                longint unsigned now);
    ahb_result_t r;
    r.op = data_op;
    r.resp = resp;
    r.data = data;
    r.wait_states = waits;
    r.start_hcycle = data_start;
    r.hcycle = now_h;
    r.cycle = now;
    if (data_op.expect_resp != RESP_ANY && resp != data_op.expect_resp)
      fail($sformatf("AHB %s: %s expected, %s seen", data_op.label, response_name(data_op.expect_resp),
                     response_name(resp)));
    else if (!data_op.write && resp == RESP_OKAY && data_op.check_data &&
             ((data ^ data_op.expect_data) & data_op.data_mask) != 0)
      fail($sformatf("AHB %s: read %08h, expected %08h under mask %08h", data_op.label, data,
                     data_op.expect_data, data_op.data_mask));
    results.push_back(r);
    completed.push_back(r);
  endfunction

  // One hclk edge: check what the slave shows, then choose the next bus values
  function void step(longint unsigned now_h, longint unsigned now, bit hresetn, bit bus_ready,
                     bit readyout, logic [31:0] rdata, bit resp);
    bit taken;
    bit left_now;

    // Slave outputs in reset
    if (!hresetn) begin
      low_edges++;
      if (low_edges >= 3) begin
        judged = 1;
        if (!readyout || resp)
          fail($sformatf("AHB: while hresetn is low, ahb_readyout %b and ahb_resp %b, 1 and 0 expected",
                         readyout, resp));
      end
    end else if (low_edges > 0) begin
      low_edges = 0;
      release_hcycle = now_h;
    end

    // Data phase
    if (data_valid) begin
      if (bus_ready) begin
        if (resp && !error_first)
          fail($sformatf("AHB %s: ERROR given in one cycle, two expected", data_op.label));
        if (!resp && error_first)
          fail($sformatf("AHB %s: first ERROR cycle followed by OKAY", data_op.label));
        data_valid = 0;
        finish_transfer(resp ? RESP_ERROR : RESP_OKAY, rdata, now_h, now);
      end else if (resp) begin
        if (error_first)
          fail($sformatf("AHB %s: ahb_readyout low in the second ERROR cycle", data_op.label));
        error_first = 1;
      end else begin
        if (error_first)
          fail($sformatf("AHB %s: first ERROR cycle followed by a wait state", data_op.label));
        waits++;
        if (data_start > release_hcycle + 4)
          fail($sformatf("AHB %s: wait state %0d outside the cycles after hresetn", data_op.label, waits));
        if (waits > 64) begin
          fail($sformatf("AHB %s: more than 64 wait states", data_op.label));
          data_valid = 0;
        end
      end
    end else if (judged && hresetn && (!readyout || resp)) begin
      fail($sformatf("AHB: no data phase, but ahb_readyout %b and ahb_resp %b", readyout, resp));
    end

    // A master in reset leaves the transfer whose address phase met the first edge of the reset
    left_now = 0;
    if (address_left && !hresetn) begin
      ahb_result_t r;
      left_now = 1;
      r.op = address_op;
      r.resp = -1;
      r.data = 0;
      r.wait_states = 0;
      r.start_hcycle = now_h;
      r.hcycle = now_h;
      r.cycle = now;
      results.push_back(r);
      address_valid = 0;
      address_left = 0;
      drive.wdata = reset_wdata;
    end else if (address_left) begin
      fail("bench: the address phase meant for the first edge of hresetn was sampled with hresetn high");
    end

    // Address phase
    taken = address_valid && bus_ready && hresetn;
    if (taken) begin
      address_valid = 0;
      if (address_op.select && address_op.trans[1]) begin
        data_valid = 1;
        data_op = address_op;
        error_first = 0;
        waits = 0;
        data_start = now_h;
        drive.wdata = address_op.write ? address_op.wdata : random32();
      end else begin
        ahb_result_t r;
        r.op = address_op;
        r.resp = -1;
        r.data = 0;
        r.wait_states = 0;
        r.start_hcycle = now_h;
        r.hcycle = now_h;
        r.cycle = now;
        results.push_back(r);
      end
    end else if (!data_valid && !left_now) begin
      drive.wdata = random32();
    end

    // Reset pulse
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        drive.hresetn = 1;
    end else if (reset_request > 0 && !address_valid && !data_valid && !next_valid) begin
      drive.hresetn = 0;
      reset_left = reset_request;
      reset_request = 0;
    end

    // Next address phase; a queued transfer goes out on the edge that releases hresetn
    if (!address_valid) begin
      if (!drive.hresetn) begin
        idle_phase();
      end else begin
        if (!next_valid && requests.size() > 0) begin
          next_op = requests.pop_front();
          next_valid = 1;
          idle_left = next_op.idle_before;
        end
        if (next_valid && idle_left == 0) begin
          address_valid = 1;
          address_op = next_op;
          next_valid = 0;
          bus_wait_left = next_op.bus_wait;
          present(address_op);
          if (reset_with_address > 0) begin
            drive.hresetn = 0;
            reset_left = reset_with_address;
            reset_with_address = 0;
            address_left = 1;
          end
        end else begin
          if (idle_left > 0)
            idle_left--;
          idle_phase();
        end
      end
    end else if (bus_wait_left > 0) begin
      bus_wait_left--;
    end

    drive.other_wait = address_valid && bus_wait_left > 0 && !data_valid;
    drive.data_phase = data_valid;
  endfunction

endclass
