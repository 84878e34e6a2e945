// Load engine

module join_load_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       join_line,

  input  logic             request_ready,
  output logic             load_req_valid,
  output logic [5:0]       load_req_tone,
  output logic [3:0]       load_req_row,
  output logic             load_req_half,

  input  logic             beat_valid,
  input  logic [63:0]      beat_data,
  input  logic [4:0]       beat_exp,

  output logic             load_push,
  output logic [1:0]       load_bank,
  output logic [6:0]       load_address,
  output logic [63:0]      load_data,
  output logic             load_exp_we,
  output logic [1:0]       load_exp_slot,
  output logic [3:0]       load_exp_row,
  output logic [4:0]       load_exp_data,
  input  logic [3:0]       load_written,
  input  logic [3:0][1:0]  load_written_slot,

  input  logic [3:0]       in_slot_release,
  output logic [3:0]       in_slot_full
);

  localparam int OUTSTANDING = 16;
  localparam int TAG_BITS = $clog2(OUTSTANDING);
  localparam logic [4:0] ZEROED_ROW_EXP = 5'b10000;

  logic        active;
  logic [6:0]  request_tone;
  logic [3:0]  request_row;
  logic        request_half;
  logic [1:0]  request_slot;
  logic        request_first;
  logic        request_allowed;
  logic        issue;
  logic [3:0]  slot_busy;
  logic [TAG_BITS:0] outstanding;

  logic [6:0]  tag [OUTSTANDING];
  logic [TAG_BITS-1:0] tag_head;
  logic [TAG_BITS-1:0] tag_tail;
  logic [6:0]  head_tag;
  logic [1:0]  beat;
  logic        last_beat;

  logic [1:0]  beat_slot;
  logic [3:0]  beat_row;
  logic        beat_half;
  logic        zero_row;
  logic        zero_entry;

  logic [3:0][2:0] written_count;
  logic [3:0][7:0] slot_words;

  // Decide whether a request may go out
  // A request is presented only when the ready seen two cycles earlier was
  // high, and every presented request is taken, so no request is repeated.
  assign request_slot = request_tone[1:0];
  assign request_first = (request_row == 4'd0) && !request_half;
  assign request_allowed = request_first ? !slot_busy[request_slot] : 1'b1;
  assign issue = active && !request_tone[6] && request_allowed && (outstanding < (TAG_BITS + 1)'(OUTSTANDING)) && request_ready;

  // Present requests at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_req_valid <= 1'b0;
    end else begin
      load_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_req_tone <= '0;
      load_req_row <= '0;
      load_req_half <= 1'b0;
    end else if (issue) begin
      load_req_tone <= request_tone[5:0];
      load_req_row <= request_row;
      load_req_half <= request_half;
    end
  end

  // Step through tones, rows and halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      request_tone <= '0;
      request_row <= '0;
      request_half <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      request_tone <= '0;
      request_row <= '0;
      request_half <= 1'b0;
    end else if (issue) begin
      request_half <= ~request_half;
      if (request_half) begin
        request_row <= request_row + 4'd1;
        if (request_row == 4'd15) begin
          request_tone <= request_tone + 7'd1;
        end
      end
    end else if (request_tone[6]) begin
      active <= 1'b0;
    end
  end

  // Track tags of outstanding requests
  always_ff @(posedge clk) begin
    if (issue) begin
      tag[tag_tail] <= {request_slot, request_row, request_half};
    end
  end

  assign head_tag = tag[tag_head];
  assign beat_slot = head_tag[6:5];
  assign beat_row = head_tag[4:1];
  assign beat_half = head_tag[0];
  assign last_beat = beat_valid && (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      beat <= '0;
      outstanding <= '0;
    end else begin
      if (issue) begin
        tag_tail <= tag_tail + 1'b1;
      end
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end
      if (last_beat) begin
        tag_head <= tag_head + 1'b1;
      end
      outstanding <= outstanding + {{TAG_BITS{1'b0}}, issue} - {{TAG_BITS{1'b0}}, last_beat};
    end
  end

  // Zero row j and column j of every row
  assign zero_row = beat_row == join_line;
  assign zero_entry = (beat_half == join_line[3]) && (beat == join_line[2:1]);

  assign load_push = beat_valid;
  assign load_bank = beat;
  assign load_address = {beat_slot, beat_row, beat_half};
  assign load_data[31:0] = (zero_row || (zero_entry && !join_line[0])) ? 32'd0 : beat_data[31:0];
  assign load_data[63:32] = (zero_row || (zero_entry && join_line[0])) ? 32'd0 : beat_data[63:32];

  // Write the row exponent, fixed for row j
  assign load_exp_we = beat_valid && (beat == 2'd0);
  assign load_exp_slot = beat_slot;
  assign load_exp_row = beat_row;
  assign load_exp_data = zero_row ? ZEROED_ROW_EXP : beat_exp;

  // Count words written into each slot
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      written_count[slot] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        written_count[slot] = written_count[slot] + {2'b0, load_written[bank] && (load_written_slot[bank] == 2'(slot))};
      end
    end
  end

  // Mark a slot full after its 128 words, free it on release
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_busy <= '0;
      in_slot_full <= '0;
      slot_words <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (issue && request_first && (request_slot == 2'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (in_slot_release[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
        if (in_slot_release[slot]) begin
          in_slot_full[slot] <= 1'b0;
        end else if (slot_words[slot] + {5'b0, written_count[slot]} == 8'd128) begin
          in_slot_full[slot] <= 1'b1;
        end
        if (slot_words[slot] + {5'b0, written_count[slot]} == 8'd128) begin
          slot_words[slot] <= '0;
        end else begin
          slot_words[slot] <= slot_words[slot] + {5'b0, written_count[slot]};
        end
      end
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

  // Check that every beat has a request
  property beat_expected;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (beat_valid !== 1'b1) || (outstanding != '0);
  endproperty

  assert property (beat_expected)
    else $error("join_load_engine %m: load beat without an outstanding request");
`endif

endmodule
