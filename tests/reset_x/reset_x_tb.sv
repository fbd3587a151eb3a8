// Four-state reset check of the slice

`timescale 1ns/1ps

module reset_x_tb;

  localparam int SCAN_CHAINS = 91;
  localparam real HALF_PERIOD = 0.41665;

  // Reset lengths in clk cycles
  // The AXI reset stays low until the divider has aligned to clk_phase (six clk cycles),
  // then for two clk_axil cycles.
  localparam int MAIN_RESET_CYCLES = 2;
  localparam int AXIL_RESET_CYCLES = 6 + 2 * 2;

  localparam int IDLE_CYCLES = 150;
  localparam int READY_TIMEOUT = 400;
  localparam int REQUEST_CYCLES = 200;
  localparam int FILL_DELAY = 12;

  logic                   clk = 1'b0;
  logic                   clk_phase = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rst_axil_n = 1'b0;

  logic                   xbar_req_valid = 1'b0;
  logic                   xbar_req_ready;
  logic [63:0]            xbar_req_header = '0;
  logic [511:0]           xbar_req_wdata = '0;
  logic [63:0]            xbar_req_wstrb = '0;
  logic                   xbar_rsp_valid;
  logic                   xbar_rsp_ready = 1'b1;
  logic [11:0]            xbar_rsp_id;
  logic [511:0]           xbar_rsp_data;
  logic                   xbar_rsp_last;
  logic                   xbar_rsp_error;
  logic                   xbar_sts_valid;
  logic [11:0]            xbar_sts_id;
  logic                   xbar_sts_hit;
  logic [3:0]             xbar_sts_way;

  logic                   mem_rd_valid;
  logic [32:0]            mem_rd_addr;
  logic [6:0]             mem_rd_id;
  logic                   mem_rd_credit = 1'b0;
  logic                   mem_fill_valid = 1'b0;
  logic [6:0]             mem_fill_id = '0;
  logic                   mem_fill_beat = 1'b0;
  logic [511:0]           mem_fill_data = '0;
  logic                   mem_fill_poison = 1'b0;
  logic                   mem_fill_credit;
  logic                   mem_wb_valid;
  logic [32:0]            mem_wb_addr;
  logic                   mem_wb_beat;
  logic [511:0]           mem_wb_data;
  logic                   mem_wb_poison;
  logic                   mem_wb_credit = 1'b0;
  logic                   mem_link_up;

  logic                   axil_awvalid = 1'b0;
  logic                   axil_awready;
  logic [11:0]            axil_awaddr = '0;
  logic                   axil_wvalid = 1'b0;
  logic                   axil_wready;
  logic [31:0]            axil_wdata = '0;
  logic [3:0]             axil_wstrb = '0;
  logic                   axil_bvalid;
  logic                   axil_bready = 1'b1;
  logic [1:0]             axil_bresp;
  logic                   axil_arvalid = 1'b0;
  logic                   axil_arready;
  logic [11:0]            axil_araddr = '0;
  logic                   axil_rvalid;
  logic                   axil_rready = 1'b1;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Netlists carry no parameter, and their divided clock is the gate's output pin
`ifdef RESET_X_NETLIST
  l2s_slice dut (.*);
  wire clk_axil = dut.\u_clock_reset.u_axil_clock_gate.u_icg .GCLK;
`else
  l2s_slice #(.SCAN_CHAINS(SCAN_CHAINS)) dut (.*);
  wire clk_axil = dut.clk_axil;
`endif

  // Clock and spine phase marker
  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    clk_phase <= ~clk_phase;
  end

  // Control outputs under test
  localparam int OUTPUTS = 17;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "xbar_req_ready", "xbar_rsp_valid", "xbar_rsp_last", "xbar_rsp_error", "xbar_sts_valid",
    "xbar_sts_hit", "mem_rd_valid", "mem_fill_credit", "mem_wb_valid", "mem_link_up",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready",
    "axil_rvalid", "axil_rresp"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    unknown_outputs = {
      $isunknown(axil_rresp), $isunknown(axil_rvalid), $isunknown(axil_arready),
      $isunknown(axil_bresp), $isunknown(axil_bvalid), $isunknown(axil_wready),
      $isunknown(axil_awready), $isunknown(mem_link_up), $isunknown(mem_wb_valid),
      $isunknown(mem_fill_credit), $isunknown(mem_rd_valid), $isunknown(xbar_sts_hit),
      $isunknown(xbar_sts_valid), $isunknown(xbar_rsp_error), $isunknown(xbar_rsp_last),
      $isunknown(xbar_rsp_valid), $isunknown(xbar_req_ready)
    };
  endfunction

  // Sample the outputs in mid-cycle while checking is on
  bit               checking = 0;
  string            phase_name = "reset";
  int               cycle = 0;
  int               checked_cycles = 0;
  int               last_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] ever_unknown = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] && !ever_unknown[i])
          $display("reset-x: %s unknown at cycle %0d (%s)", OUTPUT_NAMES[i], cycle, phase_name);
        if (unknown[i])
          last_unknown[i] = cycle;
      end
      ever_unknown |= unknown;
    end
  end

  // Memory channel
  // Credits are given once the link is up, and every read is answered with two zero beats.
  int fill_credits = 0;
  int read_ids [$];
  int read_ages [$];

  always @(posedge clk) begin
    if (mem_link_up === 1'b1 && mem_fill_credit === 1'b1)
      fill_credits++;
    if (mem_link_up === 1'b1 && mem_rd_valid === 1'b1) begin
      read_ids.push_back(mem_rd_id);
      read_ages.push_back(cycle);
      $display("reset-x: memory read of id %0d at cycle %0d", mem_rd_id, cycle);
    end
  end

  task automatic give_credits(int count);
    repeat (count) begin
      @(negedge clk);
      mem_rd_credit = 1'b1;
      mem_wb_credit = 1'b1;
      @(negedge clk);
      mem_rd_credit = 1'b0;
      mem_wb_credit = 1'b0;
    end
  endtask

  task automatic answer_reads();
    forever begin
      @(negedge clk);
      mem_fill_valid = 1'b0;
      if (read_ids.size() != 0 && cycle - read_ages[0] >= FILL_DELAY && fill_credits >= 2) begin
        for (int beat = 0; beat < 2; beat++) begin
          mem_fill_valid = 1'b1;
          mem_fill_id = read_ids[0];
          mem_fill_beat = beat[0];
          fill_credits--;
          @(negedge clk);
        end
        mem_fill_valid = 1'b0;
        void'(read_ids.pop_front());
        void'(read_ages.pop_front());
      end
    end
  endtask

  // Send one crossbar request: read sector, instance 0, ID 1
  task automatic send_request();
    xbar_req_header = '0;
    xbar_req_header[1:0] = 2'd0;
    xbar_req_header[4:2] = 3'd0;
    xbar_req_header[16:5] = 12'd1;
    xbar_req_header[50:17] = 34'h40;
    @(negedge clk);
    xbar_req_valid = 1'b1;
    do @(posedge clk); while (xbar_req_ready !== 1'b1);
    $display("reset-x: request accepted at cycle %0d", cycle);
    @(negedge clk);
    xbar_req_valid = 1'b0;
  endtask

  // Read the ID register through AXI4-Lite
  task automatic read_register();
    @(negedge clk_axil);
    axil_araddr = 12'h000;
    axil_arvalid = 1'b1;
    do @(posedge clk_axil); while (axil_arready !== 1'b1);
    @(negedge clk_axil);
    axil_arvalid = 1'b0;
    $display("reset-x: register read accepted at cycle %0d", cycle);
  endtask

  // Log the answers
  always @(posedge clk) begin
    if (checking && xbar_rsp_valid === 1'b1 && xbar_rsp_ready === 1'b1)
      $display("reset-x: response beat id %0d last %b error %b at cycle %0d",
               xbar_rsp_id, xbar_rsp_last, xbar_rsp_error, cycle);
    if (checking && xbar_sts_valid === 1'b1)
      $display("reset-x: status id %0d hit %b way %0d at cycle %0d", xbar_sts_id, xbar_sts_hit,
               xbar_sts_way, cycle);
  end

  always @(posedge clk_axil) begin
    if (checking && axil_rvalid === 1'b1 && axil_rready === 1'b1)
      $display("reset-x: register data %h resp %0d at cycle %0d", axil_rdata, axil_rresp, cycle);
  end

  // Sequence
  initial begin
    bit reset_off;
    bit link_ready;
    int waited;

    reset_off = $test$plusargs("reset_off");
    if (reset_off) begin
      rst_n = 1'b1;
      rst_axil_n = 1'b1;
      $display("reset-x: resets held high throughout");
    end

    // Apply both resets for their stated length
    for (int i = 0; i < AXIL_RESET_CYCLES; i++) begin
      @(negedge clk);
      if (i == MAIN_RESET_CYCLES - 1)
        rst_n = 1'b1;
    end
    rst_axil_n = 1'b1;
    if (!reset_off)
      $display("reset-x: rst_n low for %0d cycles, rst_axil_n low for %0d cycles", MAIN_RESET_CYCLES,
               AXIL_RESET_CYCLES);

    // Check with the inputs idle
    checking = 1;
    phase_name = "idle";
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("reset-x: %0d idle cycles checked", IDLE_CYCLES);

    // Wait for the link and the request port
    waited = 0;
    while (!(xbar_req_ready === 1'b1 && mem_link_up === 1'b1) && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    link_ready = waited < READY_TIMEOUT;
    if (!link_ready)
      $display("reset-x: xbar_req_ready and mem_link_up not both high %0d cycles after reset",
               IDLE_CYCLES + READY_TIMEOUT);

    // Check after one request and one register read
    if (link_ready) begin
      phase_name = "request";
      fork
        give_credits(4);
        answer_reads();
      join_none
      send_request();
      read_register();
      repeat (REQUEST_CYCLES) @(negedge clk);
    end
    checking = 0;

    // Report
    for (int i = 0; i < OUTPUTS; i++) begin
      if (ever_unknown[i])
        $display("reset-x: %s last unknown at cycle %0d", OUTPUT_NAMES[i], last_unknown[i]);
    end
    if (ever_unknown == '0 && link_ready) begin
      $display("reset-x: PASS, %0d control outputs known over %0d cycles after reset", OUTPUTS, checked_cycles);
    end else begin
      $error("reset-x: FAIL, %0d of %0d control outputs unknown over %0d cycles after reset%s",
             $countones(ever_unknown), OUTPUTS, checked_cycles, link_ready ? "" : ", link never up");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2.0 * HALF_PERIOD * (AXIL_RESET_CYCLES + IDLE_CYCLES + READY_TIMEOUT + REQUEST_CYCLES + 200));
    $error("reset-x: FAIL, run did not finish");
    $finish;
  end

endmodule
