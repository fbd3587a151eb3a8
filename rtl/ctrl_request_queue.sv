// Lookup request queue

module ctrl_request_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [51:0] push_header,

  input  logic        issue,
  input  logic        rewind,
  input  logic        retire,

  input  logic        error_update,
  input  logic [1:0]  error_pass,
  input  logic        error_flag,

  output logic        pending,
  output logic        unretired,
  output logic [7:0]  owners,
  output logic [2:0]  read_slot,
  output logic [51:0] read_header,
  output logic [1:0]  read_error_pass,
  output logic        read_error_flag
);

  logic [51:0] headers [8];
  logic [1:0]  passes [8];
  logic [7:0]  flags;

  logic [3:0]  write_pointer;
  logic [3:0]  issue_pointer;
  logic [3:0]  retire_pointer;
  logic [3:0]  read_pointer;

  // Read the retry slot on a rewind, else the next slot to issue
  assign read_pointer = rewind ? retire_pointer : issue_pointer;
  assign read_slot = read_pointer[2:0];
  assign read_header = headers[read_pointer[2:0]];
  assign read_error_pass = passes[read_pointer[2:0]];
  assign read_error_flag = flags[read_pointer[2:0]];

  assign pending = read_pointer != write_pointer;
  assign unretired = retire_pointer != write_pointer;

  // Mark the instances of the unretired slots
  always_comb begin
    logic [3:0] used;
    used = write_pointer - retire_pointer;
    owners = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if ({1'b0, 3'(slot[2:0] - retire_pointer[2:0])} < used) begin
        owners = owners | (8'd1 << headers[slot][4:2]);
      end
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (issue) begin
        issue_pointer <= read_pointer + 4'd1;
      end else if (rewind) begin
        issue_pointer <= retire_pointer;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 4'd1;
      end
    end
  end

  // Store headers in acceptance order
  always_ff @(posedge clk) begin
    if (push) begin
      headers[write_pointer[2:0]] <= push_header;
    end
  end

  // Keep the error history of each slot across retries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        passes[slot] <= '0;
      end
      flags <= '0;
    end else begin
      if (push) begin
        passes[write_pointer[2:0]] <= '0;
        flags[write_pointer[2:0]] <= 1'b0;
      end
      if (error_update) begin
        passes[retire_pointer[2:0]] <= error_pass;
        flags[retire_pointer[2:0]] <= error_flag;
      end
    end
  end

endmodule
