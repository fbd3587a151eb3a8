// Fill queue and parked writes

module ctrl_mover_fill #(
  parameter int IFT_ENTRIES = 64,
  parameter int FILL_CREDITS = 8,
  parameter int PARK_SLOTS = 16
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
  output logic [6:0]    slots_free_next,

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

  // bank read of a sector that a late park changed
  output logic          refetch_request,
  output logic [1:0]    refetch_bank,
  output logic [1:0]    refetch_way,
  output logic [5:0]    refetch_set,
  output logic          refetch_sector,
  input  logic          refetch_grant,
  input  logic [7:0]    bank_vd_ue,
  output logic          refetch_write_valid,
  output logic [5:0]    refetch_write_row,
  output logic [63:0]   refetch_write_strb,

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
  output logic          filled_stalled,
  output logic          filled_valid,
  output logic [6:0]    filled_entry,
  output logic [1:0]    free_valid,
  output logic [1:0][5:0] free_row
);

  localparam int DEPTH = FILL_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int PLACES = 1 << POINTER_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLOT_BITS = $clog2(PARK_SLOTS);
  localparam int ENTRY_BITS = $clog2(IFT_ENTRIES);

  typedef enum logic [1:0] {
    REDO_IDLE,
    REDO_ASK,
    REDO_READ,
    REDO_ROW
  } redo_state_t;

  // Entry table
  logic [1:0] entry_bank [IFT_ENTRIES];
  logic [1:0] entry_way [IFT_ENTRIES];
  logic [5:0] entry_set [IFT_ENTRIES];
  logic [IFT_ENTRIES-1:0][1:0] entry_written;
  logic [IFT_ENTRIES-1:0] entry_complete;

  logic [ENTRY_BITS-1:0] alloc_index;
  logic [ENTRY_BITS-1:0] park_index;
  logic [ENTRY_BITS-1:0] arrive_index;

  // Fill beats, one write port, kept in arrival order for each sector
  logic [DEPTH-1:0][511:0] beat_data;
  logic [ENTRY_BITS-1:0] beat_entry [PLACES];
  logic [DEPTH-1:0]      beat_poison;
  logic [1:0]            beat_bank [PLACES];
  logic [1:0]            beat_way [PLACES];
  logic [5:0]            beat_set [PLACES];
  logic [DEPTH-1:0]      beat_valid;
  logic [POINTER_BITS-1:0] order [2][PLACES];
  logic [1:0][POINTER_BITS-1:0] order_head;
  logic [1:0][POINTER_BITS-1:0] order_tail;
  logic [1:0][COUNT_BITS-1:0] order_count;
  logic                  arrive;
  logic [POINTER_BITS-1:0] arrive_place;

  // Oldest beat of each sector
  logic [1:0]            head_valid;
  logic [1:0][POINTER_BITS-1:0] head_place;
  logic [1:0][ENTRY_BITS-1:0] head_entry;
  logic [1:0][1:0]       head_bank;
  logic [1:0][POINTER_BITS-1:0] next_head;
  logic [1:0][POINTER_BITS-1:0] next_place;
  logic [1:0]            next_arrives;
  logic [1:0]            arrive_bank;
  logic [1:0]            head_parked;
  logic [1:0][SLOT_BITS-1:0] head_slot;
  logic [1:0]            head_ok;
  logic [1:0]            head_clear;
  logic [1:0]            head_pick;
  logic                  pick_sector;
  logic [POINTER_BITS-1:0] pick_place;
  logic [DEPTH-1:0]      pick_select;
  logic [511:0]          pick_data;
  logic                  pick_poison;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  picked_valid;
  logic [ENTRY_BITS-1:0] picked_entry;
  logic                  picked_sector;
  logic [POINTER_BITS-1:0] picked_place;

  // Park slots
  logic [PARK_SLOTS-1:0] slot_valid;
  logic [ENTRY_BITS-1:0] slot_entry [PARK_SLOTS];
  logic [PARK_SLOTS-1:0] slot_sector;
  logic [5:0]            slot_row [PARK_SLOTS];
  logic [63:0]           slot_enable [PARK_SLOTS];
  logic [PARK_SLOTS-1:0] slot_redo;
  logic [7:0]            slot_poison [PARK_SLOTS];
  logic [SLOT_BITS:0]    slots_free;

  logic [PARK_SLOTS-1:0] park_match;
  logic [SLOT_BITS-1:0]  park_slot;
  logic [SLOT_BITS-1:0]  new_slot;
  logic                  park_late;
  logic [1:0][PARK_SLOTS-1:0] head_match;

  // Parked data stage
  logic                  park_stage_valid;
  logic [SLOT_BITS-1:0]  park_stage_slot;

  // Merge read of one parked row
  logic                  merge_for_redo;
  logic                  merge_sector;
  logic [SLOT_BITS-1:0]  merge_slot;
  logic                  merge_read_valid;
  logic                  merge_data_valid;
  logic                  merge_busy_redo;
  logic                  merge_busy_sector;
  logic                  merge_clean;
  logic                  redo_ready;

  // Late park repair
  redo_state_t           redo_state;
  logic [SLOT_BITS-1:0]  redo_slot;
  logic                  redo_pending;
  logic [SLOT_BITS-1:0]  redo_next;
  logic [3:0]            refetch_track;
  logic [1:0]            redo_bank;
  logic [1:0]            redo_way;
  logic [5:0]            redo_set;

  // Write pick
  logic                  pick_redo;
  logic                  redo_ok;
  logic                  beat_pick;
  logic [63:0]           select_enable;
  logic [511:0]          select_mask;
  logic [7:0]            covered_word;

  // Completion
  logic                  filled_pick;
  logic [ENTRY_BITS-1:0] filled_index;
  logic [ENTRY_BITS-1:0] complete_first;
  logic [PARK_SLOTS-1:0] filled_match;
  logic                  filled_hold;
  logic [1:0][PARK_SLOTS-1:0] free_match;
  logic [SLOT_BITS:0]    slots_returned;

  logic [COUNT_BITS-1:0] credit_owed;

  assign alloc_index = alloc_entry[ENTRY_BITS-1:0];
  assign park_index = park_entry[ENTRY_BITS-1:0];
  assign arrive_index = east_fill_id[ENTRY_BITS-1:0];

  // Place an arriving beat in the lowest free place
  always_comb begin
    arrive = link_open && east_fill_valid;
    arrive_place = '0;
    for (int place = DEPTH - 1; place >= 0; place--) begin
      if (!beat_valid[place]) begin
        arrive_place = POINTER_BITS'(place);
      end
    end
  end

  // Keep the oldest beat of each sector in registers, taking an arriving beat that becomes
  // the head at once, to keep the queue reads off the pick
  always_comb begin
    arrive_bank = entry_bank[arrive_index];
    for (int sector = 0; sector < 2; sector++) begin
      head_valid[sector] = order_count[sector] != '0;
      next_head[sector] = head_pick[sector] ? step_pointer(order_head[sector]) : order_head[sector];
      next_arrives[sector] = arrive
                             && east_fill_beat == 1'(sector)
                             && order_tail[sector] == next_head[sector];
      next_place[sector] = next_arrives[sector] ? arrive_place : order[sector][next_head[sector]];
    end
  end

  always_ff @(posedge clk) begin
    for (int sector = 0; sector < 2; sector++) begin
      head_place[sector] <= next_place[sector];
      head_entry[sector] <= next_arrives[sector] ? arrive_index : beat_entry[next_place[sector]];
      head_bank[sector] <= next_arrives[sector] ? arrive_bank : beat_bank[next_place[sector]];
    end
  end

  // Match parks and the sector heads against the slots
  always_comb begin
    for (int slot = 0; slot < PARK_SLOTS; slot++) begin
      park_match[slot] = slot_valid[slot]
                         && slot_entry[slot] == park_index
                         && slot_sector[slot] == park_sector;
      for (int sector = 0; sector < 2; sector++) begin
        head_match[sector][slot] = head_valid[sector]
                                   && slot_valid[slot]
                                   && slot_entry[slot] == head_entry[sector]
                                   && slot_sector[slot] == 1'(sector);
      end
    end
    park_needs_row = !(|park_match);
    park_slot = '0;
    new_slot = '0;
    head_slot = '0;
    for (int slot = PARK_SLOTS - 1; slot >= 0; slot--) begin
      if (park_match[slot]) begin
        park_slot = SLOT_BITS'(slot);
      end
      if (!slot_valid[slot]) begin
        new_slot = SLOT_BITS'(slot);
      end
      for (int sector = 0; sector < 2; sector++) begin
        if (head_match[sector][slot]) begin
          head_slot[sector] = SLOT_BITS'(slot);
        end
      end
    end
    for (int sector = 0; sector < 2; sector++) begin
      head_parked[sector] = |head_match[sector];
    end
  end

  // A park to a sector that is already in the bank must be merged there again
  // A write that misses parks on the edge of its own allocation, where the table still holds
  // the sectors of the entry's last use
  assign park_late = !(alloc_valid && alloc_index == park_index)
                     && (entry_written[park_index][park_sector]
                         || (picked_valid && picked_sector == park_sector && picked_entry == park_index)
                         || (beat_pick && pick_sector == park_sector && pick_entry == park_index));

  // Choose the lowest slot waiting for repair
  always_comb begin
    redo_pending = |slot_redo;
    redo_next = '0;
    for (int slot = PARK_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_redo[slot]) begin
        redo_next = SLOT_BITS'(slot);
      end
    end
    refetch_request = redo_state == REDO_ASK;
    refetch_bank = redo_bank;
    refetch_way = redo_way;
    refetch_set = redo_set;
    refetch_sector = slot_sector[redo_slot];
  end

  // Start one buffer read at a time: a repaired row first, else a parked sector head
  always_comb begin
    merge_for_redo = redo_state == REDO_ROW;
    merge_sector = !head_parked[0];
    merge_slot = merge_for_redo ? redo_slot : head_slot[merge_sector];
    merge_request = !merge_read_valid
                    && !merge_data_valid
                    && (merge_for_redo || |(head_valid & head_parked));
    merge_row = slot_row[merge_slot];
    redo_ready = merge_data_valid && merge_busy_redo;
  end

  // Pick the bank write: a repaired row first, then a head away from the bank of the oldest
  // victim read, sector 0 before sector 1
  always_comb begin
    redo_ok = redo_ready
              && group_free[slot_sector[redo_slot]]
              && !(replay_go && replay_bank == redo_bank);
    for (int sector = 0; sector < 2; sector++) begin
      head_ok[sector] = head_valid[sector]
                        && (!head_parked[sector]
                            || (merge_data_valid && merge_clean && !merge_busy_redo
                                && merge_busy_sector == 1'(sector)))
                        && group_free[sector]
                        && !(replay_go && replay_bank == head_bank[sector]);
    end
    for (int sector = 0; sector < 2; sector++) begin
      head_clear[sector] = head_ok[sector] && !(avoid_valid && avoid_bank == head_bank[sector]);
    end
    pick_redo = redo_ready;
    pick_sector = |head_clear ? !head_clear[0] : !head_ok[0];
    beat_pick = !redo_ready && head_ok[pick_sector];
    head_pick[0] = beat_pick && !pick_sector;
    head_pick[1] = beat_pick && pick_sector;
    pick_place = head_place[pick_sector];
    write_pick = redo_ok || beat_pick;
    write_waiting = |head_valid || redo_state == REDO_ROW;
  end

  // Read the beat of the chosen sector
  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      pick_select[place] = head_ok[pick_sector] && pick_place == POINTER_BITS'(place);
    end
    pick_data = '0;
    for (int place = 0; place < DEPTH; place++) begin
      pick_data = pick_data | (beat_data[place] & {512{pick_select[place]}});
    end
    pick_poison = |(beat_poison & pick_select);
    pick_entry = beat_entry[pick_place];
    write_bank = pick_redo ? redo_bank : beat_bank[pick_place];
    write_way = pick_redo ? redo_way : beat_way[pick_place];
    write_set = pick_redo ? redo_set : beat_set[pick_place];
    write_beat = pick_redo ? slot_sector[redo_slot] : pick_sector;
  end

  // Merge the parked bytes into the beat
  always_comb begin
    if (pick_redo) begin
      select_enable = '1;
    end else if (head_parked[pick_sector]) begin
      select_enable = slot_enable[head_slot[pick_sector]];
    end else begin
      select_enable = '0;
    end
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      select_mask[8*byte_index +: 8] = {8{select_enable[byte_index]}};
    end
    covered_word = covered_enable(select_enable);
    write_data = (pick_data & ~select_mask) | (buffer_read_data & select_mask);
    write_poison = pick_redo ? slot_poison[redo_slot] : ({8{pick_poison}} & ~covered_word);
  end

  // Store arriving beats and keep their order per sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (picked_valid) begin
        beat_valid[picked_place] <= 1'b0;
      end
      if (arrive) begin
        beat_valid[arrive_place] <= 1'b1;
      end
      for (int sector = 0; sector < 2; sector++) begin
        if (arrive && east_fill_beat == 1'(sector)) begin
          order_tail[sector] <= step_pointer(order_tail[sector]);
        end
        if (head_pick[sector]) begin
          order_head[sector] <= step_pointer(order_head[sector]);
        end
        order_count[sector] <= order_count[sector]
                               + COUNT_BITS'(arrive && east_fill_beat == 1'(sector))
                               - COUNT_BITS'(head_pick[sector]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      order[east_fill_beat][order_tail[east_fill_beat]] <= arrive_place;
      beat_data[arrive_place] <= east_fill_data;
      beat_entry[arrive_place] <= arrive_index;
      beat_poison[arrive_place] <= east_fill_poison;
      beat_bank[arrive_place] <= arrive_bank;
      beat_way[arrive_place] <= entry_way[arrive_index];
      beat_set[arrive_place] <= entry_set[arrive_index];
    end
  end

  // Record the destination of each allocation
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_bank[alloc_index] <= alloc_bank;
      entry_way[alloc_index] <= alloc_way;
      entry_set[alloc_index] <= alloc_set;
    end
  end

  // Mark sectors written and entries with both sectors in the bank, one cycle after the
  // pick to keep the pick off the table updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= beat_pick;
    end
  end

  always_ff @(posedge clk) begin
    picked_entry <= pick_entry;
    picked_sector <= pick_sector;
    picked_place <= pick_place;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_written <= '0;
      entry_complete <= '0;
    end else begin
      if (picked_valid) begin
        entry_written[picked_entry][picked_sector] <= 1'b1;
        if (entry_written[picked_entry][!picked_sector]) begin
          entry_complete[picked_entry] <= 1'b1;
        end
      end
      if (filled_pick) begin
        entry_complete[filled_index] <= 1'b0;
      end
      if (alloc_valid) begin
        entry_written[alloc_index] <= 2'b00;
        entry_complete[alloc_index] <= 1'b0;
      end
    end
  end

  // Open, close and mark park slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_redo <= '0;
      slots_free <= (SLOT_BITS+1)'(PARK_SLOTS);
      park_stage_valid <= 1'b0;
    end else begin
      park_stage_valid <= park_valid;
      if (filled_pick) begin
        slot_valid <= slot_valid & ~filled_match;
      end
      if (redo_state == REDO_IDLE && redo_pending) begin
        slot_redo[redo_next] <= 1'b0;
      end
      if (park_valid) begin
        if (park_needs_row) begin
          slot_valid[new_slot] <= 1'b1;
        end
        if (park_late) begin
          slot_redo[park_needs_row ? new_slot : park_slot] <= 1'b1;
        end
      end
      slots_free <= slots_free_next[SLOT_BITS:0];
    end
  end

  // Count a closed slot back one cycle late, with its row, to keep the completion pick off
  // the path to rows_free
  always_comb begin
    slots_returned = (SLOT_BITS+1)'(free_valid[0]) + (SLOT_BITS+1)'(free_valid[1]);
    slots_free_next = 7'(slots_free) - 7'(park_valid && park_needs_row) + 7'(slots_returned);
  end

  always_ff @(posedge clk) begin
    if (park_valid && park_needs_row) begin
      slot_entry[new_slot] <= park_index;
      slot_sector[new_slot] <= park_sector;
      slot_row[new_slot] <= park_new_row;
    end
    if (park_valid) begin
      park_stage_slot <= park_needs_row ? new_slot : park_slot;
      park_write_row <= park_needs_row ? park_new_row : slot_row[park_slot];
      park_write_data <= west_wd_data;
      park_write_strb <= west_wd_strb;
    end
  end

  assign park_write_valid = park_stage_valid;

  // Collect byte enables as the row is written. A repair keeps them, so that a second
  // repair still poisons the codewords that no park covers.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PARK_SLOTS; slot++) begin
      if (park_valid && park_needs_row && new_slot == SLOT_BITS'(slot)) begin
        slot_enable[slot] <= '0;
      end else if (park_stage_valid && park_stage_slot == SLOT_BITS'(slot)) begin
        slot_enable[slot] <= slot_enable[slot] | park_write_strb;
      end
    end
  end

  // Step a repair: destination looked up, bank read, row completed under the parked
  // bytes, then bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redo_state <= REDO_IDLE;
      refetch_track <= '0;
    end else begin
      refetch_track <= {refetch_track[2:0], refetch_request && refetch_grant};
      case (redo_state)
        REDO_IDLE: begin
          if (redo_pending) begin
            redo_state <= REDO_ASK;
          end
        end
        REDO_ASK: begin
          if (refetch_grant) begin
            redo_state <= REDO_READ;
          end
        end
        REDO_READ: begin
          if (refetch_write_valid) begin
            redo_state <= REDO_ROW;
          end
        end
        default: begin
          if (redo_ok) begin
            redo_state <= REDO_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (redo_state == REDO_IDLE && redo_pending) begin
      redo_slot <= redo_next;
      redo_bank <= entry_bank[slot_entry[redo_next]];
      redo_way <= entry_way[slot_entry[redo_next]];
      redo_set <= entry_set[slot_entry[redo_next]];
    end
    if (refetch_write_valid) begin
      slot_poison[redo_slot] <= bank_vd_ue & ~covered_enable(slot_enable[redo_slot]);
    end
  end

  assign refetch_write_valid = refetch_track[3];
  assign refetch_write_row = slot_row[redo_slot];
  assign refetch_write_strb = ~slot_enable[redo_slot];

  // Step the merge read; a park to the same row after the read starts makes it stale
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
      merge_busy_redo <= merge_for_redo;
      merge_busy_sector <= merge_sector;
      merge_clean <= !(park_valid && park_match[merge_slot]);
    end else if (park_valid && park_match[head_slot[merge_busy_sector]]) begin
      merge_clean <= 1'b0;
    end
  end

  // Find a complete entry one cycle ahead of its report
  always_comb begin
    complete_first = '0;
    for (int entry = IFT_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_complete[entry]) begin
        complete_first = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    filled_index <= complete_first;
  end

  // Report it unless a write lookup could still park to it
  always_comb begin
    for (int slot = 0; slot < PARK_SLOTS; slot++) begin
      filled_match[slot] = slot_valid[slot] && slot_entry[slot] == filled_index;
      free_match[0][slot] = filled_match[slot] && !slot_sector[slot];
      free_match[1][slot] = filled_match[slot] && slot_sector[slot];
    end
    filled_hold = |(filled_match & slot_redo)
                  || (redo_state != REDO_IDLE && filled_match[redo_slot])
                  || (park_valid && park_index == filled_index);
    filled_pick = entry_complete[filled_index] && !filled_block && !filled_hold;
    filled_stalled = entry_complete[filled_index] && !filled_pick;
  end

  // Return the parked rows of a complete entry one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
    end else begin
      free_valid[0] <= filled_pick && |free_match[0];
      free_valid[1] <= filled_pick && |free_match[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int sector = 0; sector < 2; sector++) begin
      free_row[sector] <= '0;
      for (int slot = 0; slot < PARK_SLOTS; slot++) begin
        if (free_match[sector][slot]) begin
          free_row[sector] <= slot_row[slot];
        end
      end
    end
  end

  // Report a complete entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_valid <= 1'b0;
    end else begin
      filled_valid <= filled_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (filled_pick) begin
      filled_entry <= 7'(filled_index);
    end
  end

  // Give the channel its fill credits, one a cycle; a beat returns its credit as it
  // moves to the bank write register, which never stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= COUNT_BITS'(FILL_CREDITS);
      east_fill_credit <= 1'b0;
    end else begin
      east_fill_credit <= link_open && credit_owed != '0;
      credit_owed <= credit_owed
                     - COUNT_BITS'(link_open && credit_owed != '0)
                     + COUNT_BITS'(beat_pick);
    end
  end

  function automatic logic [POINTER_BITS-1:0] step_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [7:0] covered_enable(input logic [63:0] enable);
    for (int word = 0; word < 8; word++) begin
      covered_enable[word] = &enable[8*word +: 8];
    end
  endfunction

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

  logic [IFT_ENTRIES-1:0] entry_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_filled <= '0;
    end else begin
      if (filled_pick) begin
        entry_filled[filled_index] <= 1'b1;
      end
      if (alloc_valid) begin
        entry_filled[alloc_index] <= 1'b0;
      end
    end
  end

  // Check the fill protocol
  fill_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    arrive |-> !(&beat_valid));
  fill_beat_once: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    beat_pick |-> !entry_written[pick_entry][pick_sector]
                  && !(picked_valid && picked_entry == pick_entry && picked_sector == pick_sector));
  park_after_filled: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    park_valid |-> !entry_filled[park_index] || (alloc_valid && alloc_entry == park_entry));
  park_slot_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    park_valid && park_needs_row |-> !(&slot_valid));
  alloc_without_slots: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    alloc_valid |-> !(|(slot_valid & slot_entry_match(alloc_index))));

  function automatic logic [PARK_SLOTS-1:0] slot_entry_match(input logic [ENTRY_BITS-1:0] entry);
    for (int slot = 0; slot < PARK_SLOTS; slot++) begin
      slot_entry_match[slot] = slot_entry[slot] == entry;
    end
  endfunction
`endif

endmodule
