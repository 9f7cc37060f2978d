// Token FIFO
module token_fifo
  import trace_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          write,
  input  logic                          write_restart,
  input  logic [TOKEN_WIDTH-1:0]        write_token,
  input  logic [NIBBLE_COUNT_WIDTH-1:0] write_nibbles,
  input  logic                          pop,
  input  logic                          merge_allow,
  output logic                          merge,
  output logic                          head_valid,
  output logic                          head_restart,
  output logic [TOKEN_WIDTH-1:0]        head_token,
  output logic [NIBBLE_COUNT_WIDTH-1:0] head_nibbles,
  output logic                          busy
);

  localparam int DATA_WIDTH = NIBBLE_COUNT_WIDTH + TOKEN_WIDTH;

  // Entries shift toward entry 0, so the head is always a register
  logic [FIFO_DEPTH-1:0]                 occupied;
  logic [FIFO_DEPTH-1:0]                 entry_restart;
  logic [FIFO_DEPTH-1:0][DATA_WIDTH-1:0] entry_data;
  logic [DATA_WIDTH-1:0]                 write_data;

  assign write_data = {write_nibbles, write_token};

  // Append a short token to the tail entry when the stream is behind
  // At full rate the selector takes at most one entry of a stream a cycle, so
  // a head that waited once would keep the stream one entry behind until a
  // header drops. A token written while two entries are still unchosen joins
  // the tail entry instead, and the next choice takes both. The tail is never
  // the head that the selector may choose in this cycle, because the pop lags
  // the choice by a cycle. Joined entries stay within MERGE_NIBBLES, since a
  // longer one rarely finds room beside the other streams at full rate and
  // would hold its stream back instead.
  localparam int MERGE_NIBBLES = 12;
  localparam int MERGE_BITS = 4 * MERGE_NIBBLES;

  logic [FIFO_DEPTH-1:0]         tail;
  logic                          tail_restart;
  logic [NIBBLE_COUNT_WIDTH-1:0] tail_nibbles;
  logic                          behind;
  logic                          room;
  logic [TOKEN_WIDTH-1:0]        appended;
  logic                          place;

  assign tail = occupied & ~(occupied >> 1);

  always_comb begin
    tail_restart = 1'b0;
    tail_nibbles = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      tail_restart = tail_restart | (tail[slot] & entry_restart[slot]);
      tail_nibbles = tail_nibbles | ({NIBBLE_COUNT_WIDTH{tail[slot]}} & entry_data[slot][TOKEN_WIDTH +: NIBBLE_COUNT_WIDTH]);
    end
  end

  assign behind = pop ? occupied[2] : occupied[1];
  assign room = 6'(tail_nibbles) + 6'(write_nibbles) <= 6'(MERGE_NIBBLES);
  assign merge = write & ~write_restart & merge_allow & behind & ~tail_restart & room;
  assign place = write & ~merge;
  assign appended = TOKEN_WIDTH'(MERGE_BITS'(write_token[MERGE_BITS-1:0] << (4 * tail_nibbles)));

  // Find the write slot with and without a pop
  // The pop arrives late from the selector, so both outcomes are prepared and
  // the pop only picks one of them.
  logic [FIFO_DEPTH-1:0] shifted;
  logic [FIFO_DEPTH-1:0] slot_hold;
  logic [FIFO_DEPTH-1:0] slot_shift;

  assign shifted = occupied >> 1;
  assign slot_hold = {FIFO_DEPTH{place}} & ~occupied & {occupied[FIFO_DEPTH-2:0], 1'b1};
  assign slot_shift = {FIFO_DEPTH{place}} & ~shifted & {shifted[FIFO_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else if (pop) begin
      occupied <= shifted | slot_shift;
    end else begin
      occupied <= occupied | slot_hold;
    end
  end

  // Prepare each entry's value for both outcomes
  logic [FIFO_DEPTH-1:0][DATA_WIDTH-1:0] data_grown;
  logic [FIFO_DEPTH-1:0]                 restart_above;
  logic [FIFO_DEPTH-1:0][DATA_WIDTH-1:0] data_above;
  logic [FIFO_DEPTH-1:0]                 restart_hold;
  logic [FIFO_DEPTH-1:0][DATA_WIDTH-1:0] data_hold;
  logic [FIFO_DEPTH-1:0]                 restart_shift;
  logic [FIFO_DEPTH-1:0][DATA_WIDTH-1:0] data_shift;

  always_comb begin
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      logic [NIBBLE_COUNT_WIDTH-1:0] nibbles;
      logic [TOKEN_WIDTH-1:0]        token;
      {nibbles, token} = entry_data[slot];
      if (merge && tail[slot]) begin
        data_grown[slot] = {nibbles + write_nibbles, token | appended};
      end else begin
        data_grown[slot] = entry_data[slot];
      end
    end
  end

  assign restart_above = {write_restart, entry_restart[FIFO_DEPTH-1:1]};
  assign data_above = {write_data, data_grown[FIFO_DEPTH-1:1]};

  always_comb begin
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      restart_hold[slot] = slot_hold[slot] ? write_restart : entry_restart[slot];
      data_hold[slot] = slot_hold[slot] ? write_data : data_grown[slot];
      restart_shift[slot] = slot_shift[slot] ? write_restart : restart_above[slot];
      data_shift[slot] = slot_shift[slot] ? write_data : data_above[slot];
    end
  end

  // Move the entries
  // The restart flags are reset so that the head is never unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_restart <= '0;
    end else begin
      entry_restart <= pop ? restart_shift : restart_hold;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= pop ? data_shift : data_hold;
  end

  assign head_valid = occupied[0];
  assign head_restart = entry_restart[0];
  assign {head_nibbles, head_token} = entry_data[0];
  assign busy = occupied[0];

  // Check the credit contract
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(place && !pop && occupied[FIFO_DEPTH-1]));
      assert (!(write && (write_token >> (4 * write_nibbles)) != '0));
      assert (!(pop && !occupied[0]));
    end
  end

endmodule
