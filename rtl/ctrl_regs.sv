// Controller registers and policy table

module ctrl_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  output logic [127:0] hit_masks,
  output logic [127:0] fill_masks,
  output logic [31:0]  set_groups,

  output logic         walk_start,
  output logic [2:0]   walk_inst,
  output logic [15:0]  walk_ways,
  input  logic         walk_busy,
  input  logic [5:0]   walk_set,
  input  logic         walk_close,

  output logic         inject_tag_arm,
  output logic         inject_data_arm,
  output logic         inject_sticky,
  output logic         inject_two,
  output logic [6:0]   inject_bit_a,
  output logic [6:0]   inject_bit_b,
  input  logic         inject_tag_used,
  input  logic         inject_data_used,

  input  logic         tag_ce_event,
  input  logic         tag_ue_event,
  input  logic [3:0]   data_ce,
  input  logic [3:0]   data_ue,

  input  logic         lines_inc_valid,
  input  logic [2:0]   lines_inc_inst,
  input  logic [15:0]  lines_dec_mask,
  input  logic [47:0]  lines_dec_inst,
  input  logic [7:0]   requests_open,

  input  logic         init_done,
  input  logic         link_up,
  input  logic [7:0]   ift_used,
  input  logic [6:0]   buffer_free
);

  localparam logic [31:0] DEVICE_ID = 32'h4C32_5301;

  // INJECT fields: arms and sticky, bit A, bit B, two-bit flip
  localparam logic [24:0] INJECT_FIELDS = 25'h1FF_FF07;

  logic [15:0] hit_mask [8];
  logic [15:0] fill_mask [8];
  logic [3:0]  set_group [8];
  logic [10:0] lines [8];

  logic [31:0] tag_ce_count;
  logic [31:0] tag_ue_count;
  logic [31:0] data_ce_count;
  logic [31:0] data_ue_count;

  logic [24:0] inject;
  logic        repart_refused;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  logic        is_policy;
  logic [2:0]  policy_inst;
  logic [1:0]  policy_field;
  logic        write_hit_mask;
  logic        write_fill_mask;
  logic        write_set_group;
  logic        write_repart;
  logic        write_inject;
  logic        write_counter;
  logic        write_refused;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        lines_held;

  logic [15:0] other_hit;
  logic [15:0] other_fill;

  logic [3:0]  data_ce_seen;
  logic [3:0]  data_ue_seen;
  logic [2:0]  data_ce_events;
  logic [2:0]  data_ce_added;
  logic [2:0]  data_ue_added;
  logic [32:0] data_ce_sum;
  logic [32:0] data_ue_sum;
  logic [4:0]  lines_removed [8];
  logic [7:0]  lines_added;
  logic [2:0]  data_ue_events;

  // Flatten the policy table for the lookup
  for (genvar inst = 0; inst < 8; inst++) begin : g_policy
    assign hit_masks[16*inst +: 16] = hit_mask[inst];
    assign fill_masks[16*inst +: 16] = fill_mask[inst];
    assign set_groups[4*inst +: 4] = set_group[inst];
  end

  assign inject_tag_arm = inject[0];
  assign inject_data_arm = inject[1];
  assign inject_sticky = inject[2];
  assign inject_two = inject[24];
  assign inject_bit_a = inject[14:8];
  assign inject_bit_b = inject[22:16];

  // Capture the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // Decode the address
  assign is_policy = access_addr[11:8] == 4'h0 && access_addr[7:4] >= 4'h1 && access_addr[7:4] <= 4'h8 && access_addr[1:0] == 2'b00;
  assign policy_inst = 3'(access_addr[7:4] - 4'h1);
  assign policy_field = access_addr[3:2];

  // Collect the masks of the other instances
  always_comb begin
    other_hit = '0;
    other_fill = '0;
    for (int inst = 0; inst < 8; inst++) begin
      if (inst[2:0] != policy_inst) begin
        other_hit = other_hit | hit_mask[inst];
        other_fill = other_fill | fill_mask[inst];
      end
    end
  end

  // Count lines that are still on their way into LINES_i as held
  assign lines_held = lines[policy_inst] != '0 || requests_open[policy_inst];

  // Check writes against the isolation rules
  always_comb begin
    write_hit_mask = 1'b0;
    write_fill_mask = 1'b0;
    write_set_group = 1'b0;
    write_repart = 1'b0;
    write_inject = 1'b0;
    write_counter = 1'b0;
    write_refused = 1'b1;
    if (is_policy) begin
      case (policy_field)
        2'd0: begin
          write_refused = walk_busy || (fill_mask[policy_inst] & ~access_wdata[15:0]) != '0 || (access_wdata[15:0] & other_fill) != '0
                          || (lines_held && (hit_mask[policy_inst] & ~access_wdata[15:0]) != '0);
          write_hit_mask = !write_refused;
        end
        2'd1: begin
          write_refused = walk_busy || (access_wdata[15:0] & (other_hit | other_fill)) != '0 || (access_wdata[15:0] & ~hit_mask[policy_inst]) != '0;
          write_fill_mask = !write_refused;
        end
        2'd2: begin
          write_refused = walk_busy || (lines_held && set_group[policy_inst] != {access_wdata[5:4], access_wdata[1:0]});
          write_set_group = !write_refused;
        end
        default: begin
          write_refused = 1'b1;
        end
      endcase
    end else begin
      case (access_addr)
        12'h100: begin
          write_refused = walk_busy;
          write_repart = !walk_busy;
        end
        12'h110, 12'h114, 12'h118, 12'h11C: begin
          write_refused = 1'b0;
          write_counter = 1'b1;
        end
        12'h120: begin
          write_refused = 1'b0;
          write_inject = 1'b1;
        end
        default: begin
          write_refused = 1'b1;
        end
      endcase
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    if (is_policy) begin
      case (policy_field)
        2'd0: read_data[15:0] = hit_mask[policy_inst];
        2'd1: read_data[15:0] = fill_mask[policy_inst];
        2'd2: read_data[5:0] = {set_group[policy_inst][3:2], 2'b00, set_group[policy_inst][1:0]};
        default: read_data[10:0] = lines[policy_inst];
      endcase
    end else begin
      case (access_addr)
        12'h000: read_data = DEVICE_ID;
        12'h004: read_data[2:0] = {walk_busy, link_up, init_done};
        12'h104: read_data[16:0] = {repart_refused, 2'b00, walk_set, 7'b0, walk_busy};
        12'h110: read_data = tag_ce_count;
        12'h114: read_data = tag_ue_count;
        12'h118: read_data = data_ce_count;
        12'h11C: read_data = data_ue_count;
        12'h120: read_data[24:0] = inject;
        12'h130: read_data[7:0] = ift_used;
        12'h134: read_data[7:0] = 8'd64 - {1'b0, buffer_free};
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // Answer two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done <= access_valid;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      if (access_valid && access_write) begin
        cfg_error <= write_refused;
      end else if (access_valid) begin
        cfg_rdata <= read_data;
        cfg_error <= !read_mapped;
      end
    end
  end

  // Update the policy table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int inst = 0; inst < 8; inst++) begin
        hit_mask[inst] <= (inst == 0) ? 16'hFFFF : 16'h0000;
        fill_mask[inst] <= (inst == 0) ? 16'hFFFF : 16'h0000;
        set_group[inst] <= '0;
      end
    end else begin
      if (access_valid && access_write && write_hit_mask) begin
        hit_mask[policy_inst] <= access_wdata[15:0];
      end
      if (access_valid && access_write && write_fill_mask) begin
        fill_mask[policy_inst] <= access_wdata[15:0];
      end
      if (access_valid && access_write && write_set_group) begin
        set_group[policy_inst] <= {access_wdata[5:4], access_wdata[1:0]};
      end
      if (access_valid && access_write && write_repart) begin
        fill_mask[access_wdata[2:0]] <= fill_mask[access_wdata[2:0]] & ~access_wdata[31:16];
      end
      if (walk_close) begin
        hit_mask[walk_inst] <= hit_mask[walk_inst] & ~walk_ways;
      end
    end
  end

  // Start a repartition walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start <= 1'b0;
      walk_inst <= '0;
      walk_ways <= '0;
      repart_refused <= 1'b0;
    end else begin
      walk_start <= access_valid && access_write && write_repart;
      if (access_valid && access_write && write_repart) begin
        walk_inst <= access_wdata[2:0];
        walk_ways <= access_wdata[31:16];
      end
      if (access_valid && access_write && access_addr == 12'h100) begin
        repart_refused <= write_refused;
      end
    end
  end

  // Arm error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else begin
      if (inject_tag_used && !inject[2]) begin
        inject[0] <= 1'b0;
      end
      if (inject_data_used && !inject[2]) begin
        inject[1] <= 1'b0;
      end
      if (access_valid && access_write && write_inject) begin
        inject <= access_wdata[24:0] & INJECT_FIELDS;
      end
    end
  end

  // Register the data error pulses of the banks, then count them, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce_seen <= '0;
      data_ue_seen <= '0;
    end else begin
      data_ce_seen <= data_ce;
      data_ue_seen <= data_ue;
    end
  end

  always_comb begin
    data_ce_events = 3'(data_ce_seen[0]) + 3'(data_ce_seen[1]) + 3'(data_ce_seen[2]) + 3'(data_ce_seen[3]);
    data_ue_events = 3'(data_ue_seen[0]) + 3'(data_ue_seen[1]) + 3'(data_ue_seen[2]) + 3'(data_ue_seen[3]);
  end

  // Register the sums once more, so that each 32-bit add starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce_added <= '0;
      data_ue_added <= '0;
    end else begin
      data_ce_added <= data_ce_events;
      data_ue_added <= data_ue_events;
    end
  end

  // Saturate on the carry out of the add
  assign data_ce_sum = {1'b0, data_ce_count} + 33'(data_ce_added);
  assign data_ue_sum = {1'b0, data_ue_count} + 33'(data_ue_added);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce_count <= '0;
      tag_ue_count <= '0;
      data_ce_count <= '0;
      data_ue_count <= '0;
    end else begin
      if (tag_ce_event && tag_ce_count != '1) begin
        tag_ce_count <= tag_ce_count + 32'd1;
      end
      if (tag_ue_event && tag_ue_count != '1) begin
        tag_ue_count <= tag_ue_count + 32'd1;
      end
      data_ce_count <= data_ce_sum[32] ? '1 : data_ce_sum[31:0];
      data_ue_count <= data_ue_sum[32] ? '1 : data_ue_sum[31:0];
      if (access_valid && access_write && write_counter) begin
        case (access_addr[3:2])
          2'd0: tag_ce_count <= '0;
          2'd1: tag_ue_count <= '0;
          2'd2: data_ce_count <= '0;
          default: data_ue_count <= '0;
        endcase
      end
    end
  end

  // Count the lines each decision removes per instance, then update the totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_added <= '0;
      for (int inst = 0; inst < 8; inst++) begin
        lines_removed[inst] <= '0;
      end
    end else begin
      for (int inst = 0; inst < 8; inst++) begin
        logic [4:0] removed;
        removed = '0;
        for (int way = 0; way < 16; way++) begin
          removed = removed + 5'(lines_dec_mask[way] && lines_dec_inst[3*way +: 3] == inst[2:0]);
        end
        lines_removed[inst] <= removed;
        lines_added[inst] <= lines_inc_valid && lines_inc_inst == inst[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int inst = 0; inst < 8; inst++) begin
        lines[inst] <= '0;
      end
    end else begin
      for (int inst = 0; inst < 8; inst++) begin
        logic [11:0] next_lines;
        next_lines = {1'b0, lines[inst]} - 12'(lines_removed[inst]) + 12'(lines_added[inst]);
        if (next_lines[11]) begin
          lines[inst] <= '0;
        end else begin
          lines[inst] <= next_lines[10:0];
        end
      end
    end
  end

endmodule
