// Victim reads, writebacks and memory reads

module ctrl_mover_victim #(
  parameter int IFT_ENTRIES = 64,
  parameter int VICTIM_LINES = 16,
  parameter int READ_DEPTH = 16,
  parameter int WINDOW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          link_open,

  // new allocation or flush
  input  logic          job_valid,
  input  logic [6:0]    job_entry,
  input  logic [1:0]    job_bank,
  input  logic [1:0]    job_way,
  input  logic [5:0]    job_set,
  input  logic [1:0]    job_dirty,
  input  logic          job_poison,
  input  logic [1:0][5:0] job_row,
  input  logic [32:0]   job_victim_addr,
  input  logic          job_read,
  input  logic [32:0]   job_read_addr,
  output logic [6:0]    lines_free_next,
  output logic [4:0]    read_count,

  // victim read candidates, the oldest lines first
  input  logic [1:0]    group_free,
  output logic [WINDOW-1:0] candidate_valid,
  output logic [WINDOW-1:0][1:0] candidate_bank,
  output logic [WINDOW-1:0][1:0] candidate_way,
  output logic [WINDOW-1:0][5:0] candidate_set,
  output logic [WINDOW-1:0] candidate_sector,
  output logic [WINDOW-1:0] candidate_single,
  input  logic [WINDOW-1:0] victim_pick,
  input  logic          victim_both,
  output logic          pair_second,

  // victim data from the banks
  input  logic          bank_vd_valid,
  input  logic          bank_vd_beat,
  input  logic [7:0]    bank_vd_ue,
  output logic          victim_write_valid,
  output logic [5:0]    victim_write_row,

  // writeback reads of the buffer
  output logic          wb_request,
  output logic [5:0]    wb_row,
  input  logic          wb_grant,
  input  logic [511:0]  buffer_read_data,
  output logic          free_valid,
  output logic [5:0]    free_row,

  // memory side
  output logic          east_rd_valid,
  output logic [32:0]   east_rd_addr,
  output logic [6:0]    east_rd_id,
  input  logic          east_rd_credit,
  output logic          east_wb_valid,
  output logic [32:0]   east_wb_addr,
  output logic          east_wb_beat,
  output logic [511:0]  east_wb_data,
  output logic          east_wb_poison,
  input  logic          east_wb_credit,

  // victim gone
  output logic          victim_sent_valid,
  output logic [6:0]    victim_sent_entry
);

  localparam int LINE_BITS = $clog2(VICTIM_LINES);
  localparam int READ_BITS = $clog2(READ_DEPTH);
  localparam int ENTRY_BITS = $clog2(IFT_ENTRIES);

  // Dirty victim lines in allocation order
  logic [ENTRY_BITS-1:0] line_entry [VICTIM_LINES];
  logic [1:0]   line_bank [VICTIM_LINES];
  logic [1:0]   line_way [VICTIM_LINES];
  logic [5:0]   line_set [VICTIM_LINES];
  logic [1:0]   line_dirty [VICTIM_LINES];
  logic [1:0]   line_issued [VICTIM_LINES];
  logic [1:0]   line_arrived [VICTIM_LINES];
  logic [1:0]   line_bad [VICTIM_LINES];
  logic [5:0]   line_row [VICTIM_LINES][2];
  logic [32:0]  line_addr [VICTIM_LINES];
  logic [LINE_BITS-1:0] line_head;
  logic [LINE_BITS-1:0] line_tail;
  logic [LINE_BITS-1:0] line_issue;
  logic [LINE_BITS:0]   line_count;
  logic [LINE_BITS:0]   line_unissued;
  logic         line_push;
  logic         line_pop;

  // Victim read window from the oldest line with reads left
  logic [WINDOW-1:0][LINE_BITS-1:0] window_line;
  logic [WINDOW-1:0][1:0] window_left;
  logic [WINDOW-1:0] pick_first;
  logic         victim_go;
  logic [LINE_BITS-1:0] chosen_line;
  logic         chosen_sector;
  logic         issue_done;

  // Window of the next cycle
  logic [LINE_BITS-1:0] issue_next;
  logic [LINE_BITS:0]   unissued_next;
  logic [WINDOW-1:0][1:0] left_next;
  logic [WINDOW-1:0] valid_next;
  logic [WINDOW-1:0][1:0] bank_next;
  logic [WINDOW-1:0][1:0] way_next;
  logic [WINDOW-1:0][5:0] set_next;

  // Victim beats on their way back
  logic [3:0]           track_valid;
  logic [LINE_BITS-1:0] track_line [4];
  logic [3:0]           track_sector;
  logic [LINE_BITS-1:0] arrive_line;
  logic                 arrive_sector;
  logic [1:0]           arrive_now;

  // Writeback of the oldest line
  logic         head_sent_first;
  logic         head_sector;
  logic         head_last;
  logic         wb_pop;
  logic         wb_read_valid;
  logic         wb_data_valid;
  logic [ENTRY_BITS-1:0] wb_read_entry;
  logic         wb_read_sector;
  logic [5:0]   wb_read_row;
  logic         wb_read_poison;
  logic         wb_read_last;
  logic [32:0]  wb_read_addr;
  logic [ENTRY_BITS-1:0] wb_data_entry;
  logic         wb_data_sector;
  logic [5:0]   wb_data_row;
  logic         wb_data_poison;
  logic         wb_data_last;
  logic [32:0]  wb_data_addr;

  // Memory reads in allocation order
  logic [ENTRY_BITS-1:0] read_entry [READ_DEPTH];
  logic [32:0]  read_addr [READ_DEPTH];
  logic [READ_BITS-1:0] read_head;
  logic [READ_BITS-1:0] read_tail;
  logic         read_push;
  logic         read_pick;
  logic [IFT_ENTRIES-1:0] victim_pending;

  logic [IFT_ENTRIES-1:0] sent_pending;
  logic [7:0]   read_credit;
  logic [7:0]   wb_credit;
  logic         sent_pick;
  logic [ENTRY_BITS-1:0] sent_entry;
  logic [ENTRY_BITS-1:0] job_index;
  logic         job_stage_valid;
  logic [ENTRY_BITS-1:0] job_stage_entry;
  logic         job_stage_dirty;

  assign job_index = job_entry[ENTRY_BITS-1:0];
  assign line_push = job_valid && job_dirty != 2'b00;

  // Present the window from its registers. A line with both sectors left offers sector 0, or
  // sector 1 while a lookup holds group 0, so that it can be read in any cycle.
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      window_line[position] = line_issue + LINE_BITS'(position);
      candidate_sector[position] = !(window_left[position][0] && (group_free[0] || !window_left[position][1]));
      candidate_single[position] = window_left[position] != 2'b11;
    end
  end

  // Follow the chosen read; the issue point moves past a line with no reads left
  always_comb begin
    pick_first = victim_pick & ~(victim_pick - 1'b1);
    victim_go = |victim_pick;
    chosen_line = window_line[0];
    chosen_sector = candidate_sector[0];
    for (int position = WINDOW - 1; position >= 0; position--) begin
      if (victim_pick[position]) begin
        chosen_line = window_line[position];
        chosen_sector = candidate_sector[position];
      end
    end
    issue_done = line_unissued != '0 && window_left[0] == 2'b00;
  end

  // Build the next window from the line queue as this edge leaves it. The window is registered
  // because the mover's pick depends on it within the same cycle. The late pick only clears the
  // sector of its own slot.
  always_comb begin
    issue_next = rst_n ? line_issue + LINE_BITS'(issue_done) : '0;
    unissued_next = rst_n ? line_unissued + (LINE_BITS+1)'(line_push) - (LINE_BITS+1)'(issue_done) : '0;
    for (int position = 0; position < WINDOW; position++) begin
      logic [LINE_BITS-1:0] line;
      logic fresh;
      logic [1:0] issued;
      line = issue_next + LINE_BITS'(position);
      fresh = line_push && line_tail == line;
      issued = fresh ? 2'b00 : line_issued[line];
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (pick_first[slot] && slot == position + int'(issue_done)) begin
          issued[candidate_sector[slot]] = 1'b1;
          if (victim_both) begin
            issued = 2'b11;
          end
        end
      end
      left_next[position] = (fresh ? job_dirty : line_dirty[line]) & ~issued;
      valid_next[position] = unissued_next > (LINE_BITS+1)'(position) && left_next[position] != 2'b00;
      bank_next[position] = fresh ? job_bank : line_bank[line];
      way_next[position] = fresh ? job_way : line_way[line];
      set_next[position] = fresh ? job_set : line_set[line];
    end
  end

  always_ff @(posedge clk) begin
    window_left <= left_next;
    candidate_valid <= valid_next;
    candidate_bank <= bank_next;
    candidate_way <= way_next;
    candidate_set <= set_next;
  end

  // Step the line queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_head <= '0;
      line_tail <= '0;
      line_issue <= '0;
      line_count <= '0;
      line_unissued <= '0;
    end else begin
      if (line_push) begin
        line_tail <= line_tail + 1'b1;
      end
      if (line_pop) begin
        line_head <= line_head + 1'b1;
      end
      if (issue_done) begin
        line_issue <= line_issue + 1'b1;
      end
      line_count <= line_count + (LINE_BITS+1)'(line_push) - (LINE_BITS+1)'(line_pop);
      line_unissued <= line_unissued + (LINE_BITS+1)'(line_push) - (LINE_BITS+1)'(issue_done);
    end
  end

  // Leave out the line sent this cycle; it counts as free one cycle later
  assign lines_free_next = 7'(VICTIM_LINES) - 7'(line_count) - 7'(line_push);

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_entry[line_tail] <= job_index;
      line_bank[line_tail] <= job_bank;
      line_way[line_tail] <= job_way;
      line_set[line_tail] <= job_set;
      line_dirty[line_tail] <= job_dirty;
      line_row[line_tail][0] <= job_row[0];
      line_row[line_tail][1] <= job_row[1];
      line_addr[line_tail] <= job_victim_addr;
    end
  end

  // Mark reads issued, decoding each slot's line ahead of the pick
  always_ff @(posedge clk) begin
    if (line_push) begin
      line_issued[line_tail] <= 2'b00;
    end
    for (int line = 0; line < VICTIM_LINES; line++) begin
      for (int position = 0; position < WINDOW; position++) begin
        if (pick_first[position] && window_line[position] == LINE_BITS'(line)) begin
          line_issued[line][candidate_sector[position]] <= 1'b1;
          if (victim_both) begin
            line_issued[line] <= 2'b11;
          end
        end
      end
    end
  end

  // Mark beats arrived; a tag error poisons every beat of the line
  always_ff @(posedge clk) begin
    if (line_push) begin
      line_arrived[line_tail] <= 2'b00;
      line_bad[line_tail] <= {2{job_poison}};
    end
    if (victim_write_valid) begin
      line_arrived[arrive_line][arrive_sector] <= 1'b1;
      if (|bank_vd_ue) begin
        line_bad[arrive_line][arrive_sector] <= 1'b1;
      end
    end
  end

  // Follow each victim read to its data, and sector 1 of a pair a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
      pair_second <= 1'b0;
    end else begin
      track_valid <= {track_valid[2:0], victim_go || pair_second};
      pair_second <= victim_both;
    end
  end

  always_ff @(posedge clk) begin
    track_line[0] <= pair_second ? track_line[0] : chosen_line;
    track_sector[0] <= pair_second || chosen_sector;
    for (int stage = 1; stage < 4; stage++) begin
      track_line[stage] <= track_line[stage-1];
      track_sector[stage] <= track_sector[stage-1];
    end
  end

  // Write the returning beat into its row
  always_comb begin
    arrive_line = track_line[3];
    arrive_sector = track_sector[3];
    victim_write_valid = track_valid[3];
    victim_write_row = line_row[arrive_line][arrive_sector];
    arrive_now = victim_write_valid ? (arrive_sector ? 2'b10 : 2'b01) : 2'b00;
  end

  // Register each job before it spreads to the per-entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_stage_valid <= 1'b0;
    end else begin
      job_stage_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_stage_entry <= job_index;
    job_stage_dirty <= job_dirty != 2'b00;
  end

  // Let the memory read go once every dirty sector of its victim is in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pending <= '0;
    end else begin
      if (victim_write_valid
          && ((line_arrived[arrive_line] | arrive_now) == line_dirty[arrive_line])) begin
        victim_pending[line_entry[arrive_line]] <= 1'b0;
      end
      if (job_stage_valid) begin
        victim_pending[job_stage_entry] <= job_stage_dirty;
      end
    end
  end

  // Send the oldest line, sector 0 first
  always_comb begin
    head_sector = !(line_dirty[line_head][0] && !head_sent_first);
    head_last = head_sector || !line_dirty[line_head][1];
    wb_request = link_open
                 && line_count != '0
                 && line_arrived[line_head][head_sector]
                 && wb_credit != 8'd0;
    wb_row = line_row[line_head][head_sector];
  end

  assign wb_pop = wb_request && wb_grant;
  assign line_pop = wb_pop && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sent_first <= 1'b0;
    end else if (wb_pop) begin
      head_sent_first <= !head_last;
    end
  end

  // Step the writeback pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_read_valid <= 1'b0;
      wb_data_valid <= 1'b0;
      east_wb_valid <= 1'b0;
    end else begin
      wb_read_valid <= wb_pop;
      wb_data_valid <= wb_read_valid;
      east_wb_valid <= wb_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_pop) begin
      wb_read_entry <= line_entry[line_head];
      wb_read_sector <= head_sector;
      wb_read_row <= wb_row;
      wb_read_poison <= line_bad[line_head][head_sector];
      wb_read_last <= head_last;
      wb_read_addr <= line_addr[line_head];
    end
    if (wb_read_valid) begin
      wb_data_entry <= wb_read_entry;
      wb_data_sector <= wb_read_sector;
      wb_data_row <= wb_read_row;
      wb_data_poison <= wb_read_poison;
      wb_data_last <= wb_read_last;
      wb_data_addr <= wb_read_addr;
    end
    if (wb_data_valid) begin
      east_wb_addr <= wb_data_addr;
      east_wb_beat <= wb_data_sector;
      east_wb_data <= buffer_read_data;
      east_wb_poison <= wb_data_poison;
    end
  end

  // Free the row once it has been read
  assign free_valid = wb_data_valid;
  assign free_row = wb_data_row;

  // Count credits from zero after link up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credit <= '0;
      wb_credit <= '0;
    end else begin
      read_credit <= read_credit + 8'(link_open && east_rd_credit) - 8'(read_pick);
      wb_credit <= wb_credit + 8'(link_open && east_wb_credit) - 8'(wb_pop);
    end
  end

  // Queue memory reads; the oldest goes once its victim is safe in the buffer
  assign read_push = job_valid && job_read;
  assign read_pick = link_open
                     && read_count != '0
                     && read_credit != 8'd0
                     && !victim_pending[read_entry[read_head]]
                     && !(job_stage_valid && job_stage_dirty && job_stage_entry == read_entry[read_head]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + 1'b1;
      end
      if (read_pick) begin
        read_head <= read_head + 1'b1;
      end
      read_count <= read_count + 5'(read_push) - 5'(read_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_entry[read_tail] <= job_index;
      read_addr[read_tail] <= job_read_addr;
    end
  end

  // Pick a victim-sent notice
  always_comb begin
    sent_pick = |sent_pending;
    sent_entry = '0;
    for (int entry = IFT_ENTRIES - 1; entry >= 0; entry--) begin
      if (sent_pending[entry]) begin
        sent_entry = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_pending <= '0;
    end else begin
      if (sent_pick) begin
        sent_pending[sent_entry] <= 1'b0;
      end
      if (wb_data_valid && wb_data_last) begin
        sent_pending[wb_data_entry] <= 1'b1;
      end
      if (job_stage_valid) begin
        sent_pending[job_stage_entry] <= !job_stage_dirty;
      end
    end
  end

  // Drive the read and notice registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_rd_valid <= 1'b0;
      victim_sent_valid <= 1'b0;
    end else begin
      east_rd_valid <= read_pick;
      victim_sent_valid <= sent_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pick) begin
      east_rd_addr <= read_addr[read_head];
      east_rd_id <= 7'(read_entry[read_head]);
    end
    if (sent_pick) begin
      victim_sent_entry <= 7'(sent_entry);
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

  // Check the victim data protocol
  victim_beat_expected: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    track_valid[3] |-> bank_vd_valid);
  victim_beat_sector: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    track_valid[3] |-> bank_vd_beat == track_sector[3]);
  victim_entry_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    job_valid |-> int'(job_entry) < IFT_ENTRIES);
  victim_line_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    line_push |-> int'(line_count) < VICTIM_LINES || line_pop);
  // Check the registered window against the line queue
  logic window_agrees;

  always_comb begin
    window_agrees = 1'b1;
    for (int position = 0; position < WINDOW; position++) begin
      logic [LINE_BITS-1:0] line;
      logic [1:0] left;
      line = window_line[position];
      left = line_dirty[line] & ~line_issued[line];
      if (candidate_valid[position] != (line_unissued > (LINE_BITS+1)'(position) && left != 2'b00)) begin
        window_agrees = 1'b0;
      end
      if (candidate_valid[position]
          && (window_left[position] != left
              || candidate_bank[position] != line_bank[line]
              || candidate_way[position] != line_way[line]
              || candidate_set[position] != line_set[line])) begin
        window_agrees = 1'b0;
      end
    end
  end

  victim_window_match: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    window_agrees);
  victim_read_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_push |-> int'(read_count) < READ_DEPTH || read_pick);
`endif

endmodule
