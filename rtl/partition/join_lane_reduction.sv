// Lane reduction of u and w

module join_lane_reduction
  import join_extend_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  lane_op_t [LANES-1:0]                   operation,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0]     product_re,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0]     product_im,
  input  logic [3:0]                             join_line,
  input  logic signed [5:0]                      block_exp,
  output logic                                   u_done,
  output logic [3:0]                             u_row,
  output logic [1:0]                             u_slot,
  output logic signed [SUM_BITS-1:0]             u_re,
  output logic signed [SUM_BITS-1:0]             u_im,
  input  logic [15:0][35:0]                      row_operand,
  output logic [35:0]                            u_c,
  output logic                                   last_accumulation,
  output logic [15:0][35:0]                      y_file,
  output logic [18:0]                            y_sum_max,
  output logic                                   y_saturated
);

  localparam int TERM_BITS = PRODUCT_BITS - 14;

  logic signed [TERM_BITS-1:0] term_re [LANES];
  logic signed [TERM_BITS-1:0] term_im [LANES];
  logic [LANES-1:0]                       is_u;
  logic [LANES-1:0]                       is_w;

  // Truncate the products to the accumulator LSB
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      term_re[lane] = TERM_BITS'($signed(product_re[lane]) >>> 14);
      term_im[lane] = TERM_BITS'($signed(product_im[lane]) >>> 14);
      is_u[lane] = operation[lane].valid && !operation[lane].pass2 && !operation[lane].w_op;
      is_w[lane] = operation[lane].valid && !operation[lane].pass2 && operation[lane].w_op;
    end
  end

  // Row sums of u, one channel for each row parity, the lane sum registered ahead of the accumulator
  logic signed [SUM_BITS-1:0] u_run_re [2];
  logic signed [SUM_BITS-1:0] u_run_im [2];
  logic signed [SUM_BITS-1:0] lane_sum_re [2];
  logic signed [SUM_BITS-1:0] lane_sum_im [2];
  logic signed [SUM_BITS-1:0] sum_re_q [2];
  logic signed [SUM_BITS-1:0] sum_im_q [2];
  logic [1:0]                 u_active;
  logic [1:0]                 u_first;
  logic [1:0]                 u_last;
  logic [1:0][3:0]            u_last_row;
  logic [1:0][1:0]            u_last_slot;
  logic [1:0]                 active_q;
  logic [1:0]                 first_q;
  logic [1:0]                 last_q;
  logic [1:0][3:0]            last_row_q;
  logic [1:0][1:0]            last_slot_q;

  // Term of one lane for one row parity, zero for a lane that does not exist
  function automatic logic signed [TERM_BITS-1:0] masked(input int lane, input logic parity, input logic imaginary);
    if (lane >= LANES) begin
      return '0;
    end else if (is_u[lane] && operation[lane].row[0] == parity) begin
      return imaginary ? term_im[lane] : term_re[lane];
    end else begin
      return '0;
    end
  endfunction

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      u_active[parity] = 1'b0;
      u_first[parity] = 1'b0;
      u_last[parity] = 1'b0;
      u_last_row[parity] = '0;
      u_last_slot[parity] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (is_u[lane] && operation[lane].row[0] == parity[0]) begin
          u_active[parity] = 1'b1;
          u_first[parity] = u_first[parity] | operation[lane].row_first;
          if (operation[lane].row_last) begin
            u_last[parity] = 1'b1;
            u_last_row[parity] = operation[lane].row;
            u_last_slot[parity] = operation[lane].slot;
          end
        end
      end
      lane_sum_re[parity] = SUM_BITS'(masked(0, parity[0], 1'b0)) + SUM_BITS'(masked(1, parity[0], 1'b0)) + SUM_BITS'(masked(2, parity[0], 1'b0)) + SUM_BITS'(masked(3, parity[0], 1'b0)) + SUM_BITS'(masked(4, parity[0], 1'b0));
      lane_sum_im[parity] = SUM_BITS'(masked(0, parity[0], 1'b1)) + SUM_BITS'(masked(1, parity[0], 1'b1)) + SUM_BITS'(masked(2, parity[0], 1'b1)) + SUM_BITS'(masked(3, parity[0], 1'b1)) + SUM_BITS'(masked(4, parity[0], 1'b1));
    end
  end

  logic signed [SUM_BITS-1:0] u_next_re [2];
  logic signed [SUM_BITS-1:0] u_next_im [2];
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      u_next_re[parity] = (first_q[parity] ? SUM_BITS'(8) : u_run_re[parity]) + sum_re_q[parity];
      u_next_im[parity] = (first_q[parity] ? SUM_BITS'(8) : u_run_im[parity]) + sum_im_q[parity];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      last_q <= '0;
    end else begin
      active_q <= u_active;
      last_q <= u_last;
    end
    first_q <= u_first;
    last_row_q <= u_last_row;
    last_slot_q <= u_last_slot;
    for (int parity = 0; parity < 2; parity++) begin
      sum_re_q[parity] <= lane_sum_re[parity];
      sum_im_q[parity] <= lane_sum_im[parity];
      if (active_q[parity]) begin
        u_run_re[parity] <= u_next_re[parity];
        u_run_im[parity] <= u_next_im[parity];
      end
    end
  end

  // Report a finished row with its sum registered for the multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_done <= 1'b0;
    end else begin
      u_done <= |last_q;
    end
    u_re <= last_q[1] ? u_next_re[1] : u_next_re[0];
    u_im <= last_q[1] ? u_next_im[1] : u_next_im[0];
    u_row <= last_q[1] ? last_row_q[1] : last_row_q[0];
    u_slot <= last_q[1] ? last_slot_q[1] : last_slot_q[0];
    u_c <= row_operand[last_q[1] ? last_row_q[1] : last_row_q[0]];
  end

  // Column sums of w, one channel for each column mod 4
  logic signed [SUM_BITS-1:0]       w_re [16];
  logic signed [SUM_BITS-1:0]       w_im [16];
  logic [3:0]                       w_active;
  logic [3:0][3:0]                  w_column;
  logic [3:0][3:0]                  w_row;
  logic signed [TERM_BITS-1:0]      w_term_re [4];
  logic signed [TERM_BITS-1:0]      w_term_im [4];
  logic signed [SUM_BITS-1:0]       w_sum_re [4];
  logic signed [SUM_BITS-1:0]       w_sum_im [4];

  // Pick the lane of every channel, registered ahead of the accumulator
  logic [3:0]                  pick_active;
  logic [3:0][3:0]             pick_column;
  logic [3:0][3:0]             pick_row;
  logic signed [TERM_BITS-1:0] pick_re [4];
  logic signed [TERM_BITS-1:0] pick_im [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      pick_active[channel] = 1'b0;
      pick_column[channel] = '0;
      pick_row[channel] = '0;
      pick_re[channel] = '0;
      pick_im[channel] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (is_w[lane] && operation[lane].entry[1:0] == channel[1:0]) begin
          pick_active[channel] = 1'b1;
          pick_column[channel] = operation[lane].entry;
          pick_row[channel] = operation[lane].row;
          pick_re[channel] = term_re[lane];
          pick_im[channel] = term_im[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active <= '0;
    end else begin
      w_active <= pick_active;
    end
    w_column <= pick_column;
    w_row <= pick_row;
    for (int channel = 0; channel < 4; channel++) begin
      w_term_re[channel] <= pick_re[channel];
      w_term_im[channel] <= pick_im[channel];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      if (w_row[channel] == 4'd0) begin
        w_sum_re[channel] = SUM_BITS'(8) + SUM_BITS'(w_term_re[channel]);
        w_sum_im[channel] = SUM_BITS'(8) + SUM_BITS'(w_term_im[channel]);
      end else begin
        w_sum_re[channel] = w_re[{w_column[channel][3:2], channel[1:0]}] + SUM_BITS'(w_term_re[channel]);
        w_sum_im[channel] = w_im[{w_column[channel][3:2], channel[1:0]}] + SUM_BITS'(w_term_im[channel]);
      end
    end
  end

  // Write the column sums
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (w_active[channel] && w_column[channel][3:2] == quarter[1:0]) begin
          w_re[4 * quarter + channel] <= w_sum_re[channel];
          w_im[4 * quarter + channel] <= w_sum_im[channel];
        end
      end
    end
  end

  // Mark the last accumulation of pass 1
  assign last_accumulation = w_active[3] && w_row[3] == 4'd15 && w_column[3] == 4'd15;

  // Hold the final sums of the last row for conversion
  logic [3:0]                      final_valid;
  logic [3:0][3:0]                 final_column;
  logic signed [SUM_BITS-1:0]      final_re [4];
  logic signed [SUM_BITS-1:0]      final_im [4];
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        final_valid[channel] <= w_active[channel] && w_row[channel] == 4'd15;
      end
    end
    final_column <= w_column;
    final_re <= w_sum_re;
    final_im <= w_sum_im;
  end

  // Convert w to y, LSB 2^-16, shifting in one cycle and clipping in the next
  logic signed [5:0]           y_shift;
  logic signed [SUM_BITS+11:0] shifted_re [4];
  logic signed [SUM_BITS+11:0] shifted_im [4];
  logic [3:0]                  shift_valid;
  logic [3:0][3:0]             shift_column;
  logic                        shift_first;
  logic signed [17:0]          y_re [4];
  logic signed [17:0]          y_im [4];
  logic [3:0]                  y_hit;

  // Capture the block exponent with the first column of the last row, since the
  // next tone's exponent replaces it before the last columns are converted.
  always_ff @(posedge clk) begin
    if (pick_active[0] && pick_row[0] == 4'd15 && pick_column[0] == 4'd0) begin
      y_shift <= block_exp - 6'sd4;
    end
  end

  function automatic logic signed [SUM_BITS+11:0] align(input logic signed [SUM_BITS-1:0] value, input logic signed [5:0] amount);
    if (amount >= 0) begin
      return (SUM_BITS+12)'(value) <<< amount;
    end else begin
      return (SUM_BITS+12)'(value) >>> (-amount);
    end
  endfunction

  function automatic logic signed [18:0] clip(input logic signed [SUM_BITS+11:0] wide);
    if (wide > (SUM_BITS+12)'(131071)) begin
      return {1'b1, 18'h1FFFF};
    end else if (wide < -(SUM_BITS+12)'(131072)) begin
      return {1'b1, 18'h20000};
    end else begin
      return {1'b0, wide[17:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= '0;
    end else begin
      shift_valid <= final_valid;
    end
    shift_column <= final_column;
    shift_first <= final_valid[0] && final_column[0] == 4'd0;
    for (int channel = 0; channel < 4; channel++) begin
      shifted_re[channel] <= align(final_re[channel], y_shift);
      shifted_im[channel] <= align(final_im[channel], y_shift);
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic signed [18:0] clipped_re;
      logic signed [18:0] clipped_im;
      clipped_re = clip(shifted_re[channel]);
      clipped_im = clip(shifted_im[channel]);
      if (shift_column[channel] == join_line) begin
        y_re[channel] = -18'sd65536;
        y_im[channel] = 18'sd0;
        y_hit[channel] = 1'b0;
      end else begin
        y_re[channel] = clipped_re[17:0];
        y_im[channel] = clipped_im[17:0];
        y_hit[channel] = clipped_re[18] | clipped_im[18];
      end
    end
  end

  function automatic logic [18:0] magnitude(input logic signed [17:0] value);
    logic signed [18:0] wide;
    wide = 19'(value);
    return wide < 0 ? 19'(-wide) : 19'(wide);
  endfunction

  // Register y, then track the largest |y_re| + |y_im| and any saturation
  logic [3:0]       sum_valid;
  logic             sum_first;
  logic [3:0][18:0] sum_value;
  logic [3:0]       sum_hit;
  logic [3:0]       convert_valid;
  logic             convert_first;
  logic [3:0][3:0]  convert_column;
  logic [3:0][35:0] convert_value;
  logic [3:0]       convert_hit;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= '0;
      sum_valid <= '0;
    end else begin
      convert_valid <= shift_valid;
      sum_valid <= convert_valid;
    end
    convert_first <= shift_first;
    convert_column <= shift_column;
    for (int channel = 0; channel < 4; channel++) begin
      convert_value[channel] <= {y_im[channel], y_re[channel]};
    end
    convert_hit <= y_hit;
    sum_first <= convert_first;
    for (int channel = 0; channel < 4; channel++) begin
      sum_value[channel] <= magnitude($signed(convert_value[channel][17:0])) + magnitude($signed(convert_value[channel][35:18]));
    end
    sum_hit <= convert_hit;
  end

  logic [18:0] y_sum_next;
  logic        y_hit_next;

  always_comb begin
    y_sum_next = sum_first ? '0 : y_sum_max;
    y_hit_next = sum_first ? 1'b0 : y_saturated;
    for (int channel = 0; channel < 4; channel++) begin
      if (sum_valid[channel]) begin
        if (sum_value[channel] > y_sum_next) begin
          y_sum_next = sum_value[channel];
        end
        y_hit_next = y_hit_next | sum_hit[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (convert_valid[channel] && convert_column[channel][3:2] == quarter[1:0]) begin
          y_file[4 * quarter + channel] <= convert_value[channel];
        end
      end
    end
    y_sum_max <= y_sum_next;
    y_saturated <= y_hit_next;
  end

endmodule
