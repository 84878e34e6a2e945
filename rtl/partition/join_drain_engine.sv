// Drain engine

module join_drain_engine (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [3:0]             join_line,

  input  logic [3:0]             out_slot_written,
  output logic [3:0]             out_slot_free,
  input  logic [3:0]             out_wr_en,
  input  logic [3:0][15:0][4:0]  out_exp,

  output logic                   drain_rd_en,
  output logic [6:0]             drain_rd_addr,
  input  logic [3:0][63:0]       drain_rd_data,

  input  logic                   beat_ready,
  output logic                   drain_valid,
  output logic [63:0]            drain_data,
  output logic [5:0]             drain_tone,
  output logic [3:0]             drain_row,
  output logic                   drain_half,
  output logic [4:0]             drain_exp,

  output logic                   active,
  output logic                   done
);

  // Half row held for its four beats
  typedef struct packed {
    logic [5:0] tone;
    logic [3:0] row;
    logic       half;
    logic [4:0] exp;
    logic       last;
  } half_row_t;

  logic [3:0]       pending;
  logic [6:0]       tone;
  logic [3:0]       position;
  logic             half;
  logic [1:0]       slot;
  logic [3:0]       row;
  logic             last_read;
  logic             read;
  logic [1:0]       reserved;
  logic             buffer_free;

  logic             fill_valid;
  half_row_t        fill_tag;
  logic             fill_pointer;

  logic [1:0]       buffer_valid;
  logic [3:0][63:0] buffer_word [2];
  half_row_t        buffer_tag [2];
  logic             send_pointer;
  logic [1:0]       send_beat;
  logic             send;
  logic             send_last;

  // Order rows as written: row j first, then the others ascending
  assign slot = tone[1:0];
  assign row = (position == 4'd0) ? join_line : (((position - 4'd1) < join_line) ? position - 4'd1 : position);
  assign last_read = (position == 4'd15) && half;

  // Read a half row in a cycle without output-batch writes
  assign buffer_free = (reserved != 2'd2) || (send && (send_beat == 2'd3));
  assign read = active && !tone[6] && pending[slot] && buffer_free && (out_wr_en == 4'd0);
  assign drain_rd_en = read;
  assign drain_rd_addr = {slot, row, half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tone <= '0;
      position <= '0;
      half <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      tone <= '0;
      position <= '0;
      half <= 1'b0;
    end else begin
      if (read) begin
        half <= ~half;
        if (half) begin
          position <= position + 4'd1;
          if (position == 4'd15) begin
            tone <= tone + 7'd1;
          end
        end
      end
      if (done) begin
        active <= 1'b0;
      end
    end
  end

  // Free a slot once its last half row is read
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (out_slot_written[index]) begin
          pending[index] <= 1'b1;
        end else if (read && last_read && (slot == 2'(index))) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  assign out_slot_free = ~pending;

  // Note the half row in flight from the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      fill_tag <= '{tone: tone[5:0], row: row, half: half, exp: out_exp[slot][row], last: (tone == 7'd63) && last_read};
    end
  end

  // Capture the four macro outputs
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      buffer_word[fill_pointer] <= drain_rd_data;
      buffer_tag[fill_pointer] <= fill_tag;
    end
  end

  // Send beats only after a ready seen two cycles earlier
  assign send = buffer_valid[send_pointer] && beat_ready;
  assign send_last = send && (send_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      fill_pointer <= 1'b0;
      send_pointer <= 1'b0;
      send_beat <= '0;
      reserved <= '0;
      drain_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (fill_valid) begin
        buffer_valid[fill_pointer] <= 1'b1;
        fill_pointer <= ~fill_pointer;
      end
      if (send) begin
        send_beat <= send_beat + 2'd1;
      end
      if (send_last) begin
        buffer_valid[send_pointer] <= 1'b0;
        send_pointer <= ~send_pointer;
      end
      reserved <= reserved + {1'b0, read} - {1'b0, send_last};
      drain_valid <= send;
      done <= send_last && buffer_tag[send_pointer].last;
    end
  end

  // Beat registers at the pins
  always_ff @(posedge clk) begin
    if (send) begin
      drain_data <= buffer_word[send_pointer][send_beat];
    end
  end

  // Reset the tags, so that every control output of the partition is known after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_tone <= '0;
      drain_row <= '0;
      drain_half <= 1'b0;
      drain_exp <= '0;
    end else if (send) begin
      drain_tone <= buffer_tag[send_pointer].tone;
      drain_row <= buffer_tag[send_pointer].row;
      drain_half <= buffer_tag[send_pointer].half;
      drain_exp <= buffer_tag[send_pointer].exp;
    end
  end

endmodule
