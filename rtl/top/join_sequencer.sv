// Join sequencer

module join_sequencer #(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  // Start from the ring
  input  logic       start_request,
  input  logic [3:0] start_line,
  input  logic [2:0] start_code,
  input  logic       start_abort,

  // Estimation
  output logic       join_start,
  output logic       estimating,
  input  logic       all_accepted,
  input  logic       distribute_busy,
  input  logic       symbol_accept,
  output logic       symbol_hold,

  // Partitions
  output logic [3:0] ctl_join_line,
  output logic [2:0] ctl_pilot_code,
  output logic       ctl_start,
  input  logic [3:0] ctl_busy,
  input  logic [3:0] ctl_done,
  input  logic [3:0] ctl_flag,
  input  logic [5:0] ctl_flag_tone [4],

  // Link
  input  logic       link_up,
  input  logic       write_idle,
  output logic       cs_commit,

  // Status
  output logic       busy,
  output logic       done,
  output logic       committed,
  output logic       flagged,
  output logic       start_refused,
  output logic       aborted,
  output logic       abort_refused,
  output logic [7:0] flag_tone
);

  typedef enum logic [2:0] {
    IDLE,
    ESTIMATE,
    SETTLE,
    EXTEND,
    FINISH,
    REPORT,
    ABORT
  } state_t;

  state_t     state;
  logic [4:0] settle_count;
  logic [3:0] busy_seen;
  logic [3:0] done_seen;
  logic [3:0] done_pulse;
  logic [3:0] flag_seen;
  logic [5:0] flag_tone_seen [4];
  logic [8:0] candidate [4];
  logic [8:0] lower_pair [2];
  logic [8:0] lowest;
  logic       start_accept;
  logic       abort_accept;
  logic       abort_end;

  // Register the partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '0;
      done_pulse <= '0;
      flag_seen <= '0;
    end else begin
      busy_seen <= ctl_busy;
      done_pulse <= ctl_done;
      flag_seen <= ctl_flag;
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      flag_tone_seen[partition] <= ctl_flag_tone[partition];
    end
  end

  // Accept a start only when idle and with a legal pilot length
  assign start_accept = start_request & ~start_abort & (state == IDLE) & (start_code <= 3'd4);

  // Accept an abort only before the partitions start
  assign abort_accept = start_request & start_abort & ((state == ESTIMATE) | (state == SETTLE));
  assign abort_end = (state == ABORT) & ~symbol_accept & ~distribute_busy;
  assign symbol_hold = abort_accept | (state == ABORT);

  // Step through the join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      done_seen <= '0;
      join_start <= 1'b0;
      ctl_start <= 1'b0;
      ctl_join_line <= '0;
      ctl_pilot_code <= '0;
    end else begin
      join_start <= start_accept;
      ctl_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start_accept) begin
            ctl_join_line <= start_line;
            ctl_pilot_code <= start_code;
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (abort_accept) begin
            state <= ABORT;
          end else if (all_accepted && !join_start) begin
            settle_count <= '0;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          // Give the last samples time to reach the correlators before the start
          if (!distribute_busy) begin
            settle_count <= settle_count + 5'd1;
          end
          if (abort_accept) begin
            state <= ABORT;
          end else if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            ctl_start <= 1'b1;
            done_seen <= '0;
            state <= EXTEND;
          end
        end
        EXTEND: begin
          done_seen <= done_seen | done_pulse;
          if ((&done_seen) && !(|busy_seen) && write_idle && !ctl_start) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= REPORT;
        end
        ABORT: begin
          // Wait for a symbol accepted before the abort to leave the distributor
          if (abort_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign estimating = (state == ESTIMATE) & ~join_start;

  // Find the lowest flagged store tone, tone 4m + p
  // The flags are levels that settle before the partitions report done, so
  // the comparison takes two registered steps.
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      candidate[partition] = {~flag_seen[partition], flag_tone_seen[partition], 2'(partition)};
    end
  end

  always_ff @(posedge clk) begin
    lower_pair[0] <= (candidate[1] < candidate[0]) ? candidate[1] : candidate[0];
    lower_pair[1] <= (candidate[3] < candidate[2]) ? candidate[3] : candidate[2];
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      lowest <= (lower_pair[1] < lower_pair[0]) ? lower_pair[1] : lower_pair[0];
    end
  end

  // Report the join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      committed <= 1'b0;
      flagged <= 1'b0;
      start_refused <= 1'b0;
      aborted <= 1'b0;
      abort_refused <= 1'b0;
      flag_tone <= '0;
      cs_commit <= 1'b0;
    end else begin
      cs_commit <= 1'b0;
      if (start_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        committed <= 1'b0;
        flagged <= 1'b0;
        start_refused <= 1'b0;
        aborted <= 1'b0;
        abort_refused <= 1'b0;
        flag_tone <= '0;
      end else if (abort_accept) begin
        aborted <= 1'b1;
      end else if (start_request && start_abort) begin
        abort_refused <= 1'b1;
      end else if (start_request) begin
        start_refused <= 1'b1;
      end
      if (abort_end) begin
        busy <= 1'b0;
      end
      if (state == REPORT) begin
        busy <= 1'b0;
        done <= 1'b1;
        flagged <= ~lowest[8];
        flag_tone <= lowest[8] ? 8'd0 : lowest[7:0];
        committed <= lowest[8] & link_up;
        cs_commit <= lowest[8] & link_up;
      end
    end
  end

endmodule
