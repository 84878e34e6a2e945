// Extend sequencer and lane schedule

module join_extend_sequencer
  import join_extend_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [3:0]              join_line,
  input  logic [3:0]              in_slot_full,
  input  logic [3:0]              out_slot_free,
  input  logic [6:0]              loaded_count,
  output logic                    launch,
  output logic                    launch_p1,
  output logic [1:0]              launch_slot,
  output logic                    frame_p1,
  output logic [8:0]              frame_cycle,
  output logic [1:0]              frame_slot,
  output logic                    pass1_end,
  output lane_op_t [LANES-1:0]    issue_operation,
  output logic [3:0]              in_rd_en,
  output logic [3:0][6:0]         in_rd_addr,
  output logic [3:0]              in_slot_release
);

  // Frame state
  logic              frame_active;
  logic [SLOT_BITS-1:0] slot_base;
  logic              frame_p2;
  logic [1:0]        p2_slot;
  logic              running;
  logic [8:0]        frame_last;
  logic [6:0]        next_tone;
  logic              frame_end;
  logic              pending;
  logic              can_start;

  assign frame_end = !frame_active || frame_cycle == frame_last;
  assign pending = frame_active && frame_p1;
  // Take a full slot two cycles late, since its block exponent is registered twice
  logic [3:0] slot_full;
  logic [3:0] slot_full_late;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_full_late <= '0;
    end else begin
      slot_full <= in_slot_full;
      slot_full_late <= slot_full & in_slot_full;
    end
  end

  assign can_start = running && next_tone < 7'd64 && slot_full_late[next_tone[1:0]] && in_slot_full[next_tone[1:0]] && out_slot_free[next_tone[1:0]] && loaded_count > next_tone;
  assign launch = frame_end && (pending || can_start);
  assign launch_p1 = can_start;
  assign launch_slot = next_tone[1:0];
  assign pass1_end = frame_active && frame_p1 && frame_cycle == 9'(PERIOD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_active <= 1'b0;
      frame_p1 <= 1'b0;
      frame_p2 <= 1'b0;
      next_tone <= '0;
    end else if (start) begin
      running <= 1'b1;
      frame_active <= 1'b0;
      frame_p1 <= 1'b0;
      frame_p2 <= 1'b0;
      next_tone <= '0;
    end else if (launch) begin
      frame_active <= 1'b1;
      frame_p1 <= can_start;
      frame_p2 <= pending;
      if (can_start) begin
        next_tone <= next_tone + 7'd1;
      end
    end else if (frame_end) begin
      frame_active <= 1'b0;
      frame_p1 <= 1'b0;
      frame_p2 <= 1'b0;
      if (next_tone == 7'd64) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      frame_cycle <= '0;
      slot_base <= '0;
      p2_slot <= frame_slot;
      if (can_start) begin
        frame_slot <= next_tone[1:0];
        frame_last <= 9'(PERIOD - 1);
      end else begin
        frame_last <= 9'(DRAIN_LAST_CYCLE);
      end
    end else begin
      frame_cycle <= frame_cycle + 9'd1;
      slot_base <= slot_base + SLOT_BITS'(LANES);
    end
  end

  // Decode the operation of every lane
  lane_op_t [LANES-1:0] decode;
  logic [LANES-1:0]     lane_read;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_BITS-1:0] slot;
      logic [8:0]           pass1_index;
      logic [7:0]           pass2_index;
      logic                 in_pass1;
      logic                 in_pass2;
      logic [3:0]           order;
      slot = slot_base + SLOT_BITS'(lane);
      in_pass1 = slot < SLOT_BITS'(PASS2_SLOT) || (slot >= SLOT_BITS'(PASS2_END) && slot < SLOT_BITS'(768));
      in_pass2 = slot >= SLOT_BITS'(PASS2_SLOT) && slot < SLOT_BITS'(PASS2_END);
      pass1_index = (slot < SLOT_BITS'(PASS2_SLOT)) ? slot[8:0] : 9'(slot - SLOT_BITS'(256));
      pass2_index = 8'(slot - SLOT_BITS'(PASS2_SLOT));
      order = pass2_index[7:4];
      decode[lane] = '0;
      if (in_pass2) begin
        decode[lane].valid = frame_active && frame_p2;
        decode[lane].pass2 = 1'b1;
        decode[lane].slot = p2_slot;
        decode[lane].order = order;
        decode[lane].entry = pass2_index[3:0];
        decode[lane].join_row = order == 4'd0;
        if (order == 4'd0) begin
          decode[lane].row = join_line;
        end else if (order - 4'd1 < join_line) begin
          decode[lane].row = order - 4'd1;
        end else begin
          decode[lane].row = order;
        end
      end else begin
        decode[lane].valid = frame_active && frame_p1 && in_pass1;
        decode[lane].pass2 = 1'b0;
        decode[lane].slot = frame_slot;
        decode[lane].row = pass1_index[8:5];
        decode[lane].entry = {pass1_index[4:2], pass1_index[0]};
        decode[lane].w_op = pass1_index[1];
        decode[lane].join_row = pass1_index[8:5] == join_line;
        decode[lane].row_first = pass1_index[4:0] == 5'd0;
        decode[lane].row_last = pass1_index[4:0] == 5'd29;
      end
      lane_read[lane] = decode[lane].valid && !(decode[lane].pass2 && decode[lane].join_row);
    end
  end

  // Address the input banks, the first lane that reads a bank sets its address
  logic [3:0]      bank_read;
  logic [3:0][6:0] bank_addr;

  always_comb begin
    bank_read = '0;
    bank_addr = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_read[lane]) begin
        bank_read[decode[lane].entry[2:1]] = 1'b1;
        bank_addr[decode[lane].entry[2:1]] = {decode[lane].slot, decode[lane].row, decode[lane].entry[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_rd_en <= '0;
      in_slot_release <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        issue_operation[lane] <= '0;
      end
    end else begin
      in_rd_en <= bank_read;
      issue_operation <= decode;
      in_slot_release <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_operation[lane].valid && issue_operation[lane].pass2 && issue_operation[lane].order == 4'd15 && issue_operation[lane].entry == 4'd15) begin
          in_slot_release[issue_operation[lane].slot] <= 1'b1;
        end
      end
    end
    in_rd_addr <= bank_addr;
  end

`ifndef SYNTHESIS
  // Check only after a reset of eight cycles or more has acted. Flops may start at any
  // value, and the reset pipeline may first pass short pulses that clear only part of them.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8)
      reset_seen <= 1'b1;
  end

  // Check that the schedule never meets two addresses on one bank
  always_ff @(posedge clk) begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        if (reset_seen && rst_n && lane_read[first] && lane_read[second] && decode[first].entry[2:1] == decode[second].entry[2:1]) begin
          assert ({decode[first].slot, decode[first].row, decode[first].entry[3]} == {decode[second].slot, decode[second].row, decode[second].entry[3]})
            else $error("join_extend_sequencer: bank conflict in lanes %0d and %0d", first, second);
        end
      end
    end
  end
`endif

endmodule
