// Extension datapath package

package join_extend_pkg;

  // Lane schedule
  localparam int LANES = join_pkg::LANES;
  localparam int PERIOD = join_pkg::TONE_PERIOD;
  // Pass 2 starts where no read of it meets a pass-1 read on one bank
  localparam int PASS2_CYCLE = (LANES == 5) ? 20 : 19;
  localparam int PASS2_SLOT = PASS2_CYCLE * LANES;
  localparam int PASS2_END = PASS2_SLOT + 256;
  localparam int DRAIN_LAST_CYCLE = (PASS2_END - 1) / LANES;
  localparam int SLOT_BITS = 10;

  // Word lengths
  localparam int OPERAND_BITS = 18;
  localparam int PRODUCT_BITS = 37;
  localparam int SUM_BITS = 27;
  localparam int STORE_BITS = 22;
  localparam int CU_BITS = 36;
  localparam int SCHUR_BITS = 42;
  localparam int Z_BITS = 32;

  // Lane operation
  typedef struct packed {
    logic       valid;
    logic       pass2;
    logic       w_op;
    logic [1:0] slot;
    logic [3:0] row;
    logic [3:0] order;
    logic [3:0] entry;
    logic       join_row;
    logic       row_first;
    logic       row_last;
  } lane_op_t;

  // Position of the leading one, 0 for a zero value, by halving the word
  function automatic logic [5:0] leading_one(input logic [63:0] value);
    logic [63:0] rest;
    logic [5:0]  position;
    rest = value;
    for (int level = 5; level >= 0; level--) begin
      if ((rest >> (1 << level)) != 64'd0) begin
        position[level] = 1'b1;
        rest = rest >> (1 << level);
      end else begin
        position[level] = 1'b0;
      end
    end
    return position;
  endfunction

  // Reciprocal seeds, round(2^20 / (513 + 2 index)), built at elaboration
  function automatic logic [255:0][10:0] seed_table();
    logic [255:0][10:0] table_value;
    for (int index = 0; index < 256; index++) begin
      table_value[index] = 11'((((32'd1 << 21) / (32'd513 + 2 * 32'(index))) + 32'd1) >> 1);
    end
    return table_value;
  endfunction

  localparam logic [255:0][10:0] SEED_TABLE = seed_table();

endpackage
