// Dodoma-L2S slice testbench

`timescale 1ns / 1ps

module l2s_slice_tb;
  import l2s_tb_pkg::*;

  localparam int SCAN_CHAINS = 91;
  localparam int PROGRAM_WORDS = 1 << 16;
  localparam int STALL_LIMIT = 4000;
  localparam int STATUS_LIMIT = 7;
  localparam int HIT_BEAT_LIMIT = 12;

  // Ports
  logic         clk;
  logic         clk_phase;
  logic         rst_n;
  logic         rst_axil_n;
  logic         xbar_req_valid;
  logic         xbar_req_ready;
  logic [63:0]  xbar_req_header;
  logic [511:0] xbar_req_wdata;
  logic [63:0]  xbar_req_wstrb;
  logic         xbar_rsp_valid;
  logic         xbar_rsp_ready = 1'b0;
  logic [11:0]  xbar_rsp_id;
  logic [511:0] xbar_rsp_data;
  logic         xbar_rsp_last;
  logic         xbar_rsp_error;
  logic         xbar_sts_valid;
  logic [11:0]  xbar_sts_id;
  logic         xbar_sts_hit;
  logic [3:0]   xbar_sts_way;
  logic         mem_rd_valid;
  logic [32:0]  mem_rd_addr;
  logic [6:0]   mem_rd_id;
  logic         mem_rd_credit;
  logic         mem_fill_valid;
  logic [6:0]   mem_fill_id;
  logic         mem_fill_beat;
  logic [511:0] mem_fill_data;
  logic         mem_fill_poison;
  logic         mem_fill_credit;
  logic         mem_wb_valid;
  logic [32:0]  mem_wb_addr;
  logic         mem_wb_beat;
  logic [511:0] mem_wb_data;
  logic         mem_wb_poison;
  logic         mem_wb_credit;
  logic         mem_link_up;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  l2s_slice dut (
    .clk             (clk),
    .clk_phase       (clk_phase),
    .rst_n           (rst_n),
    .rst_axil_n      (rst_axil_n),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req_ready  (xbar_req_ready),
    .xbar_req_header (xbar_req_header),
    .xbar_req_wdata  (xbar_req_wdata),
    .xbar_req_wstrb  (xbar_req_wstrb),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_ready  (xbar_rsp_ready),
    .xbar_rsp_id     (xbar_rsp_id),
    .xbar_rsp_data   (xbar_rsp_data),
    .xbar_rsp_last   (xbar_rsp_last),
    .xbar_rsp_error  (xbar_rsp_error),
    .xbar_sts_valid  (xbar_sts_valid),
    .xbar_sts_id     (xbar_sts_id),
    .xbar_sts_hit    (xbar_sts_hit),
    .xbar_sts_way    (xbar_sts_way),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_id       (mem_rd_id),
    .mem_rd_credit   (mem_rd_credit),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_beat   (mem_fill_beat),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_poison (mem_fill_poison),
    .mem_fill_credit (mem_fill_credit),
    .mem_wb_valid    (mem_wb_valid),
    .mem_wb_addr     (mem_wb_addr),
    .mem_wb_beat     (mem_wb_beat),
    .mem_wb_data     (mem_wb_data),
    .mem_wb_poison   (mem_wb_poison),
    .mem_wb_credit   (mem_wb_credit),
    .mem_link_up     (mem_link_up),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Channel
  logic        rd_credit_enable;
  logic        wb_credit_enable;
  int          channel_latency;
  int          channel_jitter;
  logic        channel_shuffle;
  int          channel_fill_percent;
  logic        poison_valid;
  logic [32:0] poison_line;
  logic        poison_sector;
  int          channel_errors;
  int          channel_reads;
  int          channel_writebacks;

  l2s_channel_model channel (
    .clk              (clk),
    .mem_link_up      (mem_link_up),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_credit    (mem_rd_credit),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .mem_fill_poison  (mem_fill_poison),
    .mem_fill_credit  (mem_fill_credit),
    .mem_wb_valid     (mem_wb_valid),
    .mem_wb_addr      (mem_wb_addr),
    .mem_wb_beat      (mem_wb_beat),
    .mem_wb_data      (mem_wb_data),
    .mem_wb_poison    (mem_wb_poison),
    .mem_wb_credit    (mem_wb_credit),
    .rd_credit_enable (rd_credit_enable),
    .wb_credit_enable (wb_credit_enable),
    .latency          (channel_latency),
    .jitter           (channel_jitter),
    .shuffle          (channel_shuffle),
    .fill_percent     (channel_fill_percent),
    .poison_valid     (poison_valid),
    .poison_line      (poison_line),
    .poison_sector    (poison_sector),
    .errors           (channel_errors),
    .reads_seen       (channel_reads),
    .writebacks_seen  (channel_writebacks)
  );

  // Run state
  string  test_name;
  string  case_path;
  real    period_ns;
  longint cycle = 0;
  longint max_cycles = 150000;
  longint last_progress = 0;
  int     errors;
  int     error_limit = 10;
  bit     finished = 1'b0;
  int     latency_errors;
  bit     verbose;
  int     requests_sent;
  int     outstanding;
  bit     request_waiting;
  realtime drive_time = -1.0;
  logic [63:0] program_words [PROGRAM_WORDS];

  // Expectations by request ID
  logic [11:0]  accept_order [$];
  bit           exp_active [4096];
  bit           exp_accepted [4096];
  longint       exp_accept_cycle [4096];
  longint       exp_first_beat [4096];
  logic [1:0]   exp_op [4096];
  logic [2:0]   exp_inst [4096];
  logic [35:0]  exp_key [4096];
  logic [5:0]   exp_set [4096];
  int           exp_beats [4096];
  int           exp_beats_seen [4096];
  bit           exp_status_seen [4096];
  bit           exp_hit [4096];
  logic [3:0]   exp_status_mode [4096];
  logic [7:0]   exp_way [4096];
  logic [3:0]   exp_error_mode [4096][2];
  logic [511:0] exp_data [4096][2];
  bit           exp_strict [4096];
  bit           exp_same_way [4096];
  bit           exp_timed [4096];
  bit           exp_report [4096];
  bit           exp_measured [4096];
  int           exp_record [4096];
  int           exp_record_index [4096];
  logic [15:0]  exp_hit_allowed [4096];
  logic [15:0]  exp_fill_allowed [4096];

  // Policy as the bench knows it
  logic [15:0] hit_allowed [8];
  logic [15:0] fill_allowed [8];
  logic [7:0]  set_group [8];

  // Way tracker and isolation records
  bit          track_on;
  logic [3:0]  allocated_way [logic [35:0]];
  bit          track_valid [64][16];
  logic [35:0] track_key [64][16];
  bit          record_hit [4][1024];
  logic [3:0]  record_way [4][1024];
  bit          record_seen [4][1024];
  int          record_count [4];

  // Latency statistics
  int max_status_latency;
  int max_hit_beat_latency;
  int late_status_count;
  int strict_checked;
  int timed_checked;

  // Requests accepted at the last four edges, newest first
  bit          recent_valid [4];
  logic [11:0] recent_id [4];
  logic [1:0]  recent_reads [4];
  bit          recent_write [4];
  bit          recent_partial [4];
  logic        recent_sector [4];

  // Throughput windows
  bit     window_on;
  int     window_kind;
  string  window_name;
  longint window_lookups [$];
  longint window_reads [$];
  longint window_writes [$];
  longint window_fills [$];
  longint window_writebacks [$];
  int     window_tag_writes;
  int     window_status_latency;
  int     window_beat_latency;

  // Reset state
  int power_clk_edges = 0;
  int power_master_edges = 0;
  bit main_defined = 1'b0;
  bit axil_defined = 1'b0;
  bit main_in_reset = 1'b0;
  int main_reset_edges = 0;
  int main_release_edges = 0;
  bit link_was_up = 1'b0;
  int axil_reset_edges = 0;
  bit main_loud_reported = 1'b0;
  bit axil_loud_reported = 1'b0;
  bit axil_quiet;
  bit axil_abort;
  int rsp_percent;

  // AXI master queue
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  resp;
    logic [3:0]  compare;
    logic [31:0] mask;
    logic [31:0] value;
    int          serial;
  } axi_op_t;

  axi_op_t     axi_queue [$];
  int          axi_serial;
  int          axi_done_serial;
  logic [31:0] axi_last_rdata;
  logic [1:0]  axi_last_resp;
  bit          axi_busy;

  // Mark the clk cycle that ends at a 600 MHz edge
  logic phase_bit;
  logic phase_hold;
  wire  master_edge = phase_bit;

  // Each item of a directed run has its own error limit, so that every item reports
  string item_prefix = "";
  int    item_first_error = 0;

  task automatic fail(string text);
    $display("[%0d] ERROR %s%s", cycle, item_prefix, text);
    errors++;
    if (errors - item_first_error >= error_limit) finish_run();
  endtask

  // Latency misses are counted without ending the run, so the throughput figures still print
  task automatic fail_latency(string text);
    latency_errors++;
    if (latency_errors <= 5) $display("[%0d] ERROR %s", cycle, text);
    if (latency_errors == 5) $display("[%0d] further latency errors are counted only", cycle);
  endtask

  function automatic string hex_text(logic [511:0] value);
    return $sformatf("%h", value);
  endfunction

  // Drive the clock and its phase
  initial begin
    int phase_start;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    phase_start = 0;
    void'($value$plusargs("phase=%d", phase_start));
    phase_bit = 1'(phase_start);
    phase_hold = 1'b0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (phase_hold) phase_hold <= 1'b0;
    else phase_bit <= ~phase_bit;
  end

  assign clk_phase = phase_bit;

  // Drive the scan inputs with noise while scan_en is low
  // The functional constraints give scan_in four cycles to cross the die, on the grounds that nothing captures it
  // while scan_en is low. Every run therefore drives a new pattern on it each clock, from a generator of its own so
  // that the run's other random choices stay as they were, and the run's checks against the reference model would
  // see any state or output that it reached. The gate-level runs carry it through the stitched chains.
  logic [31:0] scan_noise = 32'h0000_0001;
  always @(negedge clk) begin
    scan_noise <= {scan_noise[30:0], scan_noise[31] ^ scan_noise[21] ^ scan_noise[1] ^ scan_noise[0]};
    if (!scan_en) scan_in <= SCAN_CHAINS'({3{scan_noise}});
  end

  // Drive xbar_rsp_ready
  always @(posedge clk) xbar_rsp_ready <= ($urandom_range(99) < rsp_percent);

  // Expand the expected data of one beat
  function automatic logic [511:0] beat_data(logic [3:0] source, ref int pc);
    logic [511:0] data;
    data = '0;
    case (source)
      SRC_WORDS: begin
        for (int k = 0; k < 8; k++) data[64*k +: 64] = program_words[pc + k];
        pc += 8;
      end
      SRC_SEED: begin
        data = pattern(program_words[pc]);
        pc += 1;
      end
      default: data = '0;
    endcase
    return data;
  endfunction

  // Drive one request
  task automatic send_request(ref int pc);
    logic [63:0]  word;
    logic [63:0]  head;
    logic [63:0]  strobe;
    logic [511:0] wdata;
    logic [11:0]  id;
    logic [39:0]  pa;
    int           delay;
    int           list;

    word = program_words[pc];
    head = program_words[pc + 1];
    pc += 2;
    delay = int'(word[55:48]);
    id = head[16:5];
    pa = {head[50:17], 6'b0};

    if (exp_active[id]) fail($sformatf("request ID %h reused while outstanding", id));
    exp_active[id] = 1'b1;
    exp_accepted[id] = 1'b0;
    exp_op[id] = head[1:0];
    exp_inst[id] = head[4:2];
    exp_key[id] = {head[4:2], pa[39:7]};
    exp_set[id] = remap_set(pa, set_group[head[4:2]]);
    exp_strict[id] = word[40];
    exp_same_way[id] = word[41];
    exp_timed[id] = word[42];
    exp_report[id] = word[43];
    exp_beats[id] = int'(word[39:36]);
    exp_status_mode[id] = word[35:32];
    exp_way[id] = word[7:0];
    exp_error_mode[id][0] = word[31:28];
    exp_error_mode[id][1] = word[27:24];
    exp_beats_seen[id] = 0;
    exp_status_seen[id] = 1'b0;
    exp_first_beat[id] = -1;
    list = int'(word[15:8]);
    exp_record[id] = list;
    if (list != 0) begin
      exp_record_index[id] = record_count[list];
      record_count[list]++;
    end

    strobe = '0;
    wdata = '0;
    if (head[1:0] == 2'd2) begin
      strobe = program_words[pc];
      wdata = pattern(program_words[pc + 1]);
      pc += 2;
      exp_data[id][0] = '0;
    end else begin
      exp_data[id][0] = beat_data(word[23:20], pc);
      if (exp_beats[id] > 1) exp_data[id][1] = beat_data(word[19:16], pc);
    end

    // Drive at the falling edge, and back to back when nothing has passed since the last one
    repeat (delay) @(posedge clk);
    if (delay != 0 || $realtime != drive_time) @(negedge clk);
    exp_hit_allowed[id] = hit_allowed[head[4:2]];
    exp_fill_allowed[id] = fill_allowed[head[4:2]];
    xbar_req_valid = 1'b1;
    xbar_req_header = head;
    xbar_req_wdata = wdata;
    xbar_req_wstrb = strobe;
    request_waiting = 1'b1;
    do @(posedge clk); while (xbar_req_ready !== 1'b1);
    @(negedge clk);
    xbar_req_valid = 1'b0;
    drive_time = $realtime;
    request_waiting = 1'b0;
    requests_sent++;
  endtask

  // Check status records and response beats
  task automatic complete_if_done(logic [11:0] id);
    if (!exp_status_seen[id] || exp_beats_seen[id] != exp_beats[id]) return;
    if (exp_report[id] && exp_hit[id] && exp_op[id] < 2'd2)
      $display("[%0d] ID %h: first beat at n+%0d", cycle, id, int'(exp_first_beat[id] - exp_accept_cycle[id]));

    // Measure the first beat of every read hit in a latency window, and check it on strict hits elsewhere
    if (exp_hit[id] && exp_op[id] < 2'd2) begin
      int latency = int'(exp_first_beat[id] - exp_accept_cycle[id]);
      if (exp_measured[id]) begin
        if (latency > window_beat_latency) window_beat_latency = latency;
      end else if (exp_strict[id]) begin
        strict_checked++;
        if (latency > max_hit_beat_latency) max_hit_beat_latency = latency;
        if (latency > HIT_BEAT_LIMIT)
          fail_latency($sformatf("ID %h: first read beat of a hit at n+%0d, limit n+%0d", id, latency, HIT_BEAT_LIMIT));
      end
    end
    exp_active[id] = 1'b0;
    outstanding--;
  endtask

  // Name the rule that closes acceptance at this edge, from the requests that the pins took.
  // A request reads the groups of its sectors, except a full write and opcode 3.
  function automatic string closed_by();
    if (recent_valid[0] && recent_reads[0] == 2'b11)
      return $sformatf("at n+1 after line read %h", recent_id[0]);
    if (recent_valid[0] && recent_valid[2] && recent_write[2] && recent_reads[0][recent_sector[2]])
      return $sformatf("at n+1 after %h, which reads the sector that write %h wrote two edges earlier", recent_id[0],
                       recent_id[2]);
    if (recent_valid[0] && recent_partial[0] && recent_valid[1] && recent_write[1] && recent_sector[1] == recent_sector[0])
      return $sformatf("at n+1 after partial write %h, which follows write %h of its sector", recent_id[0], recent_id[1]);
    if (recent_valid[1] && recent_valid[3] && recent_write[3] && recent_reads[1][recent_sector[3]] && recent_valid[2]
        && recent_write[2] && recent_reads[1][recent_sector[2]])
      return $sformatf("at n+2 after %h, which reads the sectors of writes %h and %h", recent_id[1], recent_id[3],
                       recent_id[2]);
    return "";
  endfunction

  task automatic check_status(logic [11:0] id, logic hit, logic [3:0] way);
    int          latency;
    logic [3:0]  mode;
    logic [2:0]  inst;
    logic [5:0]  set;
    logic [15:0] allowed;
    bit          joined;

    if (!exp_active[id] || !exp_accepted[id]) begin
      fail($sformatf("status for ID %h, which is not outstanding", id));
      return;
    end
    if (exp_status_seen[id]) begin
      fail($sformatf("second status record for ID %h", id));
      return;
    end
    // Status records leave in acceptance order
    if (accept_order.size() != 0 && accept_order[0] != id)
      fail($sformatf("status for ID %h before the status of ID %h, which was accepted earlier", id, accept_order[0]));
    while (accept_order.size() != 0 && accept_order[0] != id) void'(accept_order.pop_front());
    if (accept_order.size() != 0) void'(accept_order.pop_front());
    exp_status_seen[id] = 1'b1;
    exp_hit[id] = hit;
    // Check the status latency of timed requests
    // Every other status goes into a latency figure, its window's or the run's status_latency, retried or not,
    // and the sign-off goals judge those figures against the limit.
    latency = int'(cycle - exp_accept_cycle[id]);
    if (latency > STATUS_LIMIT) late_status_count++;
    if (exp_measured[id]) begin
      if (latency > window_status_latency) window_status_latency = latency;
    end else if (exp_timed[id]) begin
      timed_checked++;
      if (latency > STATUS_LIMIT)
        fail_latency($sformatf("ID %h: status at n+%0d, limit n+%0d", id, latency, STATUS_LIMIT));
    end else if (latency > max_status_latency) begin
      max_status_latency = latency;
    end
    if (exp_report[id]) $display("[%0d] ID %h: status at n+%0d", cycle, id, latency);
    if (!hit && window_on) window_tag_writes++;

    mode = exp_status_mode[id];
    inst = exp_inst[id];
    set = exp_set[id];
    if (mode & STS_ZERO) begin
      if (hit || way != 0) fail($sformatf("ID %h: status hit %0d way %0d, expected hit 0 way 0", id, hit, way));
    end else begin
      if ((mode & STS_HIT) && !hit) fail($sformatf("ID %h: miss where a hit was expected", id));
      if ((mode & STS_MISS) && hit) fail($sformatf("ID %h: hit in way %0d where a miss was expected", id, way));
      if (exp_way[id][7] && way != exp_way[id][3:0])
        fail($sformatf("ID %h: %s way %0d, expected way %0d from the ages", id, hit ? "hit in" : "allocated", way,
                       exp_way[id][3:0]));
      allowed = exp_hit_allowed[id] | hit_allowed[inst];
      if (hit && !allowed[way])
        fail($sformatf("ID %h: instance %0d hit in way %0d outside its hit mask %h", id, inst, way, allowed));
      // A miss that joins an older miss reports that miss's way, which a repartition may have closed to fill since
      allowed = exp_fill_allowed[id] | fill_allowed[inst];
      joined = allocated_way.exists(exp_key[id]) && allocated_way[exp_key[id]] == way;
      if (!hit && !(mode & STS_ANY_WAY) && !allowed[way] && !joined)
        fail($sformatf("ID %h: instance %0d allocated way %0d outside its fill mask %h", id, inst, way, allowed));
      if (exp_same_way[id] && !(allocated_way.exists(exp_key[id]) && allocated_way[exp_key[id]] == way))
        fail($sformatf("ID %h: %s way %0d, expected the way allocated to line %h earlier", id,
                       hit ? "hit in" : "allocated", way, exp_key[id]));
      if (!hit && !(mode & STS_ANY_WAY)) allocated_way[exp_key[id]] = way;

      // Same line never sits in two ways, and a hit finds the line that was put there
      if (track_on && !(mode & STS_ANY_WAY)) begin
        if (hit && track_valid[set][way] && track_key[set][way] != exp_key[id])
          fail($sformatf("ID %h: hit in set %0d way %0d, which holds line %h, not %h",
                         id, set, way, track_key[set][way], exp_key[id]));
        if (!hit) begin
          for (int w = 0; w < 16; w++) begin
            if (w != way && track_valid[set][w] && track_key[set][w] == exp_key[id])
              fail($sformatf("ID %h: line %h allocated in set %0d way %0d while way %0d holds it",
                             id, exp_key[id], set, way, w));
          end
        end
        track_valid[set][way] = 1'b1;
        track_key[set][way] = exp_key[id];
      end
    end

    if (exp_record[id] != 0 && exp_record_index[id] < 1024) begin
      record_hit[exp_record[id]][exp_record_index[id]] = hit;
      record_way[exp_record[id]][exp_record_index[id]] = way;
      record_seen[exp_record[id]][exp_record_index[id]] = 1'b1;
    end
    complete_if_done(id);
  endtask

  task automatic check_beat(logic [11:0] id, logic [511:0] data, logic last, logic error);
    int           index;
    logic [3:0]   mode;
    logic [511:0] expected;

    if (!exp_active[id] || !exp_accepted[id]) begin
      fail($sformatf("response beat for ID %h, which is not outstanding", id));
      return;
    end
    index = exp_beats_seen[id];
    if (index >= exp_beats[id]) begin
      fail($sformatf("ID %h: extra response beat", id));
      return;
    end
    if (index == 0) exp_first_beat[id] = cycle;
    if (last !== (index == exp_beats[id] - 1))
      fail($sformatf("ID %h: beat %0d of %0d has xbar_rsp_last %b", id, index, exp_beats[id], last));
    mode = exp_error_mode[id][index];
    expected = exp_data[id][index];
    case (mode)
      ERR_NONE: begin
        if (error !== 1'b0) fail($sformatf("ID %h beat %0d: unexpected xbar_rsp_error", id, index));
        else if (data !== expected)
          fail($sformatf("ID %h beat %0d (op %0d, line %h): data\n  got      %s\n  expected %s",
                         id, index, exp_op[id], exp_key[id], hex_text(data), hex_text(expected)));
      end
      ERR_SET: if (error !== 1'b1) fail($sformatf("ID %h beat %0d: xbar_rsp_error missing", id, index));
      ERR_SET_ZERO: begin
        if (error !== 1'b1) fail($sformatf("ID %h beat %0d: xbar_rsp_error missing", id, index));
        if (data !== '0) fail($sformatf("ID %h beat %0d: error beat data is not zero", id, index));
      end
      default: ;
    endcase
    exp_beats_seen[id]++;
    complete_if_done(id);
  endtask

  always @(posedge clk) begin
    // Count edges from power-up, because outputs sampled before them can hold any value
    if (power_clk_edges <= POWER_UP_CLK_EDGES) power_clk_edges++;
    if (master_edge && power_master_edges <= POWER_UP_MASTER_EDGES) power_master_edges++;
    main_defined = power_clk_edges > POWER_UP_CLK_EDGES;
    axil_defined = power_master_edges > POWER_UP_MASTER_EDGES;

    // Check the acceptance gaps that the pins decide
    if (main_defined && xbar_req_ready === 1'b1) begin
      string rule;
      rule = closed_by();
      if (rule != "") fail($sformatf("xbar_req_ready high %s", rule));
    end
    for (int k = 3; k > 0; k--) begin
      recent_valid[k] = recent_valid[k-1];
      recent_id[k] = recent_id[k-1];
      recent_reads[k] = recent_reads[k-1];
      recent_write[k] = recent_write[k-1];
      recent_partial[k] = recent_partial[k-1];
      recent_sector[k] = recent_sector[k-1];
    end
    recent_valid[0] = main_defined && xbar_req_valid && xbar_req_ready === 1'b1;
    recent_id[0] = xbar_req_header[16:5];
    recent_sector[0] = xbar_req_header[17];
    recent_write[0] = xbar_req_header[1:0] == 2'd2;
    recent_partial[0] = recent_write[0] && xbar_req_wstrb != '1;
    case (xbar_req_header[1:0])
      2'd0: recent_reads[0] = xbar_req_header[17] ? 2'b10 : 2'b01;
      2'd1: recent_reads[0] = 2'b11;
      2'd2: recent_reads[0] = recent_partial[0] ? (xbar_req_header[17] ? 2'b10 : 2'b01) : 2'b00;
      default: recent_reads[0] = 2'b00;
    endcase

    if (main_defined && xbar_req_valid && xbar_req_ready === 1'b1) begin
      logic [11:0] id;
      id = xbar_req_header[16:5];
      if (main_in_reset) fail("request accepted while the main domain is in reset");
      if (verbose) $display("[%0d] accept ID %h op %0d inst %0d line %h", cycle, id, xbar_req_header[1:0],
                            xbar_req_header[4:2], xbar_req_header[50:18]);
      exp_accepted[id] = 1'b1;
      exp_accept_cycle[id] = cycle;
      exp_measured[id] = window_on && window_kind == WINDOW_LATENCY;
      accept_order.push_back(id);
      outstanding++;
      last_progress = cycle;
      if (window_on) begin
        window_lookups.push_back(cycle);
        if (xbar_req_header[1:0] == 2'd2) window_writes.push_back(cycle);
      end
    end
    if (main_defined && xbar_sts_valid === 1'b1) begin
      if (verbose) $display("[%0d] status ID %h hit %0d way %0d", cycle, xbar_sts_id, xbar_sts_hit, xbar_sts_way);
      check_status(xbar_sts_id, xbar_sts_hit, xbar_sts_way);
      last_progress = cycle;
    end
    if (main_defined && xbar_rsp_valid === 1'b1 && xbar_rsp_ready) begin
      if (window_on && exp_op[xbar_rsp_id] < 2'd2) window_reads.push_back(cycle);
      if (verbose) $display("[%0d] beat ID %h last %0d error %0d data %h", cycle, xbar_rsp_id, xbar_rsp_last,
                            xbar_rsp_error, xbar_rsp_data[63:0]);
      check_beat(xbar_rsp_id, xbar_rsp_data, xbar_rsp_last, xbar_rsp_error);
      last_progress = cycle;
    end
    if (verbose && mem_rd_valid === 1'b1) $display("[%0d] mem_rd id %0d line %h", cycle, mem_rd_id, mem_rd_addr);
    if (verbose && mem_fill_valid) $display("[%0d] mem_fill id %0d beat %0d", cycle, mem_fill_id, mem_fill_beat);
    if (verbose && mem_wb_valid === 1'b1) $display("[%0d] mem_wb line %h beat %0d", cycle, mem_wb_addr, mem_wb_beat);
    if (window_on && mem_fill_valid) window_fills.push_back(cycle);
    if (window_on && mem_wb_valid === 1'b1) window_writebacks.push_back(cycle);
    if (mem_fill_valid || mem_wb_valid === 1'b1) last_progress = cycle;

    // Check that the main domain's ports stay closed while it is in reset
    main_reset_edges = (rst_n === 1'b0) ? main_reset_edges + 1 : 0;
    main_release_edges = (rst_n === 1'b1) ? main_release_edges + 1 : 0;
    if (rst_axil_n !== 1'b0) axil_reset_edges = 0;
    else if (master_edge) axil_reset_edges++;
    if (verbose && (main_reset_edges != 0 || axil_reset_edges != 0) && (main_reset_edges < 8 && axil_reset_edges < 8))
      $display("[%0d] reset edges %0d/%0d: main domain in reset %b, xbar_req_ready %b mem_link_up %b axil ready %b%b%b",
               cycle, main_reset_edges, axil_reset_edges, main_in_reset, xbar_req_ready, mem_link_up, axil_awready,
               axil_wready, axil_arready);
    if (main_in_reset && main_defined) begin
      string loud;
      loud = "";
      if (xbar_req_ready !== 1'b0) loud = {loud, " xbar_req_ready"};
      if (xbar_rsp_valid !== 1'b0) loud = {loud, " xbar_rsp_valid"};
      if (xbar_sts_valid !== 1'b0) loud = {loud, " xbar_sts_valid"};
      if (mem_rd_valid !== 1'b0) loud = {loud, " mem_rd_valid"};
      if (mem_wb_valid !== 1'b0) loud = {loud, " mem_wb_valid"};
      if (mem_fill_credit !== 1'b0) loud = {loud, " mem_fill_credit"};
      if (mem_link_up !== 1'b0) loud = {loud, " mem_link_up"};
      if (axil_defined && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
        loud = {loud, " axil_*ready"};
      if (loud != "" && !main_loud_reported) begin
        fail($sformatf("main domain in reset, %0d edges after rst_n fell, still high:%s", main_reset_edges, loud));
        main_loud_reported = 1'b1;
      end
    end
    if (!main_in_reset) main_loud_reported = 1'b0;

    // Check that the link stays up until the main domain takes the reset
    if (main_defined && !main_in_reset && link_was_up && mem_link_up !== 1'b1)
      fail("mem_link_up fell before the main domain took the reset");
    link_was_up = main_defined && mem_link_up === 1'b1;

    // Check that no AXI4-Lite transfer is accepted while the main domain is in reset
    if (main_in_reset && axil_defined && master_edge) begin
      if (axil_awvalid && axil_awready === 1'b1) fail("AXI4-Lite write address accepted while the main domain is in reset");
      if (axil_wvalid && axil_wready === 1'b1) fail("AXI4-Lite write data accepted while the main domain is in reset");
      if (axil_arvalid && axil_arready === 1'b1) fail("AXI4-Lite read address accepted while the main domain is in reset");
    end

    // Follow the main domain into and out of reset
    // It takes the synchronized rst_n at the first clk_axil edge from the third edge of rst_n low, and leaves reset
    // at the first from the fourth edge of rst_n high. Its ports must be closed at every edge after the first of
    // these, up to and including the second. At power-up the divider may still be aligning, which the ignored edges
    // cover.
    if (master_edge && main_reset_edges >= 3 && !main_in_reset) begin
      main_in_reset = 1'b1;
      if (verbose) $display("[%0d] main domain takes the reset, %0d edges after rst_n fell", cycle, main_reset_edges);
    end else if (master_edge && main_release_edges >= 4 && main_in_reset) begin
      main_in_reset = 1'b0;
      if (verbose) $display("[%0d] main domain leaves reset, %0d edges after rst_n rose", cycle, main_release_edges);
    end

    if (axil_quiet && axil_defined && axil_reset_edges >= 3) begin
      string loud;
      loud = "";
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) loud = {loud, " axil_*ready"};
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) loud = {loud, " axil_bvalid or axil_rvalid"};
      if (loud != "" && !axil_loud_reported) begin
        fail($sformatf("%0d edges after rst_axil_n fell, still high:%s", axil_reset_edges, loud));
        axil_loud_reported = 1'b1;
      end
    end
    if (rst_axil_n === 1'b1) axil_loud_reported = 1'b0;

    // Stop a run that hangs
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if ((outstanding > 0 || request_waiting || axi_busy) && cycle - last_progress > STALL_LIMIT) begin
      string waiting;
      waiting = "";
      if (request_waiting) waiting = {waiting, ", a request waits for xbar_req_ready"};
      if (axi_busy) waiting = {waiting, ", an AXI4-Lite access is open"};
      fail($sformatf("watchdog: no progress for %0d cycles, %0d requests outstanding%s", STALL_LIMIT, outstanding,
                     waiting));
      report_outstanding();
      $display("  channel: %0d reads queued or in flight, %0d fill credits held, %0d read and %0d writeback credits given",
               channel.busy_reads(), channel.fill_credits, channel.rd_credits_out, channel.wb_credits_out);
      finish_run();
    end
  end

  task automatic report_outstanding();
    int shown = 0;
    for (int id = 0; id < 4096; id++) begin
      if (exp_active[id] && exp_accepted[id] && shown < 8) begin
        $display("  outstanding ID %h op %0d line %h: status %0d, beats %0d of %0d, accepted at %0d",
                 id[11:0], exp_op[id], exp_key[id], exp_status_seen[id], exp_beats_seen[id], exp_beats[id],
                 exp_accept_cycle[id]);
        shown++;
      end
    end
  endtask

  // Run the AXI4-Lite master on the 600 MHz edges that clk_phase marks
  task automatic axi_edge();
    do @(posedge clk); while (!master_edge);
  endtask

  task automatic axi_drop();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Sample at the 600 MHz edge and drive at the falling edge after it
  task automatic axi_run(ref axi_op_t op, output bit abandoned);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;

    abandoned = 1'b0;
    do axi_edge(); while (rst_axil_n !== 1'b1 || axil_abort);
    @(negedge clk);
    address_done = 1'b0;
    data_done = 1'b0;
    if (op.write) begin
      axil_awvalid = 1'b1;
      axil_awaddr = op.addr;
      axil_wvalid = 1'b1;
      axil_wdata = op.data;
      axil_wstrb = 4'hF;
      axil_bready = 1'b1;
    end else begin
      axil_arvalid = 1'b1;
      axil_araddr = op.addr;
      axil_rready = 1'b1;
      data_done = 1'b1;
    end
    forever begin
      axi_edge();
      if (axil_abort) begin
        abandoned = 1'b1;
        @(negedge clk);
        break;
      end
      if (verbose)
        $display("[%0d] AXI4-Lite %h: aw %b%b w %b%b b %b%b ar %b%b r %b%b", cycle, op.addr, axil_awvalid, axil_awready,
                 axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_arvalid, axil_arready, axil_rvalid,
                 axil_rready);
      address_now = !address_done && (op.write ? axil_awready : axil_arready) === 1'b1;
      data_now = !data_done && axil_wready === 1'b1;
      response_now = (op.write ? axil_bvalid : axil_rvalid) === 1'b1;
      if (response_now) begin
        if (!(address_done || address_now) || !(data_done || data_now))
          fail($sformatf("AXI4-Lite response to %h before its address and data were taken", op.addr));
        axi_last_resp = op.write ? axil_bresp : axil_rresp;
        axi_last_rdata = axil_rdata;
      end
      @(negedge clk);
      if (address_now) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (response_now) break;
    end
    axi_drop();
    if (abandoned) $display("[%0d] AXI4-Lite access to %h abandoned by rst_axil_n", cycle, op.addr);
  endtask

  task automatic axi_check(ref axi_op_t op);
    string what;
    if (op.write) what = $sformatf("AXI4-Lite write %h", op.addr);
    else what = $sformatf("AXI4-Lite read %h", op.addr);
    if (op.write && op.resp == RESP_EITHER)
      $display("[%0d] %s answered %0s", cycle, what, axi_last_resp == 2'd0 ? "OKAY" : "SLVERR");
    if (op.resp != RESP_EITHER && axi_last_resp != op.resp[1:0]) begin
      fail($sformatf("%s: response %0d, expected %0d", what, axi_last_resp, op.resp));
      return;
    end
    if (op.write) return;
    if (axi_last_resp == 2'd2) begin
      if (axi_last_rdata !== '0) fail($sformatf("%s: SLVERR with data %h", what, axi_last_rdata));
      return;
    end
    case (op.compare)
      COMPARE_EQ:
        if ((axi_last_rdata & op.mask) !== (op.value & op.mask))
          fail($sformatf("%s: read %h, expected %h under mask %h", what, axi_last_rdata, op.value, op.mask));
      COMPARE_NONZERO:
        if ((axi_last_rdata & op.mask) == 0) fail($sformatf("%s: read zero, expected nonzero", what));
      COMPARE_GE:
        if (axi_last_rdata < op.value) fail($sformatf("%s: read %0d, expected at least %0d", what, axi_last_rdata, op.value));
      default: ;
    endcase
  endtask

  initial begin : axi_master
    axi_op_t op;
    bit      abandoned;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    axi_busy = 1'b0;
    axi_done_serial = 0;
    forever begin
      wait (axi_queue.size() != 0);
      op = axi_queue[0];
      axi_busy = 1'b1;
      last_progress = cycle;
      axi_run(op, abandoned);
      if (!abandoned) axi_check(op);
      void'(axi_queue.pop_front());
      axi_done_serial = op.serial;
      axi_busy = 1'b0;
      last_progress = cycle;
    end
  end

  task automatic axi_push(bit write, logic [63:0] word, logic [63:0] extra, bit wait_done);
    axi_op_t op;

    op.write = write;
    op.addr = word[43:32];
    op.resp = word[47:44];
    op.compare = word[51:48];
    op.data = write ? extra[31:0] : 32'h0;
    op.mask = extra[63:32];
    op.value = extra[31:0];
    axi_serial++;
    op.serial = axi_serial;
    axi_queue.push_back(op);
    if (wait_done) wait (axi_done_serial >= op.serial);
  endtask

  task automatic axi_poll(logic [63:0] word, logic [63:0] extra);
    longint started = cycle;
    logic [31:0] mask = extra[63:32];
    logic [31:0] value = extra[31:0];
    int timeout = int'(word[31:0]);
    forever begin
      axi_push(1'b0, {word[63:52], 4'(COMPARE_ANY), 4'(RESP_EITHER), word[43:0]}, 64'h0, 1'b1);
      if (axi_last_resp == 2'd0 && (axi_last_rdata & mask) == value) break;
      if (cycle - started > timeout) begin
        fail($sformatf("poll of %h timed out: read %h, waiting for %h under mask %h", word[43:32], axi_last_rdata,
                       value, mask));
        report_outstanding();
        finish_run();
        break;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  // Assert one reset
  task automatic assert_reset(bit main, int cycles, int offset_tenths);
    if (offset_tenths != 0) begin
      @(posedge clk);
      #(period_ns * offset_tenths / 10.0);
    end else begin
      @(negedge clk);
    end
    if (main) rst_n = 1'b0;
    else rst_axil_n = 1'b0;
    if (!main) axil_abort = 1'b1;
    repeat (3) @(posedge clk);
    if (main) begin
      // Wait for the clk_axil edge at which the main domain takes the reset
      while (!main_in_reset) @(posedge clk);
      @(negedge clk);
    end else begin
      axil_quiet = 1'b1;
    end
    fork
      begin
        repeat (cycles > 3 ? cycles - 3 : 0) @(posedge clk);
        @(negedge clk);
        if (main) begin
          rst_n = 1'b1;
        end else begin
          axil_quiet = 1'b0;
          axil_abort = 1'b0;
          rst_axil_n = 1'b1;
        end
      end
    join_none
  endtask

  task automatic drop_main_state();
    for (int id = 0; id < 4096; id++) exp_active[id] = 1'b0;
    accept_order.delete();
    outstanding = 0;
    for (int inst = 0; inst < 8; inst++) begin
      hit_allowed[inst] = (inst == 0) ? 16'hFFFF : 16'h0;
      fill_allowed[inst] = (inst == 0) ? 16'hFFFF : 16'h0;
      set_group[inst] = 8'h0;
    end
    for (int s = 0; s < 64; s++) for (int w = 0; w < 16; w++) track_valid[s][w] = 1'b0;
    allocated_way.delete();
  endtask

  // Measure throughput over the steady part of a window
  function automatic real steady_rate(ref longint stamps [$]);
    int first;
    int last;
    if (stamps.size() < 20) return 0.0;
    first = stamps.size() / 10;
    last = stamps.size() - 1 - stamps.size() / 10;
    if (stamps[last] == stamps[first]) return 0.0;
    return real'(last - first) / real'(stamps[last] - stamps[first]);
  endfunction

  // Report a data rate
  // The workload's rates are the sign-off goals of the slice, which judge them, so the run only reports them.
  task automatic figure_bytes(string name, ref longint stamps [$]);
    real rate = 64.0 * steady_rate(stamps);
    $display("FIGURE %s %0.2f", name, rate);
    if (rate < 63.0) $display("[%0d] %s %0.2f is below the goal of 63.0 (%0d events)", cycle, name, rate, stamps.size());
  endtask

  task automatic window_report();
    real lookups;
    real bound;
    case (window_kind)
      WINDOW_READ: begin
        lookups = 1000.0 * steady_rate(window_lookups);
        $display("FIGURE lookups_per_kcycle %0d", int'(lookups));
        if (lookups < 990.0) $display("[%0d] lookups_per_kcycle %0.1f is below the goal of 990", cycle, lookups);
        figure_bytes("read_bytes_per_cycle", window_reads);
      end
      WINDOW_WRITE: begin
        $display("[%0d] lookups per kcycle in the write window: %0.1f", cycle, 1000.0 * steady_rate(window_lookups));
        figure_bytes("write_bytes_per_cycle", window_writes);
      end
      WINDOW_FILL: begin
        figure_bytes("fill_bytes_per_cycle", window_fills);
        figure_bytes("writeback_bytes_per_cycle", window_writebacks);
      end
      WINDOW_LOOKUPS: begin
        $display("FIGURE %s_lookups_per_kcycle %0d", window_name, int'(1000.0 * steady_rate(window_lookups)));
      end
      WINDOW_MIXED: begin
        // Count one tag write for each miss, which holds in a window of reads that join no older miss
        lookups = 1000.0 * steady_rate(window_lookups);
        bound = 1000.0 * real'(window_lookups.size()) / real'(window_lookups.size() + window_tag_writes);
        $display("[%0d] mixed window %s: %0d lookups, %0d tag writes, bound %0.1f lookups per kcycle", cycle,
                 window_name, window_lookups.size(), window_tag_writes, bound);
        $display("FIGURE mixed_lookups_per_kcycle_%s %0.1f", window_name, lookups);
        if (lookups < bound)
          $display("[%0d] mixed_lookups_per_kcycle_%s %0.1f is below the bound of %0.1f", cycle, window_name, lookups,
                   bound);
      end
      WINDOW_LATENCY: begin
        $display("FIGURE %s_status_latency %0d", window_name, window_status_latency);
        $display("FIGURE %s_first_beat_latency %0d", window_name, window_beat_latency);
      end
      default: begin
        $display("FIGURE %s_fill_bytes_per_cycle %0.2f", window_name, 64.0 * steady_rate(window_fills));
        $display("FIGURE %s_writeback_bytes_per_cycle %0.2f", window_name, 64.0 * steady_rate(window_writebacks));
      end
    endcase
  endtask

  // Read text packed eight characters a word
  function automatic string word_text(int first, int count);
    string       text;
    logic [63:0] packed_word;
    text = "";
    for (int k = 0; k < count; k++) begin
      packed_word = program_words[first + k];
      for (int b = 7; b >= 0; b--) if (packed_word[8*b +: 8] != 8'h20) text = $sformatf("%s%c", text, packed_word[8*b +: 8]);
    end
    return text;
  endfunction

  // Read an item name packed eight characters a word, without the padding
  function automatic string item_text(int first, int count);
    string       text;
    logic [63:0] packed_word;
    text = "";
    for (int k = 0; k < count; k++) begin
      packed_word = program_words[first + k];
      for (int b = 7; b >= 0; b--) text = $sformatf("%s%c", text, packed_word[8*b +: 8]);
    end
    while (text.len() > 0 && text[text.len() - 1] == " ") text = text.substr(0, text.len() - 2);
    return text;
  endfunction

  // Send one request record again and again, with the ID counting up
  task automatic repeat_request(ref int pc, input int count);
    int first;
    int next;
    first = pc + 1;
    next = first;
    for (int n = 0; n < count; n++) begin
      next = first;
      send_request(next);
      program_words[first + 1][16:5] = program_words[first + 1][16:5] + 12'd1;
    end
    pc = next;
  endtask

  // Compare the isolation passes
  task automatic compare_records(int first, int second, int count);
    int mismatches = 0;
    for (int k = 0; k < count; k++) begin
      if (!record_seen[first][k] || !record_seen[second][k]) begin
        fail($sformatf("isolation: access %0d has no status in one of the passes", k));
        return;
      end
      if (record_hit[first][k] != record_hit[second][k] || record_way[first][k] != record_way[second][k]) begin
        if (mismatches < 4)
          fail($sformatf("isolation: access %0d was hit %0d way %0d alone, hit %0d way %0d with another instance",
                         k, record_hit[first][k], record_way[first][k], record_hit[second][k], record_way[second][k]));
        mismatches++;
      end
    end
    $display("[%0d] isolation: %0d accesses compared, %0d differ", cycle, count, mismatches);
  endtask

  // Timed holds end in the background, so a stalled request port cannot block their release
  task automatic restore_later(int item, int hold);
    fork
      begin
        repeat (hold) @(posedge clk);
        case (item)
          -1: rsp_percent = 100;
          CHANNEL_RD_CREDITS: rd_credit_enable = 1'b1;
          CHANNEL_WB_CREDITS: wb_credit_enable = 1'b1;
          CHANNEL_FILL_PERCENT: channel_fill_percent = 100;
          default: ;
        endcase
      end
    join_none
  endtask

  task automatic wait_idle();
    while (outstanding != 0 || request_waiting) @(posedge clk);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("[%0d] requests %0d, %0d statuses later than n+%0d, timed statuses checked %0d, strict hits checked %0d, max first beat n+%0d",
             cycle, requests_sent, late_status_count, STATUS_LIMIT, timed_checked, strict_checked, max_hit_beat_latency);
    $display("[%0d] channel: %0d reads, %0d writeback beats", cycle, channel_reads, channel_writebacks);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE status_latency %0d", max_status_latency);
    if (latency_errors != 0) $display("[%0d] %0d latency errors", cycle, latency_errors);
    if (errors + channel_errors + latency_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors + channel_errors + latency_errors);
    $finish;
  endtask

  // Run the command stream
  initial begin : stream
    int          pc;
    int          seed;
    logic [63:0] word;
    logic [63:0] extra;
    logic [7:0]  code;
    string       folder;
    string       text;

    errors = 0;
    latency_errors = 0;
    verbose = $test$plusargs("verbose");
    outstanding = 0;
    requests_sent = 0;
    request_waiting = 1'b0;
    max_status_latency = 0;
    max_hit_beat_latency = 0;
    late_status_count = 0;
    strict_checked = 0;
    timed_checked = 0;
    window_on = 1'b0;
    track_on = 1'b0;
    axil_quiet = 1'b0;
    axil_abort = 1'b0;
    rsp_percent = 100;
    axi_serial = 0;
    for (int k = 0; k < 4; k++) begin
      record_count[k] = 0;
      for (int index = 0; index < 1024; index++) record_seen[k][index] = 1'b0;
    end
    drop_main_state();
    rd_credit_enable = 1'b1;
    wb_credit_enable = 1'b1;
    channel_latency = 40;
    channel_jitter = 0;
    channel_shuffle = 1'b0;
    channel_fill_percent = 100;
    poison_valid = 1'b0;
    poison_line = '0;
    poison_sector = 1'b0;
    xbar_req_valid = 1'b0;
    xbar_req_header = '0;
    xbar_req_wdata = '0;
    xbar_req_wstrb = '0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    rst_axil_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (test_name == "random") case_path = $sformatf("%s/random_%0d.hex", folder, seed);
    else case_path = $sformatf("%s/%s.hex", folder, test_name);
    for (int k = 0; k < PROGRAM_WORDS; k++) program_words[k] = {CMD_END, 56'h0};
    $readmemh(case_path, program_words);
    $display("[0] test %s from %s, clock period %0.4f ns, clk_phase starts %0d", test_name, case_path, period_ns,
             phase_bit);
    if (program_words[0][63:56] == CMD_END) begin
      fail($sformatf("no commands in %s", case_path));
      finish_run();
    end

    // Hold both domains in reset from power-up, with the port checks on from the start
    axil_quiet = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    axil_quiet = 1'b0;
    rst_n = 1'b1;
    rst_axil_n = 1'b1;

    pc = 0;
    forever begin
      word = program_words[pc];
      code = word[63:56];
      if (code == CMD_END) break;
      case (code)
        CMD_REQ: send_request(pc);
        CMD_WAIT_IDLE: begin
          wait_idle();
          repeat (int'(word[31:0])) @(posedge clk);
          pc += 1;
        end
        CMD_WAIT: begin
          repeat (int'(word[31:0])) @(posedge clk);
          pc += 1;
        end
        CMD_AXI_WRITE: begin
          axi_push(1'b1, word, program_words[pc + 1], !word[52]);
          pc += 2;
        end
        CMD_AXI_READ: begin
          axi_push(1'b0, word, program_words[pc + 1], !word[52]);
          pc += 2;
        end
        CMD_POLL: begin
          axi_poll(word, program_words[pc + 1]);
          pc += 2;
        end
        CMD_WAIT_AXI: begin
          wait (axi_queue.size() == 0 && !axi_busy);
          pc += 1;
        end
        CMD_SET_MASKS: begin
          hit_allowed[word[50:48]] = word[31:16];
          fill_allowed[word[50:48]] = word[15:0];
          set_group[word[50:48]] = word[47:40];
          pc += 1;
        end
        CMD_RSP_READY: begin
          rsp_percent = int'(word[7:0]);
          if (word[39:8] != 0) restore_later(-1, int'(word[39:8]));
          pc += 1;
        end
        CMD_CHANNEL: begin
          case (int'(word[47:40]))
            CHANNEL_RD_CREDITS: rd_credit_enable = word[0];
            CHANNEL_WB_CREDITS: wb_credit_enable = word[0];
            CHANNEL_LATENCY: channel_latency = int'(word[15:0]);
            CHANNEL_SHUFFLE: channel_shuffle = word[0];
            CHANNEL_FILL_PERCENT: channel_fill_percent = int'(word[15:0]);
            default: channel_jitter = int'(word[15:0]);
          endcase
          if (word[39:16] != 0) restore_later(int'(word[47:40]), int'(word[39:16]));
          pc += 1;
        end
        CMD_POISON: begin
          @(negedge clk);
          poison_line = program_words[pc + 1][32:0];
          poison_sector = word[0];
          poison_valid = 1'b1;
          @(negedge clk);
          poison_valid = 1'b0;
          pc += 2;
        end
        CMD_RESET_MAIN: begin
          $display("[%0d] rst_n asserted for %0d cycles", cycle, word[31:0]);
          assert_reset(1'b1, int'(word[31:0]), int'(word[47:40]));
          drop_main_state();
          pc += 1;
        end
        CMD_RESET_AXIL: begin
          $display("[%0d] rst_axil_n asserted for %0d cycles", cycle, word[31:0]);
          assert_reset(1'b0, int'(word[31:0]), int'(word[47:40]));
          pc += 1;
        end
        CMD_PHASE_SHIFT: begin
          do @(negedge clk); while (phase_bit);
          phase_hold = 1'b1;
          $display("[%0d] 600 MHz phase moved by one clk cycle", cycle);
          pc += 1;
        end
        CMD_REC_COMPARE: begin
          compare_records(int'(word[15:8]), int'(word[7:0]), int'(word[31:16]));
          pc += 1;
        end
        CMD_WINDOW_BEGIN: begin
          window_kind = int'(word[7:0]);
          window_name = word_text(pc + 1, int'(word[15:8]));
          pc += int'(word[15:8]);
          window_lookups.delete();
          window_reads.delete();
          window_writes.delete();
          window_fills.delete();
          window_writebacks.delete();
          window_tag_writes = 0;
          window_status_latency = 0;
          window_beat_latency = 0;
          window_on = 1'b1;
          pc += 1;
        end
        CMD_WINDOW_END: begin
          window_on = 1'b0;
          window_report();
          pc += 1;
        end
        CMD_LABEL: begin
          text = "";
          for (int k = 1; k <= int'(word[7:0]); k++) begin
            extra = program_words[pc + k];
            for (int b = 7; b >= 0; b--) text = $sformatf("%s%c", text, extra[8*b +: 8]);
          end
          $display("[%0d] %s", cycle, text);
          pc += 1 + int'(word[7:0]);
        end
        CMD_TRACK: begin
          track_on = word[0];
          for (int s = 0; s < 64; s++) for (int w = 0; w < 16; w++) track_valid[s][w] = 1'b0;
          pc += 1;
        end
        CMD_ITEM: begin
          text = item_text(pc + 1, int'(word[7:0]));
          $display("[%0d] %s", cycle, text);
          item_prefix = {text, ": "};
          item_first_error = errors;
          pc += 1 + int'(word[7:0]);
        end
        // Stop at the clk edge before the clk_axil edge that first samples the access, because the master drives it
        // at the falling edge after a clk_axil edge. A request driven next is first sampled at that clk_axil edge.
        CMD_AXI_OFFERED: begin
          do @(posedge clk); while (axil_awvalid !== 1'b1 && axil_arvalid !== 1'b1);
          if (verbose) $display("[%0d] AXI4-Lite access offered, first sampled at the next edge", cycle);
          pc += 1;
        end
        CMD_REPEAT: repeat_request(pc, int'(word[31:0]));
        default: begin
          fail($sformatf("unknown command %h at word %0d of %s", word, pc, case_path));
          finish_run();
        end
      endcase
    end

    wait_idle();
    wait (axi_queue.size() == 0 && !axi_busy);
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
