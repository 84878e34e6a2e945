// Two-stage complex multiplier of the lanes, carry-save between the stages

module join_lane_multiplier #(
  parameter int W = 18
) (
  input  logic                  clk,
  input  logic signed [W-1:0]   a_re,
  input  logic signed [W-1:0]   a_im,
  input  logic signed [W-1:0]   b_re,
  input  logic signed [W-1:0]   b_im,
  output logic signed [2*W:0]   product_re,
  output logic signed [2*W:0]   product_im
);

  // Operands are taken one bit wider so that the sum of two products fits, and the
  // rows are kept modulo 2^M, the width of the result.
  localparam int N = W + 1;
  localparam int M = 2 * W + 1;
  localparam int ROWS = 2 * N + 2;

  // Partial products of a signed product in the modified Baugh-Wooley form
  function automatic logic [N-1:0][M-1:0] partial_rows(input logic [N-1:0] a, input logic [N-1:0] b);
    logic [N-1:0][M-1:0] result;
    logic [N-1:0]        field;
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        field[j] = (a[j] & b[i]) ^ ((i == N - 1) != (j == N - 1));
      end
      result[i] = M'(field) << i;
    end
    return result;
  endfunction

  // Reduce the rows to a sum and a carry word with 3:2 compressors
  function automatic logic [2*M-1:0] reduce(input logic [M-1:0] rows [ROWS]);
    logic [M-1:0] level [ROWS];
    logic [M-1:0] next_level [ROWS];
    int           count;
    int           next;
    level = rows;
    count = ROWS;
    for (int depth = 0; depth < 9; depth++) begin
      next = 0;
      for (int index = 0; index < ROWS; index++) begin
        next_level[index] = '0;
      end
      for (int group = 0; group < ROWS / 3; group++) begin
        if (count > 2 && 3 * group + 2 < count) begin
          next_level[next] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
          next_level[next + 1] = ((level[3 * group] & level[3 * group + 1]) | (level[3 * group] & level[3 * group + 2]) | (level[3 * group + 1] & level[3 * group + 2])) << 1;
          next = next + 2;
        end
      end
      for (int index = 0; index < ROWS; index++) begin
        if (count > 2 && index >= 3 * (count / 3) && index < count) begin
          next_level[next] = level[index];
          next = next + 1;
        end else if (count <= 2 && index < count) begin
          next_level[index] = level[index];
        end
      end
      if (count > 2) begin
        count = next;
      end
      level = next_level;
    end
    return {level[1], level[0]};
  endfunction

  // Rows of the real part a_re b_re - a_im b_im, taken as a_re b_re + ~a_im b_im + b_im
  logic [M-1:0] re_rows [ROWS];
  logic [M-1:0] im_rows [ROWS];
  logic [N-1:0] wide_a_re;
  logic [N-1:0] wide_a_im;
  logic [N-1:0] wide_b_re;
  logic [N-1:0] wide_b_im;

  assign wide_a_re = N'(a_re);
  assign wide_a_im = N'(a_im);
  assign wide_b_re = N'(b_re);
  assign wide_b_im = N'(b_im);

  // Partial products of each of the four real products
  logic [N-1:0][M-1:0] re_first;
  logic [N-1:0][M-1:0] re_second;
  logic [N-1:0][M-1:0] im_first;
  logic [N-1:0][M-1:0] im_second;

  assign re_first = partial_rows(wide_a_re, wide_b_re);
  assign re_second = partial_rows(~wide_a_im, wide_b_im);
  assign im_first = partial_rows(wide_a_re, wide_b_im);
  assign im_second = partial_rows(wide_a_im, wide_b_re);

  always_comb begin
    for (int index = 0; index < N; index++) begin
      re_rows[index] = re_first[index];
      re_rows[N + index] = re_second[index];
      im_rows[index] = im_first[index];
      im_rows[N + index] = im_second[index];
    end
    re_rows[2 * N] = M'({~wide_b_im[N-1], wide_b_im[N-2:0]});
    re_rows[2 * N + 1] = M'(3) << (N - 1);
    im_rows[2 * N] = M'(1) << (N + 1);
    im_rows[2 * N + 1] = '0;
  end

  // Carry-save words
  logic [2*M-1:0] re_reduced;
  logic [2*M-1:0] im_reduced;
  logic [2*W:0]   re_sum_word;
  logic [2*W:0]   re_carry_word;
  logic [2*W:0]   im_sum_word;
  logic [2*W:0]   im_carry_word;

  assign re_reduced = reduce(re_rows);
  assign im_reduced = reduce(im_rows);

  always_ff @(posedge clk) begin
    re_sum_word <= re_reduced[M-1:0];
    re_carry_word <= re_reduced[2*M-1:M];
    im_sum_word <= im_reduced[M-1:0];
    im_carry_word <= im_reduced[2*M-1:M];
  end

  // Final adders
  always_ff @(posedge clk) begin
    product_re <= $signed(re_sum_word + re_carry_word);
    product_im <= $signed(im_sum_word + im_carry_word);
  end

endmodule
