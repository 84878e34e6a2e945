// Schur unit with chains a tone apart

module schur_tone_spacing
  import join_extend_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          u_done,
  input  logic [3:0]                    u_row,
  input  logic [1:0]                    u_slot,
  input  logic signed [SUM_BITS-1:0]    u_re,
  input  logic signed [SUM_BITS-1:0]    u_im,
  input  logic [35:0]                   u_c,
  input  logic signed [SCHUR_BITS-1:0]  d_re,
  input  logic signed [SCHUR_BITS-1:0]  d_im,
  input  logic signed [5:0]             block_exp,
  input  logic [3:0]                    join_line,
  input  logic [18:0]                   y_sum_max,
  output logic [15:0][35:0]             x_file,
  output logic [35:0]                   x_join,
  output logic [5:0]                    right_shift,
  output logic signed [5:0]             join_amount,
  output logic signed [4:0]             join_exp,
  output logic                          range_flag,
  output logic                          x_saturated,
  output logic                          join_overflow,
  output logic                          x_ready
);

  // Drop a last row that follows the previous one within 64 cycles
  logic [5:0] since_last;
  logic       last_row;
  logic       too_soon;
  logic       held_parity;
  logic       parity_known;
  logic       wrong_parity;
  logic       passed_done;

  assign last_row = u_done && (u_row == 4'd15);
  assign too_soon = since_last != 6'd63;

  // Drop a row of the slot parity that the last chain holds, as tones alternate slot parity
  assign wrong_parity = parity_known && (u_slot[0] == held_parity);
  assign passed_done = u_done && !(last_row && too_soon) && !wrong_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= 6'd63;
      parity_known <= 1'b0;
    end else if (last_row && !too_soon && !wrong_parity) begin
      since_last <= 6'd0;
      parity_known <= 1'b1;
      held_parity <= u_slot[0];
    end else if (too_soon) begin
      since_last <= since_last + 6'd1;
    end
  end

  // Hold the joining line from reset, as for one join
  logic [3:0] held_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_line <= join_line;
    end
  end

  join_schur_unit u_schur (
    .clk          (clk),
    .rst_n        (rst_n),
    .u_done       (passed_done),
    .u_row        (u_row),
    .u_slot       (u_slot),
    .u_re         (u_re),
    .u_im         (u_im),
    .u_c          (u_c),
    .d_re         (d_re),
    .d_im         (d_im),
    .block_exp    (block_exp),
    .join_line    (held_line),
    .y_sum_max    (y_sum_max),
    .x_file       (x_file),
    .x_join       (x_join),
    .right_shift  (right_shift),
    .join_amount  (join_amount),
    .join_exp     (join_exp),
    .range_flag   (range_flag),
    .x_saturated  (x_saturated),
    .join_overflow(join_overflow),
    .x_ready      (x_ready)
  );

endmodule
