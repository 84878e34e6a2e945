// Estimate operands of the extension

module join_extend_operands
  import join_extend_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [3:0]                   join_line,
  input  logic [2:0]                   pilot_code,
  output logic                         est_rd_en,
  output logic [5:0]                   est_rd_tone,
  output logic [3:0]                   est_rd_word,
  input  logic [63:0]                  est_rd_data,
  input  logic [3:0][15:0][4:0]        in_exp,
  input  logic                         launch,
  input  logic                         launch_p1,
  input  logic [1:0]                   launch_slot,
  input  logic                         frame_p1,
  input  logic [8:0]                   frame_cycle,
  input  logic [1:0]                   frame_slot,
  input  logic                         pass1_end,
  output logic [6:0]                   loaded_count,
  output logic [1:0][15:0][31:0]       column_operand,
  output logic [15:0][35:0]            row_operand,
  output logic signed [5:0]            chain_exp,
  output logic signed [5:0]            frame_exp,
  output logic signed [SCHUR_BITS-1:0] d_chain_re,
  output logic signed [SCHUR_BITS-1:0] d_chain_im
);

  // Scale an accumulator by 2^(4 - pilot code) and saturate to 16 bits
  logic [2:0] scale_amount;
  always_ff @(posedge clk) begin
    scale_amount <= 3'd4 - pilot_code;
  end

  function automatic logic [15:0] scale(input logic [15:0] value, input logic [2:0] amount);
    logic signed [20:0] wide;
    wide = 21'($signed(value)) <<< amount;
    if (wide > 21'sd32767) begin
      return 16'h7FFF;
    end else if (wide < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return wide[15:0];
    end
  endfunction

  // Fetch the 16 estimate words of a tone
  logic       fetch_active;
  logic [3:0] fetch_word;
  logic [6:0] fetch_tone;
  logic [6:0] cq_count;
  logic       data_valid;
  logic [3:0] data_word;
  logic       data_parity;
  logic       word_valid;
  logic [3:0] word_index;
  logic       word_parity;
  logic [63:0] word_data;
  logic       fetch_allowed;

  assign fetch_allowed = !fetch_active && fetch_tone < 7'd64 && fetch_tone <= cq_count && fetch_tone == loaded_count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_active <= 1'b0;
      fetch_word <= '0;
      fetch_tone <= '0;
      loaded_count <= '0;
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_valid <= fetch_active;
      word_valid <= data_valid;
      if (fetch_allowed) begin
        fetch_active <= 1'b1;
        fetch_word <= '0;
      end else if (fetch_active) begin
        fetch_word <= fetch_word + 4'd1;
        if (fetch_word == 4'd15) begin
          fetch_active <= 1'b0;
          fetch_tone <= fetch_tone + 7'd1;
        end
      end
      if (word_valid && word_index == 4'd15) begin
        loaded_count <= loaded_count + 7'd1;
      end
    end
    data_word <= fetch_word;
    data_parity <= fetch_tone[0];
    word_index <= data_word;
    word_parity <= data_parity;
    word_data <= est_rd_data;
  end

  assign est_rd_en = fetch_active;
  assign est_rd_tone = fetch_tone[5:0];
  assign est_rd_word = fetch_word;

  // Store b, c and d from the registered estimate word
  logic [15:0][31:0] row_value;
  logic [1:0][31:0]  d_value;
  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_index == join_line) begin
        column_operand[word_parity][word_index] <= '0;
        row_value[word_index] <= '0;
        d_value[word_parity] <= {scale(word_data[31:16], scale_amount), scale(word_data[15:0], scale_amount)};
      end else begin
        column_operand[word_parity][word_index] <= {scale(word_data[31:16], scale_amount), scale(word_data[15:0], scale_amount)};
        row_value[word_index] <= {scale(word_data[63:48], scale_amount), scale(word_data[47:32], scale_amount)};
      end
    end
  end

  // Block exponent of every slot, the largest row exponent other than j, two cycles behind in_exp
  logic signed [5:0] slot_exp [4];
  logic signed [5:0] slot_quarter [4][4];
  logic signed [5:0] launch_exp;

  function automatic logic signed [5:0] larger(input logic signed [5:0] first, input logic signed [5:0] second);
    return (first > second) ? first : second;
  endfunction

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic signed [5:0] leaf [4];
        for (int row = 0; row < 4; row++) begin
          leaf[row] = (4'(4 * quarter + row) == join_line) ? -6'sd16 : 6'($signed(in_exp[slot][4 * quarter + row]));
        end
        slot_quarter[slot][quarter] <= larger(larger(leaf[0], leaf[1]), larger(leaf[2], leaf[3]));
      end
      slot_exp[slot] <= larger(larger(slot_quarter[slot][0], slot_quarter[slot][1]), larger(slot_quarter[slot][2], slot_quarter[slot][3]));
    end
  end
  assign launch_exp = slot_exp[launch_slot];

  always_ff @(posedge clk) begin
    if (launch && launch_p1) begin
      frame_exp <= launch_exp;
    end
  end

  // Align d to the block exponent, LSB 2^-22 in units 2^E
  logic signed [SCHUR_BITS-1:0] d_frame_re;
  logic signed [SCHUR_BITS-1:0] d_frame_im;
  logic signed [SCHUR_BITS-1:0] d_scaled_re;
  logic signed [SCHUR_BITS-1:0] d_scaled_im;
  logic [31:0]                  d_current;

  assign d_current = d_value[frame_slot[0]];
  assign d_scaled_re = SCHUR_BITS'(32'sd32768 + 32'($signed(d_current[15:0]))) <<< 7;
  assign d_scaled_im = SCHUR_BITS'($signed(d_current[31:16])) <<< 7;

  always_ff @(posedge clk) begin
    if (frame_p1 && frame_cycle == 9'd1) begin
      if (frame_exp >= 0) begin
        d_frame_re <= d_scaled_re >>> frame_exp;
        d_frame_im <= d_scaled_im >>> frame_exp;
      end else begin
        d_frame_re <= d_scaled_re <<< (-frame_exp);
        d_frame_im <= d_scaled_im <<< (-frame_exp);
      end
    end
    if (pass1_end) begin
      d_chain_re <= d_frame_re;
      d_chain_im <= d_frame_im;
      chain_exp <= frame_exp;
    end
  end

  // Align c to the block exponent, one row a cycle in frame cycles 1 to 16
  logic [3:0]        cq_row;
  logic signed [5:0] cq_shift;
  logic signed [17:0] cq_re;
  logic signed [17:0] cq_im;
  logic              cq_step;

  assign cq_step = frame_p1 && frame_cycle >= 9'd1 && frame_cycle <= 9'd16;
  assign cq_row = 4'(frame_cycle - 9'd1);
  assign cq_shift = frame_exp - 6'($signed(in_exp[frame_slot][cq_row]));
  assign cq_re = (18'($signed(row_value[cq_row][15:0])) <<< 2) >>> cq_shift;
  assign cq_im = (18'($signed(row_value[cq_row][31:16])) <<< 2) >>> cq_shift;

  always_ff @(posedge clk) begin
    if (cq_step) begin
      if (cq_row == join_line) begin
        row_operand[cq_row] <= '0;
      end else begin
        row_operand[cq_row] <= {cq_im, cq_re};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cq_count <= '0;
    end else if (cq_step && cq_row == 4'd15) begin
      cq_count <= cq_count + 7'd1;
    end
  end

endmodule
