// Bank tag array and hit compare

module bank_tag (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctrl_lk_valid,
  input  logic [5:0]   ctrl_lk_set,
  input  logic [28:0]  ctrl_lk_tag,
  input  logic [2:0]   ctrl_lk_inst,
  input  logic [3:0]   ctrl_lk_hit_mask,
  input  logic [1:0]   ctrl_lk_sectors,

  input  logic         ctrl_tw_valid,
  input  logic [5:0]   ctrl_tw_set,
  input  logic [143:0] ctrl_tw_row,
  input  logic [1:0]   ctrl_tw_flip,
  input  logic [1:0]   ctrl_tw_flip_way,
  input  logic [5:0]   ctrl_tw_flip_a,
  input  logic [5:0]   ctrl_tw_flip_b,

  output logic         ctrl_tr_valid,
  output logic [3:0]   ctrl_tr_hit,
  output logic [143:0] ctrl_tr_row,
  output logic [3:0]   ctrl_tr_ce,
  output logic [3:0]   ctrl_tr_ue,

  output logic         lookup_valid,
  output logic [5:0]   lookup_set,
  output logic [5:0]   result_set,
  output logic         init_busy,
  output logic [5:0]   init_set,
  output logic         ctrl_init_done
);

  // Hsiao (43,36): the 35 weight-3 columns in ascending order, then 7'h1F
  localparam logic [251:0] COLUMNS = 252'h3fc3464c586c54a54664a931a2c370d193158a94a64a8ce1a3258a931c34587;

  logic [28:0]  lookup_tag;
  logic [2:0]   lookup_inst;
  logic [3:0]   lookup_hit_mask;
  logic [1:0]   lookup_sectors;

  logic         write_valid;
  logic [5:0]   write_set;
  logic [143:0] write_row;
  logic [1:0]   write_flip;
  logic [1:0]   write_flip_way;
  logic [5:0]   write_flip_a;
  logic [5:0]   write_flip_b;

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] encoded_row;

  logic [143:0] corrected_row;
  logic [3:0]   correctable;
  logic [3:0]   uncorrectable;
  logic [3:0]   hit;

  // Walk all sets after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set <= '0;
      ctrl_init_done <= 1'b0;
    end else if (init_busy) begin
      init_set <= init_set + 1'b1;
      if (init_set == 6'd63) begin
        init_busy <= 1'b0;
        ctrl_init_done <= 1'b1;
      end
    end
  end

  // Register the lookup fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= ctrl_lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_lk_valid) begin
      lookup_set <= ctrl_lk_set;
      lookup_tag <= ctrl_lk_tag;
      lookup_inst <= ctrl_lk_inst;
      lookup_hit_mask <= ctrl_lk_hit_mask;
      lookup_sectors <= ctrl_lk_sectors;
    end
  end

  // Register the tag row write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ctrl_tw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_tw_valid) begin
      write_set <= ctrl_tw_set;
      write_row <= ctrl_tw_row;
      write_flip <= ctrl_tw_flip;
      write_flip_way <= ctrl_tw_flip_way;
      write_flip_a <= ctrl_tw_flip_a;
      write_flip_b <= ctrl_tw_flip_b;
    end
  end

  // Encode the four way entries
  for (genvar way = 0; way < 4; way++) begin : g_encode
    logic [6:0]  check;
    logic [63:0] entry;
    logic [63:0] flip_a;
    logic [63:0] flip_b;

    secded_encode #(
      .DATA_BITS  (36),
      .CHECK_BITS (7),
      .COLUMNS    (COLUMNS)
    ) u_encode (
      .data  (write_row[36*way +: 36]),
      .check (check)
    );

    assign entry = {21'b0, check, write_row[36*way +: 36]};
    assign flip_a = (write_flip[0] && write_flip_way == way) ? (64'd1 << write_flip_a) : '0;
    assign flip_b = (write_flip[1] && write_flip_way == way) ? (64'd1 << write_flip_b) : '0;
    assign encoded_row[64*way +: 64] = entry ^ flip_a ^ flip_b;
  end

  // Share the macro between init, row writes and lookups
  assign macro_enable = init_busy || write_valid || ctrl_lk_valid;
  assign macro_write = init_busy || write_valid;
  assign macro_address = init_busy ? init_set : (write_valid ? write_set : ctrl_lk_set);
  assign macro_write_data = init_busy ? '0 : encoded_row;

  sram_tag_64x256 u_tag_ram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // Correct each way, and compare the stored bits directly.
  // A way with any check-bit error never hits, because the controller replays every lookup that reports one.
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [35:0] stored;
    logic [35:0] entry;
    logic        clean;
    logic        tag_equal;
    logic        sectors_valid;

    assign stored = macro_read_data[64*way +: 36];

    secded_decode #(
      .DATA_BITS  (36),
      .CHECK_BITS (7),
      .COLUMNS    (COLUMNS)
    ) u_decode (
      .data          (stored),
      .check         (macro_read_data[64*way+36 +: 7]),
      .corrected     (entry),
      .correctable   (correctable[way]),
      .uncorrectable (uncorrectable[way])
    );

    assign corrected_row[36*way +: 36] = entry;
    assign clean = !correctable[way] && !uncorrectable[way];
    assign tag_equal = {stored[35:7], stored[6:4]} == {lookup_tag, lookup_inst};
    assign sectors_valid = (lookup_sectors != 2'b00) && ((stored[3:2] & lookup_sectors) == lookup_sectors);
    assign hit[way] = lookup_valid && lookup_hit_mask[way] && tag_equal && sectors_valid && clean;
  end

  // Register the result at the bank boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_tr_valid <= 1'b0;
      ctrl_tr_hit <= '0;
      ctrl_tr_ce <= '0;
      ctrl_tr_ue <= '0;
    end else begin
      ctrl_tr_valid <= lookup_valid;
      ctrl_tr_hit <= hit;
      ctrl_tr_ce <= correctable & {4{lookup_valid}};
      ctrl_tr_ue <= uncorrectable & {4{lookup_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      ctrl_tr_row <= corrected_row;
      result_set <= lookup_set;
    end
  end

`ifndef SYNTHESIS
  // Check only after a reset has been seen
  // Flops may start at any value, so the checks wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // The controller never looks up while the macro is written
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) ctrl_lk_valid |-> !(init_busy || write_valid));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write_valid |-> !init_busy);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) lookup_valid |-> ((hit & (hit - 1'b1)) == '0));
`endif

endmodule
