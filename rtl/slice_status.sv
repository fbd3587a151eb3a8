// Lookup status registers

module slice_status (
  input  logic        clk,
  input  logic        main_reset_n,

  input  logic        west_sts_valid,
  input  logic [11:0] west_sts_id,
  input  logic        west_sts_hit,
  input  logic [3:0]  west_sts_way,

  output logic        xbar_sts_valid,
  output logic [11:0] xbar_sts_id,
  output logic        xbar_sts_hit,
  output logic [3:0]  xbar_sts_way
);

  logic status_valid;

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      status_valid <= 1'b0;
    else
      status_valid <= west_sts_valid;
  end

  always_ff @(posedge clk) begin
    xbar_sts_id <= west_sts_id;
    xbar_sts_hit <= west_sts_hit;
    xbar_sts_way <= west_sts_way;
  end

  assign xbar_sts_valid = status_valid & main_reset_n;

endmodule
