// Extension core

module join_extend_core
  import join_extend_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [3:0]            join_line,
  input  logic [2:0]            pilot_code,
  output logic                  est_rd_en,
  output logic [5:0]            est_rd_tone,
  output logic [3:0]            est_rd_word,
  input  logic [63:0]           est_rd_data,
  input  logic [3:0]            in_slot_full,
  output logic [3:0]            in_slot_release,
  output logic [3:0]            in_rd_en,
  output logic [3:0][6:0]       in_rd_addr,
  input  logic [3:0][63:0]      in_rd_data,
  input  logic [3:0][15:0][4:0] in_exp,
  input  logic [3:0]            out_slot_free,
  output logic [3:0]            out_wr_en,
  output logic [3:0][6:0]       out_wr_addr,
  output logic [3:0][63:0]      out_wr_data,
  output logic                  out_exp_we,
  output logic [1:0]            out_exp_slot,
  output logic [3:0]            out_exp_row,
  output logic [4:0]            out_exp_data,
  output logic [3:0]            out_slot_written,
  output logic                  busy,
  output logic                  flag,
  output logic [5:0]            flag_tone
);

  // Hold the join parameters and the start, so that the ports drive one flop each
  logic [3:0] join_held;
  logic [2:0] code_held;
  logic       start_held;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else begin
      start_held <= start;
    end
    if (start) begin
      join_held <= join_line;
      code_held <= pilot_code;
    end
  end

  // Sequencer
  logic                 launch;
  logic                 launch_p1;
  logic [1:0]           launch_slot;
  logic                 frame_p1;
  logic [8:0]           frame_cycle;
  logic [1:0]           frame_slot;
  logic                 pass1_end;
  logic [6:0]           loaded_count;
  lane_op_t [LANES-1:0] issue_operation;
  lane_op_t [LANES-1:0] read_operation;

  join_extend_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start_held),
    .join_line      (join_held),
    .in_slot_full   (in_slot_full),
    .out_slot_free  (out_slot_free),
    .loaded_count   (loaded_count),
    .launch         (launch),
    .launch_p1      (launch_p1),
    .launch_slot    (launch_slot),
    .frame_p1       (frame_p1),
    .frame_cycle    (frame_cycle),
    .frame_slot     (frame_slot),
    .pass1_end      (pass1_end),
    .issue_operation(issue_operation),
    .in_rd_en       (in_rd_en),
    .in_rd_addr     (in_rd_addr),
    .in_slot_release(in_slot_release)
  );

  // Operation in the macro read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_operation <= '0;
    end else begin
      read_operation <= issue_operation;
    end
  end

  // Operands
  logic [1:0][15:0][31:0]       column_operand;
  logic [15:0][35:0]            row_operand;
  logic signed [5:0]            chain_exp;
  logic signed [5:0]            frame_exp;
  logic signed [SCHUR_BITS-1:0] d_chain_re;
  logic signed [SCHUR_BITS-1:0] d_chain_im;

  join_extend_operands u_operands (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_held),
    .join_line     (join_held),
    .pilot_code    (code_held),
    .est_rd_en     (est_rd_en),
    .est_rd_tone   (est_rd_tone),
    .est_rd_word   (est_rd_word),
    .est_rd_data   (est_rd_data),
    .in_exp        (in_exp),
    .launch        (launch),
    .launch_p1     (launch_p1),
    .launch_slot   (launch_slot),
    .frame_p1      (frame_p1),
    .frame_cycle   (frame_cycle),
    .frame_slot    (frame_slot),
    .pass1_end     (pass1_end),
    .loaded_count  (loaded_count),
    .column_operand(column_operand),
    .row_operand   (row_operand),
    .chain_exp     (chain_exp),
    .frame_exp     (frame_exp),
    .d_chain_re    (d_chain_re),
    .d_chain_im    (d_chain_im)
  );

  // Lanes
  logic [15:0][35:0]                 x_file;
  logic [35:0]                       x_join;
  logic [15:0][35:0]                 y_file;
  logic [5:0]                        right_shift;
  lane_op_t [LANES-1:0]              product_operation;
  logic [LANES-1:0][PRODUCT_BITS-1:0] product_re;
  logic [LANES-1:0][PRODUCT_BITS-1:0] product_im;
  lane_op_t [LANES-1:0]              z_operation;
  logic [LANES-1:0][Z_BITS-1:0]      z_re;
  logic [LANES-1:0][Z_BITS-1:0]      z_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    join_mac_lane u_lane (
      .clk              (clk),
      .operation        (read_operation[lane]),
      .bank_data        (in_rd_data),
      .column_operand   (column_operand),
      .row_operand      (row_operand),
      .x_operand        (x_file),
      .x_join           (x_join),
      .y_operand        (y_file),
      .right_shift      (right_shift),
      .product_operation(product_operation[lane]),
      .product_re       (product_re[lane]),
      .product_im       (product_im[lane]),
      .z_operation      (z_operation[lane]),
      .z_re             (z_re[lane]),
      .z_im             (z_im[lane])
    );
  end

  // Lane reduction
  logic                        u_done;
  logic [3:0]                  u_row;
  logic [1:0]                  u_slot;
  logic signed [SUM_BITS-1:0]  u_re;
  logic signed [SUM_BITS-1:0]  u_im;
  logic [35:0]                 u_c;
  logic                        last_accumulation;
  logic [18:0]                 y_sum_max;
  logic                        y_saturated;

  join_lane_reduction u_reduction (
    .clk              (clk),
    .rst_n            (rst_n),
    .operation        (product_operation),
    .product_re       (product_re),
    .product_im       (product_im),
    .join_line        (join_held),
    .block_exp        (frame_exp),
    .u_done           (u_done),
    .u_row            (u_row),
    .u_slot           (u_slot),
    .u_re             (u_re),
    .u_im             (u_im),
    .row_operand      (row_operand),
    .u_c              (u_c),
    .last_accumulation(last_accumulation),
    .y_file           (y_file),
    .y_sum_max        (y_sum_max),
    .y_saturated      (y_saturated)
  );

  // Schur unit
  logic signed [5:0] join_amount;
  logic signed [4:0] join_exp;
  logic              range_flag;
  logic              x_saturated;
  logic              join_overflow;
  logic              x_ready;

  join_schur_unit u_schur (
    .clk          (clk),
    .rst_n        (rst_n),
    .u_done       (u_done),
    .u_row        (u_row),
    .u_slot       (u_slot),
    .u_re         (u_re),
    .u_im         (u_im),
    .u_c          (u_c),
    .d_re         (d_chain_re),
    .d_im         (d_chain_im),
    .block_exp    (chain_exp),
    .join_line    (join_held),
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

  // Normalizer
  logic first_write;
  logic exp_overflow;

  join_normalizer u_normalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .operation       (z_operation),
    .z_re            (z_re),
    .z_im            (z_im),
    .in_exp          (in_exp),
    .join_amount     (join_amount),
    .join_exp        (join_exp),
    .out_wr_en       (out_wr_en),
    .out_wr_addr     (out_wr_addr),
    .out_wr_data     (out_wr_data),
    .out_exp_we      (out_exp_we),
    .out_exp_slot    (out_exp_slot),
    .out_exp_row     (out_exp_row),
    .out_exp_data    (out_exp_data),
    .out_slot_written(out_slot_written),
    .first_write     (first_write),
    .exp_overflow    (exp_overflow)
  );

  // Status, the first flagged tone in completion order
  logic [6:0] written_count;
  logic       tone_flag;

  assign tone_flag = range_flag | x_saturated | join_overflow | y_saturated | exp_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= '0;
      busy <= 1'b0;
      flag <= 1'b0;
      flag_tone <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if (start_held) begin
        written_count <= '0;
        flag <= 1'b0;
        flag_tone <= '0;
      end else if (|out_slot_written) begin
        written_count <= written_count + 7'd1;
        if (written_count == 7'd63) begin
          busy <= 1'b0;
        end
        if (tone_flag && !flag) begin
          flag <= 1'b1;
          flag_tone <= written_count[5:0];
        end
      end
    end
  end

  // Hold the Schur chain, last pass-1 accumulation to the first output write
  logic [5:0] chain_count;
  logic       chain_open;
  logic       scale_valid;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_open <= 1'b0;
      chain_count <= '0;
      scale_valid <= 1'b0;
    end else begin
      if (last_accumulation) begin
        chain_open <= 1'b1;
        chain_count <= 6'd1;
        scale_valid <= 1'b0;
      end else if (chain_open) begin
        chain_count <= chain_count + 6'd1;
        if (first_write) begin
          chain_open <= 1'b0;
        end
      end
      if (x_ready) begin
        scale_valid <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && chain_open) begin
      assert (first_write || chain_count < 6'(join_pkg::SCHUR_CHAIN_MAX))
        else $error("join_extend_core: Schur chain longer than %0d cycles", join_pkg::SCHUR_CHAIN_MAX);
    end
    if (reset_seen && rst_n && first_write) begin
      assert (scale_valid)
        else $error("join_extend_core: row j written before its scale factors");
    end
  end
`endif

endmodule
