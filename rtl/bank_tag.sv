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

  // Hsiao (10,5) over the copy of the instance and valid bits
  localparam logic [24:0] COPY_COLUMNS = {5'b11001, 5'b10110, 5'b01101, 5'b01011, 5'b00111};

  // Stored bits of a way entry: main entry and check bits, then the copy and its check bits
  localparam int ENTRY_BITS = 53;

  // Pending row writes. A row waits at most three edges for the free slot of the gap that
  // its own verdict asks for, so the rows of three verdicts in a row can wait together, and a
  // walker lookup that takes a free slot first adds a fourth. Scrubs and flushes are verdicts
  // as well. The controller counts the rows with the same depth and holds its lookups before
  // a fifth arrives.
  localparam int PENDING_ROWS = 4;
  localparam int PENDING_BITS = $clog2(PENDING_ROWS + 1);
  localparam int INDEX_BITS = $clog2(PENDING_ROWS);

  logic [28:0]  lookup_tag;
  logic [2:0]   lookup_inst;
  logic [3:0]   lookup_hit_mask;
  logic [1:0]   lookup_sectors;

  logic [4*ENTRY_BITS-1:0] incoming_row;
  logic [PENDING_ROWS-1:0][5:0]   pending_set;
  logic [PENDING_ROWS-1:0][4*ENTRY_BITS-1:0] pending_row;
  logic [PENDING_BITS-1:0] pending_count;
  logic [INDEX_BITS-1:0]   pending_head;
  logic [INDEX_BITS-1:0]   pending_tail;
  logic [PENDING_ROWS-1:0] pending_valid;
  logic [PENDING_ROWS-1:0] pending_match;
  logic [PENDING_ROWS-1:0] newest_match;
  logic         drain;
  logic         bypass_found;
  logic [4*ENTRY_BITS-1:0] bypass_next;
  logic [3:0]   macro_keep;
  logic [4*ENTRY_BITS-1:0] bypass_row;

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4*ENTRY_BITS-1:0] read_row;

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

  // Encode the four way entries as they arrive
  // Bits 53 to 63 of a way entry are never read, so they are written as zero, and a flip
  // aimed at them is dropped.
  for (genvar way = 0; way < 4; way++) begin : g_encode
    logic [6:0] check;
    logic [4:0] copy_check;
    logic [ENTRY_BITS-1:0] flip_a;
    logic [ENTRY_BITS-1:0] flip_b;

    secded_encode #(
      .DATA_BITS  (36),
      .CHECK_BITS (7),
      .COLUMNS    (COLUMNS)
    ) u_encode (
      .data  (ctrl_tw_row[36*way +: 36]),
      .check (check)
    );

    secded_encode #(
      .DATA_BITS  (5),
      .CHECK_BITS (5),
      .COLUMNS    (COPY_COLUMNS)
    ) u_encode_copy (
      .data  (ctrl_tw_row[36*way+2 +: 5]),
      .check (copy_check)
    );

    assign flip_a = (ctrl_tw_flip[0] && ctrl_tw_flip_way == way) ? ENTRY_BITS'(64'd1 << ctrl_tw_flip_a) : '0;
    assign flip_b = (ctrl_tw_flip[1] && ctrl_tw_flip_way == way) ? ENTRY_BITS'(64'd1 << ctrl_tw_flip_b) : '0;
    assign incoming_row[ENTRY_BITS*way +: ENTRY_BITS] = {copy_check, ctrl_tw_row[36*way+2 +: 5], check, ctrl_tw_row[36*way +: 36]}
                                                        ^ flip_a ^ flip_b;
  end

  // Write the oldest pending row whenever no lookup takes the macro
  assign drain = pending_count != '0 && !ctrl_lk_valid && !init_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_head <= '0;
    end else begin
      pending_count <= pending_count + PENDING_BITS'(ctrl_tw_valid) - PENDING_BITS'(drain);
      if (drain) begin
        pending_head <= pending_head + 1'b1;
      end
    end
  end

  // Keep the pending rows in a ring, oldest at the head
  // A row is written only where it arrives, so the lookup valid, which comes late, enables
  // only the head pointer and never the row registers.
  assign pending_tail = pending_head + INDEX_BITS'(pending_count);

  always_ff @(posedge clk) begin
    for (int index = 0; index < PENDING_ROWS; index++) begin
      if (ctrl_tw_valid && pending_tail == INDEX_BITS'(index)) begin
        pending_set[index] <= ctrl_tw_set;
        pending_row[index] <= incoming_row;
      end
    end
  end

  // Find the newest pending row of the lookup's set
  always_comb begin
    for (int index = 0; index < PENDING_ROWS; index++) begin
      pending_valid[index] = PENDING_BITS'(INDEX_BITS'(index - pending_head)) < pending_count;
      pending_match[index] = pending_valid[index] && pending_set[index] == ctrl_lk_set;
    end
    for (int index = 0; index < PENDING_ROWS; index++) begin
      newest_match[index] = pending_match[index];
      for (int other = 0; other < PENDING_ROWS; other++) begin
        if (INDEX_BITS'(other - pending_head) > INDEX_BITS'(index - pending_head) && pending_match[other]) begin
          newest_match[index] = 1'b0;
        end
      end
    end
    bypass_found = pending_match != '0;
    bypass_next = '0;
    for (int index = 0; index < PENDING_ROWS; index++) begin
      bypass_next = bypass_next | (newest_match[index] ? pending_row[index] : '0);
    end
  end

  // Register the row at the capture edge, as zero when none is pending for the set.
  // Each way has its own copy of the macro select, which keeps the mux on the macro path
  // a single gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_keep <= '1;
    end else if (ctrl_lk_valid) begin
      macro_keep <= {4{!bypass_found}};
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_lk_valid) begin
      bypass_row <= bypass_next;
    end
  end

  // Share the macro between init, row writes and lookups
  assign macro_enable = init_busy || drain || ctrl_lk_valid;
  assign macro_write = init_busy || drain;
  assign macro_address = ctrl_lk_valid ? ctrl_lk_set : (init_busy ? init_set : pending_set[pending_head]);

  for (genvar way = 0; way < 4; way++) begin : g_write
    assign macro_write_data[64*way +: 64] = init_busy ? 64'd0 : 64'(pending_row[pending_head][ENTRY_BITS*way +: ENTRY_BITS]);
  end

  sram_tag_64x256 u_tag_ram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // Take the pending row in place of the macro's, one gate ahead of the check
  for (genvar way = 0; way < 4; way++) begin : g_read
    assign read_row[ENTRY_BITS*way +: ENTRY_BITS] = (macro_read_data[64*way +: ENTRY_BITS] & {ENTRY_BITS{macro_keep[way]}})
                                                    | bypass_row[ENTRY_BITS*way +: ENTRY_BITS];
  end

  // Correct each way, and compare the stored bits directly.
  // A way with any check-bit error never hits, because the controller replays every lookup that reports one.
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [35:0] stored;
    logic [35:0] entry;
    logic        entry_ce;
    logic        entry_ue;
    logic [4:0]  owner;
    logic        copy_ce;
    logic        copy_ue;
    logic        clean;
    logic        tag_equal;
    logic        sectors_valid;

    assign stored = read_row[ENTRY_BITS*way +: 36];

    secded_decode #(
      .DATA_BITS  (36),
      .CHECK_BITS (7),
      .COLUMNS    (COLUMNS)
    ) u_decode (
      .data          (stored),
      .check         (read_row[ENTRY_BITS*way+36 +: 7]),
      .corrected     (entry),
      .correctable   (entry_ce),
      .uncorrectable (entry_ue)
    );

    secded_decode #(
      .DATA_BITS  (5),
      .CHECK_BITS (5),
      .COLUMNS    (COPY_COLUMNS)
    ) u_decode_copy (
      .data          (read_row[ENTRY_BITS*way+43 +: 5]),
      .check         (read_row[ENTRY_BITS*way+48 +: 5]),
      .corrected     (owner),
      .correctable   (copy_ce),
      .uncorrectable (copy_ue)
    );

    // Take the instance and valid bits from the copy unless the copy itself is lost.
    // The controller counts lines by these fields, and with at most two flipped bits in
    // the entry either the copy or the main entry is intact. The short decode drives the
    // select, so the main decode only passes one more mux.
    assign corrected_row[36*way +: 36] = {entry[35:7], copy_ue ? entry[6:2] : owner, entry[1:0]};

    // Report an error in the copy as correctable, so that the scrub rewrites the entry whole
    assign correctable[way] = entry_ce || (!entry_ue && (copy_ce || copy_ue));
    assign uncorrectable[way] = entry_ue;
    assign clean = !entry_ce && !entry_ue && !copy_ce && !copy_ue;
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

  // The controller never overfills the pending rows, and never writes or looks up during init
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (ctrl_tw_valid && !drain) |-> pending_count < PENDING_BITS'(PENDING_ROWS));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) init_busy |-> !(ctrl_lk_valid || ctrl_tw_valid || pending_count != '0));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) lookup_valid |-> ((hit & (hit - 1'b1)) == '0));
`endif

endmodule
