// Drain collection buffer of one partition

module join_drain_buffer #(
  parameter int ENTRIES = 3,
  parameter int READY_SLACK = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Drain beats of the partition
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [63:0]  drain_data,
  input  logic [5:0]   drain_tone,
  input  logic [3:0]   drain_row,
  input  logic         drain_half,
  input  logic [4:0]   drain_exp,

  // Half rows to the write link
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [15:0]  head_tag,
  input  logic         pop
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int CAPACITY = 4 * ENTRIES;

  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic [15:0]             beat_tag;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0]              beat;
  logic [POINTER_BITS:0]   complete;
  logic [4*ENTRIES-1:0]    slot_clk;
  logic [63:0]             slot_data [4*ENTRIES];
  logic [15:0]             entry_tag [ENTRIES];
  logic                    entry_done;
  logic [POINTER_BITS:0]   complete_after_done;
  logic [5:0]              stored_beats;

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      beat_data <= drain_data;
      beat_tag <= {drain_tone, drain_row, drain_half, drain_exp};
    end
  end

  // Store each column pair behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      join_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && (write_pointer == POINTER_BITS'(entry)) && (beat == 2'(slot))),
        .test_enable (test_enable),
        .reset_n_sync(rst_n),
        .gated_clk   (slot_clk[4*entry+slot])
      );

      logic [63:0] stored_pair;

      always_ff @(posedge slot_clk[4*entry+slot]) begin
        stored_pair <= beat_data;
      end

      assign slot_data[4*entry+slot] = stored_pair;
    end

    // Take the tag from the first beat of the half row
    always_ff @(posedge clk) begin
      if (beat_valid && (write_pointer == POINTER_BITS'(entry)) && (beat == 2'd0)) begin
        entry_tag[entry] <= beat_tag;
      end
    end
  end

  // Advance after the fourth beat
  // The pop arrives late from the write arbiter, so it only selects between
  // two counts formed beforehand, and a flop tells whether a half row waits.
  assign entry_done = beat_valid & (beat == 2'd3);
  assign complete_after_done = complete + (POINTER_BITS+1)'(entry_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat <= '0;
      complete <= '0;
      head_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end
      if (entry_done) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      complete <= pop ? complete_after_done - 1'b1 : complete_after_done;
      head_valid <= pop ? (complete_after_done > (POINTER_BITS+1)'(1)) : (complete_after_done != '0);
    end
  end

  // Present the oldest complete half row
  always_comb begin
    head_tag = entry_tag[0];
    for (int slot = 0; slot < 4; slot++) begin
      head_data[64*slot +: 64] = slot_data[slot];
    end
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_tag = entry_tag[entry];
        for (int slot = 0; slot < 4; slot++) begin
          head_data[64*slot +: 64] = slot_data[4*entry+slot];
        end
      end
    end
  end

  // Keep room for the beats still in flight when ready falls
  assign stored_beats = 6'(4 * int'(complete)) + 6'(beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= (int'(stored_beats) + int'(beat_valid) + READY_SLACK + 1 <= CAPACITY);
    end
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

  // Check the partition's flow control
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(beat_valid && int'(stored_beats) == CAPACITY))
        else $error("join_drain_buffer %m: drain beat without room");
      assert (!(pop && !head_valid))
        else $error("join_drain_buffer %m: pop without a half row");
    end
  end
`endif

endmodule
