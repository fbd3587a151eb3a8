// Bank data path and read return

module bank_data (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctrl_lk_valid,
  input  logic         ctrl_lk_group,
  input  logic [1:0]   ctrl_lk_rd_groups,
  input  logic         ctrl_lk_partial,
  input  logic [11:0]  ctrl_lk_id,
  input  logic         ctrl_lk_line,

  input  logic         lookup_valid,
  input  logic         result_valid,
  input  logic [3:0]   result_hit,
  input  logic [5:0]   result_set,

  input  logic         ctrl_vb_valid,
  input  logic         ctrl_vb_read_ok,
  input  logic         ctrl_vb_error,
  input  logic         ctrl_vb_write,
  input  logic [1:0]   ctrl_vb_way,
  input  logic         ctrl_vb_partial,

  input  logic [511:0] west_wd_data,
  input  logic [63:0]  west_wd_strb,

  input  logic         ctrl_dc_valid,
  input  logic         ctrl_dc_write,
  input  logic [1:0]   ctrl_dc_groups,
  input  logic [1:0]   ctrl_dc_way,
  input  logic [5:0]   ctrl_dc_set,
  input  logic         ctrl_dc_to_west,
  input  logic [11:0]  ctrl_dc_id,
  input  logic         ctrl_dc_line,
  input  logic         ctrl_dc_error,
  input  logic [1:0]   ctrl_dc_flip,
  input  logic [6:0]   ctrl_dc_flip_a,
  input  logic [6:0]   ctrl_dc_flip_b,
  input  logic [511:0] ctrl_fd_data,
  input  logic [7:0]   ctrl_fd_poison,

  output logic         ctrl_vd_valid,
  output logic         ctrl_vd_beat,
  output logic [511:0] ctrl_vd_data,
  output logic [7:0]   ctrl_vd_ue,

  output logic         west_rd_valid,
  output logic [11:0]  west_rd_id,
  output logic         west_rd_last,
  output logic         west_rd_error,
  output logic         west_rd_replay,
  output logic [511:0] west_rd_data,

  output logic         ctrl_err_ce,
  output logic         ctrl_err_ue
);

  logic         b2_group;
  logic [1:0]   b2_rd_groups;
  logic         b2_partial;
  logic [11:0]  b2_id;
  logic         b2_line;

  logic         b3_group;
  logic [1:0]   b3_rd_groups;
  logic         b3_partial;
  logic [11:0]  b3_id;
  logic         b3_line;

  logic         b4_group;
  logic         b4_partial;
  logic [11:0]  b4_id;
  logic         b4_line;
  logic [5:0]   b4_set;

  logic         v5_write;
  logic         v5_partial;
  logic [1:0]   v5_way;
  logic [5:0]   v5_set;
  logic         v5_group;
  logic [511:0] w5_data;
  logic [63:0]  w5_strb;
  logic [63:0]  w5_keep;

  logic         command_valid;
  logic         command_write;
  logic [1:0]   command_groups;
  logic [7:0]   command_row;
  logic         command_to_west;
  logic [11:0]  command_id;
  logic         command_line;
  logic         command_error;
  logic [1:0]   command_flip;
  logic [6:0]   command_flip_a;
  logic [6:0]   command_flip_b;
  logic [511:0] command_data;
  logic [7:0]   command_poison;
  logic [71:0]  command_flip_vector;

  logic [1:0]   spec_groups;
  logic [1:0]   spec_way;
  logic [7:0]   spec_row;

  logic [511:0] xbar_data;
  logic [7:0]   xbar_poison;
  logic [7:0]   xbar_row;

  logic [1:0]   xbar_write;
  logic [1:0]   command_write_group;
  logic [1:0]   command_read_group;
  logic [7:0]   group_address [2];
  logic [511:0] group_read_data [2];
  logic [7:0]   group_read_ce [2];
  logic [7:0]   group_read_ue [2];

  logic [1:0]   read_spec;
  logic [1:0]   read_command;
  logic [7:0]   read_row [2];
  logic         read_to_west;
  logic [11:0]  read_id;
  logic         read_line;
  logic         read_error;

  logic [1:0]   forward;
  logic [7:0]   read_ce [2];
  logic [7:0]   read_ue [2];
  logic [1:0]   read_used;
  logic [1:0]   used_ce;
  logic [1:0]   used_ue;

  logic         spec_first;
  logic         spec_both;
  logic         spec_beat;
  logic         command_first;
  logic         command_both;
  logic         command_beat;
  logic         west_send_other;
  logic         west_send_spec;
  logic         west_group;
  logic         west_second_beat;
  logic         west_valid_next;
  logic         vd_first_beat;
  logic         vd_second_beat;
  logic         vd_valid_next;
  logic [1:0]   west_pick_group;
  logic         west_pick_xbar;
  logic         west_pick_hold;
  logic [511:0] west_source;
  logic         west_source_error;
  logic         west_forced_error;
  logic [1:0]   vd_pick_group;
  logic         vd_pick_hold;

  logic [511:0] hold_data;
  logic [7:0]   hold_ue;
  logic         hold_load_second;
  logic         hold_load_merge;
  logic         hold_load;
  logic         hold_group;
  logic [1:0]   hold_pick_group;
  logic         hold_pick_xbar;
  logic         hold_merge;
  logic [7:0]   hold_row;
  logic         second_valid;
  logic         second_to_west;
  logic [11:0]  second_id;
  logic         second_error;
  logic         second_replay;

  // Carry the lookup fields to B4
  always_ff @(posedge clk) begin
    if (ctrl_lk_valid) begin
      b2_group <= ctrl_lk_group;
      b2_rd_groups <= ctrl_lk_rd_groups;
      b2_partial <= ctrl_lk_partial;
      b2_id <= ctrl_lk_id;
      b2_line <= ctrl_lk_line;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      b3_group <= b2_group;
      b3_rd_groups <= b2_rd_groups;
      b3_partial <= b2_partial;
      b3_id <= b2_id;
      b3_line <= b2_line;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      b4_group <= b3_group;
      b4_partial <= b3_partial;
      b4_id <= b3_id;
      b4_line <= b3_line;
      b4_set <= result_set;
    end
  end

  // Read the hit way speculatively
  assign spec_groups = b3_rd_groups & {2{|result_hit}};
  assign spec_way = {result_hit[3] || result_hit[2], result_hit[3] || result_hit[1]};
  assign spec_row = {spec_way, result_set};

  // Register the verdict and the write data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v5_write <= 1'b0;
    end else begin
      v5_write <= ctrl_vb_valid && ctrl_vb_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_vb_valid) begin
      v5_partial <= ctrl_vb_partial;
      v5_way <= ctrl_vb_way;
      v5_set <= b4_set;
      v5_group <= b4_group;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_vb_valid && ctrl_vb_write) begin
      w5_data <= west_wd_data;
      w5_strb <= west_wd_strb;
      w5_keep <= {64{ctrl_vb_partial}} & ~west_wd_strb;
    end
  end

  // Merge a partial write into the row it read
  // The byte selects are registered with the data, so the verdict's partial flag no longer fans out to 512 muxes.
  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_merge
    assign xbar_data[8*byte_index +: 8] = w5_keep[byte_index] ? hold_data[8*byte_index +: 8] : w5_data[8*byte_index +: 8];
  end

  // Keep an unreadable codeword poisoned unless it is wholly written
  for (genvar word = 0; word < 8; word++) begin : g_poison
    assign xbar_poison[word] = v5_partial && hold_ue[word] && !(&w5_strb[8*word +: 8]);
  end

  assign xbar_row = {v5_way, v5_set};

  // Register the data command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= ctrl_dc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_dc_valid) begin
      command_write <= ctrl_dc_write;
      command_groups <= ctrl_dc_groups;
      command_row <= {ctrl_dc_way, ctrl_dc_set};
      command_to_west <= ctrl_dc_to_west;
      command_id <= ctrl_dc_id;
      command_line <= ctrl_dc_line;
      command_error <= ctrl_dc_error;
      command_flip <= ctrl_dc_flip;
      command_flip_a <= ctrl_dc_flip_a;
      command_flip_b <= ctrl_dc_flip_b;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_dc_valid && ctrl_dc_write) begin
      command_data <= ctrl_fd_data;
      command_poison <= ctrl_fd_poison;
    end
  end

  assign command_flip_vector = (command_flip[0] ? (72'd1 << command_flip_a) : '0) ^ (command_flip[1] ? (72'd1 << command_flip_b) : '0);

  // Drive each sector group: xbar write, then data command, then speculative read
  for (genvar group = 0; group < 2; group++) begin : g_group
    logic         enable;
    logic         write;
    logic [511:0] write_data;
    logic [7:0]   write_poison;
    logic [71:0]  write_flip;

    assign xbar_write[group] = v5_write && (v5_group == group);
    assign command_write_group[group] = command_valid && command_write && command_groups[group];
    assign command_read_group[group] = command_valid && !command_write && command_groups[group];

    assign enable = xbar_write[group] || command_write_group[group] || command_read_group[group] || spec_groups[group];
    assign write = xbar_write[group] || command_write_group[group];
    assign group_address[group] = xbar_write[group] ? xbar_row : (command_valid && command_groups[group]) ? command_row : spec_row;
    assign write_data = xbar_write[group] ? xbar_data : command_data;
    assign write_poison = xbar_write[group] ? xbar_poison : command_poison;
    assign write_flip = xbar_write[group] ? '0 : command_flip_vector;

    bank_sector_group u_group (
      .clk          (clk),
      .enable       (enable),
      .write        (write),
      .address      (group_address[group]),
      .write_data   (write_data),
      .write_poison (write_poison),
      .write_flip   (write_flip),
      .read_data    (group_read_data[group]),
      .read_ce      (group_read_ce[group]),
      .read_ue      (group_read_ue[group])
    );
  end

  // Track the reads in the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_spec <= '0;
      read_command <= '0;
    end else begin
      read_spec <= spec_groups & ~xbar_write & ~command_write_group & ~command_read_group;
      read_command <= command_read_group & ~xbar_write;
    end
  end

  always_ff @(posedge clk) begin
    read_row[0] <= group_address[0];
    read_row[1] <= group_address[1];
  end

  always_ff @(posedge clk) begin
    if (command_valid && !command_write) begin
      read_to_west <= command_to_west;
      read_id <= command_id;
      read_line <= command_line;
      read_error <= command_error;
    end
  end

  // Forward an xbar write that lands right after the speculative read of its row
  for (genvar group = 0; group < 2; group++) begin : g_forward
    assign forward[group] = read_spec[group] && xbar_write[group] && (read_row[group] == xbar_row);
    assign read_ce[group] = forward[group] ? '0 : group_read_ce[group];
    assign read_ue[group] = forward[group] ? xbar_poison : group_read_ue[group];
  end

  // Select the beats
  assign spec_first = !read_spec[0];
  assign spec_both = &read_spec;
  assign spec_beat = (|read_spec) && ctrl_vb_valid && ctrl_vb_read_ok;
  assign command_first = !read_command[0];
  assign command_both = &read_command;
  assign command_beat = |read_command;

  assign west_group = ((|read_spec) && !b4_partial) ? spec_first : command_first;
  assign west_second_beat = second_valid && second_to_west;
  assign west_send_other = rst_n && (west_second_beat || (command_beat && read_to_west));
  assign west_send_spec = rst_n && (|read_spec);
  assign west_valid_next = west_send_other || (west_send_spec && ctrl_vb_valid && ctrl_vb_read_ok);

  assign vd_first_beat = command_beat && !read_to_west;
  assign vd_second_beat = second_valid && !second_to_west;
  assign vd_valid_next = rst_n && (vd_first_beat || vd_second_beat);

  // Pick each output register's source from registered state alone, and gate the west beat with the verdict last.
  // This keeps the late verdict inputs and the late decoded data one gate apart.
  assign west_pick_hold = west_second_beat;
  assign west_pick_xbar = !west_second_beat && forward[west_group];
  assign vd_pick_hold = rst_n && vd_second_beat;

  for (genvar group = 0; group < 2; group++) begin : g_pick
    assign west_pick_group[group] = !west_second_beat && (west_group == group) && !forward[group];
    assign vd_pick_group[group] = rst_n && !vd_second_beat && vd_first_beat && (command_first == group);
  end

  assign west_source = ({512{west_pick_group[0]}} & group_read_data[0])
                     | ({512{west_pick_group[1]}} & group_read_data[1])
                     | ({512{west_pick_xbar}} & xbar_data)
                     | ({512{west_pick_hold}} & hold_data);
  assign west_source_error = (west_pick_group[0] && (|group_read_ue[0]))
                           || (west_pick_group[1] && (|group_read_ue[1]))
                           || (west_pick_xbar && (|xbar_poison))
                           || (west_pick_hold && (|hold_ue));

  always_comb begin
    if (west_second_beat) begin
      west_forced_error = second_error;
    end else if (spec_beat) begin
      west_forced_error = ctrl_vb_error;
    end else begin
      west_forced_error = read_error;
    end
  end

  // Register the beat to the west strip
  always_ff @(posedge clk) begin
    west_rd_valid <= west_valid_next;
    west_rd_data <= {512{west_valid_next}} & west_source;
    west_rd_error <= west_valid_next && (west_source_error || west_forced_error);
    if (!west_valid_next) begin
      west_rd_id <= '0;
      west_rd_last <= 1'b0;
      west_rd_replay <= 1'b0;
    end else if (west_second_beat) begin
      west_rd_id <= second_id;
      west_rd_last <= 1'b1;
      west_rd_replay <= second_replay;
    end else if (spec_beat) begin
      west_rd_id <= b4_id;
      west_rd_last <= !b4_line || spec_first;
      west_rd_replay <= 1'b0;
    end else begin
      west_rd_id <= read_id;
      west_rd_last <= !read_line || command_first;
      west_rd_replay <= 1'b1;
    end
  end

  // Register the beat to the controller
  always_ff @(posedge clk) begin
    ctrl_vd_valid <= vd_valid_next;
    ctrl_vd_beat <= vd_pick_hold || vd_pick_group[1];
    ctrl_vd_data <= ({512{vd_pick_group[0]}} & group_read_data[0])
                  | ({512{vd_pick_group[1]}} & group_read_data[1])
                  | ({512{vd_pick_hold}} & hold_data);
    ctrl_vd_ue <= ({8{vd_pick_group[0]}} & group_read_ue[0])
                | ({8{vd_pick_group[1]}} & group_read_ue[1])
                | ({8{vd_pick_hold}} & hold_ue);
  end

  // Hold sector 1 of a two-beat read, or the row a partial write merges into
  assign hold_load_second = spec_both || command_both;
  assign hold_load_merge = (|read_spec) && !spec_both && b4_partial;
  assign hold_load = hold_load_second || hold_load_merge;
  assign hold_group = hold_load_second || spec_first;
  assign hold_pick_xbar = forward[hold_group];

  for (genvar group = 0; group < 2; group++) begin : g_hold_pick
    assign hold_pick_group[group] = (hold_group == group) && !forward[group];
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= ({512{hold_pick_group[0]}} & group_read_data[0])
                 | ({512{hold_pick_group[1]}} & group_read_data[1])
                 | ({512{hold_pick_xbar}} & xbar_data);
      hold_ue <= read_ue[hold_group];
      hold_row <= read_row[hold_group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      hold_merge <= 1'b0;
    end else begin
      second_valid <= (spec_both && spec_beat) || command_both;
      hold_merge <= hold_load_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load_second) begin
      second_to_west <= spec_both || read_to_west;
      second_id <= spec_both ? b4_id : read_id;
      second_error <= spec_both ? ctrl_vb_error : read_error;
      second_replay <= !spec_both;
    end
  end

  // Count errors of the reads that are used, one cycle late
  for (genvar group = 0; group < 2; group++) begin : g_used
    assign read_used[group] = read_command[group] || (read_spec[group] && ctrl_vb_valid && (ctrl_vb_read_ok || (ctrl_vb_write && ctrl_vb_partial)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_ce <= '0;
      used_ue <= '0;
      ctrl_err_ce <= 1'b0;
      ctrl_err_ue <= 1'b0;
    end else begin
      used_ce[0] <= read_used[0] && (|read_ce[0]);
      used_ce[1] <= read_used[1] && (|read_ce[1]);
      used_ue[0] <= read_used[0] && (|read_ue[0]);
      used_ue[1] <= read_used[1] && (|read_ue[1]);
      ctrl_err_ce <= |used_ce;
      ctrl_err_ue <= |used_ue;
    end
  end

`ifndef SYNTHESIS
  // Check only after a reset has been seen
  // Flops may start at any value, so the checks wait for the first reset.
  bit reset_seen = 1'b0;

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

  // The controller keeps the macros and the return buses free of collisions
  for (genvar group = 0; group < 2; group++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0({xbar_write[group], command_valid && command_groups[group], spec_groups[group]}));
  end
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0({spec_beat, command_beat && read_to_west, west_second_beat}));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (command_beat && read_to_west) |-> !((|read_spec) && !b4_partial));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0({vd_first_beat, vd_second_beat}));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (command_valid && command_write) |-> $onehot(command_groups));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (v5_write && v5_partial) |-> (hold_merge && hold_row == xbar_row));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (ctrl_vb_valid && ctrl_vb_read_ok) |-> (|read_spec));
`endif

endmodule
