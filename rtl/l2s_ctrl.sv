// Lookup controller partition

module l2s_ctrl #(
  parameter int IFT_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  input  logic         west_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  west_req_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         west_req_open,
  output logic         west_req_retire,
  output logic         west_wq_valid,
  output logic [2:0]   west_wq_index,
  input  logic [511:0] west_wd_data,
  input  logic [63:0]  west_wd_strb,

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
  input  logic         west_rsp_grant,
  output logic [1:0]   west_rsp_spent,

  input  logic         west_cfg_valid,
  input  logic         west_cfg_write,
  input  logic [11:0]  west_cfg_addr,
  input  logic [31:0]  west_cfg_wdata,
  output logic         west_cfg_done,
  output logic [31:0]  west_cfg_rdata,
  output logic         west_cfg_error,
  output logic         west_link_up,

  output logic         east_rd_valid,
  output logic [32:0]  east_rd_addr,
  output logic [6:0]   east_rd_id,
  input  logic         east_rd_credit,
  input  logic         east_fill_valid,
  input  logic [6:0]   east_fill_id,
  input  logic         east_fill_beat,
  input  logic [511:0] east_fill_data,
  input  logic         east_fill_poison,
  output logic         east_fill_credit,
  output logic         east_wb_valid,
  output logic [32:0]  east_wb_addr,
  output logic         east_wb_beat,
  output logic [511:0] east_wb_data,
  output logic         east_wb_poison,
  input  logic         east_wb_credit,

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

  output logic [3:0]   bank_dc_valid,
  output logic [3:0]   bank_dc_write,
  output logic [3:0]   bank_dc_to_west,
  output logic [3:0]   bank_dc_line,
  output logic [3:0]   bank_dc_error,
  output logic [7:0]   bank_dc_groups,
  output logic [7:0]   bank_dc_way,
  output logic [7:0]   bank_dc_flip,
  output logic [23:0]  bank_dc_set,
  output logic [47:0]  bank_dc_id,
  output logic [6:0]   bank_dc_flip_a,
  output logic [6:0]   bank_dc_flip_b,
  output logic [511:0] bank_fd_data,
  output logic [7:0]   bank_fd_poison,

  input  logic         bank_vd_valid,
  input  logic         bank_vd_beat,
  input  logic [511:0] bank_vd_data,
  input  logic [7:0]   bank_vd_ue,

  input  logic [3:0]   bank_init_done,
  input  logic [3:0]   bank_err_ce,
  input  logic [3:0]   bank_err_ue
);

  logic        iss_valid;
  logic [1:0]  iss_rd_groups;
  logic        iss_write_group_valid;
  logic        iss_write_group;
  logic [1:0]  iss_beats;
  logic        issue_starved;
  // Decoded from the issue candidate, not from a flop, because it describes the lookup that
  // Q takes at the coming edge
  logic        write_next;
  logic        hold_issue;
  logic        mover_gap;
  logic        mover_pair;
  logic        mover_wants;
  logic        read_room;

  logic        alloc_valid;
  logic [6:0]  alloc_entry;
  logic [1:0]  alloc_bank;
  logic [1:0]  alloc_way;
  logic [5:0]  alloc_set;
  logic [32:0] alloc_addr;
  logic [1:0]  alloc_victim_dirty;
  logic [32:0] alloc_victim_addr;
  logic        alloc_victim_poison;

  logic        park_valid;
  logic [6:0]  park_entry;
  logic        park_sector;

  logic        flush_valid;
  logic [6:0]  flush_entry;
  logic [1:0]  flush_bank;
  logic [1:0]  flush_way;
  logic [5:0]  flush_set;
  logic [1:0]  flush_dirty;
  logic [32:0] flush_addr;

  logic        replay_valid;
  logic [1:0]  replay_bank;
  logic [1:0]  replay_way;
  logic [5:0]  replay_set;
  logic [1:0]  replay_groups;
  logic [11:0] replay_id;
  logic        replay_line;
  logic        replay_error;
  logic        replay_ready;
  logic        replay_issued;

  logic [6:0]  rows_free;
  logic [6:0]  buffer_free;
  logic        filled_valid;
  logic [6:0]  filled_entry;
  logic        victim_sent_valid;
  logic [6:0]  victim_sent_entry;
  logic        link_up;
  logic        link_ready;

  logic        inject_data_valid;
  logic [6:0]  inject_a;
  logic [6:0]  inject_b;
  logic        inject_two;
  logic        inject_data_used;

  // Chains are stitched after placement
  assign scan_out = '0;

  ctrl_lookup #(
    .IFT_ENTRIES (IFT_ENTRIES)
  ) u_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .west_req_valid        (west_req_valid),
    .west_req_header       (west_req_header),
    .west_req_open         (west_req_open),
    .west_req_retire       (west_req_retire),
    .west_wq_valid         (west_wq_valid),
    .west_wq_index         (west_wq_index),
    .west_sts_valid        (west_sts_valid),
    .west_sts_id           (west_sts_id),
    .west_sts_hit          (west_sts_hit),
    .west_sts_way          (west_sts_way),
    .west_ack_valid        (west_ack_valid),
    .west_ack_id           (west_ack_id),
    .west_ack_error        (west_ack_error),
    .west_ack_line         (west_ack_line),
    .west_rsp_release      (west_rsp_release),
    .west_req_gaps         (west_req_gaps),
    .west_cfg_valid        (west_cfg_valid),
    .west_cfg_write        (west_cfg_write),
    .west_cfg_addr         (west_cfg_addr),
    .west_cfg_wdata        (west_cfg_wdata),
    .west_cfg_done         (west_cfg_done),
    .west_cfg_rdata        (west_cfg_rdata),
    .west_cfg_error        (west_cfg_error),
    .west_link_up          (west_link_up),
    .link_ready            (link_ready),
    .bank_lk_valid         (bank_lk_valid),
    .bank_lk_set           (bank_lk_set),
    .bank_lk_tag           (bank_lk_tag),
    .bank_lk_inst          (bank_lk_inst),
    .bank_lk_sectors       (bank_lk_sectors),
    .bank_lk_rd_groups     (bank_lk_rd_groups),
    .bank_lk_partial       (bank_lk_partial),
    .bank_lk_line          (bank_lk_line),
    .bank_lk_id            (bank_lk_id),
    .bank_lk_hit_mask      (bank_lk_hit_mask),
    .bank_lk_fill_mask     (bank_lk_fill_mask),
    .bank_tr_valid         (bank_tr_valid),
    .bank_tr_hit           (bank_tr_hit),
    .bank_tr_ce            (bank_tr_ce),
    .bank_tr_ue            (bank_tr_ue),
    .bank_tr_row           (bank_tr_row),
    .bank_tr_age           (bank_tr_age),
    .bank_vb_valid         (bank_vb_valid),
    .bank_vb_read_ok       (bank_vb_read_ok),
    .bank_vb_error         (bank_vb_error),
    .bank_vb_write         (bank_vb_write),
    .bank_vb_partial       (bank_vb_partial),
    .bank_vb_way           (bank_vb_way),
    .bank_tw_valid         (bank_tw_valid),
    .bank_tw_set           (bank_tw_set),
    .bank_tw_row           (bank_tw_row),
    .bank_tw_flip          (bank_tw_flip),
    .bank_tw_flip_way      (bank_tw_flip_way),
    .bank_tw_flip_a        (bank_tw_flip_a),
    .bank_tw_flip_b        (bank_tw_flip_b),
    .bank_age_valid        (bank_age_valid),
    .bank_age_set          (bank_age_set),
    .bank_age_mask         (bank_age_mask),
    .bank_age_value        (bank_age_value),
    .bank_init_done        (bank_init_done),
    .bank_err_ce           (bank_err_ce),
    .bank_err_ue           (bank_err_ue),
    .iss_valid             (iss_valid),
    .iss_rd_groups         (iss_rd_groups),
    .iss_write_group_valid (iss_write_group_valid),
    .iss_write_group       (iss_write_group),
    .iss_beats             (iss_beats),
    .issue_starved         (issue_starved),
    .write_next            (write_next),
    .hold_issue            (hold_issue),
    .mover_pair            (mover_pair),
    .mover_gap             (mover_gap),
    .mover_wants           (mover_wants),
    .alloc_valid           (alloc_valid),
    .alloc_entry           (alloc_entry),
    .alloc_bank            (alloc_bank),
    .alloc_way             (alloc_way),
    .alloc_set             (alloc_set),
    .alloc_addr            (alloc_addr),
    .alloc_victim_dirty    (alloc_victim_dirty),
    .alloc_victim_addr     (alloc_victim_addr),
    .alloc_victim_poison   (alloc_victim_poison),
    .park_valid            (park_valid),
    .park_entry            (park_entry),
    .park_sector           (park_sector),
    .flush_valid           (flush_valid),
    .flush_entry           (flush_entry),
    .flush_bank            (flush_bank),
    .flush_way             (flush_way),
    .flush_set             (flush_set),
    .flush_dirty           (flush_dirty),
    .flush_addr            (flush_addr),
    .replay_valid          (replay_valid),
    .replay_bank           (replay_bank),
    .replay_way            (replay_way),
    .replay_set            (replay_set),
    .replay_groups         (replay_groups),
    .replay_id             (replay_id),
    .replay_line           (replay_line),
    .replay_error          (replay_error),
    .replay_ready          (replay_ready),
    .replay_issued         (replay_issued),
    .rows_free             (rows_free),
    .read_room             (read_room),
    .buffer_free           (buffer_free),
    .filled_valid          (filled_valid),
    .filled_entry          (filled_entry),
    .victim_sent_valid     (victim_sent_valid),
    .victim_sent_entry     (victim_sent_entry),
    .link_up               (link_up),
    .inject_data_valid     (inject_data_valid),
    .inject_a              (inject_a),
    .inject_b              (inject_b),
    .inject_two            (inject_two),
    .inject_data_used      (inject_data_used)
  );

  ctrl_mover #(
    .IFT_ENTRIES (IFT_ENTRIES)
  ) u_mover (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .east_rd_valid         (east_rd_valid),
    .east_rd_addr          (east_rd_addr),
    .east_rd_id            (east_rd_id),
    .east_rd_credit        (east_rd_credit),
    .east_fill_valid       (east_fill_valid),
    .east_fill_id          (east_fill_id),
    .east_fill_beat        (east_fill_beat),
    .east_fill_data        (east_fill_data),
    .east_fill_poison      (east_fill_poison),
    .east_fill_credit      (east_fill_credit),
    .east_wb_valid         (east_wb_valid),
    .east_wb_addr          (east_wb_addr),
    .east_wb_beat          (east_wb_beat),
    .east_wb_data          (east_wb_data),
    .east_wb_poison        (east_wb_poison),
    .east_wb_credit        (east_wb_credit),
    .bank_dc_valid         (bank_dc_valid),
    .bank_dc_write         (bank_dc_write),
    .bank_dc_to_west       (bank_dc_to_west),
    .bank_dc_line          (bank_dc_line),
    .bank_dc_error         (bank_dc_error),
    .bank_dc_groups        (bank_dc_groups),
    .bank_dc_way           (bank_dc_way),
    .bank_dc_flip          (bank_dc_flip),
    .bank_dc_set           (bank_dc_set),
    .bank_dc_id            (bank_dc_id),
    .bank_dc_flip_a        (bank_dc_flip_a),
    .bank_dc_flip_b        (bank_dc_flip_b),
    .bank_fd_data          (bank_fd_data),
    .bank_fd_poison        (bank_fd_poison),
    .bank_vd_valid         (bank_vd_valid),
    .bank_vd_beat          (bank_vd_beat),
    .bank_vd_data          (bank_vd_data),
    .bank_vd_ue            (bank_vd_ue),
    .west_rsp_grant        (west_rsp_grant),
    .west_rsp_spent        (west_rsp_spent),
    .west_wd_data          (west_wd_data),
    .west_wd_strb          (west_wd_strb),
    .iss_valid             (iss_valid),
    .iss_rd_groups         (iss_rd_groups),
    .iss_write_group_valid (iss_write_group_valid),
    .iss_write_group       (iss_write_group),
    .iss_beats             (iss_beats),
    .issue_starved         (issue_starved),
    .write_next            (write_next),
    .hold_issue            (hold_issue),
    .pair_ready            (mover_pair),
    .slot_wanted           (mover_wants),
    .slot_gap              (mover_gap),
    .alloc_valid           (alloc_valid),
    .alloc_entry           (alloc_entry),
    .alloc_bank            (alloc_bank),
    .alloc_way             (alloc_way),
    .alloc_set             (alloc_set),
    .alloc_addr            (alloc_addr),
    .alloc_victim_dirty    (alloc_victim_dirty),
    .alloc_victim_addr     (alloc_victim_addr),
    .alloc_victim_poison   (alloc_victim_poison),
    .park_valid            (park_valid),
    .park_entry            (park_entry),
    .park_sector           (park_sector),
    .flush_valid           (flush_valid),
    .flush_entry           (flush_entry),
    .flush_bank            (flush_bank),
    .flush_way             (flush_way),
    .flush_set             (flush_set),
    .flush_dirty           (flush_dirty),
    .flush_addr            (flush_addr),
    .replay_valid          (replay_valid),
    .replay_bank           (replay_bank),
    .replay_way            (replay_way),
    .replay_set            (replay_set),
    .replay_groups         (replay_groups),
    .replay_id             (replay_id),
    .replay_line           (replay_line),
    .replay_error          (replay_error),
    .replay_ready          (replay_ready),
    .replay_issued         (replay_issued),
    .rows_free             (rows_free),
    .read_room             (read_room),
    .buffer_free           (buffer_free),
    .filled_valid          (filled_valid),
    .filled_entry          (filled_entry),
    .victim_sent_valid     (victim_sent_valid),
    .victim_sent_entry     (victim_sent_entry),
    .link_up               (link_up),
    .west_link_up          (link_ready),
    .inject_data_valid     (inject_data_valid),
    .inject_a              (inject_a),
    .inject_b              (inject_b),
    .inject_two            (inject_two),
    .inject_data_used      (inject_data_used)
  );

endmodule
