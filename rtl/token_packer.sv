// Token packer
module token_packer
  import trace_pkg::*;
#(
  parameter int LANES = 6,
  parameter int OFFSET_COPIES = 4
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic [STREAMS-1:0][TOKEN_WIDTH-1:0]        head_token,
  input  logic [LANES-1:0][STREAMS-1:0]              lane_select,
  input  logic [OFFSET_COPIES-1:0][LANES-1:1][5:0]  lane_offset,
  input  logic [STREAMS-1:0][TOKEN_WIDTH-1:0]        second_token,
  input  logic [STREAMS-1:0]                         second_select,
  input  logic [OFFSET_COPIES-1:0][4:0]              second_offset,
  input  logic [NIBBLE_COUNT_WIDTH-1:0]              second_nibbles,
  input  logic [5:0]                                 batch_start,
  input  logic                                       batch_emit,
  input  logic [STREAMS-1:0]                         chosen,
  input  logic [STREAMS-1:0]                         chosen_restart,
  input  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0] chosen_nibbles,
  input  logic [STREAMS-1:0][DROP_COUNT_WIDTH-1:0]   overflow_count,
  input  logic                                       overflow_valid,
  input  logic [2:0]                                 overflow_stream,
  input  logic                                       pad,
  input  logic                                       pad_flush,
  output logic                                       word_valid,
  output logic [127:0]                               word_data,
  output logic                                       flush_mark,
  output logic                                       idle
);

  localparam int WORD_WIDTH = 128;
  localparam int WORD_NIBBLES = WORD_WIDTH / 4;
  localparam int HALF_WIDTH = WORD_WIDTH / 2;
  localparam int WINDOW_WIDTH = 2 * WORD_WIDTH;
  localparam int SHIFT_COPIES = 4;
  localparam int COPY_WIDTH = WINDOW_WIDTH / SHIFT_COPIES;
  localparam int OFFSET_WIDTH = WINDOW_WIDTH / OFFSET_COPIES;
  localparam int SYNC_WIDTH = 32;
  localparam int OVERFLOW_WIDTH = 24;

  // Shift by whole nibbles
  // Each copy of the shift amount steers its own quarter of the output bits,
  // so the copies split the select fanout without duplicating the shifter.
  function automatic logic [WINDOW_WIDTH-1:0] place_lane(
    logic [WINDOW_WIDTH-1:0]       value,
    logic [OFFSET_COPIES-1:0][5:0] amount
  );
    logic [WINDOW_WIDTH-1:0] placed;
    for (int copy = 0; copy < OFFSET_COPIES; copy++) begin
      logic [WINDOW_WIDTH-1:0] moved;
      moved = value << {amount[copy], 2'b00};
      placed[copy * OFFSET_WIDTH +: OFFSET_WIDTH] = moved[copy * OFFSET_WIDTH +: OFFSET_WIDTH];
    end
    return placed;
  endfunction

  // Gather the chosen entries into lanes
  // A chosen entry is always at the head of its FIFO in the cycle after the
  // choice, which is this cycle, and the second entry of a pair is behind it.
  logic [LANES-1:0][TOKEN_WIDTH-1:0] lane_token;
  logic [TOKEN_WIDTH-1:0]            pair_token;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [STREAMS-1:0] select;
      select = lane_select[lane];
      lane_token[lane] = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (select[stream]) begin
          lane_token[lane] = lane_token[lane] | head_token[stream];
        end
      end
    end
    pair_token = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (second_select[stream]) begin
        pair_token = pair_token | second_token[stream];
      end
    end
  end

  // Size the batch
  // The chosen lengths are added in a balanced tree, since the sum feeds the
  // residue length loop.
  logic [6:0] taken_nibbles;
  logic       sync_valid;
  logic [2:0] sync_stream;
  logic [6:0] batch_nibbles;

  always_comb begin
    logic [6:0] partial [STREAMS];
    for (int stream = 0; stream < STREAMS; stream++) begin
      partial[stream] = chosen[stream] ? 7'(chosen_nibbles[stream]) : 7'd0;
    end
    for (int width = STREAMS / 2; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        partial[index] = partial[2 * index] + partial[2 * index + 1];
      end
    end
    taken_nibbles = partial[0] + 7'(second_nibbles);
    sync_valid = 1'b0;
    sync_stream = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (chosen[stream] && chosen_restart[stream]) begin
        sync_valid = 1'b1;
        sync_stream = sync_stream | 3'(stream);
      end
    end
    batch_nibbles = taken_nibbles
                  + (sync_valid ? 7'(SYNC_WIDTH / 4) : 7'd0)
                  + (overflow_valid ? 7'(OVERFLOW_WIDTH / 4) : 7'd0);
  end

  // Place the lane tokens and the overflow token
  // Lane 0 always starts the batch, so it needs no shifter. The drop count is
  // read in the cycle in which the capture stage restarts it.
  logic [WINDOW_WIDTH-1:0]   lanes_placed;
  logic [OVERFLOW_WIDTH-1:0] overflow_token;

  assign overflow_token = overflow_valid ? {overflow_count[overflow_stream], 1'b0, overflow_stream, 4'b0111} : '0;

  always_comb begin
    logic [OFFSET_COPIES-1:0][5:0] overflow_offset;
    logic [OFFSET_COPIES-1:0][5:0] pair_offset;
    overflow_offset = {OFFSET_COPIES{taken_nibbles[5:0]}};
    lanes_placed = WINDOW_WIDTH'(lane_token[0]);
    lanes_placed = lanes_placed | place_lane(WINDOW_WIDTH'(overflow_token), overflow_offset);
    for (int copy = 0; copy < OFFSET_COPIES; copy++) begin
      pair_offset[copy] = 6'(second_offset[copy]);
    end
    lanes_placed = lanes_placed | place_lane(WINDOW_WIDTH'(pair_token), pair_offset);
    for (int lane = 1; lane < LANES; lane++) begin
      logic [OFFSET_COPIES-1:0][5:0] offset;
      for (int copy = 0; copy < OFFSET_COPIES; copy++) begin
        offset[copy] = lane_offset[copy][lane];
      end
      lanes_placed = lanes_placed | place_lane(WINDOW_WIDTH'(lane_token[lane]), offset);
    end
  end

  // Put the sync token first
  logic [SYNC_WIDTH-1:0]   sync_token;
  logic [WINDOW_WIDTH-1:0] batch_word;

  assign sync_token = {24'hA5A5A5, 1'b0, sync_stream, 4'b0011};
  assign batch_word = sync_valid ? {lanes_placed[WINDOW_WIDTH-SYNC_WIDTH-1:0], sync_token} : lanes_placed;

  // Register stage 7
  logic [WINDOW_WIDTH-1:0]             placed_word;
  logic [SHIFT_COPIES-1:0][5:0]        placed_start;
  logic [1:0]                          placed_emit;
  logic                                placed_flush;

  always_ff @(posedge clk) begin
    placed_word <= batch_word;
  end

  // Copy the shift amount and the emit flag before they fan out
  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_start
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        placed_start[copy] <= '0;
      end else begin
        placed_start[copy] <= batch_start;
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_emit
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        placed_emit[copy] <= 1'b0;
      end else begin
        placed_emit[copy] <= batch_emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_flush <= 1'b0;
    end else begin
      placed_flush <= pad & pad_flush;
    end
  end

  // Merge with the residue
  logic [WINDOW_WIDTH-1:0] window;
  logic [WORD_WIDTH-1:0]   residue;

  always_comb begin
    logic [WINDOW_WIDTH-1:0] moved;
    logic [5:0]              amount;
    window = WINDOW_WIDTH'(placed_word);
    for (int level = 0; level < 6; level++) begin
      moved = window << (4 << level);
      for (int bit_index = 0; bit_index < WINDOW_WIDTH; bit_index++) begin
        amount = placed_start[bit_index / COPY_WIDTH];
        if (amount[level]) begin
          window[bit_index] = moved[bit_index];
        end
      end
    end
    window = window | WINDOW_WIDTH'(residue);
  end

  // Register stage 8
  always_ff @(posedge clk) begin
    word_data <= window[WORD_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residue <= '0;
      word_valid <= 1'b0;
      flush_mark <= 1'b0;
    end else begin
      if (placed_emit[0]) begin
        residue[HALF_WIDTH-1:0] <= window[WORD_WIDTH+HALF_WIDTH-1:WORD_WIDTH];
      end else begin
        residue[HALF_WIDTH-1:0] <= window[HALF_WIDTH-1:0];
      end
      if (placed_emit[1]) begin
        residue[WORD_WIDTH-1:HALF_WIDTH] <= window[WINDOW_WIDTH-1:WORD_WIDTH+HALF_WIDTH];
      end else begin
        residue[WORD_WIDTH-1:HALF_WIDTH] <= window[WORD_WIDTH-1:HALF_WIDTH];
      end
      word_valid <= placed_emit[0];
      flush_mark <= placed_flush;
    end
  end

  assign idle = placed_emit == '0 && !placed_flush && !word_valid && !flush_mark;

  // Check the batch limits
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (7'(batch_start) + batch_nibbles <= 7'(2 * WORD_NIBBLES));
      assert (!(sync_valid && batch_nibbles > 7'(WORD_NIBBLES)));
      assert (!(sync_valid && batch_start != '0 && batch_start != 6'(WORD_NIBBLES)));
      assert (pad || batch_emit == (7'(batch_start) + batch_nibbles >= 7'(WORD_NIBBLES)));
      assert (!(pad && batch_nibbles != '0));
    end
  end

endmodule
