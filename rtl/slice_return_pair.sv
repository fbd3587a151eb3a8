// Read-return register of two banks

module slice_return_pair (
  input  logic          clk,
  input  logic          main_reset_n,
  input  logic          scan_en,

  input  logic [1:0]    bank_rd_valid,
  input  logic [23:0]   bank_rd_id,
  input  logic [1:0]    bank_rd_last,
  input  logic [1:0]    bank_rd_error,
  input  logic [1:0]    bank_rd_replay,
  input  logic [1023:0] bank_rd_data,

  output logic          return_valid,
  output logic [11:0]   return_id,
  output logic          return_last,
  output logic          return_error,
  output logic          return_replay,
  output logic [511:0]  return_data
);

  logic [1:0]   reset_trail_n;
  logic         beat_clock;
  logic         beat_load;
  logic [11:0]  id_n;
  logic         last_n;
  logic         error_n;
  logic         replay_n;
  logic [511:0] data_n;

  // Register the beat valid
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= |bank_rd_valid;
  end

  // Trail the reset by two clocks
  always_ff @(posedge clk) begin
    reset_trail_n <= {reset_trail_n[0], main_reset_n};
  end

  // Load a beat, and load once more after it
  // The banks drive all-zero buses when idle, so the extra load clears the
  // register and the response buffer can OR the two pairs without a valid
  // gate. The register also loads during reset and for two clocks after it,
  // because the banks retime their reset and clear their buses only then.
  assign beat_load = (|bank_rd_valid) | return_valid | ~main_reset_n | ~(&reset_trail_n);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  // Keep the beat inverted
  // The library flops have only an inverted output, so storing the complement
  // lets the OR of the two banks become a NOR and saves an inverter a bit.
  always_ff @(posedge beat_clock) begin
    id_n <= ~(bank_rd_id[11:0] | bank_rd_id[23:12]);
    last_n <= ~(|bank_rd_last);
    error_n <= ~(|bank_rd_error);
    replay_n <= ~(|bank_rd_replay);
    data_n <= ~(bank_rd_data[511:0] | bank_rd_data[1023:512]);
  end

  assign return_id = ~id_n;
  assign return_last = ~last_n;
  assign return_error = ~error_n;
  assign return_replay = ~replay_n;
  assign return_data = ~data_n;

endmodule
