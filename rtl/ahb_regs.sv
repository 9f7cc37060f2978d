// AHB-Lite register file
module ahb_regs
  import trace_pkg::*;
(
  input  logic                                      hclk,
  input  logic                                      rst,
  input  logic                                      ahb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                               ahb_addr,
  input  logic [1:0]                                ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                      ahb_write,
  input  logic [2:0]                                ahb_size,
  input  logic [31:0]                               ahb_wdata,
  input  logic                                      ahb_ready,
  output logic                                      ahb_readyout,
  output logic [31:0]                               ahb_rdata,
  output logic                                      ahb_resp,
  output logic [STREAMS-1:0]                        enable,
  output logic [6:0]                                trace_id,
  output logic [15:0]                               sync_interval,
  output logic [STREAMS-1:0][ADDRESS_WIDTH-1:0]     win0_base,
  output logic [STREAMS-1:0][ADDRESS_WIDTH-1:0]     win0_limit,
  output logic [STREAMS-1:0][ADDRESS_WIDTH-1:0]     win1_base,
  output logic [STREAMS-1:0][ADDRESS_WIDTH-1:0]     win1_limit,
  output logic [STREAMS-1:0]                        win0_enable,
  output logic [STREAMS-1:0]                        win1_enable,
  output logic [STREAMS-1:0][ID_WIDTH-1:0]          id_value,
  output logic [STREAMS-1:0][ID_WIDTH-1:0]          id_mask,
  input  logic                                      sample_request,
  input  logic                                      sample_update,
  input  logic [STREAMS-1:0]                        status_enable,
  input  logic [STREAMS-1:0]                        status_busy,
  input  logic [STREAMS-1:0][HEADER_COUNT_WIDTH-1:0] status_headers,
  input  logic [STREAMS-1:0][DROP_COUNT_WIDTH-1:0]   status_drops
);

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_TRACE_ID = 10'h002;
  localparam logic [9:0] ADDRESS_SYNC_INTERVAL = 10'h003;
  localparam logic [5:0] FIRST_STREAM_BLOCK = 6'h04;
  localparam logic [5:0] LAST_STREAM_BLOCK = 6'h0B;

  // Offsets in a stream block
  localparam logic [3:0] OFFSET_WIN0_BASE_LO = 4'h0;
  localparam logic [3:0] OFFSET_WIN0_BASE_HI = 4'h1;
  localparam logic [3:0] OFFSET_WIN0_LIMIT_LO = 4'h2;
  localparam logic [3:0] OFFSET_WIN0_LIMIT_HI = 4'h3;
  localparam logic [3:0] OFFSET_WIN1_BASE_LO = 4'h4;
  localparam logic [3:0] OFFSET_WIN1_BASE_HI = 4'h5;
  localparam logic [3:0] OFFSET_WIN1_LIMIT_LO = 4'h6;
  localparam logic [3:0] OFFSET_WIN1_LIMIT_HI = 4'h7;
  localparam logic [3:0] OFFSET_ID_FILTER = 4'h8;
  localparam logic [3:0] OFFSET_FILTER_CTRL = 4'h9;
  localparam logic [3:0] OFFSET_HEADERS = 4'hA;
  localparam logic [3:0] OFFSET_DROPS = 4'hB;

  // Register the address phase
  // The address register has no reset, because the master drives IDLE with
  // ahb_ready high through its own reset. It loads whenever ahb_ready is high,
  // except while a data phase stalls outside reset, and it marks a transfer
  // taken during reset so that its data phase waits for the reset to end.
  logic       address_load;
  logic       request_valid;
  logic       request_write;
  logic [9:0] request_word;
  logic       request_size_ok;
  logic       request_in_reset;

  assign address_load = ahb_ready & (ahb_readyout | rst);

  always_ff @(posedge hclk) begin
    if (address_load) begin
      request_valid <= ahb_sel & ahb_trans[1];
      request_write <= ahb_write;
      request_word <= ahb_addr[11:2];
      request_size_ok <= ahb_size == 3'd2;
      request_in_reset <= rst;
    end
  end

  // Qualify the data phase
  // A transfer taken before the register file entered reset is dropped, and
  // one taken during reset is held until the reset ends.
  logic live;
  logic held;

  assign live = request_valid & ~rst;
  assign held = request_valid & rst & request_in_reset;

  // Decode the address in the data phase
  logic       error_second;
  logic       access_error;
  logic       write_now;
  logic       request_block;
  logic [2:0] request_stream;
  logic [3:0] request_offset;

  assign write_now = live & request_write & ~error_second & ~access_error;
  assign request_block = request_word[9:4] >= FIRST_STREAM_BLOCK && request_word[9:4] <= LAST_STREAM_BLOCK;
  assign request_stream = 3'(request_word[9:4] - FIRST_STREAM_BLOCK);
  assign request_offset = request_word[3:0];

  // Hold a write for one cycle before it acts
  // A write is taken at the edge that ends its data phase and acts at the
  // next edge, and only if the register file is still out of reset then.
  // hresetn reaches the synchronized reset one edge after the first edge
  // that samples it low, so a write whose data phase ends at that second
  // edge, which may carry the data of a master already in reset, is dropped.
  // Reads and the access checks see the held write as done.
  logic       pending_valid;
  logic [9:0] pending_word;
  logic [31:0] pending_data;
  logic       pending_act;
  logic       pending_block;
  logic [2:0] pending_stream;
  logic [3:0] pending_offset;

  always_ff @(posedge hclk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_now;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_now) begin
      pending_word <= request_word;
      pending_data <= ahb_wdata;
    end
  end

  assign pending_act = pending_valid & ~rst;
  assign pending_block = pending_word[9:4] >= FIRST_STREAM_BLOCK && pending_word[9:4] <= LAST_STREAM_BLOCK;
  assign pending_stream = 3'(pending_word[9:4] - FIRST_STREAM_BLOCK);
  assign pending_offset = pending_word[3:0];

  // Form the register values after the write
  logic [STREAMS-1:0]                    enable_next;
  logic [6:0]                            trace_id_next;
  logic [15:0]                           sync_interval_next;
  logic [STREAMS-1:0][ADDRESS_WIDTH-1:0] win0_base_next;
  logic [STREAMS-1:0][ADDRESS_WIDTH-1:0] win0_limit_next;
  logic [STREAMS-1:0][ADDRESS_WIDTH-1:0] win1_base_next;
  logic [STREAMS-1:0][ADDRESS_WIDTH-1:0] win1_limit_next;
  logic [STREAMS-1:0]                    win0_enable_next;
  logic [STREAMS-1:0]                    win1_enable_next;
  logic [STREAMS-1:0][ID_WIDTH-1:0]      id_value_next;
  logic [STREAMS-1:0][ID_WIDTH-1:0]      id_mask_next;

  always_comb begin
    enable_next = enable;
    trace_id_next = trace_id;
    sync_interval_next = sync_interval;
    if (pending_act) begin
      case (pending_word)
        ADDRESS_CTRL: enable_next = pending_data[STREAMS-1:0];
        ADDRESS_TRACE_ID: trace_id_next = pending_data[6:0];
        ADDRESS_SYNC_INTERVAL: sync_interval_next = pending_data[15:0];
        default: ;
      endcase
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic write_here;

    assign write_here = pending_act && pending_block && pending_stream == 3'(stream);

    always_comb begin
      win0_base_next[stream] = win0_base[stream];
      win0_limit_next[stream] = win0_limit[stream];
      win1_base_next[stream] = win1_base[stream];
      win1_limit_next[stream] = win1_limit[stream];
      win0_enable_next[stream] = win0_enable[stream];
      win1_enable_next[stream] = win1_enable[stream];
      id_value_next[stream] = id_value[stream];
      id_mask_next[stream] = id_mask[stream];
      if (write_here) begin
        case (pending_offset)
          OFFSET_WIN0_BASE_LO: win0_base_next[stream][31:0] = pending_data;
          OFFSET_WIN0_BASE_HI: win0_base_next[stream][39:32] = pending_data[7:0];
          OFFSET_WIN0_LIMIT_LO: win0_limit_next[stream][31:0] = pending_data;
          OFFSET_WIN0_LIMIT_HI: win0_limit_next[stream][39:32] = pending_data[7:0];
          OFFSET_WIN1_BASE_LO: win1_base_next[stream][31:0] = pending_data;
          OFFSET_WIN1_BASE_HI: win1_base_next[stream][39:32] = pending_data[7:0];
          OFFSET_WIN1_LIMIT_LO: win1_limit_next[stream][31:0] = pending_data;
          OFFSET_WIN1_LIMIT_HI: win1_limit_next[stream][39:32] = pending_data[7:0];
          OFFSET_ID_FILTER: begin
            id_value_next[stream] = pending_data[11:0];
            id_mask_next[stream] = pending_data[27:16];
          end
          OFFSET_FILTER_CTRL: begin
            win0_enable_next[stream] = pending_data[0];
            win1_enable_next[stream] = pending_data[1];
          end
          default: ;
        endcase
      end
    end
  end

  // Register file
  always_ff @(posedge hclk) begin
    if (rst) begin
      enable <= '0;
    end else begin
      enable <= enable_next;
    end
  end

  always_ff @(posedge hclk) begin
    trace_id <= trace_id_next;
    sync_interval <= sync_interval_next;
    win0_base <= win0_base_next;
    win0_limit <= win0_limit_next;
    win1_base <= win1_base_next;
    win1_limit <= win1_limit_next;
    win0_enable <= win0_enable_next;
    win1_enable <= win1_enable_next;
    id_value <= id_value_next;
    id_mask <= id_mask_next;
  end

  // Track which streams have stopped
  // A stream counts as stopped once a status sample requested after its enable
  // fell shows it disabled and idle. Any change of its enable bit cancels that.
  logic [STREAMS-1:0] enable_change;
  logic [STREAMS-1:0] armed;
  logic [STREAMS-1:0] stopped;
  logic [STREAMS-1:0] running;

  assign enable_change = enable_next ^ enable;
  assign running = enable_next | ~stopped;

  always_ff @(posedge hclk) begin
    if (rst) begin
      armed <= '0;
      stopped <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (enable_change[stream]) begin
          armed[stream] <= 1'b0;
          stopped[stream] <= 1'b0;
        end else begin
          if (sample_request) begin
            armed[stream] <= ~enable[stream];
          end
          if (sample_update && armed[stream] && !enable[stream]
              && !status_enable[stream] && !status_busy[stream]) begin
            stopped[stream] <= 1'b1;
          end
        end
      end
    end
  end

  // Check the access
  logic access_locked;

  always_comb begin
    access_locked = 1'b0;
    if (request_word == ADDRESS_TRACE_ID || request_word == ADDRESS_SYNC_INTERVAL) begin
      access_locked = running != '0;
    end else if (request_block && request_offset <= OFFSET_FILTER_CTRL) begin
      access_locked = running[request_stream];
    end
  end

  assign access_error = ~request_size_ok | (request_write & access_locked);

  // Read the register
  // A read takes the values after the held write, so it returns a write of
  // the cycle before. Each field of the addressed stream is taken whole
  // before its halves are split, which keeps the code within what Icarus
  // elaborates.
  logic [31:0] read_value;

  always_comb begin
    logic [ADDRESS_WIDTH-1:0] base0;
    logic [ADDRESS_WIDTH-1:0] limit0;
    logic [ADDRESS_WIDTH-1:0] base1;
    logic [ADDRESS_WIDTH-1:0] limit1;
    base0 = win0_base_next[request_stream];
    limit0 = win0_limit_next[request_stream];
    base1 = win1_base_next[request_stream];
    limit1 = win1_limit_next[request_stream];
    read_value = '0;
    case (request_word)
      ADDRESS_CTRL: read_value = 32'(enable_next);
      ADDRESS_STATUS: read_value = {16'b0, status_busy, status_enable};
      ADDRESS_TRACE_ID: read_value = 32'(trace_id_next);
      ADDRESS_SYNC_INTERVAL: read_value = 32'(sync_interval_next);
      default: ;
    endcase
    if (request_block) begin
      case (request_offset)
        OFFSET_WIN0_BASE_LO: read_value = base0[31:0];
        OFFSET_WIN0_BASE_HI: read_value = 32'(base0[39:32]);
        OFFSET_WIN0_LIMIT_LO: read_value = limit0[31:0];
        OFFSET_WIN0_LIMIT_HI: read_value = 32'(limit0[39:32]);
        OFFSET_WIN1_BASE_LO: read_value = base1[31:0];
        OFFSET_WIN1_BASE_HI: read_value = 32'(base1[39:32]);
        OFFSET_WIN1_LIMIT_LO: read_value = limit1[31:0];
        OFFSET_WIN1_LIMIT_HI: read_value = 32'(limit1[39:32]);
        OFFSET_ID_FILTER: read_value = {4'b0, id_mask_next[request_stream], 4'b0, id_value_next[request_stream]};
        OFFSET_FILTER_CTRL: read_value = {30'b0, win1_enable_next[request_stream], win0_enable_next[request_stream]};
        OFFSET_HEADERS: read_value = status_headers[request_stream];
        OFFSET_DROPS: read_value = 32'(status_drops[request_stream]);
        default: ;
      endcase
    end
  end

  // Respond
  // An ERROR takes two cycles: first with the ready low, then with it high.
  // Both outputs are formed from flops of the hclk domain alone.
  logic error_now;

  assign error_now = live & ~error_second & access_error;

  always_ff @(posedge hclk) begin
    if (rst) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_now;
    end
  end

  assign ahb_readyout = ~held & ~error_now;
  assign ahb_resp = ~rst & (error_now | error_second);
  assign ahb_rdata = live && !request_write ? read_value : '0;

endmodule
