// SEC-DED decoder and corrector

module secded_decode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8,
  parameter logic [DATA_BITS*CHECK_BITS-1:0] COLUMNS = '0
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  correctable,
  output logic                  uncorrectable
);

  logic [CHECK_BITS-1:0] expected;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  syndrome_nonzero;
  logic                  syndrome_odd;

  // Compare stored and recomputed check bits
  secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS),
    .COLUMNS    (COLUMNS)
  ) u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;
  assign syndrome_nonzero = |syndrome;

  // Take the syndrome parity from the codeword, which is shallower.
  // The two agree because every column of a Hsiao matrix has odd weight.
  assign syndrome_odd = ^{data, check};

  // Locate a single data bit error
  for (genvar position = 0; position < DATA_BITS; position++) begin : g_flip
    assign flip[position] = syndrome == COLUMNS[position*CHECK_BITS +: CHECK_BITS];
  end

  assign corrected = data ^ flip;

  // Classify by syndrome parity alone to keep the flags within the read cycle.
  // An odd syndrome that matches no column (three or more errors) therefore counts as corrected.
  assign correctable = syndrome_odd;
  assign uncorrectable = syndrome_nonzero && !syndrome_odd;

endmodule
