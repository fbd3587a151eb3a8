// In-flight table

module ctrl_inflight #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  search_inst,
  input  logic [28:0] search_tag,
  input  logic [5:0]  search_set,
  output logic        search_match,
  output logic [6:0]  search_index,
  output logic [3:0]  search_way,
  output logic        search_closing,
  output logic        search_victim,
  output logic [15:0] search_reserved,

  input  logic [6:0]  probe_index,
  output logic        probe_filled,
  output logic        probe_closing,
  output logic        probe_flush,
  output logic [1:0]  probe_readers,
  output logic [1:0]  probe_parked,

  output logic        free_any,
  output logic [6:0]  free_index,

  input  logic        alloc_valid,
  input  logic [6:0]  alloc_index,
  input  logic [2:0]  alloc_inst,
  input  logic [28:0] alloc_tag,
  input  logic [3:0]  alloc_way,
  input  logic [5:0]  alloc_set,
  input  logic        alloc_flush,
  input  logic        alloc_victim_dirty,
  input  logic        alloc_reader,
  input  logic [14:0] alloc_waiter,
  input  logic [1:0]  alloc_parked,

  input  logic        join_valid,
  input  logic [6:0]  join_index,
  input  logic [14:0] join_waiter,

  input  logic        park_valid,
  input  logic [6:0]  park_index,
  input  logic        park_sector,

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

  input  logic [2:0]  drain_inst,
  input  logic [15:0] drain_ways,
  output logic        drain_busy,

  output logic [7:0]  used
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] flush;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] victim_dirty;
  logic [ENTRIES-1:0] victim_done;
  logic [1:0]         closing [ENTRIES];
  logic [1:0]         readers [ENTRIES];
  logic [1:0]         replayed [ENTRIES];
  logic [1:0]         parked [ENTRIES];
  logic [2:0]         inst [ENTRIES];
  logic [28:0]        tag [ENTRIES];
  logic [3:0]         way [ENTRIES];
  logic [5:0]         set [ENTRIES];
  logic [14:0]        waiter0 [ENTRIES];
  logic [14:0]        waiter1 [ENTRIES];

  logic [ENTRIES-1:0] line_hit;
  logic [ENTRIES-1:0] victim_hit;
  logic [ENTRIES-1:0] set_hit;
  logic [ENTRIES-1:0] retiring;
  logic [ENTRIES-1:0] replay_pending;
  logic [ENTRIES-1:0] replay_candidates;
  logic [ENTRIES-1:0] free_candidates;
  logic               even_found;
  logic               odd_found;
  logic [6:0]         even_pick;
  logic [6:0]         odd_pick;
  logic               even_free_valid;
  logic               odd_free_valid;
  logic [6:0]         even_free;
  logic [6:0]         odd_free;
  logic               even_taken;
  logic [ENTRIES-1:0] drain_hit;
  logic [ENTRIES-1:0] closing_hit;
  logic [ENTRIES-1:0] line_found;
  logic [ENTRIES-1:0] set_found;

  logic               replay_take;
  logic               replay_load;
  logic               replay_found;
  logic [6:0]         replay_entry;
  logic [6:0]         replay_pick;
  logic               pick_valid;
  logic [ENTRIES-1:0] replay_busy;
  logic [6:0]         pick_entry;
  logic [14:0]        replay_waiter;
  logic [7:0]         used_next;

  // Compare every entry with the searched line and set, and register the hits
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      set_hit[entry] = valid[entry] && set[entry] == search_set;
      line_hit[entry] = set_hit[entry] && inst[entry] == search_inst && tag[entry] == search_tag;
      victim_hit[entry] = set_hit[entry] && victim_dirty[entry] && !victim_done[entry];
      closing_hit[entry] = line_hit[entry] && closing[entry] != 2'd0;
      drain_hit[entry] = valid[entry] && inst[entry] == drain_inst && drain_ways[way[entry]];
    end
  end

  always_ff @(posedge clk) begin
    line_found <= line_hit;
    set_found <= set_hit;
    search_victim <= |victim_hit;
    search_closing <= |closing_hit;
  end

  // Encode the matching entry and the ways held in the set, one cycle after the search
  always_comb begin
    search_match = 1'b0;
    search_index = '0;
    search_way = '0;
    search_reserved = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (line_found[entry]) begin
        search_match = 1'b1;
        search_index = search_index | 7'(entry);
        search_way = search_way | way[entry];
      end
      if (set_found[entry]) begin
        search_reserved[way[entry]] = 1'b1;
      end
    end
  end

  assign drain_busy = |drain_hit;

  // Read one entry's state for the verdict
  assign probe_filled = filled[probe_index[INDEX_BITS-1:0]] || (filled_valid && filled_entry == probe_index);
  assign probe_closing = closing[probe_index[INDEX_BITS-1:0]] != 2'd0;
  assign probe_flush = flush[probe_index[INDEX_BITS-1:0]];
  assign probe_readers = readers[probe_index[INDEX_BITS-1:0]];
  assign probe_parked = parked[probe_index[INDEX_BITS-1:0]];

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

  // Find entries that have finished
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retiring[entry] = valid[entry] && closing[entry] == 2'd0 && victim_done[entry] && (flush[entry] || (filled[entry] && replayed[entry] == readers[entry])) && !(join_valid && join_index == 7'(entry));
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        closing[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_valid && alloc_index == 7'(entry)) begin
          valid[entry] <= 1'b1;
          closing[entry] <= '0;
        end else if (closing[entry] == 2'd3) begin
          valid[entry] <= 1'b0;
          closing[entry] <= '0;
        end else if (closing[entry] != 2'd0) begin
          closing[entry] <= closing[entry] + 2'd1;
        end else if (retiring[entry]) begin
          closing[entry] <= 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_valid && alloc_index == 7'(entry)) begin
        flush[entry] <= alloc_flush;
        filled[entry] <= 1'b0;
        victim_dirty[entry] <= alloc_victim_dirty;
        victim_done[entry] <= 1'b0;
        readers[entry] <= {1'b0, alloc_reader};
        replayed[entry] <= '0;
        parked[entry] <= alloc_parked;
        inst[entry] <= alloc_inst;
        tag[entry] <= alloc_tag;
        way[entry] <= alloc_way;
        set[entry] <= alloc_set;
        waiter0[entry] <= alloc_waiter;
      end else begin
        if (filled_valid && filled_entry == 7'(entry)) begin
          filled[entry] <= 1'b1;
        end
        if (victim_sent_valid && victim_sent_entry == 7'(entry)) begin
          victim_done[entry] <= 1'b1;
        end
        if (join_valid && join_index == 7'(entry)) begin
          readers[entry] <= readers[entry] + 2'd1;
          if (readers[entry] == 2'd0) begin
            waiter0[entry] <= join_waiter;
          end else begin
            waiter1[entry] <= join_waiter;
          end
        end
        if (park_valid && park_index == 7'(entry)) begin
          parked[entry][park_sector] <= 1'b1;
        end
        if (replay_take && replay_entry == 7'(entry)) begin
          replayed[entry] <= replayed[entry] + 2'd1;
        end
      end
    end
  end

  // Replay read waiters of filled entries, oldest waiter first. The pick is registered one
  // cycle ahead of the replay register, and an entry stays out of the pick from then until
  // its replay is taken.
  assign replay_take = replay_valid && replay_ready;
  assign replay_load = !replay_valid || replay_take;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      replay_pending[entry] = valid[entry] && !flush[entry] && filled[entry] && closing[entry] == 2'd0 && replayed[entry] != readers[entry];
      replay_candidates[entry] = replay_pending[entry] && !replay_busy[entry];
    end
  end

  always_comb begin
    replay_found = 1'b0;
    replay_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (replay_candidates[entry]) begin
        replay_found = 1'b1;
        replay_pick = 7'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || replay_load) begin
      pick_valid <= replay_found;
    end
  end

  always_ff @(posedge clk) begin
    if ((!pick_valid || replay_load) && replay_found) begin
      pick_entry <= replay_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_busy <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if ((!pick_valid || replay_load) && replay_found && replay_pick == 7'(entry)) begin
          replay_busy[entry] <= 1'b1;
        end else if (replay_take && replay_entry == 7'(entry)) begin
          replay_busy[entry] <= 1'b0;
        end
      end
    end
  end

  assign replay_waiter = (replayed[pick_entry[INDEX_BITS-1:0]] == 2'd0) ? waiter0[pick_entry[INDEX_BITS-1:0]] : waiter1[pick_entry[INDEX_BITS-1:0]];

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

  // Count entries in use
  always_comb begin
    used_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      used_next = used_next + 8'(valid[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

endmodule
