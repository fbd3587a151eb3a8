// Fill buffer and parked writes

module ctrl_mover_fill #(
  parameter int IFT_ENTRIES = 64,
  parameter int FILL_CREDITS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          link_open,

  // allocation
  input  logic          alloc_valid,
  input  logic [6:0]    alloc_entry,
  input  logic [1:0]    alloc_bank,
  input  logic [1:0]    alloc_way,
  input  logic [5:0]    alloc_set,

  // parked write
  input  logic          park_valid,
  input  logic [6:0]    park_entry,
  input  logic          park_sector,
  output logic          park_needs_row,
  input  logic [5:0]    park_new_row,
  input  logic [511:0]  west_wd_data,
  input  logic [63:0]   west_wd_strb,
  output logic          park_write_valid,
  output logic [5:0]    park_write_row,
  output logic [511:0]  park_write_data,
  output logic [63:0]   park_write_strb,

  // fill beats from the channel
  input  logic          east_fill_valid,
  input  logic [6:0]    east_fill_id,
  input  logic          east_fill_beat,
  input  logic [511:0]  east_fill_data,
  input  logic          east_fill_poison,
  output logic          east_fill_credit,

  // reads of parked rows
  output logic          merge_request,
  output logic [5:0]    merge_row,
  input  logic          merge_grant,
  input  logic [511:0]  buffer_read_data,

  // bank write pick
  input  logic [1:0]    group_free,
  input  logic          avoid_valid,
  input  logic [1:0]    avoid_bank,
  input  logic          replay_go,
  input  logic [1:0]    replay_bank,
  output logic          write_waiting,
  output logic          write_pick,
  output logic [1:0]    write_bank,
  output logic [1:0]    write_way,
  output logic [5:0]    write_set,
  output logic          write_beat,
  output logic [511:0]  write_data,
  output logic [7:0]    write_poison,

  // entry complete
  input  logic          filled_block,
  output logic          filled_valid,
  output logic [6:0]    filled_entry,
  output logic [1:0]    free_valid,
  output logic [1:0][5:0] free_row
);

  localparam int SLOTS = FILL_CREDITS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ENTRY_BITS = $clog2(IFT_ENTRIES);
  localparam int CREDIT_BITS = $clog2(FILL_CREDITS + 1);

  // Entry table
  logic [1:0] entry_bank [IFT_ENTRIES];
  logic [1:0] entry_way [IFT_ENTRIES];
  logic [5:0] entry_set [IFT_ENTRIES];
  logic [IFT_ENTRIES-1:0][1:0] entry_row_valid;
  logic [5:0] entry_row [IFT_ENTRIES][2];
  logic [IFT_ENTRIES-1:0] entry_filled;

  logic [ENTRY_BITS-1:0] alloc_index;
  logic [ENTRY_BITS-1:0] park_index;
  logic [ENTRY_BITS-1:0] arrive_index;
  logic [ENTRY_BITS-1:0] filled_index;

  // Parked rows
  logic [63:0]  byte_enable [64];
  logic         park_stage_valid;
  logic [5:0]   park_stage_row;
  logic         park_stage_new;
  logic [511:0] park_stage_data;
  logic [63:0]  park_stage_strb;
  logic [5:0]   park_row;

  // Fill slots
  logic [SLOTS-1:0] slot_valid;
  logic [6:0]   slot_entry [SLOTS];
  logic [SLOTS-1:0] slot_beat;
  logic [SLOTS-1:0] slot_poison;
  logic [1:0]   slot_bank [SLOTS];
  logic [1:0]   slot_way [SLOTS];
  logic [5:0]   slot_set [SLOTS];
  logic [SLOTS-1:0] slot_has_row;
  logic [5:0]   slot_row [SLOTS];
  logic [SLOTS-1:0] slot_written;
  logic [511:0] slot_data [SLOTS];

  logic [SLOTS-1:0] slot_park_hit;
  logic [1:0][SLOTS-1:0] slot_direct_ready;
  logic [1:0][SLOTS-1:0] slot_direct_preferred;
  logic [1:0][SLOTS-1:0] slot_direct_choice;
  logic [SLOTS-1:0] slot_merge_ready;
  logic [SLOTS-1:0][SLOTS-1:0] slot_partner;
  logic [SLOTS-1:0] slot_filled_ready;

  logic                 arrive;
  logic [SLOT_BITS-1:0] arrive_slot;
  logic                 arrive_park_hit;
  logic [SLOT_BITS-1:0] merge_slot;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 filled_pick;
  logic [SLOT_BITS-1:0] filled_slot;
  logic [SLOT_BITS-1:0] partner_slot;
  logic [1:0]           direct_valid;
  logic [1:0][SLOT_BITS-1:0] direct_slot;
  logic [1:0]           next_direct_valid;
  logic [1:0][SLOT_BITS-1:0] next_direct_slot;
  logic [1:0][1:0]      direct_bank;
  logic [1:0][1:0]      direct_slot_bank;
  logic [1:0]           direct_arrival;
  logic [1:0][1:0]      next_direct_bank;
  logic [1:0]           next_direct_arrival;

  // Slot state of the next cycle, for the direct candidates
  logic [SLOTS-1:0]     arrive_onehot;
  logic [SLOTS-1:0]     write_onehot;
  logic [SLOTS-1:0]     next_valid;
  logic [SLOTS-1:0]     next_has_row;
  logic [SLOTS-1:0]     next_written;
  logic [SLOTS-1:0]     next_beat;
  logic                 arrive_has_row;

  // Merge pipeline: pick, buffer read, write
  logic                 merge_read_valid;
  logic [SLOT_BITS-1:0] merge_read_slot;
  logic                 merge_read_beat;
  logic [1:0]           merge_read_bank;
  logic [5:0]           merge_read_row;
  logic                 merge_read_clean;
  logic                 merge_data_valid;
  logic [SLOT_BITS-1:0] merge_data_slot;
  logic                 merge_data_beat;
  logic [1:0]           merge_data_bank;
  logic                 merge_data_clean;
  logic [63:0]          merge_data_enable;
  logic                 merge_ready;
  logic [511:0]         merge_bit_enable;
  logic [7:0]           merge_full_word;

  // Beat candidates, one for each group
  logic [1:0]           beat_merge;
  logic [1:0]           beat_valid;
  logic [1:0][SLOT_BITS-1:0] beat_slot;
  logic [1:0][1:0]      beat_bank;
  logic [1:0][1:0]      beat_way;
  logic [1:0][5:0]      beat_set;
  logic [1:0]           beat_ok;
  logic                 take_second;
  logic                 write_merge;

  logic [CREDIT_BITS-1:0] credit_owed;

  assign alloc_index = alloc_entry[ENTRY_BITS-1:0];
  assign park_index = park_entry[ENTRY_BITS-1:0];
  assign arrive_index = east_fill_id[ENTRY_BITS-1:0];

  // Find the parked row of this write
  assign park_needs_row = !entry_row_valid[park_index][park_sector];
  assign park_row = park_needs_row ? park_new_row : entry_row[park_index][park_sector];

  // Match the park against slots already holding that sector
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_park_hit[slot] = park_valid
                            && slot_valid[slot]
                            && slot_entry[slot] == park_entry
                            && slot_beat[slot] == park_sector;
    end
  end

  // Choose a free slot for an arriving beat
  always_comb begin
    arrive = link_open && east_fill_valid;
    arrive_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        arrive_slot = SLOT_BITS'(slot);
      end
    end
    arrive_park_hit = park_valid && park_entry == east_fill_id && park_sector == east_fill_beat;
  end

  // Start a merge for a slot with parked bytes, one at a time
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_merge_ready[slot] = slot_valid[slot] && slot_has_row[slot] && !slot_written[slot];
    end
    merge_request = |slot_merge_ready && !merge_read_valid && !merge_data_valid;
    merge_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_merge_ready[slot]) begin
        merge_slot = SLOT_BITS'(slot);
      end
    end
    merge_row = slot_row[merge_slot];
  end

  // Prepare one candidate a beat from registers alone: a finished merge first, else the
  // direct candidate chosen in the previous cycle. The merging slot stays valid and unwritten
  // until its own write, so only a park can make the merge stale.
  always_comb begin
    merge_ready = merge_data_valid && merge_data_clean;
    for (int beat = 0; beat < 2; beat++) begin
      beat_merge[beat] = merge_ready && merge_data_beat == 1'(beat);
      beat_valid[beat] = beat_merge[beat] || direct_valid[beat];
      beat_slot[beat] = beat_merge[beat] ? merge_data_slot : direct_slot[beat];
      beat_bank[beat] = beat_merge[beat] ? merge_data_bank : direct_bank[beat];
      beat_way[beat] = slot_way[beat_slot[beat]];
      beat_set[beat] = slot_set[beat_slot[beat]];
    end
  end

  // Take beat 0 when its group is free, else beat 1
  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      beat_ok[beat] = beat_valid[beat]
                      && group_free[beat]
                      && !(replay_go && replay_bank == beat_bank[beat]);
    end
    write_waiting = |(slot_valid & ~slot_written);
    write_pick = |beat_ok;
    take_second = !beat_ok[0];
    write_slot = take_second ? beat_slot[1] : beat_slot[0];
    write_bank = take_second ? beat_bank[1] : beat_bank[0];
    write_way = take_second ? beat_way[1] : beat_way[0];
    write_set = take_second ? beat_set[1] : beat_set[0];
    write_beat = take_second;
    write_merge = take_second ? beat_merge[1] : beat_merge[0];
  end

  // Merge the parked bytes into the chosen beat
  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      merge_bit_enable[8*byte_index +: 8] = {8{write_merge && merge_data_enable[byte_index]}};
    end
    for (int word = 0; word < 8; word++) begin
      merge_full_word[word] = write_merge && &merge_data_enable[8*word +: 8];
    end
    write_data = (slot_data[write_slot] & ~merge_bit_enable) | (buffer_read_data & merge_bit_enable);
    write_poison = {8{slot_poison[write_slot]}} & ~merge_full_word;
  end

  // Work out the slot state of the next cycle; a slot freed now is written, so it is no
  // candidate either way
  always_comb begin
    arrive_has_row = arrive_park_hit || entry_row_valid[arrive_index][east_fill_beat];
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrive_onehot[slot] = arrive && arrive_slot == SLOT_BITS'(slot);
      write_onehot[slot] = write_pick && write_slot == SLOT_BITS'(slot);
      next_valid[slot] = arrive_onehot[slot] || slot_valid[slot];
      next_has_row[slot] = arrive_onehot[slot] ? arrive_has_row : (slot_has_row[slot] || slot_park_hit[slot]);
      next_written[slot] = !arrive_onehot[slot]
                           && (slot_written[slot] || write_onehot[slot])
                           && !slot_park_hit[slot];
      next_beat[slot] = arrive_onehot[slot] ? east_fill_beat : slot_beat[slot];
    end
  end

  // Choose the direct candidates of the next cycle: the lowest slot without parked bytes,
  // away from the bank of the oldest victim job. A beat arriving now counts as in that bank
  // to keep the table lookup off this path.
  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_direct_ready[beat][slot] = next_valid[slot]
                                        && !next_has_row[slot]
                                        && !next_written[slot]
                                        && next_beat[slot] == 1'(beat);
        slot_direct_preferred[beat][slot] = slot_direct_ready[beat][slot]
                                            && !arrive_onehot[slot]
                                            && !(avoid_valid && slot_bank[slot] == avoid_bank);
      end
      slot_direct_choice[beat] = |slot_direct_preferred[beat] ? slot_direct_preferred[beat]
                                                               : slot_direct_ready[beat];
      next_direct_valid[beat] = |slot_direct_ready[beat];
      next_direct_slot[beat] = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (slot_direct_choice[beat][slot]) begin
          next_direct_slot[beat] = SLOT_BITS'(slot);
        end
      end
      next_direct_bank[beat] = slot_bank[next_direct_slot[beat]];
      next_direct_arrival[beat] = arrive_onehot[next_direct_slot[beat]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_valid <= '0;
    end else begin
      direct_valid <= next_direct_valid;
    end
  end

  always_ff @(posedge clk) begin
    direct_slot <= next_direct_slot;
    direct_slot_bank <= next_direct_bank;
    direct_arrival <= next_direct_arrival;
  end

  // Take the bank of a beat that arrived in the last cycle from its slot, to keep the table
  // lookup out of the candidate choice
  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      direct_bank[beat] = direct_arrival[beat] ? slot_bank[direct_slot[beat]] : direct_slot_bank[beat];
    end
  end

  // Pair the two beats of each entry
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        slot_partner[slot][other] = slot_valid[other]
                                    && slot_beat[other]
                                    && slot_entry[other] == slot_entry[slot];
      end
      slot_filled_ready[slot] = slot_valid[slot]
                                && slot_written[slot]
                                && !slot_beat[slot]
                                && |(slot_partner[slot] & slot_written)
                                && !(park_valid && park_entry == slot_entry[slot]);
    end
  end

  // Pick a complete entry; filled_block holds it while a write lookup could still park to it
  always_comb begin
    filled_pick = !filled_block && |slot_filled_ready;
    filled_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_filled_ready[slot]) begin
        filled_slot = SLOT_BITS'(slot);
      end
    end
    partner_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_partner[filled_slot][slot]) begin
        partner_slot = SLOT_BITS'(slot);
      end
    end
    filled_index = slot_entry[filled_slot][ENTRY_BITS-1:0];
  end

  // Return the parked rows of a complete entry one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
    end else begin
      free_valid[0] <= filled_pick && slot_has_row[filled_slot];
      free_valid[1] <= filled_pick && slot_has_row[partner_slot];
    end
  end

  always_ff @(posedge clk) begin
    free_row[0] <= slot_row[filled_slot];
    free_row[1] <= slot_row[partner_slot];
  end

  // Record the destination of each allocation
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_bank[alloc_index] <= alloc_bank;
      entry_way[alloc_index] <= alloc_way;
      entry_set[alloc_index] <= alloc_set;
    end
  end

  // Track parked rows per entry and sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_row_valid <= '0;
      entry_filled <= '0;
    end else begin
      if (filled_pick) begin
        entry_row_valid[filled_index] <= 2'b00;
        entry_filled[filled_index] <= 1'b1;
      end
      if (alloc_valid) begin
        entry_filled[alloc_index] <= 1'b0;
      end
      if (park_valid && park_needs_row) begin
        entry_row_valid[park_index][park_sector] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid && park_needs_row) begin
      entry_row[park_index][park_sector] <= park_new_row;
    end
  end

  // Register the parked data for the buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_stage_valid <= 1'b0;
    end else begin
      park_stage_valid <= park_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      park_stage_row <= park_row;
      park_stage_new <= park_needs_row;
      park_stage_data <= west_wd_data;
      park_stage_strb <= west_wd_strb;
    end
  end

  assign park_write_valid = park_stage_valid;
  assign park_write_row = park_stage_row;
  assign park_write_data = park_stage_data;
  assign park_write_strb = park_stage_strb;

  // Collect byte enables as the row is written
  always_ff @(posedge clk) begin
    if (park_stage_valid) begin
      if (park_stage_new) begin
        byte_enable[park_stage_row] <= park_stage_strb;
      end else begin
        byte_enable[park_stage_row] <= byte_enable[park_stage_row] | park_stage_strb;
      end
    end
  end

  // Step the merge pipeline; a park to the slot while its row is read makes the merge stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_read_valid <= 1'b0;
      merge_data_valid <= 1'b0;
    end else begin
      merge_read_valid <= merge_request && merge_grant;
      merge_data_valid <= merge_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_request && merge_grant) begin
      merge_read_slot <= merge_slot;
      merge_read_beat <= slot_beat[merge_slot];
      merge_read_bank <= slot_bank[merge_slot];
      merge_read_row <= merge_row;
      merge_read_clean <= !slot_park_hit[merge_slot];
    end
    if (merge_read_valid) begin
      merge_data_slot <= merge_read_slot;
      merge_data_beat <= merge_read_beat;
      merge_data_bank <= merge_read_bank;
      merge_data_clean <= merge_read_clean && !slot_park_hit[merge_read_slot];
      merge_data_enable <= byte_enable[merge_read_row];
    end
  end

  // Update slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_written <= '0;
      slot_has_row <= '0;
    end else begin
      if (write_pick) begin
        slot_written[write_slot] <= 1'b1;
      end
      if (filled_pick) begin
        slot_valid[filled_slot] <= 1'b0;
        slot_valid[partner_slot] <= 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_park_hit[slot]) begin
          slot_written[slot] <= 1'b0;
          slot_has_row[slot] <= 1'b1;
        end
      end
      if (arrive) begin
        slot_valid[arrive_slot] <= 1'b1;
        slot_written[arrive_slot] <= 1'b0;
        slot_has_row[arrive_slot] <= arrive_has_row;
      end
    end
  end

  // Update slot fields and data
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_park_hit[slot]) begin
        slot_row[slot] <= park_row;
      end
    end
    if (arrive) begin
      slot_entry[arrive_slot] <= east_fill_id;
      slot_beat[arrive_slot] <= east_fill_beat;
      slot_poison[arrive_slot] <= east_fill_poison;
      slot_bank[arrive_slot] <= entry_bank[arrive_index];
      slot_way[arrive_slot] <= entry_way[arrive_index];
      slot_set[arrive_slot] <= entry_set[arrive_index];
      slot_row[arrive_slot] <= arrive_park_hit ? park_row : entry_row[arrive_index][east_fill_beat];
      slot_data[arrive_slot] <= east_fill_data;
    end
  end

  // Report a complete entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_valid <= 1'b0;
      filled_entry <= '0;
    end else begin
      filled_valid <= filled_pick;
      if (filled_pick) begin
        filled_entry <= slot_entry[filled_slot];
      end
    end
  end

  // Give the channel its fill credits, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= CREDIT_BITS'(FILL_CREDITS);
      east_fill_credit <= 1'b0;
    end else begin
      east_fill_credit <= link_open && credit_owed != '0;
      credit_owed <= credit_owed
                     - CREDIT_BITS'(link_open && credit_owed != '0)
                     + (filled_pick ? CREDIT_BITS'(2) : '0);
    end
  end

`ifndef SYNTHESIS
  // Check the fill protocol
  fill_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    arrive |-> !(&slot_valid));
  fill_beat_unique: assert property (@(posedge clk) disable iff (!rst_n)
    arrive |-> !(|(slot_valid & ~(slot_beat ^ {SLOTS{east_fill_beat}}) & slot_entry_match(east_fill_id))));
  park_after_filled: assert property (@(posedge clk) disable iff (!rst_n)
    park_valid |-> !entry_filled[park_index] || (alloc_valid && alloc_entry == park_entry));
  direct_candidate_0: assert property (@(posedge clk) disable iff (!rst_n)
    direct_valid[0] |-> slot_valid[direct_slot[0]] && !slot_has_row[direct_slot[0]]
                        && !slot_written[direct_slot[0]] && !slot_beat[direct_slot[0]]);
  direct_candidate_1: assert property (@(posedge clk) disable iff (!rst_n)
    direct_valid[1] |-> slot_valid[direct_slot[1]] && !slot_has_row[direct_slot[1]]
                        && !slot_written[direct_slot[1]] && slot_beat[direct_slot[1]]);
  alloc_without_rows: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> entry_row_valid[alloc_index] == 2'b00);

  function automatic logic [SLOTS-1:0] slot_entry_match(input logic [6:0] entry);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_entry_match[slot] = slot_entry[slot] == entry;
    end
  endfunction
`endif

endmodule
