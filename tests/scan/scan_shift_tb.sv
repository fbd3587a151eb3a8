// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;

  function automatic int longest();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (LENGTHS[c] > longest)
        longest = LENGTHS[c];
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS + 4;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  // Scan clock at 100 MHz
  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Shift a random pattern in and record what leaves
  // Inputs change and outputs are sampled on the falling edge, half a period away from the capturing edge.
  initial begin
    int seed;
    int failures;
    int measured;
    bit plain;
    bit inverted;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("scan: %s, %0d chains, %0d cycles at %0.0f MHz with scan_en high", LEVEL, CHAINS, CYCLES,
             1000.0 / PERIOD);

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++)
        sent[t][c] = $urandom_range(1, 0);
      scan_in = sent[t];
      if (t % 500 == 0)
        $display("scan: cycle %0d of %0d", t, CYCLES);
    end

    // Check each chain against its stitched length
    // Every SDFH flop passes QN on, so a chain of odd length inverts the pattern.
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int wrong;
      int unknown;
      length = LENGTHS[c];
      wrong = 0;
      unknown = 0;
      for (int t = length; t < length + PATTERN_BITS; t++) begin
        if ($isunknown(seen[t][c]))
          unknown++;
        else if (seen[t][c] !== (sent[t - length][c] ^ length[0]))
          wrong++;
      end

      // Find the length at which the pattern does come out
      measured = -1;
      for (int lag = 1; lag + PATTERN_BITS <= CYCLES && measured < 0; lag++) begin
        plain = 1;
        inverted = 1;
        for (int t = 0; t < PATTERN_BITS; t++) begin
          plain &= seen[lag + t][c] === sent[t][c];
          inverted &= seen[lag + t][c] === ~sent[t][c];
        end
        if (plain || inverted)
          measured = lag;
      end

      if (wrong == 0 && unknown == 0) begin
        $display("scan: chain %0d length %0d, %0d bits out as sent%s", c, length, PATTERN_BITS,
                 length[0] ? " (inverted)" : "");
      end else begin
        failures++;
        if (measured >= 0)
          $display("scan: chain %0d FAIL, stitched length %0d, %0d wrong and %0d unknown bits, the pattern comes out after %0d flops",
                   c, length, wrong, unknown, measured);
        else
          $display("scan: chain %0d FAIL, stitched length %0d, %0d wrong and %0d unknown bits, the pattern never comes out",
                   c, length, wrong, unknown);
      end
    end

    if (failures == 0)
      $display("scan: PASS, %0d chains of %s shift their stitched lengths", CHAINS, LEVEL);
    else
      $error("scan: FAIL, %0d of %0d chains of %s", failures, CHAINS, LEVEL);
    $finish;
  end

endmodule
