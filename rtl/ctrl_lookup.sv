// Lookup pipeline of the controller

module ctrl_lookup #(
  parameter int IFT_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         west_req_valid,
  input  logic [63:0]  west_req_header,
  input  logic         west_req_open,
  output logic         west_req_retire,
  output logic         west_wq_valid,
  output logic [2:0]   west_wq_index,

  output logic         west_sts_valid,
  output logic [11:0]  west_sts_id,
  output logic         west_sts_hit,
  output logic [3:0]   west_sts_way,

  output logic         west_ack_valid,
  output logic [11:0]  west_ack_id,
  output logic         west_ack_error,
  output logic         west_ack_line,
  output logic [1:0]   west_rsp_release,
  output logic [1:0]   west_req_gaps,

  input  logic         west_cfg_valid,
  input  logic         west_cfg_write,
  input  logic [11:0]  west_cfg_addr,
  input  logic [31:0]  west_cfg_wdata,
  output logic         west_cfg_done,
  output logic [31:0]  west_cfg_rdata,
  output logic         west_cfg_error,
  output logic         west_link_up,
  output logic         link_ready,

  output logic         bank_lk_valid,
  output logic [5:0]   bank_lk_set,
  output logic [28:0]  bank_lk_tag,
  output logic [2:0]   bank_lk_inst,
  output logic [1:0]   bank_lk_sectors,
  output logic [1:0]   bank_lk_rd_groups,
  output logic         bank_lk_partial,
  output logic         bank_lk_line,
  output logic [11:0]  bank_lk_id,
  output logic [15:0]  bank_lk_hit_mask,
  output logic [15:0]  bank_lk_fill_mask,

  input  logic [3:0]   bank_tr_valid,
  input  logic [15:0]  bank_tr_hit,
  input  logic [15:0]  bank_tr_ce,
  input  logic [15:0]  bank_tr_ue,
  input  logic [575:0] bank_tr_row,
  input  logic [63:0]  bank_tr_age,

  output logic [3:0]   bank_vb_valid,
  output logic [3:0]   bank_vb_read_ok,
  output logic [3:0]   bank_vb_error,
  output logic [3:0]   bank_vb_write,
  output logic [3:0]   bank_vb_partial,
  output logic [7:0]   bank_vb_way,

  output logic [3:0]   bank_tw_valid,
  output logic [5:0]   bank_tw_set,
  output logic [575:0] bank_tw_row,
  output logic [7:0]   bank_tw_flip,
  output logic [1:0]   bank_tw_flip_way,
  output logic [5:0]   bank_tw_flip_a,
  output logic [5:0]   bank_tw_flip_b,

  output logic [3:0]   bank_age_valid,
  output logic [5:0]   bank_age_set,
  output logic [15:0]  bank_age_mask,
  output logic [63:0]  bank_age_value,

  input  logic [3:0]   bank_init_done,
  input  logic [3:0]   bank_err_ce,
  input  logic [3:0]   bank_err_ue,

  output logic         iss_valid,
  output logic [1:0]   iss_rd_groups,
  output logic         iss_write_group_valid,
  output logic         iss_write_group,
  output logic [1:0]   iss_beats,
  output logic         issue_starved,
  output logic         write_next,
  input  logic         hold_issue,
  input  logic         mover_pair,
  input  logic         mover_gap,
  input  logic         mover_wants,

  output logic         alloc_valid,
  output logic [6:0]   alloc_entry,
  output logic [1:0]   alloc_bank,
  output logic [1:0]   alloc_way,
  output logic [5:0]   alloc_set,
  output logic [32:0]  alloc_addr,
  output logic [1:0]   alloc_victim_dirty,
  output logic [32:0]  alloc_victim_addr,
  output logic         alloc_victim_poison,

  output logic         park_valid,
  output logic [6:0]   park_entry,
  output logic         park_sector,

  output logic         flush_valid,
  output logic [6:0]   flush_entry,
  output logic [1:0]   flush_bank,
  output logic [1:0]   flush_way,
  output logic [5:0]   flush_set,
  output logic [1:0]   flush_dirty,
  output logic [32:0]  flush_addr,

  output logic         replay_valid,
  output logic [1:0]   replay_bank,
  output logic [1:0]   replay_way,
  output logic [5:0]   replay_set,
  output logic [1:0]   replay_groups,
  output logic [11:0]  replay_id,
  output logic         replay_line,
  output logic         replay_error,
  input  logic         replay_ready,
  input  logic         replay_issued,

  input  logic [6:0]   rows_free,
  input  logic         read_room,
  input  logic [6:0]   buffer_free,
  input  logic         filled_valid,
  input  logic [6:0]   filled_entry,
  input  logic         victim_sent_valid,
  input  logic [6:0]   victim_sent_entry,
  input  logic         link_up,

  output logic         inject_data_valid,
  output logic [6:0]   inject_a,
  output logic [6:0]   inject_b,
  output logic         inject_two,
  input  logic         inject_data_used
);

  // Tag bits that the in-flight table compares, above the two that the set group can remap
  localparam int IFT_TAG_BITS = 6;

  // Pending tag row writes that a bank can hold (bank_tag keeps the same depth)
  localparam int TAG_PENDING_ROWS = 4;

  // Cycles without a free tag macro slot, while rows wait, before another gap is asked for
  localparam int DRAIN_RETRY = 4;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_LINE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  typedef struct packed {
    logic        live;
    logic        sent;
    logic        walker;
    logic [1:0]  op;
    logic        full;
    logic [2:0]  inst;
    logic [11:0] id;
    logic [32:0] line;
    logic        sector;
    logic [5:0]  set;
    logic [15:0] hit_mask;
    logic [15:0] fill_mask;
    logic [1:0]  error_pass;
    logic        error_flag;
  } lookup_t;

  // State that older decisions changed after this lookup read it
  typedef struct packed {
    logic        match;
    logic [6:0]  index;
    logic [3:0]  way;
    logic        victim;
    logic [15:0] reserved;
    logic [15:0] gone;
    logic [15:0] older_mask;
    logic [35:0] older_entry;
    logic [15:0] age_mask;
    logic [63:0] age_value;
  } context_t;

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int way = 0; way < 16; way++) begin
      if (onehot[way]) begin
        encode = encode | 4'(way);
      end
    end
  endfunction

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    lowest = '0;
    for (int way = 15; way >= 0; way--) begin
      if (bits[way]) begin
        lowest = 16'(1) << way;
      end
    end
  endfunction

  function automatic logic [35:0] with_dirty(input logic [35:0] entry, input logic sector);
    with_dirty = {entry[35:2], entry[1:0] | (sector ? 2'b10 : 2'b01)};
  endfunction

  function automatic logic is_dirty(input logic [1:0] dirty, input logic sector);
    is_dirty = sector ? dirty[1] : dirty[0];
  endfunction

  logic        reset_n;

  lookup_t     q;
  lookup_t     c2;
  lookup_t     c3;
  context_t    c2x;
  context_t    c3x;
  logic [2:0]  q_slot;
  logic [15:0] c3_newer_mask;
  logic        c3_same_set;
  logic        c3_same_line;
  logic        c3_older_match;
  logic        c3_newer_match;
  logic        c3_exact;
  logic        c3_many;
  logic        c3_closing;
  logic [35:0] c3_newer_entry;

  logic [127:0] hit_masks;
  logic [127:0] fill_masks;
  logic [31:0]  set_groups;

  logic         inject_tag_arm;
  logic         inject_data_arm;
  logic         inject_sticky;
  logic         inject_two_bits;
  logic [6:0]   inject_bit_a;
  logic [6:0]   inject_bit_b;

  // Decision register (C4)
  logic         v_live;
  logic         v_kill;
  logic         v_request;
  logic [5:0]   v_set;
  logic         v_fix_valid;
  logic [15:0]  v_fix_ways;
  logic [35:0]  v_fix_entry;
  logic         v_taken;
  logic [15:0]  v_taken_ways;
  logic         v_age_any;
  logic         v_new;
  logic [6:0]   v_new_index;
  logic [2:0]   v_new_inst;
  logic [32:0]  v_new_line;
  logic [3:0]   v_new_way;
  logic         v_new_flush;
  logic         v_new_victim_dirty;
  logic         v_new_reader;
  logic [14:0]  v_new_waiter;
  logic         v_join;
  logic [6:0]   v_join_index;
  logic         v_join_first;
  logic [1:0]   v_rows;
  logic [1:0]   v_rows_previous;
  logic         v_error_update;
  logic [1:0]   v_error_pass;
  logic         v_error_flag;
  logic         v_walk_done;
  logic         v_walk_again;
  logic         v_walk_error;
  logic         v_tag_ce;
  logic         v_tag_ue;
  logic         v_lines_inc;
  logic [2:0]   v_lines_inst;
  logic [15:0]  v_lines_dec;
  logic [47:0]  v_lines_dec_inst;
  logic         v_tag_flip_used;
  logic         v_tag_gap;
  logic         v_retire;
  logic [15:0]  v_age_mask;
  logic [63:0]  v_age_value;

  // Issue
  logic         rewind;
  logic         queue_pending;
  logic         queue_unretired;
  logic [7:0]   queue_owners;
  logic [7:0]   arriving_owner;
  logic [7:0]   requests_queued;
  logic [7:0]   requests_open;
  logic [2:0]   queue_slot;
  logic [51:0]  queue_header;
  logic [1:0]   queue_error_pass;
  logic         queue_error_flag;
  logic [51:0]  candidate_header;
  logic [1:0]   candidate_op;
  logic         candidate_full;
  logic [1:0]   candidate_rd_groups;
  logic [2:0]   candidate_inst;
  logic [32:0]  candidate_line;
  logic         candidate_sector;
  logic [3:0]   candidate_group;
  logic [5:0]   candidate_set;
  logic [1:0]   candidate_groups;
  logic         request_available;
  logic         choose_walker;
  logic         issue_blocked;
  logic         group_conflict;
  logic         beat_conflict;
  logic         request_go;
  logic         walker_go;
  logic         repeat_go;
  logic         walker_killed;

  // Acceptance gaps and pending tag rows
  logic [3:0][2:0] tag_pending;
  logic [3:0][2:0] tag_pending_next;
  logic         tag_rows_full;
  logic         tag_rows_waiting;
  logic [2:0]   drain_wait;
  logic         drain_gap;
  logic [2:0]   rewind_requests;
  logic [3:0]   reissues_left;
  logic         candidate_reissue;
  logic         reissue_hold;
  logic [2:0]   gaps_waiting;
  logic [3:0]   gaps_asked;
  logic         other_gap;

  // Walker
  logic         walk_request;
  logic         walk_gap;
  logic         walk_urgent;
  logic         walk_busy;
  logic [5:0]   walk_set;
  logic [2:0]   walk_inst;
  logic [15:0]  walk_ways;
  logic         walk_start;
  logic [2:0]   walk_start_inst;
  logic [15:0]  walk_start_ways;
  logic         walk_close;
  logic [1:0]   walk_error_pass;

  // In-flight search and probe
  logic         search_match;
  logic         search_many;
  logic [6:0]   search_index;
  logic [3:0]   search_way;
  logic         search_closing;
  logic         search_victim;
  logic [15:0]  search_reserved;
  logic         probe_filled;
  logic         probe_closing;
  logic [1:0]   probe_readers;
  logic         free_any;
  logic [6:0]   free_index;
  logic         join_room;
  logic         drain_busy;
  logic [7:0]   ift_used;

  // Verdict
  logic         same_set;
  logic         fresh_alloc;
  logic         fresh_victim;
  logic [35:0]  row_view [16];
  logic [15:0]  overridden;
  logic [63:0]  ages_view;
  logic [15:0]  gone;
  logic [15:0]  reserved;
  logic [15:0]  hits;
  logic [15:0]  hidden_hits;
  logic         newest_match;
  logic [1:0]   c3_sectors;
  logic [15:0]  ce_seen;
  logic [15:0]  ue_seen;
  logic [15:0]  way_valid;
  logic [15:0]  stored_valid;
  logic         error_found;
  logic [15:0]  error_ways;
  logic [15:0]  invalidate;
  logic         final_error;

  logic         match;
  logic         match_found;
  logic         match_confirmed;
  logic         match_unsure;
  logic [6:0]   match_index;
  logic [3:0]   match_way;
  logic         match_closed;
  logic [1:0]   match_readers;
  logic         victim_block;

  logic [15:0]  candidates;
  logic [15:0]  victim;
  logic         victim_any;
  logic [63:0]  new_ages;
  logic [3:0]   victim_way;
  logic [1:0]   victim_dirty;
  logic [3:0]   hit_way;
  logic [15:0]  departing;
  logic [15:0]  depart_pick;
  logic [3:0]   depart_way;
  logic [15:0]  match_onehot;

  logic signed [8:0] rows_left;
  logic         rows_one;
  logic         rows_two;
  logic         rows_three;

  logic         is_read;
  logic         is_write;
  logic         hit_any;
  logic         hit_in_fill;

  typedef enum logic [3:0] {
    V_NONE,
    V_RETRY,
    V_SCRUB,
    V_EMPTY,
    V_JOIN,
    V_PARK,
    V_HIT,
    V_ALLOC,
    V_WALK_CLEAR,
    V_WALK_FLUSH,
    V_WALK_AGAIN
  } verdict_t;

  verdict_t     verdict;
  logic         fix_valid;
  logic [15:0]  fix_onehot;
  logic         known_pick;
  logic [15:0]  known_onehot;
  logic [35:0]  known_row;
  logic [35:0]  victim_row;
  logic [15:0]  dirty_ways;
  logic [15:0]  victim_dirty_ways;
  logic [1:0]   known_dirty;
  logic         walk_flush;
  logic         new_dirty_known;
  logic [35:0]  fix_row;
  logic [1:0]   fix_way;
  logic [35:0]  fix_entry;
  logic [35:0]  alloc_entry_new;
  logic [35:0]  new_row [16];
  logic [15:0]  zero_ways;
  logic [15:0]  v_lines_lost;
  logic [3:0]   v_tw_banks;
  logic [15:0]  lines_dropped;
  logic [3:0]   tw_banks;
  logic [1:0]   scrub_way;

  // Register the reset once for fanout
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Registers and policy table
  ctrl_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_valid        (west_cfg_valid),
    .cfg_write        (west_cfg_write),
    .cfg_addr         (west_cfg_addr),
    .cfg_wdata        (west_cfg_wdata),
    .cfg_done         (west_cfg_done),
    .cfg_rdata        (west_cfg_rdata),
    .cfg_error        (west_cfg_error),
    .hit_masks        (hit_masks),
    .fill_masks       (fill_masks),
    .set_groups       (set_groups),
    .walk_start       (walk_start),
    .walk_inst        (walk_start_inst),
    .walk_ways        (walk_start_ways),
    .walk_busy        (walk_busy),
    .walk_set         (walk_set),
    .walk_close       (walk_close),
    .inject_tag_arm   (inject_tag_arm),
    .inject_data_arm  (inject_data_arm),
    .inject_sticky    (inject_sticky),
    .inject_two       (inject_two_bits),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_tag_used  (v_tag_flip_used),
    .inject_data_used (inject_data_used),
    .tag_ce_event     (v_tag_ce),
    .tag_ue_event     (v_tag_ue),
    .data_ce          (bank_err_ce),
    .data_ue          (bank_err_ue),
    .lines_inc_valid  (v_lines_inc),
    .lines_inc_inst   (v_lines_inst),
    .lines_dec_mask   (v_lines_dec | lines_dropped),
    .lines_dec_inst   (v_lines_dec_inst),
    .requests_open    (requests_open),
    .init_done        (&bank_init_done),
    .link_up          (link_ready),
    .ift_used         (ift_used),
    .buffer_free      (buffer_free)
  );

  assign inject_data_valid = inject_data_arm;
  assign inject_a = inject_bit_a;
  assign inject_b = inject_bit_b;
  assign inject_two = inject_two_bits;

  // Link is up once every bank has cleared its tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_link_up <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      west_link_up <= &bank_init_done && link_up;
      link_ready <= &bank_init_done && link_up;
    end
  end

  // Repartition walker
  ctrl_walker u_walker (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (walk_start),
    .start_inst    (walk_start_inst),
    .start_ways    (walk_start_ways),
    .busy          (walk_busy),
    .set           (walk_set),
    .inst          (walk_inst),
    .ways          (walk_ways),
    .close_hits    (walk_close),
    .request       (walk_request),
    .slot_gap      (walk_gap),
    .urgent        (walk_urgent),
    .grant         (walker_go),
    .error_pass    (walk_error_pass),
    .verdict_done  (v_walk_done),
    .verdict_again (v_walk_again),
    .verdict_error (v_walk_error),
    .killed        (walker_killed),
    .entries_busy  (drain_busy)
  );

  assign v_new_way = encode(v_taken_ways);

  // Request queue
  assign rewind = v_live && v_kill;

  ctrl_request_queue u_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .push            (west_req_valid),
    .push_header     ({west_req_header[63], west_req_header[50:0]}),
    .issue           (request_go),
    .rewind          (rewind),
    .retire          (v_retire),
    .error_update    (v_error_update),
    .error_pass      (v_error_pass),
    .error_flag      (v_error_flag),
    .pending         (queue_pending),
    .unretired       (queue_unretired),
    .owners          (queue_owners),
    .read_slot       (queue_slot),
    .read_header     (queue_header),
    .read_error_pass (queue_error_pass),
    .read_error_flag (queue_error_flag)
  );

  // Track the instances with a request between acceptance and the count of its allocation.
  // A request stays in the queue until its verdict retires it, and LINES_i counts an allocation
  // one edge after that, so the slots and the header at the pins are registered once. The
  // header at the pins is also taken directly, because Q can issue it with the old set group
  // in the cycle in which a policy write is decided.
  assign arriving_owner = west_req_valid ? 8'd1 << west_req_header[4:2] : 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requests_queued <= '0;
    end else begin
      requests_queued <= queue_owners | arriving_owner;
    end
  end

  assign requests_open = requests_queued | arriving_owner;

  // Choose the next lookup: rewinds, then requests, then the walker in a free slot.
  // The walker and the mover may also take the slot of a lookup that a rewind issues again,
  // because it reports late anyway. The walker goes ahead of new requests only once it has
  // waited too long for a gap.
  assign request_available = queue_pending || west_req_valid;
  assign candidate_reissue = rewind || reissues_left != '0;
  assign choose_walker = walk_request && (walk_urgent ? !(rewind && queue_unretired)
                                                      : (!request_available || (candidate_reissue && !rewind)));
  assign reissue_hold = candidate_reissue && (mover_wants || tag_rows_waiting);
  assign issue_blocked = tag_rows_full || hold_issue || (mover_pair && issue_starved) || reissue_hold;

  assign candidate_header = queue_pending ? queue_header : {west_req_header[63], west_req_header[50:0]};
  assign candidate_op = candidate_header[1:0];
  assign candidate_full = candidate_header[51] && candidate_op == OP_WRITE;
  assign candidate_inst = candidate_header[4:2];
  assign candidate_sector = candidate_header[17];
  assign candidate_line = candidate_header[50:18];
  assign candidate_group = set_groups[4*candidate_inst +: 4];
  assign candidate_set = {(candidate_line[5:4] & ~candidate_group[1:0]) | (candidate_group[3:2] & candidate_group[1:0]), candidate_line[3:0]};

  always_comb begin
    case (candidate_op)
      OP_READ: candidate_groups = candidate_sector ? 2'b10 : 2'b01;
      OP_LINE: candidate_groups = 2'b11;
      OP_WRITE: candidate_groups = candidate_sector ? 2'b10 : 2'b01;
      default: candidate_groups = 2'b00;
    endcase
  end

  // Read nothing ahead for a write that covers its whole sector
  assign candidate_rd_groups = candidate_full ? 2'b00 : candidate_groups;

  // Keep a speculative read off the edge where an older xbar write lands
  assign group_conflict = c2.live && !c2.walker && c2.op == OP_WRITE && candidate_rd_groups[c2.sector];

  // Keep the first beat off the second beat of the line read just issued
  assign beat_conflict = q.sent && !q.walker && q.op == OP_LINE;

  assign request_go = !choose_walker && request_available && !issue_blocked && !group_conflict && !beat_conflict;
  assign walker_go = choose_walker && !issue_blocked;

  // Issue the write in Q once more when the waiting request would meet the data writes of
  // both C2 and Q. The first copy is discarded before it changes anything, so the request is
  // held once instead of twice. The write must not read the group that C2 writes.
  assign repeat_go = !choose_walker && request_available && !issue_blocked && !rewind && group_conflict
                     && q.live && !q.walker && q.op == OP_WRITE && candidate_rd_groups[q.sector]
                     && !bank_lk_rd_groups[c2.sector];

  // Tell the mover that the lookup issued at this edge may be a write, whose park would meet
  // the second beat of a victim pair in the buffer
  assign write_next = (request_available && candidate_op == OP_WRITE)
                      || (q.live && !q.walker && q.op == OP_WRITE);

  assign walker_killed = rewind && ((q.live && q.walker) || (c2.live && c2.walker) || (c3.live && c3.walker));

  // Track the queued lookups that a rewind issues again
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reissues_left <= '0;
    end else if (rewind) begin
      reissues_left <= reissues_left + 4'(rewind_requests) - 4'(request_go);
    end else if (request_go && reissues_left != '0) begin
      reissues_left <= reissues_left - 4'd1;
    end
  end

  // Tell the mover when a slot went free and the next one can be kept without delaying a new
  // request, because none waits and the top accepts none at this edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_starved <= 1'b0;
    end else begin
      issue_starved <= !request_go && !walker_go && !repeat_go && (!request_available || candidate_reissue)
                       && !west_req_open;
    end
  end

  // Count each bank's pending tag rows exactly as the bank keeps them. A row enters the
  // edge after its write command and leaves at an edge at which no lookup takes the macro.
  always_comb begin
    tag_rows_full = 1'b0;
    tag_rows_waiting = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      tag_pending_next[bank] = tag_pending[bank] + 3'(bank_tw_valid[bank])
                               - 3'(!bank_lk_valid && tag_pending[bank] != '0);
      tag_rows_full = tag_rows_full || tag_pending_next[bank] >= 3'(TAG_PENDING_ROWS);
      tag_rows_waiting = tag_rows_waiting || tag_pending_next[bank] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_pending <= '0;
    end else begin
      tag_pending <= tag_pending_next;
    end
  end

  // Ask again for a gap when rows wait and the gaps went to a backlog of requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_wait <= '0;
    end else if (!tag_rows_waiting || !bank_lk_valid || drain_gap) begin
      drain_wait <= '0;
    end else begin
      drain_wait <= drain_wait + 3'd1;
    end
  end

  assign drain_gap = drain_wait == 3'(DRAIN_RETRY);

  // Count the requests that a rewind issues again, since each takes one more lookup slot
  assign rewind_requests = rewind ? 3'(v_request) + 3'(q.live && !q.walker) + 3'(c2.live && !c2.walker)
                                    + 3'(c3.live && !c3.walker) : 3'd0;

  // Pass on one gap a cycle for rewinds, repeated writes, the walker, the mover and the pending rows
  assign gaps_asked = 4'(gaps_waiting) + 4'(rewind_requests) + 4'(repeat_go) + 4'(walk_gap) + 4'(mover_gap)
                      + 4'(drain_gap);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gaps_waiting <= '0;
      other_gap <= 1'b0;
    end else begin
      gaps_waiting <= (gaps_asked > 4'd7) ? 3'd7 : ((gaps_asked == '0) ? 3'd0 : 3'(gaps_asked - 4'd1));
      other_gap <= gaps_asked != '0;
    end
  end

  // Ask the top for one acceptance gap per tag write and per other slot need
  assign west_req_gaps = {other_gap, v_tag_gap};

  // Issue register (Q)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      q.live <= 1'b0;
      q.sent <= 1'b0;
      q.walker <= 1'b0;
      q.op <= OP_NONE;
      q.full <= 1'b0;
      bank_lk_sectors <= '0;
      bank_lk_rd_groups <= '0;
      bank_lk_partial <= 1'b0;
      bank_lk_line <= 1'b0;
      west_wq_valid <= 1'b0;
      iss_write_group_valid <= 1'b0;
    end else begin
      q.live <= request_go || walker_go || repeat_go;
      q.sent <= request_go || walker_go || repeat_go;
      q.walker <= walker_go;
      west_wq_valid <= request_go || repeat_go;
      if (repeat_go) begin
        iss_write_group_valid <= 1'b1;
      end else if (walker_go) begin
        q.op <= OP_NONE;
        q.full <= 1'b0;
        bank_lk_sectors <= 2'b00;
        bank_lk_rd_groups <= 2'b00;
        bank_lk_partial <= 1'b0;
        bank_lk_line <= 1'b0;
        iss_write_group_valid <= 1'b0;
      end else begin
        q.op <= candidate_op;
        q.full <= candidate_full;
        bank_lk_sectors <= candidate_groups;
        bank_lk_rd_groups <= candidate_rd_groups;
        bank_lk_partial <= candidate_op == OP_WRITE && !candidate_full;
        bank_lk_line <= candidate_op == OP_LINE;
        iss_write_group_valid <= request_go && candidate_op == OP_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walker_go) begin
      q_slot <= '0;
      q.inst <= walk_inst;
      q.id <= '0;
      q.line <= '0;
      q.sector <= 1'b0;
      q.set <= walk_set;
      q.hit_mask <= walk_ways;
      q.fill_mask <= walk_ways;
      q.error_pass <= walk_error_pass;
      q.error_flag <= 1'b0;
    end else if (request_go) begin
      q_slot <= queue_slot;
      q.inst <= candidate_inst;
      q.id <= candidate_header[16:5];
      q.line <= candidate_line;
      q.sector <= candidate_sector;
      q.set <= candidate_set;
      q.hit_mask <= hit_masks[16*candidate_inst +: 16];
      q.fill_mask <= fill_masks[16*candidate_inst +: 16];
      // A scrub rewinds in the cycle that writes its pass to the queue, so take it directly
      if (v_error_update) begin
        q.error_pass <= v_error_pass;
        q.error_flag <= v_error_flag;
      end else begin
        q.error_pass <= queue_pending ? queue_error_pass : 2'd0;
        q.error_flag <= queue_pending && queue_error_flag;
      end
    end
  end

  // Broadcast the lookup from its own port registers, apart from the search fanout
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_lk_valid <= 1'b0;
      iss_valid <= 1'b0;
    end else begin
      bank_lk_valid <= request_go || walker_go || repeat_go;
      iss_valid <= request_go || walker_go || repeat_go;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_go) begin
      bank_lk_set <= walk_set;
      bank_lk_tag <= '0;
      bank_lk_inst <= walk_inst;
      bank_lk_id <= '0;
      bank_lk_hit_mask <= walk_ways;
      bank_lk_fill_mask <= walk_ways;
      iss_rd_groups <= 2'b00;
      iss_beats <= 2'b00;
      iss_write_group <= 1'b0;
    end else if (request_go) begin
      bank_lk_set <= candidate_set;
      bank_lk_tag <= candidate_line[32:4];
      bank_lk_inst <= candidate_inst;
      bank_lk_id <= candidate_header[16:5];
      bank_lk_hit_mask <= hit_masks[16*candidate_inst +: 16];
      bank_lk_fill_mask <= fill_masks[16*candidate_inst +: 16];
      iss_rd_groups <= candidate_rd_groups;
      iss_beats <= (candidate_op == OP_LINE) ? 2'b11 : 2'b01;
      iss_write_group <= candidate_sector;
    end
  end

  assign west_wq_index = q_slot;

  // In-flight table
  ctrl_inflight #(
    .ENTRIES  (IFT_ENTRIES),
    .TAG_BITS (IFT_TAG_BITS)
  ) u_inflight (
    .clk                (clk),
    .rst_n              (reset_n),
    .search_tag         (q.line[IFT_TAG_BITS+5:6]),
    .search_set         (q.set),
    .search_match       (search_match),
    .search_many        (search_many),
    .search_index       (search_index),
    .search_way         (search_way),
    .search_closing     (search_closing),
    .search_victim      (search_victim),
    .search_reserved    (search_reserved),
    .probe_index        (c3x.index),
    .probe_filled       (probe_filled),
    .probe_closing      (probe_closing),
    .probe_readers      (probe_readers),
    .free_any           (free_any),
    .free_index         (free_index),
    .join_room          (join_room),
    .alloc_valid        (v_new),
    .alloc_index        (v_new_index),
    .alloc_tag          (v_new_line[IFT_TAG_BITS+5:6]),
    .alloc_way          (v_new_way),
    .alloc_set          (v_set),
    .alloc_flush        (v_new_flush),
    .alloc_victim_dirty (v_new_victim_dirty),
    .alloc_reader       (v_new_reader),
    .alloc_waiter       (v_new_waiter),
    .join_valid         (v_join),
    .join_index         (v_join_index),
    .join_first         (v_join_first),
    .join_waiter        (v_new_waiter),
    .filled_valid       (filled_valid),
    .filled_entry       (filled_entry),
    .victim_sent_valid  (victim_sent_valid),
    .victim_sent_entry  (victim_sent_entry),
    .replay_valid       (replay_valid),
    .replay_bank        (replay_bank),
    .replay_way         (replay_way),
    .replay_set         (replay_set),
    .replay_groups      (replay_groups),
    .replay_id          (replay_id),
    .replay_line        (replay_line),
    .replay_error       (replay_error),
    .replay_ready       (replay_ready),
    .replay_issued      (replay_issued),
    .drain_start        (walk_start),
    .drain_ways         (walk_ways),
    .drain_busy         (drain_busy),
    .used               (ift_used)
  );

  // Search stage (C2): the table compares, plus the decision registered this cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c2.live <= 1'b0;
      c2.sent <= 1'b0;
    end else begin
      c2.live <= q.live && !rewind && !repeat_go;
      c2.sent <= q.sent;
    end
  end

  always_ff @(posedge clk) begin
    logic pending_line;
    logic pending_set;
    pending_line = v_new && v_new_inst == q.inst && v_new_line == q.line;
    pending_set = v_live && !v_kill && v_set == q.set;

    c2.walker <= q.walker;
    c2.op <= q.op;
    c2.full <= q.full;
    c2.inst <= q.inst;
    c2.id <= q.id;
    c2.line <= q.line;
    c2.sector <= q.sector;
    c2.set <= q.set;
    c2.hit_mask <= q.hit_mask;
    c2.fill_mask <= q.fill_mask;
    c2.error_pass <= q.error_pass;
    c2.error_flag <= q.error_flag;

    c2x.match <= pending_line;
    c2x.index <= v_new_index;
    c2x.way <= v_new_way;
    c2x.victim <= v_new && v_new_victim_dirty && v_set == q.set;
    c2x.reserved <= (pending_set && v_taken) ? v_taken_ways : 16'(0);
    c2x.gone <= (pending_set && v_taken) ? v_taken_ways : 16'(0);
    c2x.older_mask <= (pending_set && v_fix_valid) ? v_fix_ways : 16'(0);
    c2x.older_entry <= v_fix_entry;
    c2x.age_mask <= (pending_set && v_age_any) ? v_age_mask : 16'(0);
    c2x.age_value <= v_age_value;
  end

  // Correction stage (C3): encode the table's answer and add the next decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c3.live <= 1'b0;
      c3.sent <= 1'b0;
    end else begin
      c3.live <= c2.live && !rewind;
      c3.sent <= c2.sent;
    end
  end

  always_ff @(posedge clk) begin
    logic pending_line;
    logic pending_set;
    pending_line = v_new && v_new_inst == c2.inst && v_new_line == c2.line;
    pending_set = v_live && !v_kill && v_set == c2.set;

    c3.walker <= c2.walker;
    c3.op <= c2.op;
    c3.full <= c2.full;
    c3.inst <= c2.inst;
    c3.id <= c2.id;
    c3.line <= c2.line;
    c3.sector <= c2.sector;
    c3.set <= c2.set;
    c3.hit_mask <= c2.hit_mask;
    c3.fill_mask <= c2.fill_mask;
    c3.error_pass <= c2.error_pass;
    c3.error_flag <= c2.error_flag;

    if (pending_line) begin
      c3x.match <= 1'b1;
      c3x.index <= v_new_index;
      c3x.way <= v_new_way;
      c3_closing <= 1'b0;
      c3_exact <= 1'b1;
      c3_many <= 1'b0;
    end else if (c2x.match) begin
      c3x.match <= 1'b1;
      c3x.index <= c2x.index;
      c3x.way <= c2x.way;
      c3_closing <= 1'b0;
      c3_exact <= 1'b1;
      c3_many <= 1'b0;
    end else begin
      c3x.match <= search_match;
      c3x.index <= search_index;
      c3x.way <= search_way;
      c3_closing <= search_closing;
      c3_exact <= 1'b0;
      c3_many <= search_many;
    end
    c3_same_line <= c2.inst == c3.inst && c2.line == c3.line;
    c3_older_match <= c2x.older_entry[35:4] == {c2.line[32:4], c2.inst};
    c3_newer_match <= v_fix_entry[35:4] == {c2.line[32:4], c2.inst};
    c3x.victim <= c2x.victim || search_victim || (v_new && v_new_victim_dirty && v_set == c2.set);
    c3x.reserved <= c2x.reserved | search_reserved | ((pending_set && v_taken) ? v_taken_ways : 16'(0));
    c3x.gone <= c2x.gone | ((pending_set && v_taken) ? v_taken_ways : 16'(0));
    c3x.older_mask <= c2x.older_mask;
    c3x.older_entry <= c2x.older_entry;
    c3_newer_mask <= (pending_set && v_fix_valid) ? v_fix_ways : 16'(0);
    c3_same_set <= c2.set == c3.set;
    c3_newer_entry <= v_fix_entry;
    for (int way = 0; way < 16; way++) begin
      if (pending_set && v_age_any && v_age_mask[way]) begin
        c3x.age_mask[way] <= 1'b1;
        c3x.age_value[4*way +: 4] <= v_age_value[4*way +: 4];
      end else begin
        c3x.age_mask[way] <= c2x.age_mask[way];
        c3x.age_value[4*way +: 4] <= c2x.age_value[4*way +: 4];
      end
    end
  end

  // Verdict stage (C4): apply the decision of the lookup just ahead
  assign same_set = v_live && !v_kill && c3_same_set;
  // The lookup ahead was this one's predecessor in C3, so its line was compared a cycle early
  assign fresh_alloc = v_new && !v_new_flush && !c3.walker && c3_same_line;
  assign fresh_victim = v_new && (v_new_victim_dirty || v_new_flush) && v_set == c3.set;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      logic newest;
      newest = same_set && v_fix_valid && v_fix_ways[way];
      overridden[way] = newest || c3_newer_mask[way] || c3x.older_mask[way];
      if (newest) begin
        row_view[way] = v_fix_entry;
      end else if (c3_newer_mask[way]) begin
        row_view[way] = c3_newer_entry;
      end else if (c3x.older_mask[way]) begin
        row_view[way] = c3x.older_entry;
      end else begin
        row_view[way] = bank_tr_row[36*way +: 36];
      end
      if (same_set && v_age_any && v_age_mask[way]) begin
        ages_view[4*way +: 4] = v_age_value[4*way +: 4];
      end else if (c3x.age_mask[way]) begin
        ages_view[4*way +: 4] = c3x.age_value[4*way +: 4];
      end else begin
        ages_view[4*way +: 4] = bank_tr_age[4*way +: 4];
      end
    end
  end

  assign gone = c3x.gone | ((same_set && v_taken) ? v_taken_ways : 16'(0));
  assign reserved = c3x.reserved | ((same_set && v_taken) ? v_taken_ways : 16'(0));
  // Find hits that a stale row hides
  // The bank never hits a way whose stale row shows a check-bit error, but an older verdict may have written
  // that way with a good entry of this lookup's line. The bank then has no read under way, so the lookup
  // retries and reads the written row.
  assign newest_match = v_fix_entry[35:4] == {c3.line[32:4], c3.inst};

  always_comb begin
    case (c3.op)
      OP_LINE: c3_sectors = 2'b11;
      OP_READ, OP_WRITE: c3_sectors = c3.sector ? 2'b10 : 2'b01;
      default: c3_sectors = 2'b00;
    endcase
    for (int way = 0; way < 16; way++) begin
      logic entry_match;
      if (same_set && v_fix_valid && v_fix_ways[way]) begin
        entry_match = newest_match;
      end else if (c3_newer_mask[way]) begin
        entry_match = c3_newer_match;
      end else begin
        entry_match = c3x.older_mask[way] && c3_older_match;
      end
      hidden_hits[way] = overridden[way] && (bank_tr_ce[way] || bank_tr_ue[way]) && entry_match
                            && !c3.walker && c3.hit_mask[way] && c3_sectors != 2'b00
                            && (row_view[way][3:2] & c3_sectors) == c3_sectors;
    end
  end

  assign hits = bank_tr_hit & ~gone;
  assign ce_seen = bank_tr_ce & ~overridden;
  assign ue_seen = bank_tr_ue & ~overridden;

  // Check-bit errors: scrub on the first pass, invalidate on the second, then ignore
  assign error_found = c3.error_pass != 2'd2 && (ce_seen != '0 || ue_seen != '0);
  assign invalidate = ue_seen | ((c3.error_pass == 2'd1) ? ce_seen : 16'(0));
  assign error_ways = ce_seen | ue_seen;
  assign final_error = c3.error_flag || (c3.error_pass == 2'd2 && (ue_seen & c3.hit_mask) != '0);

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      stored_valid[way] = row_view[way][3:2] != 2'b00;
      way_valid[way] = stored_valid[way] && !ue_seen[way];
    end
  end

  // Line in flight. The table compares only part of the tag, so its single candidate counts
  // only when the bank hits the candidate's way, whose tag row holds the entry's line from
  // allocation on. Two candidates leave the entry unknown, and the lookup retries.
  assign match_found = c3x.match && !fresh_alloc;
  assign match_confirmed = c3_exact || (!c3_many && hits[c3x.way]);
  assign match_unsure = match_found && !c3_exact && c3_many;
  assign match = fresh_alloc || (match_found && match_confirmed);
  assign match_index = fresh_alloc ? v_new_index : c3x.index;
  assign match_way = fresh_alloc ? v_new_way : c3x.way;
  assign match_closed = fresh_alloc ? v_new_flush : (c3_closing || probe_closing || probe_filled);
  assign match_readers = fresh_alloc ? {1'b0, v_new_reader} : probe_readers + 2'((v_join && v_join_index == c3x.index) ? 1 : 0);
  assign victim_block = c3x.victim || fresh_victim;

  // Choose the victim and the new ages
  assign candidates = c3.fill_mask & ~reserved;

  ctrl_replacement u_replacement (
    .candidates (candidates),
    .invalid    (~way_valid),
    .ages       (ages_view),
    .fill_mask  (c3.fill_mask),
    .hit        (hits),
    .victim     (victim),
    .victim_any (victim_any),
    .new_ages   (new_ages)
  );

  assign hit_any = hits != '0;
  assign hit_in_fill = (hits & c3.fill_mask) != '0;
  assign match_onehot = 16'(1) << match_way;

  // Lines of the walked instance in the departing ways
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      departing[way] = c3.fill_mask[way] && way_valid[way] && row_view[way][6:4] == c3.inst;
    end
  end

  assign depart_pick = lowest(departing);

  // Choose the way that the verdict changes
  assign known_pick = c3.walker || match || hit_any;

  always_comb begin
    if (c3.walker) begin
      known_onehot = depart_pick;
    end else if (match) begin
      known_onehot = match_onehot;
    end else begin
      known_onehot = hits;
    end
  end

  assign fix_onehot = known_pick ? known_onehot : victim;

  // Read the departing, hit or joined entry apart from the victim's. The victim comes out of
  // the age ranking late, so it selects only at the last gate.
  always_comb begin
    known_row = '0;
    victim_row = '0;
    for (int way = 0; way < 16; way++) begin
      known_row = known_row | (known_onehot[way] ? row_view[way] : 36'd0);
      victim_row = victim_row | (victim[way] ? row_view[way] : 36'd0);
    end
  end

  assign fix_row = known_pick ? known_row : victim_row;

  // Find the dirty sectors of a valid victim per way, since the victim is one-hot or zero
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      dirty_ways[way] = !known_pick && row_view[way][3:2] != 2'b00 && !ue_seen[way];
      victim_dirty_ways[way] = dirty_ways[way] && row_view[way][1:0] != 2'b00;
    end
  end

  assign known_dirty = (known_pick && known_row[3:2] != 2'b00 && (known_onehot & ue_seen) == '0) ? known_row[1:0] : 2'b00;

  always_comb begin
    victim_dirty = known_dirty;
    for (int way = 0; way < 16; way++) begin
      victim_dirty = victim_dirty | ((victim[way] && dirty_ways[way]) ? row_view[way][1:0] : 2'b00);
    end
  end

  assign victim_way = encode(victim);
  assign hit_way = encode(hits);
  assign depart_way = encode(depart_pick);

  // Count the buffer rows still free, less the most that the last two decisions can have taken.
  // A park counts one row even when the mover merges it into a row of the same sector, because
  // the table keeps no record of parked sectors.
  assign rows_left = $signed({2'b00, rows_free}) - $signed({7'b0, v_rows}) - $signed({7'b0, v_rows_previous});
  assign rows_one = rows_left >= 9'sd1;
  assign rows_two = rows_left >= 9'sd2;
  assign rows_three = rows_left >= 9'sd3;

  assign is_read = c3.op == OP_READ || c3.op == OP_LINE;
  assign is_write = c3.op == OP_WRITE;

  // Decide without waiting for the victim: a miss asks for rows as if its victim were wholly dirty
  always_comb begin
    verdict = V_NONE;
    if (!c3.live) begin
      verdict = V_NONE;
    end else if (c3.walker) begin
      if (error_found) begin
        verdict = V_SCRUB;
      end else if (departing == '0) begin
        verdict = V_WALK_CLEAR;
      end else if (!free_any || !rows_two) begin
        verdict = V_WALK_AGAIN;
      end else begin
        verdict = V_WALK_FLUSH;
      end
    end else if (c3.op == OP_NONE) begin
      verdict = V_EMPTY;
    end else if (error_found) begin
      verdict = V_SCRUB;
    end else if ((hidden_hits & ~gone) != '0) begin
      verdict = V_RETRY;
    end else if (match_unsure) begin
      verdict = V_RETRY;
    end else if (match) begin
      if (match_closed) begin
        verdict = V_RETRY;
      end else if (is_read) begin
        verdict = (match_readers == 2'd2 || (match_readers != 2'd0 && !join_room)) ? V_RETRY : V_JOIN;
      end else if (match_readers != 2'd0 || !rows_one) begin
        verdict = V_RETRY;
      end else begin
        verdict = V_PARK;
      end
    end else if (hit_any) begin
      verdict = V_HIT;
    end else if (victim_block) begin
      verdict = V_RETRY;
    end else if (c3.fill_mask == '0) begin
      verdict = V_EMPTY;
    end else if (!victim_any || !free_any || !(is_write ? rows_three : rows_two) || !read_room) begin
      verdict = V_RETRY;
    end else begin
      verdict = V_ALLOC;
    end
  end

  // Build the tag change before the verdict is known; the verdict only enables it
  assign fix_way = 2'(encode(fix_onehot));
  assign alloc_entry_new = {c3.line[32:4], c3.inst, 2'b11, is_write && c3.sector, is_write && !c3.sector};

  always_comb begin
    if (c3.walker) begin
      fix_entry = '0;
    end else if (match || hit_any) begin
      fix_entry = with_dirty(known_row, c3.sector);
    end else begin
      fix_entry = alloc_entry_new;
    end
  end

  always_comb begin
    case (verdict)
      V_ALLOC: fix_valid = 1'b1;
      V_WALK_FLUSH: fix_valid = 1'b1;
      V_HIT: fix_valid = is_write && !is_dirty(known_row[1:0], c3.sector);
      V_PARK: fix_valid = !is_dirty(known_row[1:0], c3.sector);
      default: fix_valid = 1'b0;
    endcase
  end

  assign zero_ways = error_found ? invalidate : ue_seen;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      if (fix_onehot[way] && !error_found) begin
        if (c3.walker) begin
          new_row[way] = '0;
        end else if (match || hit_any) begin
          new_row[way] = with_dirty(row_view[way], c3.sector);
        end else begin
          new_row[way] = alloc_entry_new;
        end
      end else if (zero_ways[way]) begin
        new_row[way] = '0;
      end else begin
        new_row[way] = row_view[way];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (verdict == V_SCRUB) begin
        tw_banks[bank] = error_ways[4*bank +: 4] != '0;
      end else begin
        tw_banks[bank] = fix_valid && fix_onehot[4*bank +: 4] != '0;
      end
    end
  end

  assign scrub_way = 2'(encode(lowest(error_ways)));

  // Gate the dirty ways before the victim pick, which then only enables the last OR
  assign walk_flush = verdict == V_WALK_FLUSH;
  assign new_dirty_known = walk_flush ? known_row[1:0] != 2'b00 : known_dirty != 2'b00;

  // Register the verdict
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      v_live <= 1'b0;
      v_kill <= 1'b0;
      v_request <= 1'b0;
      v_fix_valid <= 1'b0;
      v_taken <= 1'b0;
      v_age_any <= 1'b0;
      v_new <= 1'b0;
      v_join <= 1'b0;
      v_rows <= '0;
      v_rows_previous <= '0;
      v_error_update <= 1'b0;
      v_walk_done <= 1'b0;
      v_walk_again <= 1'b0;
      v_walk_error <= 1'b0;
      v_tag_ce <= 1'b0;
      v_tag_ue <= 1'b0;
      v_lines_inc <= 1'b0;
      v_lines_dec <= '0;
      v_tag_gap <= 1'b0;
      v_retire <= 1'b0;
      west_req_retire <= 1'b0;
      west_sts_valid <= 1'b0;
      west_ack_valid <= 1'b0;
      west_rsp_release <= '0;
      bank_vb_valid <= '0;
      bank_vb_read_ok <= '0;
      bank_vb_write <= '0;
      bank_tw_valid <= '0;
      v_tw_banks <= '0;
      bank_tw_flip <= '0;
      bank_age_valid <= '0;
      alloc_valid <= 1'b0;
      park_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      v_live <= c3.live && !rewind;
      v_request <= c3.live && !c3.walker && !rewind;
      v_kill <= verdict == V_RETRY || verdict == V_SCRUB;
      v_fix_valid <= fix_valid && !rewind;
      v_taken <= !rewind && (verdict == V_ALLOC || verdict == V_WALK_FLUSH);
      v_age_any <= !rewind && ((verdict == V_HIT && hit_in_fill) || verdict == V_ALLOC || verdict == V_WALK_CLEAR);
      v_new <= !rewind && (verdict == V_ALLOC || verdict == V_WALK_FLUSH);
      v_join <= !rewind && verdict == V_JOIN;
      v_rows_previous <= v_rows;
      if (rewind) begin
        v_rows <= '0;
      end else begin
        case (verdict)
          V_ALLOC: v_rows <= is_write ? 2'd3 : 2'd2;
          V_PARK: v_rows <= 2'd1;
          V_WALK_FLUSH: v_rows <= 2'd2;
          default: v_rows <= '0;
        endcase
      end
      v_error_update <= !rewind && verdict == V_SCRUB && !c3.walker;
      v_walk_done <= !rewind && verdict == V_WALK_CLEAR;
      v_walk_again <= !rewind && (verdict == V_WALK_FLUSH || verdict == V_WALK_AGAIN);
      v_walk_error <= !rewind && verdict == V_SCRUB && c3.walker;
      v_tag_ce <= !rewind && verdict == V_SCRUB && c3.error_pass == 2'd0 && ce_seen != '0;
      v_tag_ue <= !rewind && verdict == V_SCRUB && invalidate != '0;
      v_lines_inc <= !rewind && verdict == V_ALLOC;
      if (rewind) begin
        v_lines_dec <= '0;
      end else begin
        case (verdict)
          V_ALLOC: v_lines_dec <= victim & way_valid;
          V_WALK_FLUSH: v_lines_dec <= depart_pick;
          V_SCRUB: v_lines_dec <= invalidate & stored_valid;
          default: v_lines_dec <= '0;
        endcase
      end

      west_req_retire <= !rewind && c3.live && !c3.walker && (verdict == V_EMPTY || verdict == V_JOIN || verdict == V_PARK || verdict == V_HIT || verdict == V_ALLOC);
      west_sts_valid <= !rewind && c3.live && !c3.walker && (verdict == V_EMPTY || verdict == V_JOIN || verdict == V_PARK || verdict == V_HIT || verdict == V_ALLOC);
      west_ack_valid <= !rewind && (verdict == V_EMPTY || (is_write && (verdict == V_PARK || verdict == V_HIT || verdict == V_ALLOC)));
      if (!rewind && is_read && (verdict == V_JOIN || verdict == V_ALLOC)) begin
        west_rsp_release <= (c3.op == OP_LINE) ? 2'd2 : 2'd1;
      end else begin
        west_rsp_release <= 2'd0;
      end

      bank_vb_valid <= {4{c3.sent}};
      for (int bank = 0; bank < 4; bank++) begin
        logic in_bank;
        in_bank = hit_way[3:2] == 2'(bank);
        bank_vb_read_ok[bank] <= !rewind && verdict == V_HIT && is_read && in_bank;
        bank_vb_write[bank] <= !rewind && verdict == V_HIT && is_write && in_bank;
      end

      bank_tw_valid <= rewind ? 4'b0000 : tw_banks;
      v_tw_banks <= rewind ? 4'b0000 : tw_banks;
      v_tag_gap <= !rewind && tw_banks != '0;
      v_retire <= !rewind && c3.live && !c3.walker && (verdict == V_EMPTY || verdict == V_JOIN || verdict == V_PARK || verdict == V_HIT || verdict == V_ALLOC);
      bank_tw_flip <= (inject_tag_arm && (inject_sticky || !v_tag_flip_used)) ? {4{inject_two_bits, 1'b1}} : 8'd0;

      for (int bank = 0; bank < 4; bank++) begin
        if (rewind) begin
          bank_age_valid[bank] <= 1'b0;
        end else if (verdict == V_WALK_CLEAR) begin
          bank_age_valid[bank] <= c3.fill_mask[4*bank +: 4] != '0;
        end else if ((verdict == V_HIT && hit_in_fill) || verdict == V_ALLOC) begin
          bank_age_valid[bank] <= c3.fill_mask[4*bank +: 4] != '0;
        end else begin
          bank_age_valid[bank] <= 1'b0;
        end
      end

      alloc_valid <= !rewind && verdict == V_ALLOC;
      park_valid <= !rewind && (verdict == V_PARK || (verdict == V_ALLOC && is_write));
      flush_valid <= !rewind && verdict == V_WALK_FLUSH;
    end
  end

  // Register the verdict's data
  always_ff @(posedge clk) begin
    v_set <= c3.set;
    v_fix_ways <= fix_onehot;
    v_fix_entry <= fix_entry;
    v_taken_ways <= c3.walker ? depart_pick : victim;
    v_new_index <= free_index;
    v_new_inst <= c3.inst;
    v_new_flush <= walk_flush;
    v_new_line <= walk_flush ? {known_row[35:7], c3.set[3:0]} : c3.line;
    v_new_victim_dirty <= new_dirty_known || (victim & victim_dirty_ways & {16{!walk_flush}}) != '0;
    v_new_reader <= is_read;
    v_new_waiter <= {final_error, c3.op == OP_LINE, c3.sector, c3.id};
    v_join_index <= match_index;
    v_join_first <= match_readers == 2'd0;
    v_error_pass <= (c3.error_pass == 2'd2) ? 2'd2 : c3.error_pass + 2'd1;
    v_error_flag <= c3.error_flag || (invalidate & c3.hit_mask) != '0;
    v_lines_inst <= c3.inst;
    v_lines_lost <= error_found ? 16'(0) : ue_seen & stored_valid;
    // The bank sends a damaged way's owner from the entry's own copy, so the owner holds
    for (int way = 0; way < 16; way++) begin
      v_lines_dec_inst[3*way +: 3] <= row_view[way][6:4];
    end

    west_sts_id <= c3.id;
    west_sts_hit <= verdict == V_HIT;
    if (c3.op == OP_NONE) begin
      west_sts_way <= 4'd0;
    end else if (match) begin
      west_sts_way <= match_way;
    end else if (hit_any) begin
      west_sts_way <= hit_way;
    end else if (c3.fill_mask == '0) begin
      west_sts_way <= 4'd0;
    end else begin
      west_sts_way <= victim_way;
    end

    west_ack_id <= c3.id;
    west_ack_error <= verdict == V_EMPTY || final_error;
    west_ack_line <= verdict == V_EMPTY && c3.op == OP_LINE;

    for (int bank = 0; bank < 4; bank++) begin
      bank_vb_error[bank] <= final_error;
      bank_vb_partial[bank] <= is_write && !c3.full;
      bank_vb_way[2*bank +: 2] <= hit_way[1:0];
    end

    bank_tw_set <= c3.set;
    for (int way = 0; way < 16; way++) begin
      bank_tw_row[36*way +: 36] <= new_row[way];
    end
    bank_tw_flip_way <= error_found ? scrub_way : fix_way;
    bank_tw_flip_a <= inject_bit_a[5:0];
    bank_tw_flip_b <= inject_bit_b[5:0];

    bank_age_set <= c3.set;
    bank_age_mask <= c3.fill_mask;
    bank_age_value <= c3.walker ? 64'd0 : new_ages;
    v_age_mask <= c3.fill_mask;
    v_age_value <= c3.walker ? 64'd0 : new_ages;

    alloc_entry <= free_index;
    alloc_bank <= victim_way[3:2];
    alloc_way <= victim_way[1:0];
    alloc_set <= c3.set;
    alloc_addr <= c3.line;
    alloc_victim_dirty <= victim_dirty;
    alloc_victim_addr <= {fix_row[35:7], c3.set[3:0]};

    park_entry <= match ? match_index : free_index;
    park_sector <= c3.sector;

    flush_entry <= free_index;
    flush_bank <= depart_way[3:2];
    flush_way <= depart_way[1:0];
    flush_set <= c3.set;
    flush_dirty <= fix_row[1:0];
    flush_addr <= {fix_row[35:7], c3.set[3:0]};
  end

  // Drop the lines that a tag write zeroes or replaces for an uncorrectable error left to the
  // last pass. The verdict no longer acts on that error, but the line is gone. The term is
  // formed here from a copy of the written banks, to keep it off the victim pick and the port
  // flops. A hit or park keeps the line in the way that it writes.
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      lines_dropped[way] = v_lines_lost[way] && v_tw_banks[way / 4] && !(v_fix_ways[way] && !v_taken);
    end
  end

  // Count an injected tag flip as used once a tag write has carried it
  assign v_tag_flip_used = bank_tw_valid != '0 && bank_tw_flip[0];

  // Tag errors are never written back poisoned: the way is invalidated instead
  assign alloc_victim_poison = 1'b0;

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

  // Check that every bank answers each lookup
  bank_answer: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    c3.sent |-> bank_tr_valid == 4'b1111);

  // Check that the lookups counted as issued again are waiting in the queue
  reissue_count: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    reissues_left != '0 |-> queue_pending && reissues_left <= 4'd8);
`endif

endmodule
