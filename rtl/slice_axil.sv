// AXI4-Lite register port

module slice_axil (
  input  logic        clk,
  input  logic        clk_axil,
  input  logic        axil_edge,
  input  logic        main_reset_n,
  input  logic        main_reset_axil_n,
  input  logic        axil_reset_n,
  input  logic        axil_reset_clk_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        west_cfg_valid,
  output logic        west_cfg_write,
  output logic [11:0] west_cfg_addr,
  output logic [31:0] west_cfg_wdata,
  input  logic        west_cfg_done,
  input  logic [31:0] west_cfg_rdata,
  input  logic        west_cfg_error
);

  // clk_axil is clk with every other pulse removed, so each clk_axil edge is
  // also a clk edge. The clk registers that read clk_axil registers, or that
  // clk_axil registers read, change only on the clk edges in between
  // (axil_edge low). Every crossing then has one full clk cycle, so no
  // synchronizers are needed and the timer checks every path.

  logic        awvalid_pin;
  logic [11:2] awaddr_pin;
  logic        wvalid_pin;
  logic [31:0] wdata_pin;
  logic        bready_pin;
  logic        arvalid_pin;
  logic [11:2] araddr_pin;
  logic        rready_pin;

  logic        aw_shown;
  logic        w_shown;
  logic        b_shown;
  logic        ar_shown;
  logic        r_shown;
  logic        aw_taken;
  logic        w_taken;
  logic        b_taken;
  logic        ar_taken;
  logic        r_taken;

  logic        port_open;
  logic        main_in_reset;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        bresp_error;
  logic        rvalid_q;
  logic        rresp_error;

  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        ar_full;
  logic [11:2] ar_addr;

  logic        write_spoiled;
  logic        read_spoiled;
  logic        read_turn;
  logic        write_pending;
  logic        read_pending;
  logic        start_write;
  logic        start_read;
  logic        write_refused;
  logic        read_refused;
  logic        write_answered;
  logic        read_answered;

  logic        busy;
  logic        busy_write;
  logic        request_toggle;
  logic        answer_seen;
  logic        answer_arrived;
  logic        finish;

  logic        sample_axil;
  logic        request_seen;
  logic        issue;
  logic        cfg_pending;
  logic [11:2] cfg_word;
  logic        answer_wanted;
  logic        answer_ready;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // Register the pins
  always_ff @(posedge clk_axil) begin
    awvalid_pin <= axil_awvalid;
    awaddr_pin <= axil_awaddr[11:2];
    wvalid_pin <= axil_wvalid;
    wdata_pin <= axil_wdata;
    bready_pin <= axil_bready;
    arvalid_pin <= axil_arvalid;
    araddr_pin <= axil_araddr[11:2];
    rready_pin <= axil_rready;
  end

  // Detect the handshakes of the last edge
  // Ready and valid both reach the logic one edge late, so a handshake is
  // found from the registered pin and the registered output. The output is
  // forced low for that one cycle to avoid a second transfer.
  always_ff @(posedge clk_axil) begin
    aw_shown <= axil_awready;
    w_shown <= axil_wready;
    b_shown <= axil_bvalid;
    ar_shown <= axil_arready;
    r_shown <= axil_rvalid;
  end

  assign aw_taken = awvalid_pin & aw_shown;
  assign w_taken = wvalid_pin & w_shown;
  assign b_taken = bready_pin & b_shown;
  assign ar_taken = arvalid_pin & ar_shown;
  assign r_taken = rready_pin & r_shown;

  // Gate the outputs
  assign port_open = axil_reset_n & main_reset_axil_n;
  assign main_in_reset = ~main_reset_axil_n;

  assign axil_awready = awready_q & ~aw_taken & port_open;
  assign axil_wready = wready_q & ~w_taken & port_open;
  assign axil_arready = arready_q & ~ar_taken & port_open;
  assign axil_bvalid = bvalid_q & ~b_taken & axil_reset_n;
  assign axil_rvalid = rvalid_q & ~r_taken & axil_reset_n;
  assign axil_bresp = {bresp_error, 1'b0};
  assign axil_rresp = {rresp_error, 1'b0};

  // Pick the next access, alternating reads and writes
  assign write_pending = aw_full & w_full & ~bvalid_q;
  assign read_pending = ar_full & ~rvalid_q;
  assign start_read = ~busy & read_pending & (read_turn | ~write_pending);
  assign start_write = ~busy & write_pending & ~start_read;

  // Refuse accesses cut by a main reset
  // Registers are written whole, so axil_wstrb and the address bits [1:0]
  // are not used.
  assign write_refused = write_spoiled | main_in_reset;
  assign read_refused = read_spoiled | main_in_reset;

  // Finish the access in flight
  assign answer_arrived = answer_toggle != answer_seen;
  assign finish = busy & (answer_arrived | main_in_reset);
  assign write_answered = (start_write & write_refused) | (finish & busy_write);
  assign read_answered = (start_read & read_refused) | (finish & ~busy_write);

  // Hold the write address, write data and read address
  always_ff @(posedge clk_axil) begin
    if (!axil_reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (aw_taken)
        aw_full <= 1'b1;
      else if (write_answered)
        aw_full <= 1'b0;
      if (w_taken)
        w_full <= 1'b1;
      else if (write_answered)
        w_full <= 1'b0;
      if (ar_taken)
        ar_full <= 1'b1;
      else if (read_answered)
        ar_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (aw_taken)
      aw_addr <= awaddr_pin;
    if (w_taken)
      w_data <= wdata_pin;
    if (ar_taken)
      ar_addr <= araddr_pin;
  end

  // Open each channel while its holding register is free
  always_ff @(posedge clk_axil) begin
    if (!axil_reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~(aw_taken | aw_full) | write_answered;
      wready_q <= ~(w_taken | w_full) | write_answered;
      arready_q <= ~(ar_taken | ar_full) | read_answered;
    end
  end

  // Mark accesses that a main reset cut
  always_ff @(posedge clk_axil) begin
    if (!axil_reset_n) begin
      write_spoiled <= 1'b0;
      read_spoiled <= 1'b0;
    end else begin
      if (write_answered)
        write_spoiled <= 1'b0;
      else if (main_in_reset && (aw_full || w_full || aw_taken || w_taken))
        write_spoiled <= 1'b1;
      if (read_answered)
        read_spoiled <= 1'b0;
      else if (main_in_reset && (ar_full || ar_taken))
        read_spoiled <= 1'b1;
    end
  end

  // Send the access to the clk side
  always_ff @(posedge clk_axil) begin
    if (!axil_reset_n) begin
      busy <= 1'b0;
      busy_write <= 1'b0;
      request_toggle <= 1'b0;
      read_turn <= 1'b0;
    end else begin
      if (start_write && !write_refused) begin
        busy <= 1'b1;
        busy_write <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (start_read && !read_refused) begin
        busy <= 1'b1;
        busy_write <= 1'b0;
        request_toggle <= ~request_toggle;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (start_write)
        read_turn <= 1'b1;
      else if (start_read)
        read_turn <= 1'b0;
    end
  end

  // Follow the answer toggle, in reset too
  always_ff @(posedge clk_axil) begin
    answer_seen <= answer_toggle;
  end

  // Answer the master
  always_ff @(posedge clk_axil) begin
    if (!axil_reset_n) begin
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else if (write_answered) begin
      bvalid_q <= 1'b1;
      bresp_error <= ~finish | main_in_reset | answer_error;
    end else if (b_taken) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!axil_reset_n) begin
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
      axil_rdata <= '0;
    end else if (read_answered) begin
      rvalid_q <= 1'b1;
      rresp_error <= ~finish | main_in_reset | answer_error;
      axil_rdata <= (finish && !main_in_reset) ? answer_rdata : '0;
    end else if (r_taken) begin
      rvalid_q <= 1'b0;
    end
  end

  // Sample the AXI side between clk_axil edges
  // The issue is qualified by the synchronized AXI reset itself, not by its
  // clk copy. At power-up the main domain can leave reset one clk cycle
  // before the copy first holds the AXI reset, and both toggles are still
  // unknown then, so the copy would let a spurious access through.
  assign sample_axil = ~axil_edge;
  assign issue = sample_axil & (request_toggle != request_seen) & ~cfg_pending & axil_reset_n;

  // Follow the request toggle while either domain is in reset
  always_ff @(posedge clk) begin
    if (sample_axil && (!main_reset_n || !axil_reset_clk_n || issue))
      request_seen <= request_toggle;
  end

  // Issue one register access
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      west_cfg_valid <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      west_cfg_valid <= issue;
      if (issue)
        cfg_pending <= 1'b1;
      else if (west_cfg_done)
        cfg_pending <= 1'b0;
    end
  end

  assign west_cfg_addr = {cfg_word, 2'b00};

  // Copy the access fields on every edge in between
  // The AXI side holds them while its access is outstanding, and the
  // controller reads them only with west_cfg_valid.
  always_ff @(posedge clk) begin
    if (sample_axil) begin
      west_cfg_write <= busy_write;
      cfg_word <= busy_write ? aw_addr : ar_addr;
      west_cfg_wdata <= w_data;
    end
  end

  // Take the answer and pass it over on the next edge in between
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      answer_wanted <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (issue)
        answer_wanted <= 1'b1;
      else if (west_cfg_done || !axil_reset_clk_n)
        answer_wanted <= 1'b0;
      if (west_cfg_done && answer_wanted && axil_reset_clk_n)
        answer_ready <= 1'b1;
      else if (sample_axil || !axil_reset_clk_n)
        answer_ready <= 1'b0;
    end
  end

  // Flip the answer toggle
  // A main reset leaves the toggle alone. Clearing it there could look like
  // an answer to the AXI side before that side has seen the reset.
  always_ff @(posedge clk) begin
    if (!axil_reset_clk_n)
      answer_toggle <= 1'b0;
    else if (sample_axil && answer_ready)
      answer_toggle <= ~answer_toggle;
  end

  always_ff @(posedge clk) begin
    if (west_cfg_done && answer_wanted) begin
      answer_rdata <= west_cfg_rdata;
      answer_error <= west_cfg_error;
    end
  end

endmodule
