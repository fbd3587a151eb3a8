// Eviction buffer free-row list

module ctrl_buf_rows (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     pop_count,
  output logic [2:0][5:0] pop_row,
  input  logic [2:0]     push_valid,
  input  logic [2:0][5:0] push_row,
  output logic [6:0]     free_count
);

  logic [5:0] row_list [64];
  logic [5:0] head;
  logic [5:0] tail;
  logic [2:0][1:0] push_offset;
  logic [1:0] push_total;

  // Offer the next three free rows
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      pop_row[position] = row_list[6'(head + 6'(position))];
    end
  end

  // Pack the pushes of this cycle behind the tail
  always_comb begin
    push_offset[0] = 2'd0;
    push_offset[1] = {1'b0, push_valid[0]};
    push_offset[2] = 2'(push_valid[0]) + 2'(push_valid[1]);
    push_total = push_offset[2] + 2'(push_valid[2]);
  end

  // Update the list; after reset it holds every row in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < 64; row++) begin
        row_list[row] <= 6'(row);
      end
      head <= '0;
      tail <= '0;
      free_count <= 7'd64;
    end else begin
      for (int position = 0; position < 3; position++) begin
        if (push_valid[position]) begin
          row_list[6'(tail + 6'(push_offset[position]))] <= push_row[position];
        end
      end
      head <= head + 6'(pop_count);
      tail <= tail + 6'(push_total);
      free_count <= free_count + 7'(push_total) - 7'(pop_count);
    end
  end

`ifndef SYNTHESIS
  // Check that the lookup side never takes more rows than are free
  row_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    free_count >= 7'(pop_count));
  row_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    free_count + 7'(push_total) - 7'(pop_count) <= 7'd64);
`endif

endmodule
