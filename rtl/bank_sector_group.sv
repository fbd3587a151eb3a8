// Data sector group of five macros

module bank_sector_group (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  input  logic [7:0]   write_poison,
  input  logic [71:0]  write_flip,
  output logic [511:0] read_data,
  output logic [7:0]   read_ce,
  output logic [7:0]   read_ue
);

  // Hsiao (72,64): the 56 weight-3 columns in ascending order, then the rotations of 8'h1F
  localparam logic [511:0] COLUMNS = 512'h8fc7e3f1f87c3e1fe0d0c8c4c2c1b0a8a4a2a1989492918c8a898685837068646261585452514c4a49464543383432312c2a292625231c1a191615130e0d0b07;

  logic [575:0] write_row;
  logic [639:0] macro_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [639:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Encode each codeword, spoiling poisoned ones
  for (genvar word = 0; word < 8; word++) begin : g_encode
    logic [7:0] check;

    secded_encode #(
      .DATA_BITS  (64),
      .CHECK_BITS (8),
      .COLUMNS    (COLUMNS)
    ) u_encode (
      .data  (write_data[64*word +: 64]),
      .check (check)
    );

    // Flip two check bits of a poisoned codeword, so that it always reads as a double error
    assign write_row[72*word +: 72] = {check ^ {6'b0, {2{write_poison[word]}}}, write_data[64*word +: 64]};
  end

  // Apply error injection to codeword 0
  assign macro_write_data = {64'b0, write_row[575:72], write_row[71:0] ^ write_flip};

  for (genvar index = 0; index < 5; index++) begin : g_macro
    sram_data_256x128 u_data_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (macro_write_data[128*index +: 128]),
      .read_data  (macro_read_data[128*index +: 128])
    );
  end

  // Correct each codeword
  for (genvar word = 0; word < 8; word++) begin : g_decode
    secded_decode #(
      .DATA_BITS  (64),
      .CHECK_BITS (8),
      .COLUMNS    (COLUMNS)
    ) u_decode (
      .data          (macro_read_data[72*word +: 64]),
      .check         (macro_read_data[72*word+64 +: 8]),
      .corrected     (read_data[64*word +: 64]),
      .correctable   (read_ce[word]),
      .uncorrectable (read_ue[word])
    );
  end

endmodule
