// Victim reads, writebacks and memory reads

module ctrl_mover_victim #(
  parameter int IFT_ENTRIES = 64,
  parameter int JOB_DEPTH = 16,
  parameter int READ_DEPTH = 16,
  parameter int WINDOW = 4,
  parameter int READ_WINDOW = 8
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
  output logic [4:0]    job_count,
  output logic [4:0]    read_count,

  // victim read candidates, the oldest jobs first
  output logic [WINDOW-1:0] candidate_valid,
  output logic [WINDOW-1:0][1:0] candidate_bank,
  output logic [WINDOW-1:0][1:0] candidate_way,
  output logic [WINDOW-1:0][5:0] candidate_set,
  output logic [WINDOW-1:0] candidate_sector,
  input  logic [WINDOW-1:0] victim_pick,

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

  localparam int JOB_BITS = $clog2(JOB_DEPTH);
  localparam int READ_BITS = $clog2(READ_DEPTH);
  localparam int ENTRY_BITS = $clog2(IFT_ENTRIES);

  // New job
  logic         job_stage_valid;
  logic [ENTRY_BITS-1:0] job_stage_entry;
  logic [1:0]   job_stage_bank;
  logic [1:0]   job_stage_way;
  logic [5:0]   job_stage_set;
  logic [1:0]   job_stage_dirty;
  logic         job_stage_poison;
  logic [1:0][5:0] job_stage_row;
  logic [32:0]  job_stage_victim_addr;
  logic         job_stage_read;
  logic [32:0]  job_stage_read_addr;

  // Victim jobs in allocation order, oldest at position 0
  logic [ENTRY_BITS-1:0] job_list_entry [JOB_DEPTH];
  logic [1:0]   job_list_bank [JOB_DEPTH];
  logic [1:0]   job_list_way [JOB_DEPTH];
  logic [5:0]   job_list_set [JOB_DEPTH];
  logic [1:0]   job_list_dirty [JOB_DEPTH];
  logic         job_list_both [JOB_DEPTH];
  logic         job_list_poison [JOB_DEPTH];
  logic [1:0][5:0] job_list_row [JOB_DEPTH];
  logic         job_push;
  logic         job_pop;
  logic [4:0]   job_push_position;
  logic [WINDOW-1:0][1:0] candidate_left;
  logic         victim_go;
  logic [$clog2(WINDOW)-1:0] chosen_position;
  logic         chosen_sector;
  logic         chosen_last;

  // Memory reads in allocation order, oldest at position 0
  logic [ENTRY_BITS-1:0] read_list_entry [READ_DEPTH];
  logic [32:0]  read_list_addr [READ_DEPTH];
  logic [1:0]   read_list_wait [READ_DEPTH];
  logic [1:0]   read_list_left [READ_DEPTH];
  logic [READ_WINDOW-1:0] read_ready;
  logic [$clog2(READ_WINDOW)-1:0] read_position;
  logic [4:0]   read_push_position;
  logic         read_push;

  // Victim beats on their way back
  logic [3:0]       track_valid;
  logic [ENTRY_BITS-1:0] track_entry [4];
  logic [3:0]       track_sector;
  logic [5:0]       track_row [4];
  logic [3:0]       track_poison;
  logic [3:0]       track_last;

  // Writebacks in arrival order
  logic [ENTRY_BITS-1:0] wb_list_entry [64];
  logic [63:0]  wb_list_sector;
  logic [5:0]   wb_list_row [64];
  logic [63:0]  wb_list_poison;
  logic [63:0]  wb_list_last;
  logic [5:0]   wb_head;
  logic [5:0]   wb_tail;
  logic [6:0]   wb_count;
  logic         wb_push;
  logic         wb_pop;
  logic         wb_push_poison;

  // Writeback pipeline
  logic         wb_read_valid;
  logic         wb_data_valid;
  logic [ENTRY_BITS-1:0] wb_read_entry;
  logic         wb_read_sector;
  logic [5:0]   wb_read_row;
  logic         wb_read_poison;
  logic         wb_read_last;
  logic [ENTRY_BITS-1:0] wb_data_entry;
  logic         wb_data_sector;
  logic [5:0]   wb_data_row;
  logic         wb_data_poison;
  logic         wb_data_last;
  logic [32:0]  wb_data_addr;

  // Per entry
  logic [32:0]  victim_addr [IFT_ENTRIES];
  logic [IFT_ENTRIES-1:0] sent_pending;

  logic [7:0]   read_credit;
  logic [7:0]   wb_credit;
  logic         read_pick;
  logic         sent_pick;
  logic [ENTRY_BITS-1:0] sent_entry;

  // Register new jobs before they spread to the per-entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_stage_valid <= 1'b0;
    end else begin
      job_stage_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_stage_entry <= job_entry[ENTRY_BITS-1:0];
      job_stage_bank <= job_bank;
      job_stage_way <= job_way;
      job_stage_set <= job_set;
      job_stage_dirty <= job_dirty;
      job_stage_poison <= job_poison;
      job_stage_row <= job_row;
      job_stage_victim_addr <= job_victim_addr;
      job_stage_read <= job_read;
      job_stage_read_addr <= job_read_addr;
    end
  end

  // Present the oldest jobs, each with its lowest dirty sector
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      candidate_valid[position] = job_count > 5'(position) && job_list_dirty[position] != 2'b00;
      candidate_sector[position] = !job_list_dirty[position][0];
      candidate_bank[position] = job_list_bank[position];
      candidate_way[position] = job_list_way[position];
      candidate_set[position] = job_list_set[position];
    end
    job_push = job_stage_valid && job_stage_dirty != 2'b00;
  end

  // Follow the chosen job; a finished job leaves the front one cycle later
  always_comb begin
    victim_go = |victim_pick;
    chosen_position = '0;
    for (int position = WINDOW - 1; position >= 0; position--) begin
      if (victim_pick[position]) begin
        chosen_position = $clog2(WINDOW)'(position);
      end
    end
    chosen_sector = candidate_sector[chosen_position];
    chosen_last = chosen_sector || !job_list_both[JOB_BITS'(chosen_position)];
    for (int position = 0; position < WINDOW; position++) begin
      candidate_left[position] = job_list_dirty[position];
      if (victim_pick[position]) begin
        candidate_left[position][candidate_sector[position]] = 1'b0;
      end
    end
    job_pop = job_count != 5'd0 && job_list_dirty[0] == 2'b00;
    job_push_position = job_count - 5'(job_pop);
  end

  // Shift the job list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + 5'(job_push) - 5'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < JOB_DEPTH; position++) begin
      if (job_push && job_push_position == 5'(position)) begin
        job_list_entry[position] <= job_stage_entry;
        job_list_bank[position] <= job_stage_bank;
        job_list_way[position] <= job_stage_way;
        job_list_set[position] <= job_stage_set;
        job_list_dirty[position] <= job_stage_dirty;
        job_list_both[position] <= job_stage_dirty[1];
        job_list_poison[position] <= job_stage_poison;
        job_list_row[position] <= job_stage_row;
      end else if (job_pop && position < JOB_DEPTH - 1) begin
        job_list_entry[position] <= job_list_entry[position+1];
        job_list_bank[position] <= job_list_bank[position+1];
        job_list_way[position] <= job_list_way[position+1];
        job_list_set[position] <= job_list_set[position+1];
        job_list_dirty[position] <= (position + 1 < WINDOW) ? candidate_left[(position+1) % WINDOW]
                                                            : job_list_dirty[position+1];
        job_list_both[position] <= job_list_both[position+1];
        job_list_poison[position] <= job_list_poison[position+1];
        job_list_row[position] <= job_list_row[position+1];
      end else if (position < WINDOW) begin
        job_list_dirty[position] <= candidate_left[position % WINDOW];
      end
    end
  end

  // Follow each victim read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[2:0], victim_go};
    end
  end

  always_ff @(posedge clk) begin
    track_entry[0] <= job_list_entry[JOB_BITS'(chosen_position)];
    track_sector[0] <= chosen_sector;
    track_row[0] <= job_list_row[JOB_BITS'(chosen_position)][chosen_sector];
    track_poison[0] <= job_list_poison[JOB_BITS'(chosen_position)];
    track_last[0] <= chosen_last;
    for (int stage = 1; stage < 4; stage++) begin
      track_entry[stage] <= track_entry[stage-1];
      track_sector[stage] <= track_sector[stage-1];
      track_row[stage] <= track_row[stage-1];
      track_poison[stage] <= track_poison[stage-1];
      track_last[stage] <= track_last[stage-1];
    end
  end

  // Write the returning beat into its row
  assign victim_write_valid = track_valid[3];
  assign victim_write_row = track_row[3];
  assign wb_push = track_valid[3];
  assign wb_push_poison = track_poison[3] || |bank_vd_ue;

  // Queue the writeback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_head <= '0;
      wb_tail <= '0;
      wb_count <= '0;
    end else begin
      if (wb_push) begin
        wb_tail <= wb_tail + 1'b1;
      end
      if (wb_pop) begin
        wb_head <= wb_head + 1'b1;
      end
      wb_count <= wb_count + 7'(wb_push) - 7'(wb_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_push) begin
      wb_list_entry[wb_tail] <= track_entry[3];
      wb_list_sector[wb_tail] <= track_sector[3];
      wb_list_row[wb_tail] <= track_row[3];
      wb_list_poison[wb_tail] <= wb_push_poison;
      wb_list_last[wb_tail] <= track_last[3];
    end
  end

  // Ask for the buffer read port
  assign wb_request = link_open && wb_count != 7'd0 && wb_credit != 8'd0;
  assign wb_row = wb_list_row[wb_head];
  assign wb_pop = wb_request && wb_grant;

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
      wb_read_entry <= wb_list_entry[wb_head];
      wb_read_sector <= wb_list_sector[wb_head];
      wb_read_row <= wb_list_row[wb_head];
      wb_read_poison <= wb_list_poison[wb_head];
      wb_read_last <= wb_list_last[wb_head];
    end
    if (wb_read_valid) begin
      wb_data_entry <= wb_read_entry;
      wb_data_sector <= wb_read_sector;
      wb_data_row <= wb_read_row;
      wb_data_poison <= wb_read_poison;
      wb_data_last <= wb_read_last;
      wb_data_addr <= victim_addr[wb_read_entry];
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

  // Record the victim address of each entry
  always_ff @(posedge clk) begin
    if (job_stage_valid) begin
      victim_addr[job_stage_entry] <= job_stage_victim_addr;
    end
  end

  // Queue memory reads; the oldest whose victim is safe in the buffer goes first. Each read
  // keeps the dirty sectors of its victim that have not reached the buffer yet.
  always_comb begin
    read_push = job_stage_valid && job_stage_read;
    for (int position = 0; position < READ_DEPTH; position++) begin
      read_list_left[position] = read_list_wait[position];
      if (wb_push && read_list_entry[position] == track_entry[3]) begin
        read_list_left[position][track_sector[3]] = 1'b0;
      end
    end
    for (int position = 0; position < READ_WINDOW; position++) begin
      read_ready[position] = read_count > 5'(position) && read_list_wait[position] == 2'b00;
    end
    read_pick = link_open && read_credit != 8'd0 && |read_ready;
    read_position = '0;
    for (int position = READ_WINDOW - 1; position >= 0; position--) begin
      if (read_ready[position]) begin
        read_position = $clog2(READ_WINDOW)'(position);
      end
    end
    read_push_position = read_count - 5'(read_pick);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 5'(read_push) - 5'(read_pick);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < READ_DEPTH; position++) begin
      if (read_push && read_push_position == 5'(position)) begin
        read_list_entry[position] <= job_stage_entry;
        read_list_addr[position] <= job_stage_read_addr;
        read_list_wait[position] <= job_stage_dirty;
      end else if (read_pick && position >= int'(read_position) && position < READ_DEPTH - 1) begin
        read_list_entry[position] <= read_list_entry[position+1];
        read_list_addr[position] <= read_list_addr[position+1];
        read_list_wait[position] <= read_list_left[position+1];
      end else begin
        read_list_wait[position] <= read_list_left[position];
      end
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

  // Update per-entry state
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
        sent_pending[job_stage_entry] <= job_stage_dirty == 2'b00;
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
      east_rd_addr <= read_list_addr[READ_BITS'(read_position)];
      east_rd_id <= 7'(read_list_entry[READ_BITS'(read_position)]);
    end
    if (sent_pick) begin
      victim_sent_entry <= 7'(sent_entry);
    end
  end

`ifndef SYNTHESIS
  // Check the victim data protocol
  victim_beat_expected: assert property (@(posedge clk) disable iff (!rst_n)
    bank_vd_valid == track_valid[3]);
  victim_beat_sector: assert property (@(posedge clk) disable iff (!rst_n)
    bank_vd_valid |-> bank_vd_beat == track_sector[3]);
  victim_entry_range: assert property (@(posedge clk) disable iff (!rst_n)
    job_valid |-> int'(job_entry) < IFT_ENTRIES);
  victim_job_room: assert property (@(posedge clk) disable iff (!rst_n)
    job_push |-> job_count < 5'(JOB_DEPTH));
  victim_read_room: assert property (@(posedge clk) disable iff (!rst_n)
    read_push |-> read_count < 5'(READ_DEPTH));
  victim_wb_room: assert property (@(posedge clk) disable iff (!rst_n)
    wb_push |-> wb_count < 7'd64);
`endif

endmodule
