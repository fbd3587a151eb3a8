// In-flight table

module ctrl_inflight #(
  parameter int ENTRIES = 64,
  parameter int TAG_BITS = 6,
  parameter int JOIN_SLOTS = 8,
  parameter int ISSUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [TAG_BITS-1:0] search_tag,
  input  logic [5:0]  search_set,
  output logic        search_match,
  output logic        search_many,
  output logic [6:0]  search_index,
  output logic [3:0]  search_way,
  output logic        search_closing,
  output logic        search_victim,
  output logic [15:0] search_reserved,

  input  logic [6:0]  probe_index,
  output logic        probe_filled,
  output logic        probe_closing,
  output logic [1:0]  probe_readers,

  output logic        free_any,
  output logic [6:0]  free_index,
  output logic        join_room,

  input  logic        alloc_valid,
  input  logic [6:0]  alloc_index,
  input  logic [TAG_BITS-1:0] alloc_tag,
  input  logic [3:0]  alloc_way,
  input  logic [5:0]  alloc_set,
  input  logic        alloc_flush,
  input  logic        alloc_victim_dirty,
  input  logic        alloc_reader,
  input  logic [14:0] alloc_waiter,

  input  logic        join_valid,
  input  logic [6:0]  join_index,
  input  logic        join_first,
  input  logic [14:0] join_waiter,

  input  logic        filled_valid,
  input  logic [6:0]  filled_entry,
  input  logic        victim_sent_valid,
  input  logic [6:0]  victim_sent_entry,

  output logic        replay_valid,
  output logic [1:0]  replay_bank,
  output logic [1:0]  replay_way,
  output logic [5:0]  replay_set,
  output logic [1:0]  replay_groups,
  output logic [11:0] replay_id,
  output logic        replay_line,
  output logic        replay_error,
  input  logic        replay_ready,
  input  logic        replay_issued,

  input  logic        drain_start,
  input  logic [15:0] drain_ways,
  output logic        drain_busy,

  output logic [7:0]  used
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int SLOT_BITS = $clog2(JOIN_SLOTS);
  localparam int ISSUE_BITS = $clog2(ISSUE_DEPTH);

  // Entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] victim_dirty;
  logic [ENTRIES-1:0] victim_done;
  logic [ENTRIES-1:0] first_waiting;
  logic [1:0]         readers [ENTRIES];
  logic [TAG_BITS-1:0] tag [ENTRIES];
  logic [3:0]         way [ENTRIES];
  logic [5:0]         set [ENTRIES];
  logic [14:0]        first_waiter [ENTRIES];

  // Second waiters of joined entries
  logic [JOIN_SLOTS-1:0] slot_valid;
  logic [JOIN_SLOTS-1:0] slot_ready;
  logic [6:0]            slot_entry [JOIN_SLOTS];
  logic [14:0]           slot_waiter [JOIN_SLOTS];
  logic [JOIN_SLOTS-1:0] slot_free;
  logic [SLOT_BITS:0]    slots_free_count;
  logic [JOIN_SLOTS-1:0] slot_write;

  // Replays handed to the mover and not yet issued to a bank
  logic [6:0]            issue_entry [ISSUE_DEPTH];
  logic [ISSUE_BITS:0]   issue_count;
  logic                  issue_done;
  logic [6:0]            issue_head;

  // Closing pipeline
  logic [2:0]         close_valid;
  logic [6:0]         close_entry [3];

  logic [ENTRIES-1:0] line_hit;
  logic [ENTRIES-1:0] victim_hit;
  logic [ENTRIES-1:0] set_hit;
  logic [ENTRIES-1:0] closing_hit;
  logic [6:0]         drain_index;
  logic [6:0]         drain_clean;
  logic               drain_hit;
  logic [ENTRIES-1:0] line_found;
  logic [ENTRIES-1:0] set_found;
  logic [ENTRIES-1:0] retiring;
  logic [ENTRIES-1:0] free_candidates;
  logic               retire_found;
  logic [ENTRIES-1:0] retire_onehot;
  logic [6:0]         retire_pick;

  logic               even_found;
  logic               odd_found;
  logic [6:0]         even_pick;
  logic [6:0]         odd_pick;
  logic               even_free_valid;
  logic               odd_free_valid;
  logic [6:0]         even_free;
  logic [6:0]         odd_free;
  logic               even_taken;

  logic               replay_take;
  logic               replay_load;
  logic [ENTRIES-1:0] first_candidates;
  logic               first_found;
  logic [ENTRIES-1:0] first_onehot;
  logic [6:0]         first_pick;
  logic               slot_found;
  logic [SLOT_BITS-1:0] slot_index;
  logic               pick_valid;
  logic               pick_slot;
  logic [SLOT_BITS-1:0] pick_slot_index;
  logic [6:0]         pick_entry;
  logic               pick_next;
  logic [14:0]        replay_waiter;
  logic [6:0]         replay_entry;

  // Compare every entry with the searched set and part of the tag. A partial match is checked
  // at the verdict against the bank's own hit on the entry's way, which also compares the
  // instance, and two matches make the lookup retry, so a false match can only delay a lookup.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      set_hit[entry] = valid[entry] && set[entry] == search_set;
      line_hit[entry] = set_hit[entry] && tag[entry] == search_tag;
      victim_hit[entry] = set_hit[entry] && victim_dirty[entry] && !victim_done[entry];
      closing_hit[entry] = line_hit[entry] && closed[entry];
    end
  end

  always_ff @(posedge clk) begin
    line_found <= line_hit;
    set_found <= set_hit;
    search_victim <= |victim_hit;
    search_closing <= |closing_hit;
  end

  // Encode the matching entry and the ways held in the set
  always_comb begin
    search_index = '0;
    search_way = '0;
    search_reserved = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (line_found[entry]) begin
        search_index = search_index | 7'(entry);
        search_way = search_way | way[entry];
      end
      if (set_found[entry]) begin
        search_reserved[way[entry]] = 1'b1;
      end
    end
  end

  // Find whether one or several entries match, by a tree of pairs
  always_comb begin
    logic [ENTRIES-1:0] level_any;
    logic [ENTRIES-1:0] level_many;
    int width;
    level_any = line_found;
    level_many = '0;
    width = ENTRIES;
    while (width > 1) begin
      for (int pair = 0; pair < ENTRIES / 2; pair++) begin
        if (2 * pair + 1 < width) begin
          level_many[pair] = level_many[2 * pair] || level_many[2 * pair + 1] || (level_any[2 * pair] && level_any[2 * pair + 1]);
          level_any[pair] = level_any[2 * pair] || level_any[2 * pair + 1];
        end else if (2 * pair < width) begin
          level_many[pair] = level_many[2 * pair];
          level_any[pair] = level_any[2 * pair];
        end
      end
      width = (width + 1) / 2;
    end
    search_match = level_any[0];
    search_many = level_many[0];
  end

  // Scan one entry a cycle for a departing way. Fill masks of different instances never
  // overlap, so any entry on such a way belongs to the walked instance. The table is clean
  // once a whole pass has found none and no entry on those ways was allocated meanwhile.
  assign drain_hit = valid[drain_index[INDEX_BITS-1:0]] && drain_ways[way[drain_index[INDEX_BITS-1:0]]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_index <= '0;
      drain_clean <= '0;
    end else begin
      drain_index <= (drain_index == 7'(ENTRIES - 1)) ? 7'd0 : drain_index + 7'd1;
      if (drain_start || drain_hit || (alloc_valid && drain_ways[alloc_way])) begin
        drain_clean <= '0;
      end else if (drain_clean != 7'(ENTRIES)) begin
        drain_clean <= drain_clean + 7'd1;
      end
    end
  end

  assign drain_busy = drain_clean != 7'(ENTRIES);

  // Read one entry's state for the verdict
  assign probe_filled = filled[probe_index[INDEX_BITS-1:0]] || (filled_valid && filled_entry == probe_index);
  assign probe_closing = closed[probe_index[INDEX_BITS-1:0]];
  assign probe_readers = readers[probe_index[INDEX_BITS-1:0]];

  // Keep the lowest free even entry and the lowest free odd entry in registers. The verdict
  // takes the even one, or the odd one when the decision registered this cycle took the even.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_candidates[entry] = !valid[entry] && !(alloc_valid && alloc_index == 7'(entry));
    end
  end

  always_comb begin
    even_found = 1'b0;
    even_pick = '0;
    odd_found = 1'b0;
    odd_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free_candidates[entry] && entry % 2 == 0) begin
        even_found = 1'b1;
        even_pick = 7'(entry);
      end
      if (free_candidates[entry] && entry % 2 == 1) begin
        odd_found = 1'b1;
        odd_pick = 7'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_free_valid <= 1'b0;
      odd_free_valid <= 1'b0;
    end else begin
      even_free_valid <= even_found;
      odd_free_valid <= odd_found;
    end
  end

  always_ff @(posedge clk) begin
    even_free <= even_pick;
    odd_free <= odd_pick;
  end

  assign even_taken = !even_free_valid || (alloc_valid && alloc_index == even_free);
  assign free_any = even_taken ? odd_free_valid && !(alloc_valid && alloc_index == odd_free) : 1'b1;
  assign free_index = even_taken ? odd_free : even_free;

  // Retire one finished entry a cycle. Its waiters must all have reached a bank, because the
  // mover can hold a taken replay until it has response grants, and a younger write hit to the
  // line must not reach the bank before the replayed read.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retiring[entry] = valid[entry] && !closed[entry] && victim_done[entry]
                        && filled[entry] && readers[entry] == 2'd0
                        && !(join_valid && join_index == 7'(entry));
    end
  end

  always_comb begin
    retire_found = 1'b0;
    retire_pick = '0;
    retire_onehot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (retiring[entry]) begin
        retire_found = 1'b1;
        retire_pick = 7'(entry);
        retire_onehot = ENTRIES'(1) << entry;
      end
    end
  end

  // Hold a retiring entry closed for three cycles, until every lookup that saw it has passed
  // the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= '0;
    end else begin
      close_valid <= {close_valid[1:0], retire_found};
    end
  end

  always_ff @(posedge clk) begin
    close_entry[0] <= retire_pick;
    close_entry[1] <= close_entry[0];
    close_entry[2] <= close_entry[1];
  end

  // Track replays that the mover took until it reports their bank read
  assign replay_take = replay_valid && replay_ready;
  assign issue_done = replay_issued && issue_count != '0;
  assign issue_head = issue_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + (ISSUE_BITS + 1)'(replay_take) - (ISSUE_BITS + 1)'(issue_done);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ISSUE_DEPTH; position++) begin
      if (issue_done) begin
        if (replay_take && (ISSUE_BITS + 1)'(position) == issue_count - 1) begin
          issue_entry[position] <= replay_entry;
        end else if (position < ISSUE_DEPTH - 1) begin
          issue_entry[position] <= issue_entry[position + 1];
        end
      end else if (replay_take && (ISSUE_BITS + 1)'(position) == issue_count) begin
        issue_entry[position] <= replay_entry;
      end
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      closed <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_valid && alloc_index == 7'(entry)) begin
          valid[entry] <= 1'b1;
          closed[entry] <= 1'b0;
        end else if (close_valid[2] && close_entry[2] == 7'(entry)) begin
          valid[entry] <= 1'b0;
          closed[entry] <= 1'b0;
        end else if (retire_onehot[entry]) begin
          closed[entry] <= 1'b1;
        end
      end
    end
  end

  // Start a flushed line filled, because it has no fill and waits only for its writeback, and
  // let it block misses in its set like a dirty victim
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_valid && alloc_index == 7'(entry)) begin
        filled[entry] <= alloc_flush;
        victim_dirty[entry] <= alloc_victim_dirty || alloc_flush;
        victim_done[entry] <= 1'b0;
        first_waiting[entry] <= alloc_reader;
        readers[entry] <= {1'b0, alloc_reader};
        tag[entry] <= alloc_tag;
        way[entry] <= alloc_way;
        set[entry] <= alloc_set;
        first_waiter[entry] <= alloc_waiter;
      end else begin
        if (filled_valid && filled_entry == 7'(entry)) begin
          filled[entry] <= 1'b1;
        end
        if (victim_sent_valid && victim_sent_entry == 7'(entry)) begin
          victim_done[entry] <= 1'b1;
        end
        if (join_valid && join_index == 7'(entry)) begin
          if (join_first) begin
            first_waiter[entry] <= join_waiter;
            first_waiting[entry] <= 1'b1;
          end
        end else if (pick_next && !slot_found && first_onehot[entry]) begin
          first_waiting[entry] <= 1'b0;
        end
        case ({join_valid && join_index == 7'(entry), issue_done && issue_head == 7'(entry)})
          2'b10: readers[entry] <= readers[entry] + 2'd1;
          2'b01: readers[entry] <= readers[entry] - 2'd1;
          default: readers[entry] <= readers[entry];
        endcase
      end
    end
  end

  // Give each second waiter the lowest free slot
  always_comb begin
    slot_free = ~slot_valid;
    slot_write = '0;
    for (int slot = JOIN_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        slot_write = JOIN_SLOTS'(1) << slot;
      end
    end
    if (!(join_valid && !join_first)) begin
      slot_write = '0;
    end
  end

  always_comb begin
    slots_free_count = '0;
    for (int slot = 0; slot < JOIN_SLOTS; slot++) begin
      slots_free_count = slots_free_count + (SLOT_BITS + 1)'(slot_free[slot]);
    end
  end

  // Leave room for the join that the verdict registered this cycle
  assign join_room = slots_free_count > (SLOT_BITS + 1)'(join_valid && !join_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ready <= '0;
    end else begin
      for (int slot = 0; slot < JOIN_SLOTS; slot++) begin
        if (slot_write[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_ready[slot] <= filled_valid && filled_entry == join_index;
        end else begin
          if (replay_load && pick_valid && pick_slot && pick_slot_index == SLOT_BITS'(slot)) begin
            slot_valid[slot] <= 1'b0;
          end
          if (pick_next && slot_found && slot_index == SLOT_BITS'(slot)) begin
            slot_ready[slot] <= 1'b0;
          end else if (slot_valid[slot] && filled_valid && filled_entry == slot_entry[slot]) begin
            slot_ready[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < JOIN_SLOTS; slot++) begin
      if (slot_write[slot]) begin
        slot_entry[slot] <= join_index;
        slot_waiter[slot] <= join_waiter;
      end
    end
  end

  // Pick the next replay a cycle ahead of the replay register: second waiters first, then the
  // lowest filled entry with a first waiter
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_candidates[entry] = valid[entry] && filled[entry] && first_waiting[entry];
    end
  end

  always_comb begin
    first_found = 1'b0;
    first_pick = '0;
    first_onehot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (first_candidates[entry]) begin
        first_found = 1'b1;
        first_pick = 7'(entry);
        first_onehot = ENTRIES'(1) << entry;
      end
    end
    slot_found = 1'b0;
    slot_index = '0;
    for (int slot = JOIN_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_valid[slot] && slot_ready[slot]) begin
        slot_found = 1'b1;
        slot_index = SLOT_BITS'(slot);
      end
    end
  end

  assign replay_load = !replay_valid || replay_take;
  assign pick_next = (!pick_valid || replay_load) && (slot_found || first_found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || replay_load) begin
      pick_valid <= slot_found || first_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_next) begin
      pick_slot <= slot_found;
      pick_slot_index <= slot_index;
      pick_entry <= slot_found ? slot_entry[slot_index] : first_pick;
    end
  end

  // Read the picked waiter and its entry's place into the replay register
  assign replay_waiter = pick_slot ? slot_waiter[pick_slot_index] : first_waiter[pick_entry[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load && pick_valid) begin
      replay_entry <= pick_entry;
      replay_bank <= way[pick_entry[INDEX_BITS-1:0]][3:2];
      replay_way <= way[pick_entry[INDEX_BITS-1:0]][1:0];
      replay_set <= set[pick_entry[INDEX_BITS-1:0]];
      replay_groups <= replay_waiter[13] ? 2'b11 : (replay_waiter[12] ? 2'b10 : 2'b01);
      replay_id <= replay_waiter[11:0];
      replay_line <= replay_waiter[13];
      replay_error <= replay_waiter[14];
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has reached the flops, since they start random
  logic reset_seen;

  initial reset_seen = 1'b0;

  // Arm the checks once the reset is seen low at two edges in a row
  // At power-up a synchronized reset can be low for one random edge before it settles.
  logic reset_low;

  initial reset_low = 1'b0;

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (reset_low && rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the mover never holds more replays than are tracked
  replay_track_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    replay_take && !issue_done |-> issue_count != (ISSUE_BITS + 1)'(ISSUE_DEPTH));
`endif

  // Count entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + 8'(alloc_valid) - 8'(close_valid[2]);
    end
  end

endmodule
