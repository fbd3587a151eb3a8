// Eviction buffer array, 64 rows of 512 bits

module ctrl_buf_array (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_row,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_byte_enable,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [511:0] read_data
);

  logic [511:0] write_mask;

  // Expand byte enables to bit masks
  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{write_byte_enable[byte_index]}};
    end
  end

  // Place eight macros side by side, 64 bits each
  for (genvar column = 0; column < 8; column++) begin : g_column
    rf_2p_64x64 u_rf (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data[64*column +: 64]),
      .write_mask    (write_mask[64*column +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_data[64*column +: 64])
    );
  end

endmodule
