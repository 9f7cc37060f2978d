// Token selector
module token_selector
  import trace_pkg::*;
#(
  parameter int LANES = 6,
  parameter int OFFSET_COPIES = 4
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic [STREAMS-1:0]                          fifo_write,
  input  logic [STREAMS-1:0]                          fifo_restart,
  input  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]  fifo_nibbles,
  input  logic [STREAMS-1:0]                          fifo_join,
  input  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]  fifo_join_nibbles,
  input  logic [STREAMS-1:0]                          fifo_merge,
  input  logic [STREAMS-1:0][DROP_COUNT_WIDTH-1:0]    overflow_count,
  input  logic [STREAMS-1:0]                          entry_taken,
  input  logic [STREAMS-1:0]                          enable,
  input  logic [STREAMS-1:0]                          stream_busy,
  output logic [STREAMS-1:0]                          fifo_pop,
  output logic [STREAMS-1:0]                          fifo_pop_second,
  output logic [STREAMS-1:0]                          lead_next,
  output logic                                        merge_allow,
  output logic [STREAMS-1:0]                          overflow_take,
  output logic [STREAMS-1:0]                          restart_request,
  input  logic [15:0]                                 sync_interval,
  input  logic                                        sync_request,
  input  logic                                        flush_request,
  input  logic                                        flush_done,
  input  logic                                        buffer_room,
  input  logic                                        word_emitted,
  output logic                                        idle,
  output logic [LANES-1:0][STREAMS-1:0]               lane_select,
  output logic [OFFSET_COPIES-1:0][LANES-1:1][5:0]    lane_offset,
  output logic [OFFSET_COPIES-1:0][4:0]              second_offset,
  output logic [NIBBLE_COUNT_WIDTH-1:0]               second_nibbles,
  output logic [5:0]                                  batch_start,
  output logic                                        batch_emit,
  output logic [STREAMS-1:0]                          chosen_restart,
  output logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]  chosen_nibbles,
  output logic                                        overflow_valid,
  output logic [2:0]                                  overflow_stream,
  output logic                                        pad,
  output logic                                        pad_flush
);

  localparam int SUM_WIDTH = 8;
  localparam int COUNT_WIDTH = 4;
  localparam int ENTRY_WIDTH = $clog2(CREDITS + 1);
  localparam int WORD_NIBBLES = 32;
  localparam int SYNC_NIBBLES = 8;
  localparam int OVERFLOW_NIBBLES = 6;
  localparam int LONG_NIBBLES = WORD_NIBBLES - OVERFLOW_NIBBLES - SYNC_NIBBLES;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = STREAMS / GROUP_SIZE;
  localparam int PATTERNS = GROUP_SIZE + 1;

  // Rotate a stream vector so that position k holds stream first + k
  function automatic logic [STREAMS-1:0] rotate(logic [STREAMS-1:0] value, logic [STREAMS-1:0] first);
    logic [STREAMS-1:0] result;
    result = '0;
    for (int position = 0; position < STREAMS; position++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        result[position] = result[position] | (first[stream] & value[(stream + position) % STREAMS]);
      end
    end
    return result;
  endfunction

  // Return a rotated vector to stream order
  function automatic logic [STREAMS-1:0] unrotate(logic [STREAMS-1:0] value, logic [STREAMS-1:0] first);
    logic [STREAMS-1:0] result;
    result = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int position = 0; position < STREAMS; position++) begin
        result[stream] = result[stream] | (first[(stream + STREAMS - position) % STREAMS] & value[position]);
      end
    end
    return result;
  endfunction

  // Tell whether a pattern takes a slot of a group
  // Slot i of group g is position 4g + i + 1 of this cycle. Pattern p takes
  // the first p of these positions in order, and in the last group position
  // 0 comes first, because it leads the order.
  function automatic logic pattern_takes(int group, int pattern, int slot);
    int position;
    int lead;
    position = (GROUP_SIZE * group + slot + 1) % STREAMS;
    lead = (GROUP_SIZE * group + GROUP_SIZE) % STREAMS == 0 ? 1 : 0;
    if (position == 0) begin
      return pattern >= 1;
    end
    return slot < pattern - lead;
  endfunction

  // Name the last position that a pattern takes
  function automatic int pattern_end(int group, int pattern);
    if ((GROUP_SIZE * group + GROUP_SIZE) % STREAMS != 0) begin
      return GROUP_SIZE * group + pattern;
    end
    if (pattern == 1) begin
      return 0;
    end
    return GROUP_SIZE * group + pattern - 1;
  endfunction

  // Register the ATB requests
  // A sync request counts only where it is sampled high after a low sample, so
  // a request held over consecutive edges restarts each stream once. Its
  // restart reaches the capture stages in the cycle after the sample, where a
  // restart still waiting from an earlier request absorbs it.
  logic sync_request_seen;
  logic sync_request_last;
  logic sync_request_rise;
  logic flush_request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_request_seen <= 1'b0;
      sync_request_last <= 1'b0;
      flush_request_seen <= 1'b0;
    end else begin
      sync_request_seen <= sync_request;
      sync_request_last <= sync_request_seen;
      flush_request_seen <= flush_request;
    end
  end

  assign sync_request_rise = sync_request_seen & ~sync_request_last;

  // Declare the flush state
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WAIT,
    FLUSH_RELEASE
  } flush_state_t;

  flush_state_t                        flush_state;
  flush_state_t                        flush_state_next;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] in_flight;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] flush_left;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] flush_left_next;
  logic                                flush_drained;
  logic                                stop_pending;
  logic                                pad_due;
  logic                                pad_issue;

  // Flag the drained flush from the registered counts
  // The flag lags the counts by a cycle to keep it out of the choice loop.
  assign pad_due = flush_drained | stop_pending;
  assign pad_issue = buffer_room & pad_due;

  // Keep a copy of each FIFO's lengths in round-robin order
  // The copy is written with the FIFO and loses an entry as soon as the entry
  // is chosen, so the choice loop stays inside the selector. The FIFO itself
  // pops a cycle later through the registered pop, and the chosen entry is
  // then at its head, where the packer reads its token.
  //
  // Position k holds the stream turn + k, and the order starts one stream
  // later every cycle. So each position's next state is the updated state of
  // the position above it, the rotation is wiring, and the sums start
  // straight from flops. Every entry is first once in eight cycles, and a
  // first entry always fits.
  logic [STREAMS-1:0]                                         turn;
  logic [STREAMS-1:0]                                         turn_next;
  logic [STREAMS-1:0]                                         fits;
  logic [STREAMS-1:0]                                         take;
  logic [STREAMS-1:0]                                         choose;
  logic                                                       pair_go;
  logic                                                       pair_cut;
  logic                                                       lead_single;
  logic [STREAMS-1:0][1:0]                                    fifo_sent;
  logic [STREAMS-1:0][1:0]                                    sent_next;
  logic [STREAMS-1:0]                                         sent_full;
  logic                                                       lead_paired;
  logic [NIBBLE_COUNT_WIDTH-1:0]                              lead_second_nibbles;
  logic [STREAMS-1:0]                                         chosen;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         copy_valid;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         copy_restart;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         copy_joined;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] copy_nibbles;
  logic [STREAMS-1:0]                                         write_order;
  logic [STREAMS-1:0]                                         merge_order;
  logic [STREAMS-1:0]                                         write_restart_order;
  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]                 write_nibbles_order;

  assign turn_next = {turn[STREAMS-2:0], turn[STREAMS-1]};

  // Route the FIFO writes to their positions
  // Each position keeps its own one-hot stream register, a rotated copy of
  // the turn, so that the late write inputs meet a select of small fanout.
  // A merge writes the joined length into the tail's slot, as the FIFO does.
  // The selector forms the join decision itself: the copy already lacks the
  // entries that the FIFO pops in this cycle, so only the parts of the
  // decision that start from flops come from the FIFO, and the pops stay off
  // the sums. The FIFO that leads the order keeps the entry behind its head
  // whole, so position 0 joins only behind its second entry. A check compares
  // the decision with the FIFO's.
  logic [STREAMS-1:0][STREAMS-1:0] position_stream;

  always_ff @(posedge clk) begin
    for (int position = 0; position < STREAMS; position++) begin
      logic [STREAMS-1:0] current;
      current = position_stream[position];
      if (rst) begin
        position_stream[position] <= STREAMS'(1) << position;
      end else begin
        position_stream[position] <= {current[STREAMS-2:0], current[STREAMS-1]};
      end
    end
  end

  always_comb begin
    for (int position = 0; position < STREAMS; position++) begin
      logic [STREAMS-1:0]            select;
      logic [FIFO_DEPTH-1:0]         valid_row;
      logic                          join_ready;
      logic [NIBBLE_COUNT_WIDTH-1:0] nibbles;
      logic [NIBBLE_COUNT_WIDTH-1:0] join_nibbles;
      select = position_stream[position];
      valid_row = copy_valid[position];
      join_ready = (select & fifo_join) != '0;
      merge_order[position] = join_ready & valid_row[position == 0 ? 2 : 1];
      write_order[position] = (select & fifo_write) != '0 && !merge_order[position];
      write_restart_order[position] = (select & fifo_restart) != '0;
      nibbles = '0;
      join_nibbles = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        nibbles = nibbles | ({NIBBLE_COUNT_WIDTH{select[stream]}} & fifo_nibbles[stream]);
        join_nibbles = join_nibbles | ({NIBBLE_COUNT_WIDTH{select[stream]}} & fifo_join_nibbles[stream]);
      end
      write_nibbles_order[position] = merge_order[position] ? join_nibbles : nibbles;
    end
  end

  // Prepare each position for every outcome of the choice
  // Rows are copied whole into locals before single entries are picked, to
  // stay within what Icarus elaborates. The kept row is the copy after the
  // write alone, the taken row the copy after the write and a pop, and the
  // paired row the copy after the write and a pop of two, which only the
  // first position uses. A joined flag marks each entry that holds joined
  // tokens, and a stream is behind where its next head is joined or has an
  // entry behind it.
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         kept_valid;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         kept_restart;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] kept_nibbles;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         taken_valid;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         taken_restart;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] taken_nibbles;
  logic [STREAMS-1:0]                                         kept_head_valid;
  logic [STREAMS-1:0]                                         kept_head_restart;
  logic [STREAMS-1:0]                                         kept_head_long;
  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]                 kept_head_nibbles;
  logic [STREAMS-1:0]                                         taken_head_valid;
  logic [STREAMS-1:0]                                         taken_head_restart;
  logic [STREAMS-1:0]                                         taken_head_long;
  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]                 taken_head_nibbles;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         paired_valid;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         paired_restart;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] paired_nibbles;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         kept_joined;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         taken_joined;
  logic [STREAMS-1:0][FIFO_DEPTH-1:0]                         paired_joined;
  logic [STREAMS-1:0]                                         kept_behind;
  logic [STREAMS-1:0]                                         taken_behind;
  logic [STREAMS-1:0]                                         paired_behind;
  logic [STREAMS-1:0]                                         paired_head_valid;
  logic [STREAMS-1:0]                                         paired_head_restart;
  logic [STREAMS-1:0]                                         paired_head_long;
  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]                 paired_head_nibbles;
  logic [STREAMS-1:0]                                         kept_second_ready;
  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]                 kept_second_nibbles;
  logic [STREAMS-1:0]                                         taken_second_ready;
  logic [STREAMS-1:0][NIBBLE_COUNT_WIDTH-1:0]                 taken_second_nibbles;

  always_comb begin
    for (int position = 0; position < STREAMS; position++) begin
      logic [FIFO_DEPTH-1:0]                         valid_row;
      logic [FIFO_DEPTH-1:0]                         restart_row;
      logic [FIFO_DEPTH-1:0]                         joined_row;
      logic [FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] nibbles_row;
      logic [FIFO_DEPTH-1:0]                         joined_hold;
      logic [FIFO_DEPTH-1:0]                         joined_shift;
      logic [FIFO_DEPTH-1:0]                         joined_pair;
      logic [FIFO_DEPTH-1:0]                         tail_row;
      logic [FIFO_DEPTH-1:0]                         restart_hold;
      logic [FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] nibbles_hold;
      logic [FIFO_DEPTH-1:0]                         restart_shift;
      logic [FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] nibbles_shift;
      logic [FIFO_DEPTH-1:0]                         restart_pair;
      logic [FIFO_DEPTH-1:0][NIBBLE_COUNT_WIDTH-1:0] nibbles_pair;
      logic [FIFO_DEPTH-1:0]                         valid_hold;
      logic [FIFO_DEPTH-1:0]                         valid_shift;
      logic [FIFO_DEPTH-1:0]                         valid_pair;
      logic [FIFO_DEPTH-1:0]                         shifted;
      logic [FIFO_DEPTH-1:0]                         shifted_two;
      logic [FIFO_DEPTH-1:0]                         slot_hold;
      logic [FIFO_DEPTH-1:0]                         slot_shift;
      logic [FIFO_DEPTH-1:0]                         slot_pair;
      valid_row = copy_valid[position];
      restart_row = copy_restart[position];
      joined_row = copy_joined[position];
      nibbles_row = copy_nibbles[position];
      tail_row = valid_row & ~(valid_row >> 1);
      shifted = valid_row >> 1;
      shifted_two = valid_row >> 2;
      slot_hold = {FIFO_DEPTH{write_order[position]}} & ~valid_row & {valid_row[FIFO_DEPTH-2:0], 1'b1}
                | {FIFO_DEPTH{merge_order[position]}} & tail_row;
      slot_shift = {FIFO_DEPTH{write_order[position]}} & ~shifted & {shifted[FIFO_DEPTH-2:0], 1'b1}
                 | {FIFO_DEPTH{merge_order[position]}} & (tail_row >> 1);
      slot_pair = {FIFO_DEPTH{write_order[position]}} & ~shifted_two & {shifted_two[FIFO_DEPTH-2:0], 1'b1}
                | {FIFO_DEPTH{merge_order[position]}} & (tail_row >> 2);
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        logic                          restart_above;
        logic                          joined_above;
        logic                          joined_two_above;
        logic [NIBBLE_COUNT_WIDTH-1:0] nibbles_above;
        logic                          restart_two_above;
        logic [NIBBLE_COUNT_WIDTH-1:0] nibbles_two_above;
        restart_above = slot < FIFO_DEPTH - 1 ? restart_row[(slot + 1) % FIFO_DEPTH] : 1'b0;
        nibbles_above = slot < FIFO_DEPTH - 1 ? nibbles_row[(slot + 1) % FIFO_DEPTH] : '0;
        restart_two_above = slot < FIFO_DEPTH - 2 ? restart_row[(slot + 2) % FIFO_DEPTH] : 1'b0;
        joined_above = slot < FIFO_DEPTH - 1 ? joined_row[(slot + 1) % FIFO_DEPTH] : 1'b0;
        joined_two_above = slot < FIFO_DEPTH - 2 ? joined_row[(slot + 2) % FIFO_DEPTH] : 1'b0;
        nibbles_two_above = slot < FIFO_DEPTH - 2 ? nibbles_row[(slot + 2) % FIFO_DEPTH] : '0;
        restart_hold[slot] = slot_hold[slot] ? write_restart_order[position] : restart_row[slot];
        nibbles_hold[slot] = slot_hold[slot] ? write_nibbles_order[position] : nibbles_row[slot];
        restart_shift[slot] = slot_shift[slot] ? write_restart_order[position] : restart_above;
        nibbles_shift[slot] = slot_shift[slot] ? write_nibbles_order[position] : nibbles_above;
        restart_pair[slot] = slot_pair[slot] ? write_restart_order[position] : restart_two_above;
        nibbles_pair[slot] = slot_pair[slot] ? write_nibbles_order[position] : nibbles_two_above;
        joined_hold[slot] = slot_hold[slot] ? merge_order[position] : joined_row[slot];
        joined_shift[slot] = slot_shift[slot] ? merge_order[position] : joined_above;
        joined_pair[slot] = slot_pair[slot] ? merge_order[position] : joined_two_above;
      end
      valid_hold = valid_row | slot_hold;
      valid_shift = shifted | slot_shift;
      valid_pair = shifted_two | slot_pair;
      kept_valid[position] = valid_hold;
      kept_restart[position] = restart_hold;
      kept_nibbles[position] = nibbles_hold;
      taken_valid[position] = valid_shift;
      taken_restart[position] = restart_shift;
      taken_nibbles[position] = nibbles_shift;
      paired_valid[position] = valid_pair;
      paired_restart[position] = restart_pair;
      paired_nibbles[position] = nibbles_pair;
      kept_joined[position] = joined_hold;
      taken_joined[position] = joined_shift;
      paired_joined[position] = joined_pair;
      kept_behind[position] = valid_hold[1] | (valid_hold[0] & joined_hold[0]);
      taken_behind[position] = valid_shift[1] | (valid_shift[0] & joined_shift[0]);
      paired_behind[position] = valid_pair[1] | (valid_pair[0] & joined_pair[0]);

      // Form the next head for both outcomes
      kept_head_valid[position] = valid_hold[0];
      kept_head_restart[position] = valid_hold[0] & restart_hold[0];
      kept_head_nibbles[position] = valid_hold[0] ? nibbles_hold[0] : '0;
      kept_head_long[position] = valid_hold[0] && nibbles_hold[0] > NIBBLE_COUNT_WIDTH'(LONG_NIBBLES);
      taken_head_valid[position] = valid_shift[0];
      taken_head_restart[position] = valid_shift[0] & restart_shift[0];
      taken_head_nibbles[position] = valid_shift[0] ? nibbles_shift[0] : '0;
      taken_head_long[position] = valid_shift[0] && nibbles_shift[0] > NIBBLE_COUNT_WIDTH'(LONG_NIBBLES);
      paired_head_valid[position] = valid_pair[0];
      paired_head_restart[position] = valid_pair[0] & restart_pair[0];
      paired_head_nibbles[position] = valid_pair[0] ? nibbles_pair[0] : '0;
      paired_head_long[position] = valid_pair[0] && nibbles_pair[0] > NIBBLE_COUNT_WIDTH'(LONG_NIBBLES);

      // Form the entry behind the next head, which a pair takes with it
      kept_second_ready[position] = valid_hold[1] & ~restart_hold[0] & ~restart_hold[1];
      kept_second_nibbles[position] = valid_hold[1] ? nibbles_hold[1] : '0;
      taken_second_ready[position] = valid_shift[1] & ~restart_shift[0] & ~restart_shift[1];
      taken_second_nibbles[position] = valid_shift[1] ? nibbles_shift[1] : '0;
    end
  end

  // Sum each group of four positions for every way the choice can end
  // The choice always takes a leading run of positions, so the next cycle's
  // group of positions 4g to 4g + 3, now positions 4g + 1 to 4g + 4, sees one
  // of five patterns. The running sums of every pattern are formed here, off
  // the loop, and the choice only selects one of them. The second group wraps
  // to position 0, which is taken whenever any of its other positions is.
  // The next first position counts its pair, and position 0 leaves the row
  // of its pair when it takes one. The sums are also formed with position 0
  // taking its head without the pair, since the pair yields to a stream that
  // is behind, and the pair's outcome only selects between them at the
  // register. A stream whose FIFO would hold two sent
  // entries takes no pair, so the first group's sums are also formed without
  // the second entry, and that flag, which comes from the pops, only selects
  // between them at the register.
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0][SUM_WIDTH-1:0]   pattern_sum;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0][SUM_WIDTH-1:0]   pattern_sum_blocked;
  logic                                                             lead_blocked;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0][COUNT_WIDTH-1:0] pattern_count;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0]                  pattern_restart;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0]                  pattern_double;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0][SUM_WIDTH-1:0]   single_sum;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0][COUNT_WIDTH-1:0] single_count;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0]                  single_restart;
  logic [GROUPS-1:0][PATTERNS-1:0][GROUP_SIZE-1:0]                  single_double;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   value;
        logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   value_blocked;
        logic [GROUP_SIZE-1:0][COUNT_WIDTH-1:0] count;
        logic [GROUP_SIZE-1:0]                  restart;
        logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   value_single;
        logic [GROUP_SIZE-1:0][COUNT_WIDTH-1:0] count_single;
        logic [GROUP_SIZE-1:0]                  restart_single;
        logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   sum;
        logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   sum_single;
        logic [GROUP_SIZE-1:0][COUNT_WIDTH-1:0] heads_single;
        logic [GROUP_SIZE-1:0]                  single_seen;
        logic [GROUP_SIZE-1:0]                  single_twice;
        logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   sum_blocked;
        logic [GROUP_SIZE-1:0][COUNT_WIDTH-1:0] heads;
        logic [GROUP_SIZE-1:0]                  restart_seen;
        logic [GROUP_SIZE-1:0]                  restart_twice;
        logic                                   seen;
        logic                                   twice;
        for (int slot = 0; slot < GROUP_SIZE; slot++) begin
          int  position;
          logic taken;
          position = (GROUP_SIZE * group + slot + 1) % STREAMS;
          taken = pattern_takes(group, pattern, slot);
          if (position == 0 && taken && lead_paired) begin
            value[slot] = SUM_WIDTH'(paired_head_nibbles[position]);
            count[slot] = COUNT_WIDTH'(paired_head_valid[position]);
            restart[slot] = paired_head_restart[position];
          end else if (taken) begin
            value[slot] = SUM_WIDTH'(taken_head_nibbles[position]);
            count[slot] = COUNT_WIDTH'(taken_head_valid[position]);
            restart[slot] = taken_head_restart[position];
          end else begin
            value[slot] = SUM_WIDTH'(kept_head_nibbles[position]);
            count[slot] = COUNT_WIDTH'(kept_head_valid[position]);
            restart[slot] = kept_head_restart[position];
          end
          if (position == 0 && taken) begin
            value_single[slot] = SUM_WIDTH'(taken_head_nibbles[position]);
            count_single[slot] = COUNT_WIDTH'(taken_head_valid[position]);
            restart_single[slot] = taken_head_restart[position];
          end else begin
            value_single[slot] = value[slot];
            count_single[slot] = count[slot];
            restart_single[slot] = restart[slot];
          end
          value_blocked[slot] = value[slot];
          if (position == 1) begin
            if (taken) begin
              value[slot] = value[slot] + SUM_WIDTH'(taken_second_ready[position] ? taken_second_nibbles[position] : '0);
            end else begin
              value[slot] = value[slot] + SUM_WIDTH'(kept_second_ready[position] ? kept_second_nibbles[position] : '0);
              value_blocked[slot] = value[slot];
            end
          end
        end
        sum[0] = value[0];
        sum[1] = value[0] + value[1];
        sum[2] = sum[1] + value[2];
        sum[3] = sum[1] + (value[2] + value[3]);
        sum_blocked[0] = value_blocked[0];
        sum_blocked[1] = value_blocked[0] + value_blocked[1];
        sum_blocked[2] = sum_blocked[1] + value_blocked[2];
        sum_blocked[3] = sum_blocked[1] + (value_blocked[2] + value_blocked[3]);
        sum_single[0] = value_single[0];
        sum_single[1] = value_single[0] + value_single[1];
        sum_single[2] = sum_single[1] + value_single[2];
        sum_single[3] = sum_single[1] + (value_single[2] + value_single[3]);
        heads_single[0] = count_single[0];
        heads_single[1] = count_single[0] + count_single[1];
        heads_single[2] = heads_single[1] + count_single[2];
        heads_single[3] = heads_single[1] + (count_single[2] + count_single[3]);
        heads[0] = count[0];
        heads[1] = count[0] + count[1];
        heads[2] = heads[1] + count[2];
        heads[3] = heads[1] + (count[2] + count[3]);
        seen = 1'b0;
        twice = 1'b0;
        for (int slot = 0; slot < GROUP_SIZE; slot++) begin
          twice = twice | (seen & restart[slot]);
          seen = seen | restart[slot];
          restart_seen[slot] = seen;
          restart_twice[slot] = twice;
        end
        seen = 1'b0;
        twice = 1'b0;
        for (int slot = 0; slot < GROUP_SIZE; slot++) begin
          twice = twice | (seen & restart_single[slot]);
          seen = seen | restart_single[slot];
          single_seen[slot] = seen;
          single_twice[slot] = twice;
        end
        pattern_sum[group][pattern] = sum;
        pattern_sum_blocked[group][pattern] = sum_blocked;
        pattern_count[group][pattern] = heads;
        pattern_restart[group][pattern] = restart_seen;
        pattern_double[group][pattern] = restart_twice;
        single_sum[group][pattern] = sum_single;
        single_count[group][pattern] = heads_single;
        single_restart[group][pattern] = single_seen;
        single_double[group][pattern] = single_twice;
      end
    end
  end

  // Register the heads and the group sums
  // The head registers hold the lengths of waiting entries only, zero
  // otherwise.
  logic [STREAMS-1:0]                                    order_valid;
  logic [STREAMS-1:0]                                    order_restart;
  logic [STREAMS-1:0]                                    order_long;
  logic [STREAMS-1:0]                                    order_behind;
  logic [NIBBLE_COUNT_WIDTH-1:0]                         order_nibbles [STREAMS];
  logic [GROUPS-1:0][GROUP_SIZE-1:0][SUM_WIDTH-1:0]      group_sum;
  logic [GROUPS-1:0][GROUP_SIZE-1:0][COUNT_WIDTH-1:0]    group_count;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]                     group_restart;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]                     group_double;
  logic [GROUPS-1:0][PATTERNS-1:0]                       pattern_select;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      pattern_select[group] = '0;
      pattern_select[group][0] = 1'b1;
      for (int pattern = 1; pattern <= GROUP_SIZE; pattern++) begin
        if (fits[pattern_end(group, pattern)]) begin
          pattern_select[group] = '0;
          pattern_select[group][pattern] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < STREAMS; position++) begin
      int next;
      next = (position + 1) % STREAMS;
      if (rst) begin
        copy_valid[position] <= '0;
        order_valid[position] <= 1'b0;
        order_restart[position] <= 1'b0;
        order_long[position] <= 1'b0;
        order_behind[position] <= 1'b0;
        order_nibbles[position] <= '0;
      end else if (next == 0 && pair_go) begin
        copy_valid[position] <= paired_valid[next];
        order_valid[position] <= paired_head_valid[next];
        order_restart[position] <= paired_head_restart[next];
        order_long[position] <= paired_head_long[next];
        order_behind[position] <= paired_behind[next];
        order_nibbles[position] <= paired_head_nibbles[next];
      end else if (fits[next]) begin
        copy_valid[position] <= taken_valid[next];
        order_valid[position] <= taken_head_valid[next];
        order_restart[position] <= taken_head_restart[next];
        order_long[position] <= taken_head_long[next];
        order_behind[position] <= taken_behind[next];
        order_nibbles[position] <= taken_head_nibbles[next];
      end else begin
        copy_valid[position] <= kept_valid[next];
        order_valid[position] <= kept_head_valid[next];
        order_restart[position] <= kept_head_restart[next];
        order_long[position] <= kept_head_long[next];
        order_behind[position] <= kept_behind[next];
        order_nibbles[position] <= kept_head_nibbles[next];
      end
      if (next == 0 && pair_go) begin
        copy_restart[position] <= paired_restart[next];
        copy_joined[position] <= paired_joined[next];
        copy_nibbles[position] <= paired_nibbles[next];
      end else begin
        copy_restart[position] <= fits[next] ? taken_restart[next] : kept_restart[next];
        copy_joined[position] <= fits[next] ? taken_joined[next] : kept_joined[next];
        copy_nibbles[position] <= fits[next] ? taken_nibbles[next] : kept_nibbles[next];
      end
    end
    if (rst) begin
      lead_paired <= 1'b0;
      lead_second_nibbles <= '0;
    end else if (fits[1]) begin
      lead_paired <= taken_second_ready[1] & ~lead_blocked;
      lead_second_nibbles <= taken_second_nibbles[1];
    end else begin
      lead_paired <= kept_second_ready[1];
      lead_second_nibbles <= kept_second_nibbles[1];
    end
    for (int group = 0; group < GROUPS; group++) begin
      logic [PATTERNS-1:0] select;
      select = pattern_select[group];
      if (rst) begin
        group_sum[group] <= '0;
        group_count[group] <= '0;
        group_restart[group] <= '0;
        group_double[group] <= '0;
      end else begin
        group_sum[group] <= '0;
        group_count[group] <= '0;
        group_restart[group] <= '0;
        group_double[group] <= '0;
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          if (select[pattern] && group == GROUPS - 1 && !pair_go) begin
            group_sum[group] <= single_sum[group][pattern];
            group_count[group] <= single_count[group][pattern];
            group_restart[group] <= single_restart[group][pattern];
            group_double[group] <= single_double[group][pattern];
          end else if (select[pattern]) begin
            group_sum[group] <= lead_blocked ? pattern_sum_blocked[group][pattern] : pattern_sum[group][pattern];
            group_count[group] <= pattern_count[group][pattern];
            group_restart[group] <= pattern_restart[group][pattern];
            group_double[group] <= pattern_double[group][pattern];
          end
        end
      end
    end
    if (rst) begin
      turn <= STREAMS'(1);
    end else begin
      turn <= turn_next;
    end
  end

  assign fifo_pop = chosen;

  // Open the choice
  // The buffer room and a pad command gate only the final fit, to keep them
  // off the sums.
  logic choice_open;

  assign choice_open = buffer_room & ~pad_due;

  // Join the two groups into running sums along the order
  logic [SUM_WIDTH-1:0]   nibble_sum [STREAMS];
  logic [COUNT_WIDTH-1:0] head_sum [STREAMS];
  logic [STREAMS-1:0]     restart_any;
  logic [STREAMS-1:0]     restart_two;

  always_comb begin
    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
      logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   first_sum;
      logic [GROUP_SIZE-1:0][SUM_WIDTH-1:0]   second_sum;
      logic [GROUP_SIZE-1:0][COUNT_WIDTH-1:0] first_count;
      logic [GROUP_SIZE-1:0][COUNT_WIDTH-1:0] second_count;
      logic [GROUP_SIZE-1:0]                  first_restart;
      logic [GROUP_SIZE-1:0]                  second_restart;
      logic [GROUP_SIZE-1:0]                  first_double;
      logic [GROUP_SIZE-1:0]                  second_double;
      first_sum = group_sum[0];
      second_sum = group_sum[1];
      first_count = group_count[0];
      second_count = group_count[1];
      first_restart = group_restart[0];
      second_restart = group_restart[1];
      first_double = group_double[0];
      second_double = group_double[1];
      nibble_sum[slot] = first_sum[slot];
      head_sum[slot] = first_count[slot];
      restart_any[slot] = first_restart[slot];
      restart_two[slot] = first_double[slot];
      nibble_sum[GROUP_SIZE + slot] = first_sum[GROUP_SIZE-1] + second_sum[slot];
      head_sum[GROUP_SIZE + slot] = first_count[GROUP_SIZE-1] + second_count[slot];
      restart_any[GROUP_SIZE + slot] = first_restart[GROUP_SIZE-1] | second_restart[slot];
      restart_two[GROUP_SIZE + slot] = first_double[GROUP_SIZE-1] | second_double[slot]
                                     | (first_restart[GROUP_SIZE-1] & second_restart[slot]);
    end
  end

  // Decide whether an overflow token goes
  // The overflow token goes in a cycle in which every head is taken and
  // still fits beside it, so that it never makes a head wait and never takes
  // the room in which a stream that is behind catches up. A head that waits
  // at full rate costs its stream a header, and that drop would call for
  // another overflow token. Only after OVERFLOW_PATIENCE cycles of
  // waiting, when the heads keep the words full, is it budgeted first, and
  // then it still waits while the first entry is a sync with a token too
  // long to share the word with it, so that entry is never held back either.
  // While any hit is among the heads, it also waits until the last head in
  // the order is a hit, because a hit that waits joins the stream's next hit
  // and catches up, where a residual token often never finds the room.
  localparam int OVERFLOW_PATIENCE = 16;
  localparam int PATIENCE_WIDTH = $clog2(OVERFLOW_PATIENCE + 1);

  logic [STREAMS-1:0]        overflow_waiting;
  logic                      overflow_ready;
  logic                      first_long;
  logic                      last_hit;
  logic                      any_hit;
  logic                      overflow_beside;
  logic                      overflow_first;
  logic                      overflow_go;
  logic [PATIENCE_WIDTH-1:0] overflow_wait;
  logic                      overflow_due;
  logic [STREAMS-1:0]        fits_alone;
  logic [STREAMS-1:0]        fits_beside;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      overflow_waiting[stream] = overflow_count[stream] != '0 && !overflow_take[stream];
    end
    last_hit = 1'b0;
    any_hit = 1'b0;
    for (int position = 0; position < STREAMS; position++) begin
      if (order_valid[position] && head_sum[position] <= COUNT_WIDTH'(LANES)) begin
        last_hit = !order_restart[position] && order_nibbles[position] == NIBBLE_COUNT_WIDTH'(3);
        any_hit = any_hit | last_hit;
      end
    end
    first_long = 1'b0;
    for (int position = 0; position < STREAMS; position++) begin
      if (head_sum[position] == COUNT_WIDTH'(1) && order_restart[position] && order_long[position]) begin
        first_long = 1'b1;
      end
    end
  end

  assign overflow_ready = (overflow_waiting != '0) & buffer_room & ~pad_due;
  assign overflow_beside = (fits_alone & ~fits_beside) == '0 && (order_valid & ~fits_alone) == '0;
  assign overflow_first = overflow_ready & overflow_due & ~first_long & (last_hit | ~any_hit);
  assign overflow_go = overflow_ready & (overflow_beside | overflow_first) & ~first_long;

  always_ff @(posedge clk) begin
    if (rst || overflow_go || !overflow_ready) begin
      overflow_wait <= '0;
      overflow_due <= 1'b0;
    end else if (!overflow_due) begin
      overflow_wait <= overflow_wait + PATIENCE_WIDTH'(1);
      overflow_due <= overflow_wait == PATIENCE_WIDTH'(OVERFLOW_PATIENCE - 1);
    end
  end

  // Find the entries that fit
  // Every condition is a prefix condition, so the positions that fit are
  // always a leading run, and the entries taken are the valid ones among
  // them. The budget with the overflow token and the one without it are
  // compared in parallel. The budget with it applies only where the token is
  // due, since where it goes beside the heads both budgets take the same
  // run. An empty position updates the same way taken or not, so the copy
  // follows the fit alone.
  //
  // A batch without a sync may fill two words less the residue that it
  // meets, since the packer sends one word a cycle and keeps the rest. The
  // head of a stream that is behind then finds room beside the other
  // streams' heads even where their tokens fill most of each word. A sync
  // starts a word, so its batch stays within one word.
  //
  // The sums count the lead's pair. The fit without the pair compares the
  // same sums with every budget raised by the pair's second entry, which
  // comes from registers, and the pair's outcome selects between the two.
  logic [5:0]           residue_nibbles;
  logic [SUM_WIDTH-1:0] room_word;
  logic [SUM_WIDTH-1:0] room_overflow;
  logic [SUM_WIDTH-1:0] pair_extra;
  logic [SUM_WIDTH-1:0] single_word;
  logic [SUM_WIDTH-1:0] single_overflow;
  logic [SUM_WIDTH-1:0] single_sync;
  logic [SUM_WIDTH-1:0] single_both;
  logic [STREAMS-1:0]   fits_paired;
  logic [STREAMS-1:0]   fits_single;
  logic [STREAMS-1:0]   alone_paired;
  logic [STREAMS-1:0]   alone_single;
  logic [STREAMS-1:0]   beside_paired;
  logic [STREAMS-1:0]   beside_single;

  assign room_word = SUM_WIDTH'(2 * WORD_NIBBLES) - SUM_WIDTH'(residue_nibbles);
  assign room_overflow = SUM_WIDTH'(2 * WORD_NIBBLES - OVERFLOW_NIBBLES) - SUM_WIDTH'(residue_nibbles);
  assign pair_extra = lead_paired ? SUM_WIDTH'(lead_second_nibbles) : '0;
  assign single_word = room_word + pair_extra;
  assign single_overflow = room_overflow + pair_extra;
  assign single_sync = SUM_WIDTH'(WORD_NIBBLES - SYNC_NIBBLES) + pair_extra;
  assign single_both = SUM_WIDTH'(WORD_NIBBLES - SYNC_NIBBLES - OVERFLOW_NIBBLES) + pair_extra;

  always_comb begin
    for (int position = 0; position < STREAMS; position++) begin
      logic within_word;
      logic within_overflow;
      logic within_sync;
      logic within_both;
      logic single_within_word;
      logic single_within_overflow;
      logic single_within_sync;
      logic single_within_both;
      logic allowed;
      within_word = nibble_sum[position] <= room_word;
      within_overflow = nibble_sum[position] <= room_overflow;
      within_sync = nibble_sum[position] <= SUM_WIDTH'(WORD_NIBBLES - SYNC_NIBBLES);
      within_both = nibble_sum[position] <= SUM_WIDTH'(WORD_NIBBLES - SYNC_NIBBLES - OVERFLOW_NIBBLES);
      single_within_word = nibble_sum[position] <= single_word;
      single_within_overflow = nibble_sum[position] <= single_overflow;
      single_within_sync = nibble_sum[position] <= single_sync;
      single_within_both = nibble_sum[position] <= single_both;
      allowed = choice_open & (head_sum[position] <= COUNT_WIDTH'(LANES)) & ~restart_two[position];
      alone_paired[position] = allowed & (restart_any[position] ? within_sync : within_word);
      beside_paired[position] = allowed & (restart_any[position] ? within_both : within_overflow);
      alone_single[position] = allowed & (restart_any[position] ? single_within_sync : single_within_word);
      beside_single[position] = allowed & (restart_any[position] ? single_within_both : single_within_overflow);
      fits_paired[position] = overflow_first ? beside_paired[position] : alone_paired[position];
      fits_single[position] = overflow_first ? beside_single[position] : alone_single[position];
    end

    // Let the pair go only where no head of a stream that is behind waits
    pair_cut = (order_valid & order_behind & ~fits_paired) != '0;
    pair_go = lead_paired & fits_paired[0] & ~pair_cut;
    lead_single = lead_paired & ~pair_go;
    fits = lead_single ? fits_single : fits_paired;
    fits_alone = lead_single ? alone_single : alone_paired;
    fits_beside = lead_single ? beside_single : beside_paired;
    take = order_valid & fits;
  end

  // Take the entry behind the first head with it
  // A stream that fell behind catches up when it leads the order, which it
  // does once in eight cycles. The pair is known a cycle ahead and counted in
  // the sums like one entry, and it never holds a restart. The pair goes only
  // where it fits and no head of a stream that is behind, one whose next
  // head holds joined tokens or has an entry behind it, would wait for it.
  // Otherwise the first head goes without its second entry and the other
  // heads are chosen as without a pair. At exactly one word of tokens a
  // cycle a pair that made such a head wait would only move the backlog to a
  // stream that already has one, and its tokens would wait too long. The FIFO joins no token into the entry behind
  // its head while it leads the order, since that entry may leave in the
  // pair. The guard does not wait for the pair flag, to keep the flag off the
  // join decision, and each FIFO takes it from the next turn. A FIFO shifts
  // by one entry a cycle and counts the entries that a pair left in it as
  // sent. The selector follows each count and pairs no stream whose FIFO
  // would then hold more than two.

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [2:0] removed;
      removed = 3'(fifo_sent[stream]) + 3'(fifo_pop[stream]) + 3'(fifo_pop_second[stream]);
      sent_next[stream] = removed != '0 ? 2'(removed - 3'd1) : 2'd0;
      sent_full[stream] = sent_next[stream] == 2'd2;
    end
  end

  assign lead_blocked = (sent_full & turn_next) != '0;

  assign lead_next = turn_next;

  assign choose = unrotate(take, turn);

  // Follow the packer's residue
  // The end of the batch, the residue after it and the word that it sends
  // are formed at every position and for both outcomes of the overflow
  // token, off the fit, so that the fit only selects. A sync pads a partly
  // filled residue to a whole word in front of it. A pad command sends the
  // residue alone. Both are also formed without the lead's pair, whose
  // outcome selects between them.
  logic [STREAMS:0]                position_last;
  logic [STREAMS:0][5:0]           position_start;
  logic [STREAMS:0][1:0][1:0][5:0] position_residue;
  logic [STREAMS:0][1:0][1:0]      position_emit;
  logic [5:0]                      residue_start;
  logic [1:0][1:0][5:0]            residue_variant;
  logic [1:0][1:0]                 emit_variant;
  logic [1:0][5:0]                 residue_after;
  logic [1:0]                      emit_after;
  logic [5:0]                      residue_next;
  logic                            emit_next;

  always_comb begin
    for (int position = 0; position <= STREAMS; position++) begin
      logic [SUM_WIDTH-1:0] taken;
      logic                 synced;
      if (position == 0) begin
        taken = '0;
        synced = 1'b0;
        position_last[position] = !fits[0];
      end else begin
        taken = nibble_sum[position - 1];
        synced = restart_any[position - 1];
        position_last[position] = fits[position - 1] && (position == STREAMS || !fits[position % STREAMS]);
      end
      if (synced) begin
        position_start[position] = residue_nibbles != '0 ? 6'(WORD_NIBBLES) : 6'd0;
      end else begin
        position_start[position] = residue_nibbles;
      end
      for (int single = 0; single < 2; single++) begin
        for (int overflow = 0; overflow < 2; overflow++) begin
          logic [SUM_WIDTH-1:0] batch_end;
          batch_end = SUM_WIDTH'(position_start[position]) + taken - (single == 1 && position > 0 ? pair_extra : '0)
                    + (synced ? SUM_WIDTH'(SYNC_NIBBLES) : '0) + (overflow == 1 ? SUM_WIDTH'(OVERFLOW_NIBBLES) : '0);
          position_emit[position][single][overflow] = batch_end >= SUM_WIDTH'(WORD_NIBBLES);
          position_residue[position][single][overflow] = position_emit[position][single][overflow]
                                                       ? 6'(batch_end - SUM_WIDTH'(WORD_NIBBLES)) : 6'(batch_end);
        end
      end
    end
    residue_start = '0;
    residue_variant = '0;
    emit_variant = '0;
    for (int position = 0; position <= STREAMS; position++) begin
      if (position_last[position]) begin
        residue_start = residue_start | position_start[position];
        residue_variant = residue_variant | position_residue[position];
        emit_variant = emit_variant | position_emit[position];
      end
    end
    residue_after = residue_variant[lead_single];
    emit_after = emit_variant[lead_single];
    if (pad_issue) begin
      emit_next = residue_nibbles != '0;
      residue_next = '0;
    end else begin
      emit_next = emit_after[overflow_go];
      residue_next = residue_after[overflow_go];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residue_nibbles <= '0;
      batch_start <= '0;
      batch_emit <= 1'b0;
    end else begin
      residue_nibbles <= residue_next;
      batch_start <= residue_start;
      batch_emit <= emit_next;
    end
  end

  // Assign lanes in order
  // Lane 0 takes the first entry, which always starts at nibble 0 of the batch.
  // A lane's stream and offset are formed from the rank alone, and the fit
  // only decides whether the lane is used, which keeps it to the last gates.
  // A lane that is not used has no select, so its offset does not matter.
  logic [LANES-1:0][STREAMS-1:0] lane_select_next;
  logic [LANES-1:1][5:0]         lane_offset_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [STREAMS-1:0] ranked;
      logic               used;
      for (int position = 0; position < STREAMS; position++) begin
        ranked[position] = order_valid[position] && head_sum[position] == COUNT_WIDTH'(lane + 1);
      end
      used = (ranked & fits) != '0;
      lane_select_next[lane] = used ? unrotate(ranked, turn) : '0;
    end
    for (int lane = 1; lane < LANES; lane++) begin
      lane_offset_next[lane] = '0;
      for (int position = 1; position < STREAMS; position++) begin
        if (order_valid[position] && head_sum[position] == COUNT_WIDTH'(lane + 1)) begin
          lane_offset_next[lane] = lane_offset_next[lane]
                                 | (lead_single ? nibble_sum[position - 1][5:0] - pair_extra[5:0]
                                                : nibble_sum[position - 1][5:0]);
        end
      end
    end
  end

  // Choose the overflow stream in turn
  // The count is taken in the cycle after the choice, when the packer reads
  // it, and a stream whose count is being taken is not chosen again.
  logic [2:0] overflow_pointer;
  logic [2:0] overflow_pick;
  logic       overflow_found;

  always_comb begin
    overflow_pick = overflow_pointer;
    overflow_found = 1'b0;
    for (int offset = 0; offset < STREAMS; offset++) begin
      logic [2:0] stream;
      stream = overflow_pointer + 3'(offset);
      if (overflow_waiting[stream] && !overflow_found) begin
        overflow_pick = stream;
        overflow_found = 1'b1;
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      overflow_take[stream] = overflow_valid && overflow_stream == 3'(stream);
    end
  end

  // Register the batch
  always_ff @(posedge clk) begin
    chosen_restart <= unrotate(order_restart, turn);
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [NIBBLE_COUNT_WIDTH-1:0] picked;
      picked = '0;
      for (int position = 0; position < STREAMS; position++) begin
        picked = picked | ({NIBBLE_COUNT_WIDTH{turn[(stream + STREAMS - position) % STREAMS]}} & order_nibbles[position]);
      end
      chosen_nibbles[stream] <= picked;
    end
    overflow_stream <= overflow_pick;
  end

  // Copy the lane offsets, one copy for each quarter of the placed batch
  // The second entry of a pair follows the first head.
  for (genvar copy = 0; copy < OFFSET_COPIES; copy++) begin : g_offset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_offset[copy] <= lane_offset_next;
      second_offset[copy] <= order_nibbles[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen <= '0;
      fifo_pop_second <= '0;
      second_nibbles <= '0;
      fifo_sent <= '0;
      lane_select <= '0;
      overflow_valid <= 1'b0;
      pad <= 1'b0;
      pad_flush <= 1'b0;
      overflow_pointer <= '0;
    end else begin
      chosen <= choose;
      fifo_pop_second <= pair_go ? turn : '0;
      fifo_sent <= sent_next;
      second_nibbles <= pair_go ? lead_second_nibbles : '0;
      lane_select <= lane_select_next;
      overflow_valid <= overflow_go;
      pad <= pad_issue;
      pad_flush <= pad_issue & flush_drained;
      if (overflow_go) begin
        overflow_pointer <= overflow_pick + 3'd1;
      end
    end
  end

  // Count entries in each stream, in round-robin order like the copy
  // Both outcomes of the choice are formed first, so the choice only selects.
  logic [STREAMS-1:0]                  entry_order;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] in_flight_kept;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] in_flight_taken;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] in_flight_next;
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] flush_left_taken;
  logic [ENTRY_WIDTH-1:0]              in_flight_paired;

  assign entry_order = rotate(entry_taken, turn);

  always_comb begin
    for (int position = 0; position < STREAMS; position++) begin
      in_flight_kept[position] = in_flight[position] + ENTRY_WIDTH'(entry_order[position])
                               - ENTRY_WIDTH'(merge_order[position]);
      in_flight_taken[position] = in_flight_kept[position] - ENTRY_WIDTH'(1);
      in_flight_next[position] = take[position] ? in_flight_taken[position] : in_flight_kept[position];
      flush_left_taken[position] = flush_left[position] - ENTRY_WIDTH'(1);
    end
    in_flight_paired = in_flight_kept[0] - ENTRY_WIDTH'(2);
    if (pair_go) begin
      in_flight_next[0] = in_flight_paired;
    end
  end

  // Track the flush
  // Each stream counts down the entries it held at the flush point. Entries
  // leave a FIFO in order, so these are its next choices, and once every
  // count is zero the pad command follows them. Newer entries may still be
  // chosen meanwhile and can share the last word.
  always_comb begin
    flush_state_next = flush_state;
    flush_left_next = flush_left;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_request_seen) begin
          flush_left_next = in_flight_next;
          flush_state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        for (int position = 0; position < STREAMS; position++) begin
          if (take[position] && flush_left[position] != '0) begin
            flush_left_next[position] = flush_left_taken[position];
          end
        end
        if (pair_go && flush_left[0] > ENTRY_WIDTH'(1)) begin
          flush_left_next[0] = flush_left[0] - ENTRY_WIDTH'(2);
        end
        if (pad_issue && flush_drained) begin
          flush_state_next = FLUSH_WAIT;
        end
      end
      FLUSH_WAIT: begin
        if (flush_done) begin
          flush_state_next = FLUSH_RELEASE;
        end
      end
      default: begin
        if (!flush_request_seen) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      flush_left <= '0;
      flush_state <= FLUSH_IDLE;
      flush_drained <= 1'b0;
    end else begin
      for (int position = 0; position < STREAMS; position++) begin
        in_flight[position] <= in_flight_next[(position + 1) % STREAMS];
        flush_left[position] <= flush_left_next[(position + 1) % STREAMS];
      end
      flush_state <= flush_state_next;
      flush_drained <= flush_state == FLUSH_DRAIN && flush_left == '0 && !pad_issue;
    end
  end

  // Hold tokens apart while a flush drains
  // The flush counts the entries that it waits for, so no token may join an
  // entry between the flush point and the pad. The flag is a copy of the
  // state in a register of its own, because it travels to every FIFO.
  logic flush_draining;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_draining <= 1'b0;
    end else begin
      flush_draining <= flush_state_next == FLUSH_DRAIN;
    end
  end

  assign merge_allow = ~flush_draining;

  // Pad out the last word when tracing stops
  logic quiet;
  logic quiet_seen;

  assign quiet = enable == '0 && stream_busy == '0 && in_flight == '0 && overflow_waiting == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_seen <= 1'b1;
      stop_pending <= 1'b0;
    end else begin
      quiet_seen <= quiet;
      if (quiet && !quiet_seen) begin
        stop_pending <= 1'b1;
      end else if (pad_issue) begin
        stop_pending <= 1'b0;
      end
    end
  end

  // Restart streams periodically and on request
  logic [15:0]        word_count;
  logic               periodic_due;
  logic [STREAMS-1:0] periodic_restart;
  logic [STREAMS-1:0] periodic_request;
  logic [2:0]         periodic_pointer;
  logic [2:0]         periodic_pick;
  logic               periodic_found;

  assign periodic_due = word_emitted && sync_interval != '0 && word_count + 16'd1 >= sync_interval;

  always_comb begin
    periodic_pick = periodic_pointer;
    periodic_found = 1'b0;
    for (int offset = 0; offset < STREAMS; offset++) begin
      logic [2:0] stream;
      stream = periodic_pointer + 3'(offset);
      if (enable[stream] && !periodic_found) begin
        periodic_pick = stream;
        periodic_found = 1'b1;
      end
    end
    periodic_restart = '0;
    periodic_restart[periodic_pick] = periodic_due & periodic_found;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      periodic_pointer <= '0;
      periodic_request <= '0;
    end else begin
      // Restart the count while every stream is stopped, so that each enable
      // period runs at its own interval from its first word.
      if (enable == '0 || periodic_due) begin
        word_count <= '0;
      end else if (word_emitted) begin
        word_count <= word_count + 16'd1;
      end
      if (periodic_due && periodic_found) begin
        periodic_pointer <= periodic_pick + 3'd1;
      end
      periodic_request <= periodic_restart;
    end
  end

  assign restart_request = periodic_request | (sync_request_rise ? enable : '0);

  assign idle = in_flight == '0 && overflow_waiting == '0 && chosen == '0
             && !overflow_valid && !pad && !stop_pending && residue_nibbles == '0;

  // Check the entry counts, the copy and the leading run of fits
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int position = 0; position < STREAMS; position++) begin
        logic [FIFO_DEPTH-1:0] valid_row;
        valid_row = copy_valid[position];
        assert (in_flight[position] <= ENTRY_WIDTH'(CREDITS));
        assert (residue_nibbles <= 6'(WORD_NIBBLES));
        assert (!(write_order[position] && !take[position] && valid_row[FIFO_DEPTH-1]));
        assert (!(merge_order[position] && !valid_row[1]));
        assert (merge_order[position] == ((position_stream[position] & fifo_merge) != '0));
        assert (flush_draining == (flush_state == FLUSH_DRAIN));
        assert (position_stream[0] == turn);
        assert (!(pair_go && (order_valid & order_behind & ~take) != '0));
        if (position > 0) begin
          assert (!(fits[position] && !fits[position - 1]));
        end
      end
    end
  end

endmodule
