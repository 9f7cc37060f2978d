// Tap capture and filter
module tap_capture
  import trace_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,
  input  logic                          tap_valid,
  input  logic                          tap_ready,
  input  logic [ID_WIDTH-1:0]           tap_id,
  input  logic [ADDRESS_WIDTH-1:0]      tap_addr,
  input  logic [7:0]                    tap_len,
  input  logic [2:0]                    tap_size,
  input  logic [1:0]                    tap_burst,
  input  logic [3:0]                    tap_cache,
  input  logic [2:0]                    tap_prot,
  input  logic [3:0]                    tap_qos,
  input  logic [ADDRESS_WIDTH-1:0]      win0_base,
  input  logic [ADDRESS_WIDTH-1:0]      win0_limit,
  input  logic [ADDRESS_WIDTH-1:0]      win1_base,
  input  logic [ADDRESS_WIDTH-1:0]      win1_limit,
  input  logic                          win0_enable,
  input  logic                          win1_enable,
  input  logic [ID_WIDTH-1:0]           id_value,
  input  logic [ID_WIDTH-1:0]           id_mask,
  input  logic                          restart_request,
  input  logic                          fifo_pop,
  input  logic                          fifo_pop_second,
  input  logic                          fifo_merge,
  input  logic                          overflow_take,
  output logic                          read_enable,
  output logic [INDEX_WIDTH-1:0]        read_index,
  output logic                          s2_valid,
  output logic                          s2_restart,
  output logic [ID_WIDTH-1:0]           s2_id,
  output logic [ADDRESS_WIDTH-1:0]      s2_addr,
  output logic [ATTRIBUTE_WIDTH-1:0]    s2_attributes,
  output logic [INDEX_WIDTH-1:0]        s2_index,
  output logic                          entry_taken,
  output logic [DROP_COUNT_WIDTH-1:0]   overflow_count,
  output logic [HEADER_COUNT_WIDTH-1:0] header_count,
  output logic [DROP_COUNT_WIDTH-1:0]   drop_count,
  output logic                          busy
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // Register the port
  // The handshake and header fields are taken straight from the pins every
  // cycle, and the enable sampled with them decides whether a header was seen.
  logic                       capture_valid;
  logic                       capture_ready;
  logic                       capture_enable;
  logic [ID_WIDTH-1:0]        capture_id;
  logic [ADDRESS_WIDTH-1:0]   capture_addr;
  logic [ATTRIBUTE_WIDTH-1:0] capture_attributes;

  always_ff @(posedge clk) begin
    capture_valid <= tap_valid;
    capture_ready <= tap_ready;
    capture_id <= tap_id;
    capture_addr <= tap_addr;
    capture_attributes <= {tap_qos, tap_prot, tap_cache, tap_burst, tap_size, tap_len};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= enable;
    end
  end

  // Copy the filter configuration
  // The copies load at the edge that ends the first cycle of the synchronized
  // enable, which also captures the first header. The hclk registers hold
  // still from before the enable crossed its synchronizer until the stream
  // stops, so this crossing is a plain register to register transfer.
  logic                     enable_rise;
  logic [ADDRESS_WIDTH-1:0] window0_base;
  logic [ADDRESS_WIDTH-1:0] window0_limit;
  logic [ADDRESS_WIDTH-1:0] window1_base;
  logic [ADDRESS_WIDTH-1:0] window1_limit;
  logic                     window0_enable;
  logic                     window1_enable;
  logic [ID_WIDTH-1:0]      match_value;
  logic [ID_WIDTH-1:0]      match_mask;

  assign enable_rise = enable & ~capture_enable;

  always_ff @(posedge clk) begin
    if (enable_rise) begin
      window0_base <= win0_base;
      window0_limit <= win0_limit;
      window1_base <= win1_base;
      window1_limit <= win1_limit;
      window0_enable <= win0_enable;
      window1_enable <= win1_enable;
      match_value <= id_value;
      match_mask <= id_mask;
    end
  end

  // Filter the header
  logic handshake;
  logic in_window0;
  logic in_window1;
  logic window_pass;
  logic id_pass;
  logic passed;

  assign handshake = capture_valid & capture_ready & capture_enable;
  assign in_window0 = window0_enable & (capture_addr >= window0_base) & (capture_addr <= window0_limit);
  assign in_window1 = window1_enable & (capture_addr >= window1_base) & (capture_addr <= window1_limit);
  assign window_pass = ~(window0_enable | window1_enable) | in_window0 | in_window1;
  assign id_pass = ((capture_id ^ match_value) & match_mask) == '0;
  assign passed = handshake & window_pass & id_pass;

  // Read the context for every captured header
  // The filter is too deep to steer the read, so a filtered header costs a read.
  assign read_enable = handshake;
  assign read_index = capture_id[INDEX_WIDTH-1:0] ^ {2'b00, capture_id[ID_WIDTH-1:INDEX_WIDTH]};

  // Decide from the credit
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_free;
  logic                    restart_pending;
  logic                    traced;
  logic                    dropped;
  logic                    restart_entry;

  assign credit_free = credits != '0;
  assign traced = passed & credit_free;
  assign dropped = passed & ~credit_free;
  assign restart_entry = restart_pending & credit_free;

  // Count the credits
  // The selector's pop is already registered and returns its credits at the
  // same edge. A token that joined the FIFO's tail entry took no entry, so
  // its credit returns a cycle after the merge. Both outcomes of the spend
  // are prepared, and the filter result only picks one of them.
  logic [CREDIT_WIDTH-1:0] credits_kept;
  logic [CREDIT_WIDTH-1:0] credits_spent;
  logic                    spend;
  logic                    merge_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_seen <= 1'b0;
    end else begin
      merge_seen <= fifo_merge;
    end
  end

  assign credits_kept = credits + CREDIT_WIDTH'(fifo_pop) + CREDIT_WIDTH'(fifo_pop_second) + CREDIT_WIDTH'(merge_seen);
  assign credits_spent = credits_kept - 1'b1;
  assign spend = credit_free & (passed | restart_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= spend ? credits_spent : credits_kept;
    end
  end

  // Hold a restart until a credit is free
  // A new request merges with one that is still waiting, even in the cycle in
  // which the waiting one leaves. A stream that is disabled drops its waiting
  // restart, because the next enable brings a new one.
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      restart_pending <= 1'b0;
    end else if (restart_pending) begin
      restart_pending <= ~credit_free;
    end else begin
      restart_pending <= enable_rise | restart_request;
    end
  end

  // Load the stage 2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_restart <= 1'b0;
    end else begin
      s2_valid <= traced;
      s2_restart <= restart_entry;
    end
  end

  always_ff @(posedge clk) begin
    s2_id <= capture_id;
    s2_addr <= capture_addr;
    s2_attributes <= capture_attributes;
    s2_index <= read_index;
  end

  assign entry_taken = s2_valid | s2_restart;

  // Register the drop decision
  // The counters run a cycle behind the filter to keep their carry chains off
  // the stage 2 path. A traced header is counted from s2_valid.
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= dropped;
    end
  end

  // Count headers and drops
  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= '0;
      drop_count <= '0;
    end else begin
      header_count <= header_count + HEADER_COUNT_WIDTH'(s2_valid);
      if (drop_seen && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // Count drops for the overflow token
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else if (overflow_take) begin
      overflow_count <= DROP_COUNT_WIDTH'(drop_seen);
    end else if (drop_seen && overflow_count != '1) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  // Keep the clock running for any work left
  assign busy = capture_enable | s2_valid | s2_restart | drop_seen | (overflow_count != '0);

  // Check the credit count
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits <= CREDIT_WIDTH'(CREDITS));
    end
  end

endmodule
