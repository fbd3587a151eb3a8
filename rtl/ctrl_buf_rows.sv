// Eviction buffer free rows

module ctrl_buf_rows (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     pop_count,
  output logic [2:0][5:0] pop_row,
  input  logic [2:0]     push_valid,
  input  logic [2:0][5:0] push_row,
  output logic [6:0]     free_count,
  output logic [6:0]     free_next
);

  logic [63:0]      row_free;
  logic [2:0][63:0] offer_mask;
  logic [63:0]      second_left;
  logic [63:0]      third_left;

  // Offer the three lowest free rows
  always_comb begin
    offer_mask[0] = row_free & ~(row_free - 64'd1);
    second_left = row_free & ~offer_mask[0];
    offer_mask[1] = second_left & ~(second_left - 64'd1);
    third_left = second_left & ~offer_mask[1];
    offer_mask[2] = third_left & ~(third_left - 64'd1);
    for (int position = 0; position < 3; position++) begin
      pop_row[position] = encode(offer_mask[position]);
    end
  end

  assign free_next = free_count + 7'(push_valid[0]) + 7'(push_valid[1]) + 7'(push_valid[2]) - 7'(pop_count);

  // Update the free set; after reset every row is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_free <= '1;
      free_count <= 7'd64;
    end else begin
      for (int row = 0; row < 64; row++) begin
        if ((pop_count > 2'd0 && offer_mask[0][row])
            || (pop_count > 2'd1 && offer_mask[1][row])
            || (pop_count > 2'd2 && offer_mask[2][row])) begin
          row_free[row] <= 1'b0;
        end
        for (int position = 0; position < 3; position++) begin
          if (push_valid[position] && push_row[position] == 6'(row)) begin
            row_free[row] <= 1'b1;
          end
        end
      end
      free_count <= free_next;
    end
  end

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    encode = '0;
    for (int row = 0; row < 64; row++) begin
      if (onehot[row]) begin
        encode = encode | 6'(row);
      end
    end
  endfunction

`ifndef SYNTHESIS
  // Hold the checks off until a reset has reached the flops, since they start random
  logic reset_seen;

  initial reset_seen = 1'b0;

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

  // Check that the lookup side never takes more rows than are free
  row_underflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    free_count >= 7'(pop_count));
  row_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    free_next <= 7'd64);
  row_double_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (push_valid[0] -> !row_free[push_row[0]]) && (push_valid[1] -> !row_free[push_row[1]])
    && (push_valid[2] -> !row_free[push_row[2]]));
`endif

endmodule
