// Clock divider and reset synchronizers

module slice_clock_reset (
  input  logic clk,
  input  logic clk_phase,
  input  logic rst_n,
  input  logic rst_axil_n,
  input  logic scan_en,

  output logic clk_axil,
  output logic axil_edge,

  output logic main_reset_n,
  output logic main_reset_axil_n,
  output logic main_reset_seen_n,
  output logic axil_reset_n,
  output logic axil_reset_clk_n
);

  logic phase_seen;
  logic divide_toggle;


  // Register the spine phase marker
  always_ff @(posedge clk) begin
    phase_seen <= clk_phase;
  end

  // Toggle the gate enable
  // clk_phase alternates, so its registered value is the marker of the next
  // cycle. The toggle rises only where that marker is high and otherwise
  // falls, which drops at most one gated pulse on a wrong phase and never
  // lets two pulses follow each other. It is never reset, so clk_axil runs
  // through either reset.
  always_ff @(posedge clk) begin
    divide_toggle <= ~divide_toggle & phase_seen;
  end

  clock_gate u_axil_clock_gate (
    .clk         (clk),
    .enable      (divide_toggle),
    .test_enable (scan_en),
    .gclk        (clk_axil)
  );

  // A high toggle means the coming clk edge is also a clk_axil edge
  assign axil_edge = divide_toggle;

  // Synchronize the main reset
  sync_2ff u_main_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (main_reset_n)
  );

  // Copy the main reset into the AXI domain
  always_ff @(posedge clk_axil) begin
    main_reset_axil_n <= main_reset_n;
  end

  // Sample rst_n on clk_axil to close the AXI readies
  // The readies must be low from the clk edge after rst_n is seen low. A gate
  // from the clk synchronizer would have to change between clk_axil edges and
  // leave about 60 ps of the 750 ps AXI output budget, so this one flop does
  // the assertion and main_reset_axil_n holds the readies low until release.
  always_ff @(posedge clk_axil) begin
    main_reset_seen_n <= rst_n;
  end

  // Synchronize the AXI reset
  sync_2ff u_axil_sync (
    .clk (clk_axil),
    .d   (rst_axil_n),
    .q   (axil_reset_n)
  );

  // Copy the AXI reset into clk between clk_axil edges
  always_ff @(posedge clk) begin
    if (!divide_toggle)
      axil_reset_clk_n <= axil_reset_n;
  end

endmodule
