// Response buffer and beat accounting

module slice_response #(
  parameter int RSP_BEATS = 13,
  parameter int MAX_GRANTS = 4,
  parameter int STANDING_GRANTS = 2,
  parameter int MAX_REPLAY_BEATS = 8,
  parameter int OWED_WIDTH = 8
) (
  input  logic          clk,
  input  logic          main_reset_n,
  input  logic          scan_en,

  input  logic [1:0]    request_beats,
  input  logic          request_open,
  input  logic          request_starved,
  output logic          room_two,
  output logic          room_three,
  output logic          room_four,

  input  logic [1:0]    return_valid,
  input  logic [23:0]   return_id,
  input  logic [1:0]    return_last,
  input  logic [1:0]    return_error,
  input  logic [1:0]    return_replay,
  input  logic [1023:0] return_data,

  input  logic          west_ack_valid,
  input  logic [11:0]   west_ack_id,
  input  logic          west_ack_error,
  input  logic          west_ack_line,
  input  logic [1:0]    west_rsp_release,
  output logic          west_rsp_grant,
  input  logic [1:0]    west_rsp_spent,

  output logic          xbar_rsp_valid,
  input  logic          xbar_rsp_ready,
  output logic [11:0]   xbar_rsp_id,
  output logic [511:0]  xbar_rsp_data,
  output logic          xbar_rsp_last,
  output logic          xbar_rsp_error
);

  localparam int ENTRIES = RSP_BEATS - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(RSP_BEATS + 1) + 1;
  localparam int GRANT_WIDTH = $clog2(MAX_GRANTS + 1);
  localparam int REPLAY_WIDTH = $clog2(MAX_REPLAY_BEATS + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ENTRIES - 1);

  logic                   ack_early_valid;
  logic [11:0]            ack_early_id;
  logic                   ack_early_error;
  logic                   ack_early_line;
  logic                   ack_valid;
  logic [11:0]            ack_id;
  logic                   ack_error;
  logic                   ack_line;
  logic                   ack_second_valid;
  logic [11:0]            ack_second_id;
  logic                   ack_second_error;

  logic                   beat_valid;
  logic [11:0]            beat_id;
  logic                   beat_last;
  logic                   beat_error;
  logic                   beat_replay;
  logic [511:0]           beat_data;

  logic [ENTRIES-1:0][511:0] entry_data;
  logic [ENTRIES-1:0][11:0]  entry_id;
  logic [ENTRIES-1:0]        entry_last;
  logic [ENTRIES-1:0]        entry_error;

  logic [511:0]           head_data;
  logic [11:0]            head_id;
  logic                   head_last;
  logic                   head_error;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] stored_written;
  logic [COUNT_WIDTH-1:0] stored_popped;
  logic                   stored_any;

  logic                   output_valid;
  logic                   taken;
  logic                   output_load;
  logic                   pop;
  logic                   output_clock;
  logic [511:0]           output_data_n;
  logic                   output_last;
  logic                   output_error;

  logic [COUNT_WIDTH-1:0] committed;
  logic [COUNT_WIDTH-1:0] committed_kept;
  logic [COUNT_WIDTH-1:0] committed_open;
  logic [COUNT_WIDTH-1:0] beats_added;
  logic [COUNT_WIDTH-1:0] beats_removed;
  logic [GRANT_WIDTH-1:0] granted;
  logic [REPLAY_WIDTH-1:0] replay_open;
  logic [1:0]             spent_q;
  logic [OWED_WIDTH-1:0]  owed;
  logic [OWED_WIDTH-1:0]  owed_released;
  logic [COUNT_WIDTH-1:0] committed_wanted;
  logic                   grant_owed;
  logic                   grant_wanted;
  logic                   grant_next;
  logic [1:0]             release_q;
  logic                   replay_used_q;

  // Register the acknowledge at n+5 and again at n+6
  // The controller drives it in cycle n+4 and keeps free the beat slot that
  // the bank beats of cycle n+5 would take. The return pair registers delay
  // those beats by one clock, so the acknowledge takes the same extra clock.
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      ack_early_valid <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      ack_early_valid <= west_ack_valid;
      ack_valid <= ack_early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_ack_valid) begin
      ack_early_id <= west_ack_id;
      ack_early_error <= west_ack_error;
      ack_early_line <= west_ack_line;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_early_valid) begin
      ack_id <= ack_early_id;
      ack_error <= ack_early_error;
      ack_line <= ack_early_line;
    end
  end

  // Repeat an acknowledge as a second beat for a line read
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      ack_second_valid <= 1'b0;
    else
      ack_second_valid <= ack_valid & ack_line;
  end

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_second_id <= ack_id;
      ack_second_error <= ack_error;
    end
  end

  // Merge the pair beats and the acknowledge beats
  // The pair registers hold zero when idle, and the controller never
  // schedules two beats for one edge, so a plain OR selects the beat.
  always_comb begin
    beat_valid = ack_valid | ack_second_valid;
    beat_id = ({12{ack_valid}} & ack_id) | ({12{ack_second_valid}} & ack_second_id);
    beat_last = (ack_valid & ~ack_line) | ack_second_valid;
    beat_error = (ack_valid & ack_error) | (ack_second_valid & ack_second_error);
    beat_replay = 1'b0;
    beat_data = '0;
    for (int p = 0; p < 2; p++) begin
      beat_valid = beat_valid | return_valid[p];
      beat_id = beat_id | return_id[p*12 +: 12];
      beat_last = beat_last | return_last[p];
      beat_error = beat_error | return_error[p];
      beat_replay = beat_replay | return_replay[p];
      beat_data = beat_data | return_data[p*512 +: 512];
    end
  end

  // Store every arriving beat
  // A beat that goes straight to the output register is still written here
  // and skipped by the read index, which keeps the entry writes independent
  // of xbar_rsp_ready.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic         entry_clock;
    logic [511:0] data;
    logic [11:0]  id;
    logic         last;
    logic         error;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_valid && write_index == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= beat_data;
      id <= beat_id;
      last <= beat_last;
      error <= beat_error;
    end

    assign entry_data[i] = data;
    assign entry_id[i] = id;
    assign entry_last[i] = last;
    assign entry_error[i] = error;
  end

  // Select the oldest stored beat
  always_comb begin
    head_data = '0;
    head_id = '0;
    head_last = 1'b0;
    head_error = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_index == INDEX_WIDTH'(i)) begin
        head_data = entry_data[i];
        head_id = entry_id[i];
        head_last = entry_last[i];
        head_error = entry_error[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      write_index <= '0;
    else if (beat_valid)
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
  end

  // Load the output register
  // xbar_rsp_ready is used here without a pin register. A registered ready
  // would hold each beat for two cycles and halve the read bandwidth.
  assign xbar_rsp_valid = output_valid & main_reset_n;
  assign taken = xbar_rsp_valid & xbar_rsp_ready;
  assign output_load = ~output_valid | taken;
  assign pop = output_load & (stored_any | beat_valid);

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      output_valid <= 1'b0;
    else if (output_load)
      output_valid <= stored_any | beat_valid;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  // Keep the data of the output register inverted
  // Storing the complement saves an inverter after each of the 512 flops,
  // whose library cell has only an inverted output.
  always_ff @(posedge output_clock) begin
    if (stored_any) begin
      output_data_n <= ~head_data;
      xbar_rsp_id <= head_id;
      output_last <= head_last;
      output_error <= head_error;
    end else begin
      output_data_n <= ~beat_data;
      xbar_rsp_id <= beat_id;
      output_last <= beat_last;
      output_error <= beat_error;
    end
  end

  assign xbar_rsp_data = ~output_data_n;

  // Qualify the beat flags with valid
  // Their flops have no reset, so this keeps them known from the first edge of a reset.
  assign xbar_rsp_last = output_last & xbar_rsp_valid;
  assign xbar_rsp_error = output_error & xbar_rsp_valid;

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      read_index <= '0;
    else if (pop)
      read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
  end

  // Count the stored beats
  // Both results are formed ahead so that xbar_rsp_ready only selects one.
  assign stored_written = stored + COUNT_WIDTH'(beat_valid);
  assign stored_popped = stored_written - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      stored <= '0;
    else if (pop)
      stored <= stored_popped;
    else
      stored <= stored_written;
  end

  // Keep a flag of a non-empty buffer in its own register
  // It selects the source of all 526 output bits, so it comes straight from
  // a flop.
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      stored_any <= 1'b0;
    else if (pop)
      stored_any <= stored_popped != '0;
    else
      stored_any <= stored_written != '0;
  end

  // Register the releases and the replay beats for the accounting
  // Counting them one cycle late keeps the adders behind flops only.
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      release_q <= 2'd0;
      spent_q <= 2'd0;
      replay_used_q <= 1'b0;
    end else begin
      release_q <= west_rsp_release;
      spent_q <= west_rsp_spent;
      replay_used_q <= beat_valid & beat_replay;
    end
  end

  // Count reserved, granted and stored beats together
  // A beat leaves the count at the edge at which the crossbar takes it. The
  // room checks are formed without xbar_rsp_ready, which only selects one.
  assign committed_kept = committed + COUNT_WIDTH'(request_beats) - COUNT_WIDTH'(release_q);

  // Grant response beats to the controller ahead of new requests
  // Every released beat is granted back, and STANDING_GRANTS more stay with
  // the controller, which starts a replay only with two grants in hand. A
  // grant leaves the controller's count when a replay command spends it, but
  // its beat keeps a place in the buffer until the crossbar takes it.
  // MAX_REPLAY_BEATS bounds the replay beats between grant and buffer, and
  // standing grants pause while a request waits at the pins for room, so
  // that a long replay backlog cannot starve new requests. The room
  // check keeps two beats for the request in P0 and two for one that the
  // pins may hand over, and leaves out this edge's releases, which only
  // delays a grant by a cycle.
  assign grant_owed = owed != '0;
  assign grant_wanted = (grant_owed | ((granted < GRANT_WIDTH'(STANDING_GRANTS)) & ~request_starved))
                        & (granted < GRANT_WIDTH'(MAX_GRANTS))
                        & (replay_open < REPLAY_WIDTH'(MAX_REPLAY_BEATS));
  assign committed_open = committed + ((request_beats != 2'd0) ? COUNT_WIDTH'(2) : COUNT_WIDTH'(0)) + (request_open ? COUNT_WIDTH'(2) : COUNT_WIDTH'(0));
  assign grant_next = grant_wanted & (committed_open < COUNT_WIDTH'(RSP_BEATS));
  assign beats_added = COUNT_WIDTH'(request_beats) + COUNT_WIDTH'(grant_next);
  assign beats_removed = COUNT_WIDTH'(release_q) + COUNT_WIDTH'(taken);
  assign committed_wanted = committed_kept + COUNT_WIDTH'(grant_wanted);
  assign owed_released = owed + OWED_WIDTH'(release_q);

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      committed <= '0;
      granted <= '0;
      replay_open <= '0;
      owed <= '0;
      west_rsp_grant <= 1'b0;
    end else begin
      committed <= committed + beats_added - beats_removed;
      granted <= granted + GRANT_WIDTH'(grant_next) - GRANT_WIDTH'(spent_q);
      replay_open <= replay_open + REPLAY_WIDTH'(grant_next) - REPLAY_WIDTH'(replay_used_q);
      owed <= (grant_next && grant_owed) ? owed_released - OWED_WIDTH'(1) : owed_released;
      west_rsp_grant <= grant_next;
    end
  end

  // Tell the request side how many beats are free after this edge
  // A wanted grant is counted even while it waits for room, so that new
  // requests never take that room first.
  assign room_two = committed_wanted <= (taken ? COUNT_WIDTH'(RSP_BEATS - 1) : COUNT_WIDTH'(RSP_BEATS - 2));
  assign room_three = committed_wanted <= (taken ? COUNT_WIDTH'(RSP_BEATS - 2) : COUNT_WIDTH'(RSP_BEATS - 3));
  assign room_four = committed_wanted <= (taken ? COUNT_WIDTH'(RSP_BEATS - 3) : COUNT_WIDTH'(RSP_BEATS - 4));

`ifndef SYNTHESIS
  // Arm the checks once the reset is seen low at two edges in a row
  logic reset_seen;
  logic reset_low;

  initial reset_seen = 1'b0;
  initial reset_low = 1'b0;

  always @(posedge clk) begin
    reset_low <= main_reset_n === 1'b0;
    if (reset_low && main_reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that no two beats meet at the merge
  beat_single: assert property (@(posedge clk) disable iff (!reset_seen || main_reset_n !== 1'b1)
    $onehot0({ack_valid, ack_second_valid, return_valid}));

  // Check that the counted beats fit the buffer
  beat_room: assert property (@(posedge clk) disable iff (!reset_seen || main_reset_n !== 1'b1)
    committed <= COUNT_WIDTH'(RSP_BEATS));
  entry_room: assert property (@(posedge clk) disable iff (!reset_seen || main_reset_n !== 1'b1)
    stored <= COUNT_WIDTH'(ENTRIES));
`endif

endmodule
