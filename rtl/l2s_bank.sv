// L2 slice bank partition

module l2s_bank (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         ctrl_lk_valid,
  input  logic [5:0]   ctrl_lk_set,
  input  logic [28:0]  ctrl_lk_tag,
  input  logic [2:0]   ctrl_lk_inst,
  input  logic [3:0]   ctrl_lk_hit_mask,
  input  logic [3:0]   ctrl_lk_fill_mask,
  input  logic [1:0]   ctrl_lk_sectors,
  input  logic [1:0]   ctrl_lk_rd_groups,
  input  logic         ctrl_lk_partial,
  input  logic [11:0]  ctrl_lk_id,
  input  logic         ctrl_lk_line,

  output logic         ctrl_tr_valid,
  output logic [3:0]   ctrl_tr_hit,
  output logic [143:0] ctrl_tr_row,
  output logic [3:0]   ctrl_tr_ce,
  output logic [3:0]   ctrl_tr_ue,
  output logic [15:0]  ctrl_tr_age,

  input  logic         ctrl_vb_valid,
  input  logic         ctrl_vb_read_ok,
  input  logic         ctrl_vb_error,
  input  logic         ctrl_vb_write,
  input  logic [1:0]   ctrl_vb_way,
  input  logic         ctrl_vb_partial,

  input  logic         ctrl_tw_valid,
  input  logic [5:0]   ctrl_tw_set,
  input  logic [143:0] ctrl_tw_row,
  input  logic [1:0]   ctrl_tw_flip,
  input  logic [1:0]   ctrl_tw_flip_way,
  input  logic [5:0]   ctrl_tw_flip_a,
  input  logic [5:0]   ctrl_tw_flip_b,

  input  logic         ctrl_age_valid,
  input  logic [5:0]   ctrl_age_set,
  input  logic [3:0]   ctrl_age_mask,
  input  logic [15:0]  ctrl_age_value,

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

  output logic         ctrl_init_done,

  input  logic [511:0] west_wd_data,
  input  logic [63:0]  west_wd_strb,

  output logic         west_rd_valid,
  output logic [11:0]  west_rd_id,
  output logic         west_rd_last,
  output logic         west_rd_error,
  output logic         west_rd_replay,
  output logic [511:0] west_rd_data,

  output logic         ctrl_err_ce,
  output logic         ctrl_err_ue
);

  logic       reset_n;
  logic       lookup_valid;
  logic [5:0] lookup_set;
  logic [5:0] result_set;
  logic       init_busy;
  logic [5:0] init_set;

  // Retime the reset for fanout
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  bank_tag u_tag (
    .clk              (clk),
    .rst_n            (reset_n),
    .ctrl_lk_valid    (ctrl_lk_valid),
    .ctrl_lk_set      (ctrl_lk_set),
    .ctrl_lk_tag      (ctrl_lk_tag),
    .ctrl_lk_inst     (ctrl_lk_inst),
    .ctrl_lk_hit_mask (ctrl_lk_hit_mask),
    .ctrl_lk_sectors  (ctrl_lk_sectors),
    .ctrl_tw_valid    (ctrl_tw_valid),
    .ctrl_tw_set      (ctrl_tw_set),
    .ctrl_tw_row      (ctrl_tw_row),
    .ctrl_tw_flip     (ctrl_tw_flip),
    .ctrl_tw_flip_way (ctrl_tw_flip_way),
    .ctrl_tw_flip_a   (ctrl_tw_flip_a),
    .ctrl_tw_flip_b   (ctrl_tw_flip_b),
    .ctrl_tr_valid    (ctrl_tr_valid),
    .ctrl_tr_hit      (ctrl_tr_hit),
    .ctrl_tr_row      (ctrl_tr_row),
    .ctrl_tr_ce       (ctrl_tr_ce),
    .ctrl_tr_ue       (ctrl_tr_ue),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .result_set       (result_set),
    .init_busy        (init_busy),
    .init_set         (init_set),
    .ctrl_init_done   (ctrl_init_done)
  );

  bank_age u_age (
    .clk               (clk),
    .rst_n             (reset_n),
    .init_busy         (init_busy),
    .init_set          (init_set),
    .ctrl_lk_valid     (ctrl_lk_valid),
    .ctrl_lk_fill_mask (ctrl_lk_fill_mask),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .ctrl_age_valid    (ctrl_age_valid),
    .ctrl_age_set      (ctrl_age_set),
    .ctrl_age_mask     (ctrl_age_mask),
    .ctrl_age_value    (ctrl_age_value),
    .ctrl_tr_age       (ctrl_tr_age)
  );

  bank_data u_data (
    .clk               (clk),
    .rst_n             (reset_n),
    .ctrl_lk_valid     (ctrl_lk_valid),
    .ctrl_lk_group     (ctrl_lk_sectors[1]),
    .ctrl_lk_rd_groups (ctrl_lk_rd_groups),
    .ctrl_lk_partial   (ctrl_lk_partial),
    .ctrl_lk_id        (ctrl_lk_id),
    .ctrl_lk_line      (ctrl_lk_line),
    .lookup_valid      (lookup_valid),
    .result_valid      (ctrl_tr_valid),
    .result_hit        (ctrl_tr_hit),
    .result_set        (result_set),
    .ctrl_vb_valid     (ctrl_vb_valid),
    .ctrl_vb_read_ok   (ctrl_vb_read_ok),
    .ctrl_vb_error     (ctrl_vb_error),
    .ctrl_vb_write     (ctrl_vb_write),
    .ctrl_vb_way       (ctrl_vb_way),
    .ctrl_vb_partial   (ctrl_vb_partial),
    .west_wd_data      (west_wd_data),
    .west_wd_strb      (west_wd_strb),
    .ctrl_dc_valid     (ctrl_dc_valid),
    .ctrl_dc_write     (ctrl_dc_write),
    .ctrl_dc_groups    (ctrl_dc_groups),
    .ctrl_dc_way       (ctrl_dc_way),
    .ctrl_dc_set       (ctrl_dc_set),
    .ctrl_dc_to_west   (ctrl_dc_to_west),
    .ctrl_dc_id        (ctrl_dc_id),
    .ctrl_dc_line      (ctrl_dc_line),
    .ctrl_dc_error     (ctrl_dc_error),
    .ctrl_dc_flip      (ctrl_dc_flip),
    .ctrl_dc_flip_a    (ctrl_dc_flip_a),
    .ctrl_dc_flip_b    (ctrl_dc_flip_b),
    .ctrl_fd_data      (ctrl_fd_data),
    .ctrl_fd_poison    (ctrl_fd_poison),
    .ctrl_vd_valid     (ctrl_vd_valid),
    .ctrl_vd_beat      (ctrl_vd_beat),
    .ctrl_vd_data      (ctrl_vd_data),
    .ctrl_vd_ue        (ctrl_vd_ue),
    .west_rd_valid     (west_rd_valid),
    .west_rd_id        (west_rd_id),
    .west_rd_last      (west_rd_last),
    .west_rd_error     (west_rd_error),
    .west_rd_replay    (west_rd_replay),
    .west_rd_data      (west_rd_data),
    .ctrl_err_ce       (ctrl_err_ce),
    .ctrl_err_ue       (ctrl_err_ue)
  );

endmodule
