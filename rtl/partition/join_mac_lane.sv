// Complex multiply-accumulate lane

module join_mac_lane
  import join_extend_pkg::*;
(
  input  logic                         clk,
  input  lane_op_t                     operation,
  input  logic [3:0][63:0]             bank_data,
  input  logic [1:0][15:0][31:0]       column_operand,
  input  logic [15:0][35:0]            row_operand,
  input  logic [15:0][35:0]            x_operand,
  input  logic [35:0]                  x_join,
  input  logic [15:0][35:0]            y_operand,
  input  logic [5:0]                   right_shift,
  output lane_op_t                     product_operation,
  output logic signed [PRODUCT_BITS-1:0] product_re,
  output logic signed [PRODUCT_BITS-1:0] product_im,
  output lane_op_t                     z_operation,
  output logic signed [Z_BITS-1:0]     z_re,
  output logic signed [Z_BITS-1:0]     z_im
);

  logic [63:0]                  word;
  logic [31:0]                  entry_word;
  logic signed [15:0]           mant_re;
  logic signed [15:0]           mant_im;
  logic [31:0]                  column_value;
  logic [35:0]                  a_value;
  logic [35:0]                  b_value;
  logic signed [OPERAND_BITS-1:0] a_re;
  logic signed [OPERAND_BITS-1:0] a_im;
  logic signed [OPERAND_BITS-1:0] b_re;
  logic signed [OPERAND_BITS-1:0] b_im;
  logic signed [15:0]           z_mant_re;
  logic signed [15:0]           z_mant_im;
  lane_op_t                     operand_operation;
  lane_op_t                     multiply_operation;
  logic signed [15:0]           multiply_mant_re;
  logic signed [15:0]           multiply_mant_im;
  logic signed [15:0]           product_mant_re;
  logic signed [15:0]           product_mant_im;
  logic signed [Z_BITS-1:0]     shifted_re;
  logic signed [Z_BITS-1:0]     shifted_im;

  // Select the entry from its bank in the macro read cycle
  assign word = bank_data[operation.entry[2:1]];
  assign entry_word = operation.entry[0] ? word[63:32] : word[31:0];
  assign mant_re = (operation.pass2 && operation.join_row) ? 16'sd0 : $signed(entry_word[15:0]);
  assign mant_im = (operation.pass2 && operation.join_row) ? 16'sd0 : $signed(entry_word[31:16]);

  // Choose the operands of the pass
  assign column_value = column_operand[operation.slot[0]][operation.entry];
  always_comb begin
    if (operation.pass2) begin
      a_value = operation.join_row ? x_join : x_operand[operation.row];
      b_value = y_operand[operation.entry];
    end else begin
      a_value = {mant_im, 2'b00, mant_re, 2'b00};
      b_value = operation.w_op ? row_operand[operation.row] : {column_value[31:16], 2'b00, column_value[15:0], 2'b00};
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    a_re <= $signed(a_value[17:0]);
    a_im <= $signed(a_value[35:18]);
    b_re <= $signed(b_value[17:0]);
    b_im <= $signed(b_value[35:18]);
    z_mant_re <= operation.pass2 ? mant_re : 16'sd0;
    z_mant_im <= operation.pass2 ? mant_im : 16'sd0;
    operand_operation <= operation;
  end

  // Multiply
  join_lane_multiplier #(
    .W(OPERAND_BITS)
  ) u_multiplier (
    .clk       (clk),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .product_re(product_re),
    .product_im(product_im)
  );

  // Carry the operation and mantissa along the multiplier
  always_ff @(posedge clk) begin
    multiply_operation <= operand_operation;
    multiply_mant_re <= z_mant_re;
    multiply_mant_im <= z_mant_im;
    product_operation <= multiply_operation;
    product_mant_re <= multiply_mant_re;
    product_mant_im <= multiply_mant_im;
  end

  // Align the product in pass 2, with a copy of the shift in every lane for its fan-out
  logic [5:0]                   lane_shift;
  logic signed [Z_BITS-1:0]     aligned_re;
  logic signed [Z_BITS-1:0]     aligned_im;
  logic signed [15:0]           aligned_mant_re;
  logic signed [15:0]           aligned_mant_im;
  lane_op_t                     aligned_operation;

  assign shifted_re = Z_BITS'(product_re >>> lane_shift);
  assign shifted_im = Z_BITS'(product_im >>> lane_shift);
  always_ff @(posedge clk) begin
    lane_shift <= right_shift;
    aligned_re <= shifted_re;
    aligned_im <= shifted_im;
    aligned_mant_re <= product_mant_re;
    aligned_mant_im <= product_mant_im;
    aligned_operation <= product_operation.pass2 ? product_operation : '0;
  end

  // Add the stored entry
  always_ff @(posedge clk) begin
    z_re <= Z_BITS'(aligned_mant_re) * 32'sd16 + aligned_re;
    z_im <= Z_BITS'(aligned_mant_im) * 32'sd16 + aligned_im;
    z_operation <= aligned_operation;
  end

endmodule
