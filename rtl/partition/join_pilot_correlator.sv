// Pilot correlator

module join_pilot_correlator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_valid,
  input  logic [15:0]       sample_data,
  input  logic [3:0]        sample_line,
  input  logic [5:0]        sample_tone,
  input  logic              sample_sign_line,
  input  logic              sample_sign_join,
  input  logic              sample_first,
  input  logic [3:0]        join_line,
  input  logic              hold,
  output logic              ready_next,
  output logic              idle,
  output logic              read_enable,
  output logic [5:0]        read_tone,
  output logic [3:0]        read_word,
  input  logic [3:0][63:0]  bank_data,
  output logic              write_enable,
  output logic [5:0]        write_tone,
  output logic [3:0]        write_word,
  output logic [3:0][63:0]  write_data
);

  localparam int DEPTH = 4;

  // Queue entry
  typedef struct packed {
    logic [15:0] data;
    logic [3:0]  line;
    logic [5:0]  tone;
    logic        sign_line;
    logic        sign_join;
    logic        first;
  } sample_t;

  sample_t     entry [DEPTH];
  sample_t     head_sample;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;
  logic        issue;

  logic [15:0] held_join;
  logic        is_join;
  logic [15:0] row_source;
  logic [8:0]  column_real;
  logic [8:0]  column_imag;
  logic [8:0]  row_real;
  logic [8:0]  row_imag;

  logic        stage_valid;
  logic [5:0]  stage_tone;
  logic [3:0]  stage_line;
  logic        stage_first;
  logic [8:0]  stage_column_real;
  logic [8:0]  stage_column_imag;
  logic [8:0]  stage_row_real;
  logic [8:0]  stage_row_imag;

  // Queue samples as they arrive
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      entry[tail] <= '{data: sample_data, line: sample_line, tone: sample_tone, sign_line: sample_sign_line, sign_join: sample_sign_join, first: sample_first};
    end
  end

  // Issue one read-modify-write every two cycles
  assign head_sample = entry[head];
  assign issue = (occupancy != 3'd0) && !stage_valid && !hold;
  assign occupancy_next = occupancy + {2'b0, sample_valid} - {2'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (sample_valid) begin
        tail <= tail + 2'd1;
      end
      if (issue) begin
        head <= head + 2'd1;
      end
      occupancy <= occupancy_next;
      stage_valid <= issue;
    end
  end

  // Keep room for the samples still on their way when ready falls
  assign ready_next = (occupancy_next <= 3'd1) && !hold;
  assign idle = (occupancy == 3'd0) && !stage_valid && !sample_valid;

  // Read the word of line k
  assign read_enable = issue;
  assign read_tone = head_sample.tone;
  assign read_word = head_sample.line;

  // Sign-extend before negating, since -(-128) needs nine bits
  assign is_join = head_sample.line == join_line;
  assign row_source = is_join ? head_sample.data : held_join;
  assign column_real = head_sample.sign_join ? -{head_sample.data[7], head_sample.data[7:0]} : {head_sample.data[7], head_sample.data[7:0]};
  assign column_imag = head_sample.sign_join ? -{head_sample.data[15], head_sample.data[15:8]} : {head_sample.data[15], head_sample.data[15:8]};
  assign row_real = head_sample.sign_line ? -{row_source[7], row_source[7:0]} : {row_source[7], row_source[7:0]};
  assign row_imag = head_sample.sign_line ? -{row_source[15], row_source[15:8]} : {row_source[15], row_source[15:8]};

  // Hold the joining line's sample for the rest of the tone
  always_ff @(posedge clk) begin
    if (issue && is_join) begin
      held_join <= head_sample.data;
    end
  end

  // Register the operands for the write cycle
  always_ff @(posedge clk) begin
    if (issue) begin
      stage_tone <= head_sample.tone;
      stage_line <= head_sample.line;
      stage_first <= head_sample.first;
      stage_column_real <= column_real;
      stage_column_imag <= column_imag;
      stage_row_real <= row_real;
      stage_row_imag <= row_imag;
    end
  end

  // Add to the word read, or write it on the first symbol
  function automatic logic [15:0] accumulate(input logic [15:0] old, input logic [8:0] operand, input logic first);
    logic [15:0] extended;
    extended = {{7{operand[8]}}, operand};
    return first ? extended : old + extended;
  endfunction

  // Give each bank its own adders, which keeps the bank select out of the
  // read-modify-write cycle
  assign write_enable = stage_valid;
  assign write_tone = stage_tone;
  assign write_word = stage_line;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_data[bank][15:0] = accumulate(bank_data[bank][15:0], stage_column_real, stage_first);
    assign write_data[bank][31:16] = accumulate(bank_data[bank][31:16], stage_column_imag, stage_first);
    assign write_data[bank][47:32] = accumulate(bank_data[bank][47:32], stage_row_real, stage_first);
    assign write_data[bank][63:48] = accumulate(bank_data[bank][63:48], stage_row_imag, stage_first);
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

  // Check the queue
  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (sample_valid !== 1'b1) || (occupancy < 3'(DEPTH)) || (issue === 1'b1);
  endproperty

  assert property (no_overflow)
    else $error("join_pilot_correlator %m: sample arrived at a full queue");
`endif

endmodule
