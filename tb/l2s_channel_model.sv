// Memory channel model

`timescale 1ns / 1ps

module l2s_channel_model
  import l2s_tb_pkg::*;
(
  input  logic         clk,
  input  logic         mem_link_up,
  input  logic         mem_rd_valid,
  input  logic [32:0]  mem_rd_addr,
  input  logic [6:0]   mem_rd_id,
  output logic         mem_rd_credit,
  output logic         mem_fill_valid,
  output logic [6:0]   mem_fill_id,
  output logic         mem_fill_beat,
  output logic [511:0] mem_fill_data,
  output logic         mem_fill_poison,
  input  logic         mem_fill_credit,
  input  logic         mem_wb_valid,
  input  logic [32:0]  mem_wb_addr,
  input  logic         mem_wb_beat,
  input  logic [511:0] mem_wb_data,
  input  logic         mem_wb_poison,
  output logic         mem_wb_credit,
  input  logic         rd_credit_enable,
  input  logic         wb_credit_enable,
  input  int           latency,
  input  int           jitter,
  input  logic         shuffle,
  input  int           fill_percent,
  input  logic         poison_valid,
  input  logic [32:0]  poison_line,
  input  logic         poison_sector,
  output int           errors,
  output int           reads_seen,
  output int           writebacks_seen
);

  localparam int READ_SLOTS = 16;
  localparam int WB_SLOTS = 16;
  localparam int FILL_CREDIT_LIMIT = 64;

  // Memory contents, keyed by {line, sector}
  logic [511:0] memory [logic [33:0]];
  bit           memory_poison [logic [33:0]];

  // Reads, by mem_rd_id
  bit           read_busy [128];
  logic [32:0]  read_line [128];
  longint       read_ready_at [128];
  logic [511:0] read_data [128][2];
  bit           read_poison [128][2];
  bit           read_sent [128][2];
  int           read_queue [$];

  int           wb_buffered;

  int           rd_credits_out;
  int           wb_credits_out;
  int           fill_credits;
  int           early_fill_credits;
  bit           fill_started;
  bit           link_seen;
  longint       now;

  function automatic logic [511:0] sector_data(logic [33:0] key);
    if (memory.exists(key)) return memory[key];
    return pattern(64'(key));
  endfunction

  function automatic bit sector_poison(logic [33:0] key);
    if (memory_poison.exists(key)) return memory_poison[key];
    return 1'b0;
  endfunction

  function automatic int busy_reads();
    int count = 0;
    foreach (read_busy[id]) count += read_busy[id];
    return count;
  endfunction

  task automatic fail(string text);
    $display("[%0d] ERROR channel: %s", now, text);
    errors++;
  endtask

  function automatic void snap(int id);
    for (int s = 0; s < 2; s++) begin
      read_data[id][s] = sector_data({read_line[id], 1'(s)});
      read_poison[id][s] = sector_poison({read_line[id], 1'(s)});
    end
  endfunction

  initial begin
    errors = 0;
    reads_seen = 0;
    writebacks_seen = 0;
    now = 0;
    mem_rd_credit = 1'b0;
    mem_wb_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_id = '0;
    mem_fill_beat = 1'b0;
    mem_fill_data = '0;
    mem_fill_poison = 1'b0;
    foreach (read_busy[id]) read_busy[id] = 1'b0;
    wb_buffered = 0;
    rd_credits_out = 0;
    wb_credits_out = 0;
    fill_credits = 0;
    early_fill_credits = 0;
    fill_started = 1'b0;
    link_seen = 1'b0;
  end

  always @(posedge clk) begin
    int candidates [$];
    int pick;
    int beat;
    bit defined;
    bit link;

    now++;
    mem_rd_credit <= 1'b0;
    mem_wb_credit <= 1'b0;
    mem_fill_valid <= 1'b0;

    if (poison_valid) memory_poison[{poison_line, poison_sector}] = 1'b1;

    // Treat the link as down until the slice's outputs are defined after power-up
    defined = now > POWER_UP_CLK_EDGES;
    link = defined && mem_link_up === 1'b1;

    // Report the link and the fill credits that the slice gave after it came up
    if (link && !link_seen) $display("[%0d] channel: mem_link_up rises", now);
    if (!link && link_seen) $display("[%0d] channel: mem_link_up falls", now);
    link_seen = link;

    // Drop everything while the link is down
    if (!link) begin
      if (defined && mem_rd_valid === 1'b1) fail("mem_rd_valid while mem_link_up is low");
      if (defined && mem_wb_valid === 1'b1) fail("mem_wb_valid while mem_link_up is low");
      foreach (read_busy[id]) read_busy[id] = 1'b0;
      read_queue.delete();
      wb_buffered = 0;
      rd_credits_out = 0;
      wb_credits_out = 0;
      fill_credits = 0;
      early_fill_credits = 0;
      fill_started = 1'b0;
    end else begin
      // Writeback beats land in memory first, so a read in the same cycle sees them
      if (mem_wb_valid === 1'b1) begin
        writebacks_seen++;
        if (wb_credits_out == 0) fail($sformatf("writeback beat of line %h without a credit", mem_wb_addr));
        else wb_credits_out--;
        wb_buffered++;
        memory[{mem_wb_addr, mem_wb_beat}] = mem_wb_data;
        memory_poison[{mem_wb_addr, mem_wb_beat}] = mem_wb_poison;
      end

      // Reads join the queue holding the memory as it is now, after every writeback beat received so far
      if (mem_rd_valid === 1'b1) begin
        reads_seen++;
        if (rd_credits_out == 0) fail($sformatf("mem_rd of line %h without a credit", mem_rd_addr));
        else rd_credits_out--;
        if (read_busy[mem_rd_id]) fail($sformatf("mem_rd_id %0d reused before its fill", mem_rd_id));
        foreach (read_busy[id]) begin
          if (read_busy[id] && read_line[id] == mem_rd_addr)
            fail($sformatf("line %h read again while read ID %0d is in flight", mem_rd_addr, id));
        end
        read_busy[mem_rd_id] = 1'b1;
        read_line[mem_rd_id] = mem_rd_addr;
        snap(int'(mem_rd_id));
        read_sent[mem_rd_id][0] = 1'b0;
        read_sent[mem_rd_id][1] = 1'b0;
        read_ready_at[mem_rd_id] = -1;
        read_queue.push_back(int'(mem_rd_id));
      end

      // Accept any number of fill credits up to 64, and flag more as a leak
      if (mem_fill_credit === 1'b1) begin
        fill_credits++;
        if (!fill_started) early_fill_credits++;
        if (fill_credits == FILL_CREDIT_LIMIT + 1)
          fail($sformatf("channel holds %0d fill credits, more than %0d", fill_credits, FILL_CREDIT_LIMIT));
      end

      // Move one read a cycle from the queue into the latency pipe
      if (read_queue.size() != 0) begin
        pick = read_queue.pop_front();
        read_ready_at[pick] = now + latency + ((jitter > 0) ? $urandom_range(jitter) : 0);
      end

      // Send one fill beat
      if (fill_credits > 0 && $urandom_range(99) < fill_percent) begin
        candidates.delete();
        foreach (read_busy[id]) begin
          if (read_busy[id] && read_ready_at[id] >= 0 && read_ready_at[id] <= now)
            candidates.push_back(id);
        end
        if (candidates.size() != 0) begin
          pick = candidates[0];
          if (shuffle) pick = candidates[$urandom_range(candidates.size() - 1)];
          else begin
            foreach (candidates[k]) if (read_ready_at[candidates[k]] < read_ready_at[pick]) pick = candidates[k];
          end
          beat = read_sent[pick][0] ? 1 : 0;
          if (shuffle && !read_sent[pick][0] && !read_sent[pick][1]) beat = $urandom_range(1);
          read_sent[pick][beat] = 1'b1;
          if (!fill_started)
            $display("[%0d] channel: first fill beat, %0d fill credits given since mem_link_up rose", now,
                     early_fill_credits);
          fill_started = 1'b1;
          mem_fill_valid <= 1'b1;
          mem_fill_id <= 7'(pick);
          mem_fill_beat <= 1'(beat);
          mem_fill_data <= read_data[pick][beat];
          mem_fill_poison <= read_poison[pick][beat];
          fill_credits--;
          if (read_sent[pick][0] && read_sent[pick][1]) read_busy[pick] = 1'b0;
        end
      end

      // Return credits, one pulse a cycle each
      if (wb_buffered > 0) wb_buffered--;
      if (rd_credit_enable && rd_credits_out + read_queue.size() < READ_SLOTS) begin
        mem_rd_credit <= 1'b1;
        rd_credits_out++;
      end
      if (wb_credit_enable && wb_credits_out + wb_buffered < WB_SLOTS) begin
        mem_wb_credit <= 1'b1;
        wb_credits_out++;
      end
    end
  end

endmodule
