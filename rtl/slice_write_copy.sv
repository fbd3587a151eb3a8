// Write-data register copy

module slice_write_copy (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         load,
  input  logic [511:0] slot_data_n,
  input  logic [63:0]  slot_strb_n,

  output logic [511:0] west_wd_data,
  output logic [63:0]  west_wd_strb
);

  logic         wd_clock;
  logic [511:0] wd_data_n;
  logic [63:0]  wd_strb_n;

  clock_gate u_wd_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (wd_clock)
  );

  // Keep the W register inverted
  // The library flops have only an inverted output. The slot multiplexer
  // delivers the complement, which saves an inverter on each of the 576 bits.
  always_ff @(posedge wd_clock) begin
    wd_data_n <= slot_data_n;
    wd_strb_n <= slot_strb_n;
  end

  assign west_wd_data = ~wd_data_n;
  assign west_wd_strb = ~wd_strb_n;

endmodule
