// SEC-DED check bit encoder

module secded_encode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8,
  parameter logic [DATA_BITS*CHECK_BITS-1:0] COLUMNS = '0
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  // Form each check bit from its row of the matrix
  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
    logic [DATA_BITS-1:0] members;

    for (genvar position = 0; position < DATA_BITS; position++) begin : g_member
      assign members[position] = COLUMNS[position*CHECK_BITS+row];
    end

    assign check[row] = ^(data & members);
  end

endmodule
