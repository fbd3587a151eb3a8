// Controller data mover

module ctrl_mover #(
  parameter int IFT_ENTRIES = 64,
  parameter int FILL_CREDITS = 12
) (
  input  logic          clk,
  input  logic          rst_n,

  // lookup issue
  input  logic          iss_valid,
  input  logic [1:0]    iss_rd_groups,
  input  logic          iss_write_group_valid,
  input  logic          iss_write_group,
  input  logic [1:0]    iss_beats,
  input  logic          issue_starved,
  input  logic          write_next,
  output logic          hold_issue,
  output logic          pair_ready,
  output logic          slot_wanted,
  output logic          slot_gap,
  output logic          read_room,

  // allocation
  input  logic          alloc_valid,
  input  logic [6:0]    alloc_entry,
  input  logic [1:0]    alloc_bank,
  input  logic [1:0]    alloc_way,
  input  logic [5:0]    alloc_set,
  input  logic [32:0]   alloc_addr,
  input  logic [1:0]    alloc_victim_dirty,
  input  logic [32:0]   alloc_victim_addr,
  input  logic          alloc_victim_poison,

  // parked write
  input  logic          park_valid,
  input  logic [6:0]    park_entry,
  input  logic          park_sector,

  // walker flush
  input  logic          flush_valid,
  input  logic [6:0]    flush_entry,
  input  logic [1:0]    flush_bank,
  input  logic [1:0]    flush_way,
  input  logic [5:0]    flush_set,
  input  logic [1:0]    flush_dirty,
  input  logic [32:0]   flush_addr,

  // replay
  input  logic          replay_valid,
  input  logic [1:0]    replay_bank,
  input  logic [1:0]    replay_way,
  input  logic [5:0]    replay_set,
  input  logic [1:0]    replay_groups,
  input  logic [11:0]   replay_id,
  input  logic          replay_line,
  input  logic          replay_error,
  output logic          replay_ready,
  output logic          replay_issued,

  // status to the lookup side
  output logic [6:0]    rows_free,
  output logic [6:0]    buffer_free,
  output logic          filled_valid,
  output logic [6:0]    filled_entry,
  output logic          victim_sent_valid,
  output logic [6:0]    victim_sent_entry,
  output logic          link_up,
  input  logic          west_link_up,

  // data error injection
  input  logic          inject_data_valid,
  input  logic [6:0]    inject_a,
  input  logic [6:0]    inject_b,
  input  logic          inject_two,
  output logic          inject_data_used,

  // memory read
  output logic          east_rd_valid,
  output logic [32:0]   east_rd_addr,
  output logic [6:0]    east_rd_id,
  input  logic          east_rd_credit,

  // fill
  input  logic          east_fill_valid,
  input  logic [6:0]    east_fill_id,
  input  logic          east_fill_beat,
  input  logic [511:0]  east_fill_data,
  input  logic          east_fill_poison,
  output logic          east_fill_credit,

  // writeback
  output logic          east_wb_valid,
  output logic [32:0]   east_wb_addr,
  output logic          east_wb_beat,
  output logic [511:0]  east_wb_data,
  output logic          east_wb_poison,
  input  logic          east_wb_credit,

  // bank data commands
  output logic [3:0]    bank_dc_valid,
  output logic [3:0]    bank_dc_write,
  output logic [3:0]    bank_dc_to_west,
  output logic [3:0]    bank_dc_line,
  output logic [3:0]    bank_dc_error,
  output logic [7:0]    bank_dc_groups,
  output logic [7:0]    bank_dc_way,
  output logic [7:0]    bank_dc_flip,
  output logic [23:0]   bank_dc_set,
  output logic [47:0]   bank_dc_id,
  output logic [6:0]    bank_dc_flip_a,
  output logic [6:0]    bank_dc_flip_b,
  output logic [511:0]  bank_fd_data,
  output logic [7:0]    bank_fd_poison,

  // victim read data
  input  logic          bank_vd_valid,
  input  logic          bank_vd_beat,
  input  logic [511:0]  bank_vd_data,
  input  logic [7:0]    bank_vd_ue,

  // west side
  input  logic          west_rsp_grant,
  output logic [1:0]    west_rsp_spent,
  input  logic [511:0]  west_wd_data,
  input  logic [63:0]   west_wd_strb
);

  localparam int VICTIM_LINES = 16;
  localparam int PARK_SLOTS = 8;
  localparam int READ_DEPTH = 16;
  localparam int WINDOW = 4;

  logic reset_n;
  logic link_open;

  // Lookup issue history
  logic       history1_valid;
  logic [1:0] history1_rd_groups;
  logic       history1_write;
  logic       history1_write_group;
  logic       history1_second_beat;
  logic       history2_valid;
  logic       history2_write;
  logic       history2_write_group;

  // Data-port availability
  logic [1:0] group_free;
  logic       buffer_write_free;
  logic       data_stage_free;
  logic       first_slot_free;
  logic       second_slot_free;

  // Own line replay of the previous cycle
  logic       line_replay_last;
  logic [1:0] line_replay_bank;

  // Victim pairs
  logic       pair_allowed;
  logic       victim_both;
  logic       victim_pair_last;

  // Replay register
  logic        replay_full;
  logic [1:0]  replay_held_bank;
  logic [1:0]  replay_held_way;
  logic [5:0]  replay_held_set;
  logic [1:0]  replay_held_groups;
  logic [11:0] replay_held_id;
  logic        replay_held_line;
  logic        replay_held_error;
  logic        replay_spare;
  logic [1:0]  replay_spare_bank;
  logic [1:0]  replay_spare_way;
  logic [5:0]  replay_spare_set;
  logic [1:0]  replay_spare_groups;
  logic [11:0] replay_spare_id;
  logic        replay_spare_line;
  logic        replay_spare_error;
  logic        replay_take;
  logic        replay_to_head;
  logic        replay_to_spare;
  logic        replay_spare_next;
  logic        replay_go;
  logic [2:0]  replay_beats;
  logic [2:0]  grant_count;
  logic        replay_full_next;
  logic [2:0]  grant_count_next;

  // Starvation counts
  logic [1:0] fill_blocked;
  logic [1:0] victim_blocked;
  logic [1:0] filled_starved;
  logic       replay_blocked;
  logic       slot_starved;
  logic [3:0] starve_wait;
  logic [3:0] starve_taken;
  logic       hold_pair;
  logic       next_head_line;

  // Unit connections
  logic          job_valid;
  logic [1:0]    job_dirty;
  logic [1:0]    job_pops;
  logic [1:0][5:0] job_row;
  logic [6:0]    lines_free_next;
  logic [4:0]    read_count;
  logic [2:0][5:0] pop_row;
  logic [1:0]    pop_count;
  logic [2:0]    push_valid;
  logic [2:0][5:0] push_row;
  logic          park_needs_row;
  logic [5:0]    park_new_row;
  logic          park_write_valid;
  logic [5:0]    park_write_row;
  logic [511:0]  park_write_data;
  logic [63:0]   park_write_strb;
  logic          merge_request;
  logic [5:0]    merge_row;
  logic          merge_grant;
  logic          write_waiting;
  logic          write_pick;
  logic [1:0]    write_bank;
  logic [1:0]    write_way;
  logic [5:0]    write_set;
  logic          write_beat;
  logic [511:0]  write_data;
  logic [7:0]    write_poison;
  logic          filled_block;
  logic          filled_stalled;
  logic [6:0]    slots_free_next;
  logic [6:0]    rows_free_next;
  logic          avoid_valid;
  logic [1:0]    avoid_bank;
  logic          refetch_request;
  logic [1:0]    refetch_bank;
  logic [1:0]    refetch_way;
  logic [5:0]    refetch_set;
  logic          refetch_sector;
  logic          refetch_go;
  logic          refetch_write_valid;
  logic [5:0]    refetch_write_row;
  logic [63:0]   refetch_write_strb;
  logic [1:0]    fill_free_valid;
  logic [1:0][5:0] fill_free_row;
  logic [WINDOW-1:0] candidate_valid;
  logic [WINDOW-1:0][1:0] candidate_bank;
  logic [WINDOW-1:0][1:0] candidate_way;
  logic [WINDOW-1:0][5:0] candidate_set;
  logic [WINDOW-1:0] candidate_sector;
  logic [WINDOW-1:0] candidate_single;
  logic [WINDOW-1:0] candidate_free;
  logic [4:0][WINDOW-1:0] victim_option;
  logic          refetch_ready;
  logic [WINDOW-1:0] victim_pick;
  logic          victim_go;
  logic [1:0]    victim_bank;
  logic [1:0]    victim_way;
  logic [5:0]    victim_set;
  logic          victim_sector;
  logic          victim_write_valid;
  logic [5:0]    victim_write_row;
  logic          wb_request;
  logic [5:0]    wb_row;
  logic          wb_grant;
  logic          victim_free_valid;
  logic [5:0]    victim_free_row;
  logic          inject_use;

  // Buffer ports
  logic          buffer_write_enable;
  logic [5:0]    buffer_write_row;
  logic [511:0]  buffer_write_data;
  logic [63:0]   buffer_write_strb;
  logic          buffer_read_enable;
  logic [5:0]    buffer_read_row;
  logic [511:0]  buffer_read_data;
  logic          read_turn;

  // Register reset and link
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  assign link_open = west_link_up && reset_n;

  // Keep two cycles of lookup issue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= iss_valid;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1_rd_groups <= iss_rd_groups;
    history1_write <= iss_write_group_valid;
    history1_second_beat <= iss_beats[1];
    history2_write <= history1_write;
    history1_write_group <= iss_write_group;
    history2_write_group <= history1_write_group;
  end

  // Find what a command decided now may use; it acts at the macros three edges later
  always_comb begin
    group_free = 2'b11;
    if (iss_valid) begin
      group_free = group_free & ~iss_rd_groups;
    end
    if (history2_valid && history2_write) begin
      group_free[history2_write_group] = 1'b0;
    end
    buffer_write_free = !(iss_valid && iss_write_group_valid);
    data_stage_free = !(history1_valid && history1_rd_groups == 2'b11);
    first_slot_free = !(iss_valid && iss_beats[0])
                      && !(history1_valid && history1_second_beat)
                      && !line_replay_last;
    second_slot_free = !(iss_valid && iss_beats[1])
                       && (hold_issue || hold_pair);
  end

  // Hold completion while a write lookup could still park to the entry
  assign filled_block = (history1_valid && history1_write) || (history2_valid && history2_write);

  // Choose the replay first; it is rare and its response slot cannot wait
  always_comb begin
    replay_beats = replay_held_line ? 3'd2 : 3'd1;
    replay_go = replay_full
                && (replay_held_groups & ~group_free) == 2'b00
                && data_stage_free
                && !(line_replay_last && line_replay_bank == replay_held_bank)
                && first_slot_free
                && (!replay_held_line || second_slot_free)
                && grant_count >= replay_beats;
    replay_take = replay_valid && replay_ready;
  end

  // Steer the fill write away from the bank of the oldest victim job
  assign avoid_valid = candidate_valid[0];
  assign avoid_bank = candidate_bank[0];

  // Repair a sector that a late park changed ahead of any victim read
  assign refetch_ready = refetch_request
                         && !victim_pair_last
                         && group_free[refetch_sector]
                         && buffer_write_free
                         && data_stage_free
                         && !(line_replay_last && line_replay_bank == refetch_bank)
                         && !(replay_go && replay_held_bank == refetch_bank);
  assign refetch_go = refetch_ready && !(write_pick && write_bank == refetch_bank);

  // Choose the victim read, oldest line first, in a bank that the fill write leaves free. While
  // both groups are free, lines with one sector left go first, because a lookup cycle can only
  // serve them when it holds the other group. The choice is made ahead for each bank that the
  // fill write may take (options 0 to 3) and for no fill write (option 4), so that the late
  // fill pick only selects one.
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      candidate_free[position] = candidate_valid[position]
                                 && !victim_pair_last
                                 && group_free[candidate_sector[position]]
                                 && buffer_write_free
                                 && data_stage_free
                                 && !(line_replay_last && line_replay_bank == candidate_bank[position])
                                 && !(replay_go && replay_held_bank == candidate_bank[position]);
    end
    for (int option = 0; option < 5; option++) begin
      logic [WINDOW-1:0] usable;
      logic [WINDOW-1:0] preferred;
      logic [WINDOW-1:0] choice;
      for (int position = 0; position < WINDOW; position++) begin
        usable[position] = candidate_free[position] && !(option < 4 && candidate_bank[position] == 2'(option));
      end
      if (refetch_ready && !(option < 4 && refetch_bank == 2'(option))) begin
        usable = '0;
      end
      preferred = usable & candidate_single;
      choice = (group_free == 2'b11 && |preferred) ? preferred : usable;
      victim_option[option] = choice & ~(choice - 1'b1);
    end
    victim_pick = write_pick ? victim_option[write_bank] : victim_option[4];
    victim_go = |victim_pick;
    victim_both = pair_allowed && |(victim_pick & ~candidate_single);
    victim_bank = candidate_bank[0];
    victim_way = candidate_way[0];
    victim_set = candidate_set[0];
    victim_sector = candidate_sector[0];
    for (int position = WINDOW - 1; position >= 0; position--) begin
      if (victim_pick[position]) begin
        victim_bank = candidate_bank[position];
        victim_way = candidate_way[position];
        victim_set = candidate_set[position];
        victim_sector = candidate_sector[position];
      end
    end
  end

  // Read both sectors of a victim line in one command while both groups are free. The bank
  // sends sector 1 a cycle after sector 0, so that cycle takes no other victim read, and no
  // park may write the buffer then.
  assign pair_allowed = group_free == 2'b11 && !write_next;

  // Hold up to two replays in order, and take one only with grants for a line in hand. A
  // replay then waits only for lookups already issued, which the lookup side covers by closing
  // the entry for three cycles, so no younger write to the line reaches the bank before the
  // replay reads it. The spare lets the next replay go in the cycle after the head, because
  // the lookup side only learns of room a cycle later.
  always_comb begin
    replay_to_head = replay_take && (!replay_full || (replay_go && !replay_spare));
    replay_to_spare = replay_take && !replay_to_head;
    replay_full_next = (replay_full && !replay_go) || replay_spare || replay_take;
    replay_spare_next = (replay_spare && !replay_go) || replay_to_spare;
    grant_count_next = grant_count + 3'(west_rsp_grant) - (replay_go ? replay_beats : 3'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_full <= 1'b0;
      replay_spare <= 1'b0;
      replay_ready <= 1'b0;
    end else begin
      replay_full <= replay_full_next;
      replay_spare <= replay_spare_next;
      replay_ready <= !replay_spare_next && grant_count_next >= 3'd2;
    end
  end

  // Move the spare up when the head goes
  always_ff @(posedge clk) begin
    if (replay_to_head) begin
      replay_held_bank <= replay_bank;
      replay_held_way <= replay_way;
      replay_held_set <= replay_set;
      replay_held_groups <= replay_groups;
      replay_held_id <= replay_id;
      replay_held_line <= replay_line;
      replay_held_error <= replay_error;
    end else if (replay_go && replay_spare) begin
      replay_held_bank <= replay_spare_bank;
      replay_held_way <= replay_spare_way;
      replay_held_set <= replay_spare_set;
      replay_held_groups <= replay_spare_groups;
      replay_held_id <= replay_spare_id;
      replay_held_line <= replay_spare_line;
      replay_held_error <= replay_spare_error;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_to_spare) begin
      replay_spare_bank <= replay_bank;
      replay_spare_way <= replay_way;
      replay_spare_set <= replay_set;
      replay_spare_groups <= replay_groups;
      replay_spare_id <= replay_id;
      replay_spare_line <= replay_line;
      replay_spare_error <= replay_error;
    end
  end

  // Count response grants from the top
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_count <= '0;
    end else begin
      grant_count <= grant_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_replay_last <= 1'b0;
    end else begin
      line_replay_last <= replay_go && replay_held_line;
    end
  end

  always_ff @(posedge clk) begin
    line_replay_bank <= replay_held_bank;
  end

  // Tell the lookup side when the replay's bank read is on its way, so the entry stays
  // closed to later writes of the line until then
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_issued <= 1'b0;
    end else begin
      replay_issued <= replay_go;
    end
  end

  // Return the grants that a replay command spends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_rsp_spent <= 2'd0;
    end else begin
      west_rsp_spent <= replay_go ? replay_beats[1:0] : 2'd0;
    end
  end

  // Find a queue or a finished fill that has starved for three cycles, or a replay that
  // waits for its beat slots
  assign slot_starved = (write_waiting && !write_pick && fill_blocked == 2'd3)
                        || (candidate_valid[0] && !victim_go && !victim_pair_last && victim_blocked == 2'd3)
                        || ((filled_stalled || (refetch_request && !refetch_go)) && filled_starved == 2'd3)
                        || (replay_full && !replay_go && grant_count >= replay_beats
                            && (replay_held_line || replay_blocked));

  // Ask the top for two acceptance gaps in a row when starving begins, since most moves also
  // need the slot before to be free of writes, and two more if waiting requests took them.
  // The lookup side also gives up the slots of lookups that a rewind issues again while a
  // unit starves. Hold every lookup only when all that fails.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_blocked <= '0;
      victim_blocked <= '0;
      filled_starved <= '0;
      replay_blocked <= 1'b0;
      starve_wait <= '0;
      starve_taken <= '0;
      slot_wanted <= 1'b0;
      slot_gap <= 1'b0;
      hold_issue <= 1'b0;
      read_room <= 1'b0;
    end else begin
      if (write_waiting && !write_pick) begin
        fill_blocked <= fill_blocked + 2'(fill_blocked != 2'd3);
      end else begin
        fill_blocked <= '0;
      end
      if (candidate_valid[0] && !victim_go && !victim_pair_last) begin
        victim_blocked <= victim_blocked + 2'(victim_blocked != 2'd3);
      end else begin
        victim_blocked <= '0;
      end
      if (filled_stalled || (refetch_request && !refetch_go)) begin
        filled_starved <= filled_starved + 2'(filled_starved != 2'd3);
      end else begin
        filled_starved <= '0;
      end
      replay_blocked <= replay_full && !replay_go && grant_count >= replay_beats;
      if (slot_starved) begin
        starve_wait <= starve_wait + 4'(starve_wait != 4'hF);
      end else begin
        starve_wait <= '0;
      end

      // Count only the starved cycles in which a lookup took the slot
      // A unit can also wait while no lookup is issued, on a bank's data port or on grants, and holding
      // lookups then frees nothing but delays the next request's status.
      if (!slot_starved) begin
        starve_taken <= '0;
      end else if (iss_valid) begin
        starve_taken <= starve_taken + 4'(starve_taken != 4'hF);
      end
      slot_wanted <= slot_starved;
      slot_gap <= slot_starved && (starve_wait <= 4'd1 || starve_wait == 4'd6 || starve_wait == 4'd7);
      hold_issue <= slot_starved && starve_taken >= 4'd12;

      // Let misses retry while the read queue nears full. The flag reaches the verdict a cycle
      // late, and a miss pushes its read in the cycle after its verdict, so a margin of six
      // reads covers the misses on their way.
      read_room <= read_count < 5'(READ_DEPTH - 6);
    end
  end

  // Find the replay that heads the queue in the next cycle
  // A line replay that goes now keeps the next slot for its second beat, so none follows it at once.
  assign next_head_line = (replay_go && replay_spare) ? replay_spare_line
                          : (replay_to_head ? replay_line : replay_held_line);

  // Find a line replay that could go in the next cycle if that slot and the one after it
  // are free. The lookup side keeps the second slot when the first one went free without a
  // request waiting or arriving, so the pair costs no request a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= replay_full_next && next_head_line
                    && !(replay_go && replay_held_line)
                    && grant_count_next >= 3'd2
                    && !(iss_valid && iss_beats[1])
                    && !(history1_valid && history1_write);
    end
  end

  assign hold_pair = pair_ready && issue_starved;

  // Take rows for victims and new parked sectors
  always_comb begin
    job_valid = alloc_valid || flush_valid;
    job_dirty = alloc_valid ? alloc_victim_dirty : (flush_valid ? flush_dirty : 2'b00);
    job_pops = 2'(job_dirty[0]) + 2'(job_dirty[1]);
    job_row[0] = pop_row[0];
    job_row[1] = job_dirty[0] ? pop_row[1] : pop_row[0];
    park_new_row = pop_row[job_pops];
    pop_count = job_pops + 2'(park_valid && park_needs_row);
    push_valid = {victim_free_valid, fill_free_valid};
    push_row = {victim_free_row, fill_free_row};
  end

  ctrl_buf_rows u_rows (
    .clk        (clk),
    .rst_n      (reset_n),
    .pop_count  (pop_count),
    .pop_row    (pop_row),
    .push_valid (push_valid),
    .push_row   (push_row),
    .free_count (buffer_free),
    .free_next  (rows_free_next)
  );

  // Report the least of free rows, park slots and victim lines, so that a park or a dirty
  // victim that would find no slot or line retries at the lookup side like one without a row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_free <= 7'd0;
    end else begin
      rows_free <= lesser(lesser(rows_free_next, slots_free_next), lines_free_next);
    end
  end

  // Share the buffer ports
  always_comb begin
    buffer_write_enable = park_write_valid || victim_write_valid || refetch_write_valid;
    buffer_write_data = park_write_valid ? park_write_data : bank_vd_data;
    if (park_write_valid) begin
      buffer_write_row = park_write_row;
      buffer_write_strb = park_write_strb;
    end else if (refetch_write_valid) begin
      buffer_write_row = refetch_write_row;
      buffer_write_strb = refetch_write_strb;
    end else begin
      buffer_write_row = victim_write_row;
      buffer_write_strb = {64{1'b1}};
    end
    merge_grant = merge_request && (!wb_request || read_turn);
    wb_grant = wb_request && !merge_grant;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_turn <= 1'b0;
      buffer_read_enable <= 1'b0;
    end else begin
      if (merge_request && wb_request) begin
        read_turn <= !read_turn;
      end
      buffer_read_enable <= merge_grant || wb_grant;
    end
  end

  always_ff @(posedge clk) begin
    buffer_read_row <= merge_grant ? merge_row : wb_row;
  end

  ctrl_buf_array u_buffer (
    .clk               (clk),
    .write_enable      (buffer_write_enable),
    .write_row         (buffer_write_row),
    .write_data        (buffer_write_data),
    .write_byte_enable (buffer_write_strb),
    .read_enable       (buffer_read_enable),
    .read_row          (buffer_read_row),
    .read_data         (buffer_read_data)
  );

  ctrl_mover_fill #(
    .IFT_ENTRIES  (IFT_ENTRIES),
    .FILL_CREDITS (FILL_CREDITS),
    .PARK_SLOTS   (PARK_SLOTS)
  ) u_fill (
    .clk              (clk),
    .rst_n            (reset_n),
    .link_open        (link_open),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_bank       (alloc_bank),
    .alloc_way        (alloc_way),
    .alloc_set        (alloc_set),
    .park_valid       (park_valid),
    .park_entry       (park_entry),
    .park_sector      (park_sector),
    .park_needs_row   (park_needs_row),
    .park_new_row     (park_new_row),
    .west_wd_data     (west_wd_data),
    .west_wd_strb     (west_wd_strb),
    .park_write_valid (park_write_valid),
    .park_write_row   (park_write_row),
    .park_write_data  (park_write_data),
    .park_write_strb  (park_write_strb),
    .slots_free_next  (slots_free_next),
    .east_fill_valid  (east_fill_valid),
    .east_fill_id     (east_fill_id),
    .east_fill_beat   (east_fill_beat),
    .east_fill_data   (east_fill_data),
    .east_fill_poison (east_fill_poison),
    .east_fill_credit (east_fill_credit),
    .merge_request    (merge_request),
    .merge_row        (merge_row),
    .merge_grant      (merge_grant),
    .buffer_read_data (buffer_read_data),
    .refetch_request  (refetch_request),
    .refetch_bank     (refetch_bank),
    .refetch_way      (refetch_way),
    .refetch_set      (refetch_set),
    .refetch_sector   (refetch_sector),
    .refetch_grant    (refetch_go),
    .bank_vd_ue       (bank_vd_ue),
    .refetch_write_valid (refetch_write_valid),
    .refetch_write_row   (refetch_write_row),
    .refetch_write_strb  (refetch_write_strb),
    .group_free       (group_free),
    .avoid_valid      (avoid_valid),
    .avoid_bank       (avoid_bank),
    .replay_go        (replay_go),
    .replay_bank      (replay_held_bank),
    .write_waiting    (write_waiting),
    .write_pick       (write_pick),
    .write_bank       (write_bank),
    .write_way        (write_way),
    .write_set        (write_set),
    .write_beat       (write_beat),
    .write_data       (write_data),
    .write_poison     (write_poison),
    .filled_block     (filled_block),
    .filled_stalled   (filled_stalled),
    .filled_valid     (filled_valid),
    .filled_entry     (filled_entry),
    .free_valid       (fill_free_valid),
    .free_row         (fill_free_row)
  );

  ctrl_mover_victim #(
    .IFT_ENTRIES (IFT_ENTRIES),
    .VICTIM_LINES (VICTIM_LINES),
    .READ_DEPTH  (READ_DEPTH),
    .WINDOW      (WINDOW)
  ) u_victim (
    .clk                (clk),
    .rst_n              (reset_n),
    .link_open          (link_open),
    .job_valid          (job_valid),
    .job_entry          (alloc_valid ? alloc_entry : flush_entry),
    .job_bank           (alloc_valid ? alloc_bank : flush_bank),
    .job_way            (alloc_valid ? alloc_way : flush_way),
    .job_set            (alloc_valid ? alloc_set : flush_set),
    .job_dirty          (job_dirty),
    .job_poison         (alloc_valid && alloc_victim_poison),
    .job_row            (job_row),
    .job_victim_addr    (alloc_valid ? alloc_victim_addr : flush_addr),
    .job_read           (alloc_valid),
    .job_read_addr      (alloc_addr),
    .lines_free_next    (lines_free_next),
    .read_count         (read_count),
    .group_free         (group_free),
    .candidate_valid    (candidate_valid),
    .candidate_bank     (candidate_bank),
    .candidate_way      (candidate_way),
    .candidate_set      (candidate_set),
    .candidate_sector   (candidate_sector),
    .candidate_single   (candidate_single),
    .victim_pick        (victim_pick),
    .victim_both        (victim_both),
    .pair_second        (victim_pair_last),
    .bank_vd_valid      (bank_vd_valid),
    .bank_vd_beat       (bank_vd_beat),
    .bank_vd_ue         (bank_vd_ue),
    .victim_write_valid (victim_write_valid),
    .victim_write_row   (victim_write_row),
    .wb_request         (wb_request),
    .wb_row             (wb_row),
    .wb_grant           (wb_grant),
    .buffer_read_data   (buffer_read_data),
    .free_valid         (victim_free_valid),
    .free_row           (victim_free_row),
    .east_rd_valid      (east_rd_valid),
    .east_rd_addr       (east_rd_addr),
    .east_rd_id         (east_rd_id),
    .east_rd_credit     (east_rd_credit),
    .east_wb_valid      (east_wb_valid),
    .east_wb_addr       (east_wb_addr),
    .east_wb_beat       (east_wb_beat),
    .east_wb_data       (east_wb_data),
    .east_wb_poison     (east_wb_poison),
    .east_wb_credit     (east_wb_credit),
    .victim_sent_valid  (victim_sent_valid),
    .victim_sent_entry  (victim_sent_entry)
  );

  // Flip the next data write when injection is armed; skip the cycle of the last use
  assign inject_use = write_pick && inject_data_valid && !inject_data_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_data_used <= 1'b0;
    end else begin
      inject_data_used <= inject_use;
    end
  end

  // Register the bank commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_dc_valid <= '0;
      bank_dc_write <= '0;
      bank_dc_to_west <= '0;
      bank_dc_line <= '0;
      bank_dc_error <= '0;
      bank_dc_flip <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_dc_valid[bank] <= (write_pick && write_bank == 2'(bank))
                               || (refetch_go && refetch_bank == 2'(bank))
                               || (victim_go && victim_bank == 2'(bank))
                               || (replay_go && replay_held_bank == 2'(bank));
        bank_dc_write[bank] <= write_pick && write_bank == 2'(bank);
        bank_dc_to_west[bank] <= replay_go && replay_held_bank == 2'(bank);
        bank_dc_line[bank] <= replay_go && replay_held_bank == 2'(bank) && replay_held_line;
        bank_dc_error[bank] <= replay_go && replay_held_bank == 2'(bank) && replay_held_error;
        bank_dc_flip[2*bank +: 2] <= (inject_use && write_bank == 2'(bank))
                                     ? {inject_two, 1'b1}
                                     : 2'b00;
      end
    end
  end

  // Load the command fields every cycle, so that the late write pick steers only data
  // inputs and no clock gate enable
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_pick && write_bank == 2'(bank)) begin
        bank_dc_groups[2*bank +: 2] <= write_beat ? 2'b10 : 2'b01;
        bank_dc_way[2*bank +: 2] <= write_way;
        bank_dc_set[6*bank +: 6] <= write_set;
      end else if (refetch_go && refetch_bank == 2'(bank)) begin
        bank_dc_groups[2*bank +: 2] <= refetch_sector ? 2'b10 : 2'b01;
        bank_dc_way[2*bank +: 2] <= refetch_way;
        bank_dc_set[6*bank +: 6] <= refetch_set;
      end else if (victim_go && victim_bank == 2'(bank)) begin
        bank_dc_groups[2*bank +: 2] <= victim_both ? 2'b11 : (victim_sector ? 2'b10 : 2'b01);
        bank_dc_way[2*bank +: 2] <= victim_way;
        bank_dc_set[6*bank +: 6] <= victim_set;
      end else begin
        bank_dc_groups[2*bank +: 2] <= replay_held_groups;
        bank_dc_way[2*bank +: 2] <= replay_held_way;
        bank_dc_set[6*bank +: 6] <= replay_held_set;
      end
      if (replay_go && replay_held_bank == 2'(bank)) begin
        bank_dc_id[12*bank +: 12] <= replay_held_id;
      end
    end
    bank_fd_data <= write_data;
    bank_fd_poison <= write_poison;
    if (inject_use) begin
      bank_dc_flip_a <= inject_a;
      bank_dc_flip_b <= inject_b;
    end
  end

  function automatic logic [6:0] lesser(input logic [6:0] first, input logic [6:0] second);
    return (first < second) ? first : second;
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
    reset_low <= reset_n === 1'b0;
    if (reset_low && reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the lookup side against the rules the scheduler relies on
  one_job_source: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(alloc_valid && flush_valid));
  held_slot_free: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    (hold_issue || hold_pair) |=> !iss_valid);
  pair_replay_goes: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    hold_pair |-> replay_go);
  buffer_write_single: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    $onehot0({park_write_valid, victim_write_valid, refetch_write_valid}));
  victim_beat_expected: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    bank_vd_valid == (victim_write_valid || refetch_write_valid));
  grant_limit: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(west_rsp_grant && grant_count == 3'd7));
`endif

endmodule
