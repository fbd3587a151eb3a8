// Request pin registers and write-data queue

module slice_request #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         main_reset_n,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         room_two,
  input  logic         room_three,
  input  logic         room_four,

  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [63:0]  xbar_req_header,
  input  logic [511:0] xbar_req_wdata,
  input  logic [63:0]  xbar_req_wstrb,

  output logic         west_req_valid,
  output logic [63:0]  west_req_header,
  input  logic         west_req_retire,
  input  logic         west_wq_valid,
  input  logic [$clog2(SLOTS)-1:0] west_wq_index,
  input  logic [1:0]   west_req_gaps,
  output logic         wd_load,
  output logic [511:0] wd_slot_data_n,
  output logic [63:0]  wd_slot_strb_n,

  output logic [1:0]   request_beats,
  output logic         request_open,
  output logic         request_starved
);

  localparam int INDEX_WIDTH = $clog2(SLOTS);
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);
  localparam int SPACED_GAPS = 4;
  localparam logic [1:0] OP_READ_SECTOR = 2'd0;
  localparam logic [1:0] OP_READ_LINE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  logic                   ready_q;
  logic                   room_short;

  logic                   accept;
  logic                   p0_valid;
  logic                   p0_line;
  logic                   p0_write;
  logic                   p0_sector;
  logic [63:0]            p0_header;
  logic                   p1_write;
  logic                   p1_sector;

  logic [1:0]             pin_op;
  logic                   pin_full;
  logic [1:0]             pin_read_groups;
  logic                   line_gap;
  logic                   group_gap;
  logic                   partial_gap;
  logic                   double_gap;
  logic                   double_gap_q;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic [INDEX_WIDTH-1:0] issue_next;
  logic                   waiting;
  logic                   issue_missed;
  logic [3:0]             gaps_owed;
  logic [3:0]             gaps_total;
  logic                   gap_due;
  logic                   gap_last;
  logic [3:0]             others_owed;
  logic [3:0]             others_total;

  logic [SLOTS-1:0][511:0] slot_data;
  logic [SLOTS-1:0][63:0]  slot_strb;
  logic [INDEX_WIDTH-1:0] slot_write_index;
  logic                   retire_q;
  logic [COUNT_WIDTH-1:0] slots_used;
  logic [COUNT_WIDTH-1:0] slots_used_next;
  logic [COUNT_WIDTH-1:0] slots_free_next;
  logic                   slots_ok;
  logic                   beats_ok;

  logic                   wq_valid_1;
  logic                   wq_valid_2;
  logic [INDEX_WIDTH-1:0] wq_index_1;
  logic [INDEX_WIDTH-1:0] wq_index_2;

  assign xbar_req_ready = ready_q & main_reset_n;
  assign request_open = ready_q;
  assign accept = xbar_req_valid & xbar_req_ready;

  // Capture the header at the pins
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      p0_valid <= 1'b0;
    else
      p0_valid <= accept;
  end

  always_ff @(posedge clk) begin
    p0_line <= xbar_req_header[1:0] == OP_READ_LINE;
    p0_write <= xbar_req_header[1:0] == OP_WRITE;
    p0_sector <= xbar_req_header[17];
    p0_header[50:0] <= xbar_req_header[50:0];
    p0_header[62:51] <= '0;
    // Reuse reserved bit 63 toward the controller to mark a write with all 64 byte enables, so it skips the read.
    p0_header[63] <= xbar_req_header[1:0] == OP_WRITE && &xbar_req_wstrb;
  end

  assign west_req_valid = p0_valid;
  assign west_req_header = p0_header;

  // Reserve one response beat, or two for a line read
  assign request_beats = {p0_valid & p0_line, p0_valid & ~p0_line};

  // Capture the write data at the pins into the next slot
  // The slots are the pin registers of xbar_req_wdata and xbar_req_wstrb,
  // which saves a 576-bit register stage. Each slot and each W register copy
  // have their own clock gate, which saves a hold multiplexer on every bit.
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic         slot_clock;
    logic [511:0] data;
    logic [63:0]  strb;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (accept && slot_write_index == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= xbar_req_wdata;
      strb <= xbar_req_wstrb;
    end

    assign slot_data[i] = data;
    assign slot_strb[i] = strb;
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      slot_write_index <= '0;
    else if (accept)
      slot_write_index <= slot_write_index + 1'b1;
  end

  // Count slots until the controller retires them
  // The retire pulse is registered first and frees its slot one cycle late.
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      retire_q <= 1'b0;
    else
      retire_q <= west_req_retire;
  end

  assign slots_used_next = slots_used + COUNT_WIDTH'(p0_valid) - COUNT_WIDTH'(retire_q);
  assign slots_free_next = COUNT_WIDTH'(SLOTS) - slots_used_next;

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      slots_used <= '0;
    else
      slots_used <= slots_used_next;
  end

  // Remember the request accepted one edge before P0
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      p1_write <= 1'b0;
    else
      p1_write <= p0_valid & p0_write;
  end

  always_ff @(posedge clk) begin
    p1_sector <= p0_sector;
  end

  // Find the groups that the request at the pins reads ahead
  assign pin_op = xbar_req_header[1:0];
  assign pin_full = &xbar_req_wstrb;

  always_comb begin
    case (pin_op)
      OP_READ_SECTOR: pin_read_groups = xbar_req_header[17] ? 2'b10 : 2'b01;
      OP_READ_LINE: pin_read_groups = 2'b11;
      OP_WRITE: pin_read_groups = pin_full ? 2'b00 : (xbar_req_header[17] ? 2'b10 : 2'b01);
      default: pin_read_groups = 2'b00;
    endcase
  end

  // Leave a gap after a line read and after a read that meets a write
  // The controller keeps the lookup slot after a line read for its second
  // beat, and holds a read that would meet the data write of the request
  // accepted two edges earlier. Closing ready for one edge lets the hold use
  // the gap instead of delaying every request behind it.
  assign line_gap = accept & (pin_op == OP_READ_LINE);
  assign group_gap = accept & p1_write & pin_read_groups[p1_sector];

  // Leave a gap after a partial write that follows a write of its own sector
  // A read of that sector accepted next would meet both data writes and be
  // held twice. The controller avoids this for a full write by issuing it
  // again one slot later, but a partial write would then meet the first.
  assign partial_gap = accept & (pin_op == OP_WRITE) & ~pin_full & p0_valid & p0_write
                       & (p0_sector == xbar_req_header[17]);

  // Leave a second gap after a read that meets the writes accepted one and two edges earlier
  // The controller issues the later write once more to hold the read only once, which
  // takes the slot after the first gap.
  assign double_gap = group_gap & p0_valid & p0_write & pin_read_groups[p0_sector];

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      double_gap_q <= 1'b0;
    else
      double_gap_q <= double_gap;
  end

  // Track the slot that the controller issues next
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      issue_index <= '0;
    else if (west_wq_valid)
      issue_index <= west_wq_index + 1'b1;
  end

  assign issue_next = west_wq_valid ? west_wq_index + 1'b1 : issue_index;

  // Flag a cycle in which a request waited and none was issued
  // The controller holds a waiting request only in rare cases, and the gap
  // gives the slot back. The flag compares slot indices instead of counting
  // issues, because a rewound lookup is issued again from its own slot.
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      waiting <= 1'b0;
    else
      waiting <= slot_write_index != issue_next;
  end

  assign issue_missed = waiting & ~west_wq_valid;

  // Leave one gap for each slot that the controller asks for
  // The controller takes a slot for every tag write, data move and walker lookup. A gap
  // here reaches its lookup slot three edges later, where it is free unless requests wait.
  // An edge that is already closed for a line read, a group conflict or a held lookup does
  // not count, because the controller uses that slot itself.
  assign gaps_total = gaps_owed + 4'(west_req_gaps[0]) + 4'(west_req_gaps[1]);

  // Space the gaps of tag writes by one open edge while few are owed
  // A run of tag writes would otherwise come back as a run of free slots, which the
  // replays cannot fill for lack of response grants. The other gaps are paid first
  // and back to back, because the mover asks for two free slots in a row.
  assign others_total = others_owed + 4'(west_req_gaps[1]);
  assign gap_due = gaps_total != '0 & ~line_gap & ~group_gap & ~double_gap_q & ~issue_missed
                   & (~gap_last | others_total != '0 | gaps_total > 4'(SPACED_GAPS));

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      gaps_owed <= '0;
    else if (gaps_total > 4'd14)
      gaps_owed <= 4'd14;
    else
      gaps_owed <= gaps_total - 4'(gap_due);
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      others_owed <= '0;
    else if (others_total > 4'd14)
      others_owed <= 4'd14;
    else
      others_owed <= others_total - 4'(gap_due & (others_total != '0));
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      gap_last <= 1'b0;
    else
      gap_last <= gap_due;
  end

  // Decide ready for the next edge
  // The counts do not hold yet the request that the pins hand over at this
  // edge, so its slot and beats are added here from the pins. They only
  // select between precomputed results, which keeps the input paths short.
  assign slots_ok = accept ? (slots_free_next >= COUNT_WIDTH'(2)) : (slots_free_next >= COUNT_WIDTH'(1));

  always_comb begin
    if (!accept)
      beats_ok = room_two;
    else if (xbar_req_header[1:0] == OP_READ_LINE)
      beats_ok = room_four;
    else
      beats_ok = room_three;
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      ready_q <= 1'b0;
    else
      ready_q <= link_up & slots_ok & beats_ok & ~line_gap & ~group_gap & ~partial_gap & ~double_gap_q
                 & ~issue_missed & ~gap_due;
  end

  // Report a request that waits at the pins for response room
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      room_short <= 1'b0;
      request_starved <= 1'b0;
    end else begin
      room_short <= link_up & ~beats_ok;
      request_starved <= room_short & xbar_req_valid;
    end
  end

  // Carry the slot index to cycle n+4
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      wq_valid_1 <= 1'b0;
      wq_valid_2 <= 1'b0;
    end else begin
      wq_valid_1 <= west_wq_valid;
      wq_valid_2 <= wq_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    wq_index_1 <= west_wq_index;
    wq_index_2 <= wq_index_1;
  end

  // Select the slot for the W register copies
  // Both copies load the complement from this one multiplexer at the same
  // edge, so every bank and the controller see the same W bus.
  assign wd_load = wq_valid_2;
  assign wd_slot_data_n = ~slot_data[wq_index_2];
  assign wd_slot_strb_n = ~slot_strb[wq_index_2];

endmodule
