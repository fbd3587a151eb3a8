// Bank replacement ages

module bank_age (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_busy,
  input  logic [5:0]  init_set,

  input  logic        ctrl_lk_valid,
  input  logic [3:0]  ctrl_lk_fill_mask,
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_set,

  input  logic        ctrl_age_valid,
  input  logic [5:0]  ctrl_age_set,
  input  logic [3:0]  ctrl_age_mask,
  input  logic [15:0] ctrl_age_value,

  output logic [15:0] ctrl_tr_age
);

  logic [15:0] ages [64];

  logic [3:0]  lookup_fill_mask;
  logic [15:0] lookup_ages;

  logic        update_valid;
  logic [5:0]  update_set;
  logic [3:0]  update_mask;
  logic [15:0] update_value;
  logic [15:0] update_bits;

  // Register the age update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= ctrl_age_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_age_valid) begin
      update_set <= ctrl_age_set;
      update_mask <= ctrl_age_mask;
      update_value <= ctrl_age_value;
    end
  end

  // Expand the way mask to age bits
  for (genvar way = 0; way < 4; way++) begin : g_mask
    assign update_bits[4*way +: 4] = {4{update_mask[way]}};
  end

  // Clear during init, then apply updates a whole set at a time
  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (init_busy && init_set == 6'(set)) begin
        ages[set] <= '0;
      end else if (!init_busy && update_valid && update_set == 6'(set)) begin
        ages[set] <= (update_value & update_bits) | (ages[set] & ~update_bits);
      end
    end
  end

  // Register the lookup's fill mask
  always_ff @(posedge clk) begin
    if (ctrl_lk_valid) begin
      lookup_fill_mask <= ctrl_lk_fill_mask;
    end
  end

  // Show only the requester's fill ways
  for (genvar way = 0; way < 4; way++) begin : g_view
    assign lookup_ages[4*way +: 4] = ages[lookup_set][4*way +: 4] & {4{lookup_fill_mask[way]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_tr_age <= '0;
    end else if (lookup_valid) begin
      ctrl_tr_age <= lookup_ages;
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

  // The controller sends no age update before init is done
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) update_valid |-> !init_busy);
`endif

endmodule
