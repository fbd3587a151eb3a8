// Repartition walker

module ctrl_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  start_inst,
  input  logic [15:0] start_ways,

  output logic        busy,
  output logic [5:0]  set,
  output logic [2:0]  inst,
  output logic [15:0] ways,
  output logic        close_hits,

  output logic        request,
  output logic        slot_gap,
  output logic        urgent,
  input  logic        grant,
  output logic [1:0]  error_pass,

  input  logic        verdict_done,
  input  logic        verdict_again,
  input  logic        verdict_error,
  input  logic        killed,

  input  logic        entries_busy
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    ISSUE,
    WAIT,
    FINISH
  } state_t;

  // Lookups issued before the fill mask changed leave C4 within this many cycles
  localparam int DRAIN_CYCLES = 8;

  // A gap asked for at the first cycle of a wait reaches Q about five cycles later
  localparam int GAP_RETRY = 6;
  localparam int URGENT_WAIT = 12;

  state_t     state;
  logic [3:0] drain_count;
  logic [3:0] issue_wait;

  // Stay busy until the hit mask has been closed
  assign busy = state != IDLE || close_hits;
  assign request = state == ISSUE;
  assign urgent = issue_wait >= 4'(URGENT_WAIT);

  // Ask for a gap when a wait for the lookup slot starts, and once more if a backlog took it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_wait <= '0;
      slot_gap <= 1'b0;
    end else begin
      slot_gap <= state == ISSUE && !grant && (issue_wait == '0 || issue_wait == 4'(GAP_RETRY));
      if (state != ISSUE || grant) begin
        issue_wait <= '0;
      end else if (issue_wait != 4'hF) begin
        issue_wait <= issue_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      set <= '0;
      inst <= '0;
      ways <= '0;
      drain_count <= '0;
      error_pass <= '0;
      close_hits <= 1'b0;
    end else begin
      close_hits <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            inst <= start_inst;
            ways <= start_ways;
            set <= '0;
            error_pass <= '0;
            drain_count <= 4'(DRAIN_CYCLES);
            state <= DRAIN;
          end
        end

        // Let the pipeline drain, then the in-flight entries of the ways
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd1) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (!entries_busy) begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (grant) begin
            state <= WAIT;
          end
        end

        // Walk the set again until no line of the instance is left in it
        WAIT: begin
          if (killed || verdict_again) begin
            state <= ISSUE;
          end else if (verdict_error) begin
            error_pass <= (error_pass == 2'd2) ? 2'd2 : error_pass + 2'd1;
            state <= ISSUE;
          end else if (verdict_done) begin
            error_pass <= '0;
            set <= set + 6'd1;
            if (set == 6'd63) begin
              state <= FINISH;
            end else begin
              state <= ISSUE;
            end
          end
        end

        // Close hits once every flush has left the ways
        FINISH: begin
          if (!entries_busy) begin
            close_hits <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
