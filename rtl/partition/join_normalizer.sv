// Block-floating-point normalizer of the output rows

module join_normalizer
  import join_extend_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  lane_op_t [LANES-1:0]         operation,
  input  logic [LANES-1:0][Z_BITS-1:0] z_re,
  input  logic [LANES-1:0][Z_BITS-1:0] z_im,
  input  logic [3:0][15:0][4:0]        in_exp,
  input  logic signed [5:0]            join_amount,
  input  logic signed [4:0]            join_exp,
  output logic [3:0]                   out_wr_en,
  output logic [3:0][6:0]              out_wr_addr,
  output logic [3:0][63:0]             out_wr_data,
  output logic                         out_exp_we,
  output logic [1:0]                   out_exp_slot,
  output logic [3:0]                   out_exp_row,
  output logic [4:0]                   out_exp_data,
  output logic [3:0]                   out_slot_written,
  output logic                         first_write,
  output logic                         exp_overflow
);

  function automatic logic [Z_BITS-1:0] ones(input logic [Z_BITS-1:0] value);
    return value[Z_BITS-1] ? ~value : value;
  endfunction

  // Place every entry of the lanes at its column
  logic [15:0]             entry_valid;
  logic [15:0]             entry_parity;
  logic [15:0][63:0]       entry_z;
  logic [7:0]              join_valid;
  logic [7:0]              join_upper;
  logic [7:0][63:0]        join_z;
  logic [1:0]              join_slot;
  logic [3:0]              join_row;
  logic                    join_present;

  always_comb begin
    entry_valid = '0;
    entry_parity = '0;
    entry_z = '0;
    join_valid = '0;
    join_upper = '0;
    join_z = '0;
    join_slot = '0;
    join_row = '0;
    join_present = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (operation[lane].valid && operation[lane].order != 4'd0) begin
        entry_valid[operation[lane].entry] = 1'b1;
        entry_parity[operation[lane].entry] = operation[lane].order[0];
        entry_z[operation[lane].entry] = {z_im[lane], z_re[lane]};
      end
      if (operation[lane].valid && operation[lane].order == 4'd0) begin
        join_valid[operation[lane].entry[2:0]] = 1'b1;
        join_upper[operation[lane].entry[2:0]] = operation[lane].entry[3];
        join_z[operation[lane].entry[2:0]] = {z_im[lane], z_re[lane]};
        join_slot = operation[lane].slot;
        join_row = operation[lane].row;
        join_present = 1'b1;
      end
    end
  end

  // Collect the other rows, one buffer for each row parity
  logic [63:0]              row_buffer [2][16];
  logic [1:0][Z_BITS-1:0]   row_or;
  logic [1:0][Z_BITS-1:0]   row_or_next;
  logic                     row_complete;
  logic                     row_parity;
  logic [1:0]               row_slot;
  logic [3:0]               row_index;
  logic [3:0]               row_order;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic              restart;
      logic [Z_BITS-1:0] gathered;
      restart = 1'b0;
      gathered = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (operation[lane].valid && operation[lane].order != 4'd0 && operation[lane].order[0] == parity[0]) begin
          gathered = gathered | ones(z_re[lane]) | ones(z_im[lane]);
          restart = restart | (operation[lane].entry == 4'd0);
        end
      end
      row_or_next[parity] = (restart ? '0 : row_or[parity]) | gathered;
    end
  end

  always_ff @(posedge clk) begin
    row_or <= row_or_next;
    for (int entry = 0; entry < 16; entry++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (entry_valid[entry] && entry_parity[entry] == parity[0]) begin
          row_buffer[parity][entry] <= entry_z[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_complete <= 1'b0;
    end else begin
      row_complete <= entry_valid[15];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (operation[lane].valid && operation[lane].order != 4'd0 && operation[lane].entry == 4'd15) begin
        row_parity <= operation[lane].order[0];
        row_slot <= operation[lane].slot;
        row_index <= operation[lane].row;
        row_order <= operation[lane].order;
      end
    end
  end

  // Choose the row exponent
  logic signed [5:0]  row_base;
  logic [5:0]         row_lead;
  logic signed [7:0]  row_exp_wide;
  logic signed [7:0]  row_exp_clamped;
  logic signed [5:0]  row_amount;
  logic signed [4:0]  row_exp;
  logic               row_clip;
  logic [1:0]         half_stage;
  logic               half_parity;
  logic [1:0]         half_slot;
  logic [3:0]         half_index;
  logic               half_last;

  assign row_base = 6'($signed(in_exp[row_slot][row_index]));
  assign row_lead = leading_one(64'(row_or[row_parity]));

  always_comb begin
    if (row_or[row_parity] == '0) begin
      row_exp_wide = -8'sd16;
    end else begin
      row_exp_wide = 8'(row_base) + 8'(row_lead) - 8'sd18;
    end
    row_clip = row_exp_wide > 8'sd15;
    if (row_clip) begin
      row_exp_clamped = 8'sd15;
    end else if (row_exp_wide < -8'sd16) begin
      row_exp_clamped = -8'sd16;
    end else begin
      row_exp_clamped = row_exp_wide;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_stage <= '0;
    end else begin
      half_stage <= {half_stage[0], row_complete};
    end
    if (row_complete) begin
      row_amount <= 6'(row_exp_clamped - 8'(row_base) + 8'sd4);
      row_exp <= row_exp_clamped[4:0];
      half_parity <= row_parity;
      half_slot <= row_slot;
      half_index <= row_index;
      half_last <= row_order == 4'd15;
    end
  end

  // Shift stage of the rounders, u = floor(z * 2^(1 - n)) with a flag when u leaves 18 bits
  logic [7:0][63:0]   round_in;
  logic signed [5:0]  round_amount;
  logic [4:0]         round_position;
  logic [7:0][1:0]    round_high;
  logic [7:0][35:0]   round_shifted;

  always_comb begin
    if (|half_stage) begin
      for (int position = 0; position < 8; position++) begin
        round_in[position] = row_buffer[half_parity][{half_stage[1], position[2:0]}];
      end
      round_amount = row_amount;
    end else begin
      round_in = join_z;
      round_amount = join_amount;
    end
    round_position = 5'(round_amount + 6'sd14);
    for (int position = 0; position < 8; position++) begin
      for (int part = 0; part < 2; part++) begin
        logic [Z_BITS-1:0]    value;
        logic [17:0]          wide;
        logic [Z_BITS+14:0]   limit;
        value = round_in[position][32 * part +: 32];
        wide = 18'($unsigned($signed({value, 15'd0}) >>> round_position));
        limit = {(Z_BITS+15){1'b1}} << (32'(round_position) + 2);
        round_shifted[position][18 * part +: 18] = wide;
        round_high[position][part] = |((Z_BITS+15)'(ones(value)) & limit);
      end
    end
  end

  logic [7:0][35:0] stage_shifted;
  logic [7:0][1:0]  stage_high;
  logic [7:0][1:0]  stage_sign;
  logic [7:0]       stage_join_valid;
  logic [7:0]       stage_join_upper;
  logic             stage_join;
  logic             stage_half;
  logic             stage_upper;
  logic [1:0]       stage_join_slot;
  logic [3:0]       stage_join_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_join <= 1'b0;
      stage_half <= 1'b0;
    end else begin
      stage_join <= join_present && !(|half_stage);
      stage_half <= |half_stage;
    end
    stage_shifted <= round_shifted;
    stage_high <= round_high;
    for (int position = 0; position < 8; position++) begin
      stage_sign[position] <= {round_in[position][63], round_in[position][31]};
    end
    stage_join_valid <= join_valid;
    stage_join_upper <= join_upper;
    stage_upper <= half_stage[1];
    stage_join_slot <= join_slot;
    stage_join_row <= join_row;
  end

  // Rounding stage, mantissa = sat16((u + 1) >> 1)
  // A part one exponent step above the clamp leaves stage_high clear, so both ends are bounded here too.
  logic [7:0][31:0] mantissa;
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [18:0] rounded;
        rounded = (19'($signed(stage_shifted[position][18 * part +: 18])) + 19'sd1) >>> 1;
        if (stage_high[position][part]) begin
          mantissa[position][16 * part +: 16] = stage_sign[position][part] ? 16'h8000 : 16'h7FFF;
        end else if (rounded > 19'sd32767) begin
          mantissa[position][16 * part +: 16] = 16'h7FFF;
        end else if (rounded < -19'sd32768) begin
          mantissa[position][16 * part +: 16] = 16'h8000;
        end else begin
          mantissa[position][16 * part +: 16] = rounded[15:0];
        end
      end
    end
  end

  // Words of row j as their odd entries arrive, an even entry waits for its partner
  logic [3:0]       join_write;
  logic [3:0][63:0] join_data;
  logic [3:0]       join_addr_upper;
  logic             pending_valid;
  logic [31:0]      pending_word;
  logic             pending_next_valid;
  logic [31:0]      pending_next_word;
  logic             join_exp_write;

  always_comb begin
    join_write = '0;
    join_data = '0;
    join_addr_upper = '0;
    join_exp_write = 1'b0;
    pending_next_valid = pending_valid;
    pending_next_word = pending_word;
    if (stage_join) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (stage_join_valid[2 * bank + 1]) begin
          join_write[bank] = 1'b1;
          join_addr_upper[bank] = stage_join_upper[2 * bank + 1];
          join_data[bank] = {mantissa[2 * bank + 1], stage_join_valid[2 * bank] ? mantissa[2 * bank] : pending_word};
          if (bank == 0 && !stage_join_upper[1]) begin
            join_exp_write = 1'b1;
          end
        end
        if (stage_join_valid[2 * bank] && !stage_join_valid[2 * bank + 1]) begin
          pending_next_valid = 1'b1;
          pending_next_word = mantissa[2 * bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next_valid;
    end
    pending_word <= pending_next_word;
  end

  // Register the writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wr_en <= '0;
      out_exp_we <= 1'b0;
      out_slot_written <= '0;
      first_write <= 1'b0;
    end else begin
      out_slot_written <= '0;
      if (stage_half) begin
        out_wr_en <= 4'hF;
      end else begin
        out_wr_en <= join_write;
      end
      out_exp_we <= join_exp_write || (stage_half && !stage_upper);
      first_write <= join_exp_write;
      if (stage_half && stage_upper && half_last) begin
        out_slot_written[half_slot] <= 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (stage_half) begin
        out_wr_addr[bank] <= {half_slot, half_index, stage_upper};
        out_wr_data[bank] <= {mantissa[2 * bank + 1], mantissa[2 * bank]};
      end else begin
        out_wr_addr[bank] <= {stage_join_slot, stage_join_row, join_addr_upper[bank]};
        out_wr_data[bank] <= join_data[bank];
      end
    end
    if (stage_half) begin
      out_exp_slot <= half_slot;
      out_exp_row <= half_index;
      out_exp_data <= row_exp;
    end else begin
      out_exp_slot <= stage_join_slot;
      out_exp_row <= stage_join_row;
      out_exp_data <= join_exp;
    end
    if (join_exp_write) begin
      exp_overflow <= 1'b0;
    end else if (row_complete && row_clip) begin
      exp_overflow <= 1'b1;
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

  // Check that row j and a half row never meet in the rounders
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && join_present) begin
      assert (!(|half_stage))
        else $error("join_normalizer: row j entry while a half row is rounded");
    end
  end
`endif

endmodule
