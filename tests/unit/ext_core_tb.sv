// Extension core unit testbench

`timescale 1ns / 1ps

module ext_core_tb;

  import join_extend_pkg::*;

  int load_delay = 8;
  int drain_delay = 40;

  logic                  clk;
  logic                  rst_n;
  logic                  start;
  logic [3:0]            join_line;
  logic [2:0]            pilot_code;
  logic                  est_rd_en;
  logic [5:0]            est_rd_tone;
  logic [3:0]            est_rd_word;
  logic [63:0]           est_rd_data;
  logic [3:0]            in_slot_full;
  logic [3:0]            in_slot_release;
  logic [3:0]            in_rd_en;
  logic [3:0][6:0]       in_rd_addr;
  logic [3:0][63:0]      in_rd_data;
  logic [3:0][15:0][4:0] in_exp;
  logic [3:0]            out_slot_free;
  logic [3:0]            out_wr_en;
  logic [3:0][6:0]       out_wr_addr;
  logic [3:0][63:0]      out_wr_data;
  logic                  out_exp_we;
  logic [1:0]            out_exp_slot;
  logic [3:0]            out_exp_row;
  logic [4:0]            out_exp_data;
  logic [3:0]            out_slot_written;
  logic                  busy;
  logic                  flag;
  logic [5:0]            flag_tone;

  join_extend_core u_core (.*);

  // Vectors
  logic [63:0] inverse_vector [64*16*8];
  logic [7:0]  exponent_vector [64*16];
  logic [63:0] estimate_vector [64*16];
  logic [63:0] expected_vector [64*16*8];
  logic [7:0]  expected_exponent [64*16];
  logic [7:0]  parameters [4];
  string       case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "ext_core_tb: no +case=FOLDER");
    end
    $readmemh({case_dir, "/inverse.hex"}, inverse_vector);
    $readmemh({case_dir, "/exponent.hex"}, exponent_vector);
    $readmemh({case_dir, "/estimate.hex"}, estimate_vector);
    $readmemh({case_dir, "/expected.hex"}, expected_vector);
    $readmemh({case_dir, "/expected_exponent.hex"}, expected_exponent);
    $readmemh({case_dir, "/parameters.hex"}, parameters);
    void'($value$plusargs("load_delay=%d", load_delay));
    void'($value$plusargs("drain_delay=%d", drain_delay));
  end

  // Clock
  initial clk = 1'b0;
  always #0.4545 clk = ~clk;

  // Estimate buffer, one cycle of read latency
  always_ff @(posedge clk) begin
    if (est_rd_en) begin
      est_rd_data <= estimate_vector[est_rd_tone * 16 + est_rd_word];
    end else begin
      est_rd_data <= 'x;
    end
  end

  // Input batch, one cycle of read latency, filled by the load model
  logic [63:0] input_bank [4][128];
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (in_rd_en[bank]) begin
        in_rd_data[bank] <= input_bank[bank][in_rd_addr[bank]];
      end else begin
        in_rd_data[bank] <= 'x;
      end
    end
  end

  // Load model, tone m into slot m mod 4 after the slot is released
  logic started;
  int load_next;
  int load_wait [4];
  logic [3:0] slot_empty;

  task automatic fill_slot(input int slot, input int tone);
    for (int row = 0; row < 16; row++) begin
      for (int pair = 0; pair < 8; pair++) begin
        input_bank[pair % 4][slot * 32 + row * 2 + pair / 4] = inverse_vector[(tone * 16 + row) * 8 + pair];
      end
      in_exp[slot][row] = exponent_vector[tone * 16 + row][4:0];
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      in_slot_full <= '0;
      slot_empty <= 4'hF;
      load_next = 0;
      for (int slot = 0; slot < 4; slot++) begin
        load_wait[slot] = 0;
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (in_slot_release[slot]) begin
          in_slot_full[slot] <= 1'b0;
          slot_empty[slot] <= 1'b1;
          load_wait[slot] = 0;
        end else if (slot_empty[slot] && load_next < 64 && load_next % 4 == slot && started) begin
          load_wait[slot] = load_wait[slot] + 1;
          if (load_wait[slot] >= load_delay) begin
            fill_slot(slot, load_next);
            in_slot_full[slot] <= 1'b1;
            slot_empty[slot] <= 1'b0;
            load_next = load_next + 1;
          end
        end
      end
    end
  end

  // Output batch and drain model
  logic [63:0] output_bank [4][128];
  logic [4:0]  output_exponent [4][16];
  int          drain_wait [4];
  int          written;
  int          errors;
  int          completion [64];
  int          cycle;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (out_wr_en[bank]) begin
        output_bank[bank][out_wr_addr[bank]] = out_wr_data[bank];
      end
    end
    if (out_exp_we) begin
      output_exponent[out_exp_slot][out_exp_row] = out_exp_data;
    end
  end

  task automatic check_tone(input int slot, input int tone);
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 16; row++) begin
      if (output_exponent[slot][row] !== expected_exponent[tone * 16 + row][4:0]) begin
        mismatches++;
        if (errors + mismatches <= 10) begin
          $display("ext_core_tb: tone %0d row %0d exponent %0d, model %0d", tone, row, $signed(output_exponent[slot][row]), $signed(expected_exponent[tone * 16 + row][4:0]));
        end
      end
      for (int pair = 0; pair < 8; pair++) begin
        if (output_bank[pair % 4][slot * 32 + row * 2 + pair / 4] !== expected_vector[(tone * 16 + row) * 8 + pair]) begin
          mismatches++;
          if (errors + mismatches <= 10) begin
            $display("ext_core_tb: tone %0d row %0d pair %0d word %h, model %h", tone, row, pair, output_bank[pair % 4][slot * 32 + row * 2 + pair / 4], expected_vector[(tone * 16 + row) * 8 + pair]);
          end
        end
      end
    end
    errors += mismatches;
    if (mismatches != 0) begin
      $display("ext_core_tb: tone %0d has %0d mismatches", tone, mismatches);
    end
  endtask

  int check_slot [$];
  int check_tone_index [$];
  int check_due [$];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      out_slot_free <= 4'hF;
      written = 0;
      for (int slot = 0; slot < 4; slot++) begin
        drain_wait[slot] = 0;
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (out_slot_written[slot]) begin
          if (slot != written % 4) begin
            $error("ext_core_tb: slot %0d written, expected slot %0d", slot, written % 4);
          end
          completion[written] = cycle;
          check_slot.push_back(slot);
          check_tone_index.push_back(written);
          check_due.push_back(cycle + 2);
          written++;
          out_slot_free[slot] <= 1'b0;
          drain_wait[slot] = drain_delay;
        end else if (drain_wait[slot] > 0) begin
          drain_wait[slot]--;
          if (drain_wait[slot] == 0) begin
            out_slot_free[slot] <= 1'b1;
          end
        end
      end
      if (check_due.size() > 0 && check_due[0] == cycle) begin
        check_tone(check_slot[0], check_tone_index[0]);
        void'(check_slot.pop_front());
        void'(check_tone_index.pop_front());
        void'(check_due.pop_front());
      end
    end
  end

  // Schur chain length, last pass-1 accumulation to the first output write
  int chain_start;
  int chain_min;
  int chain_max;
  logic chain_open;
  always @(posedge clk) begin
    if (!rst_n) begin
      chain_open = 1'b0;
      chain_min = 1000;
      chain_max = 0;
    end else begin
      if (u_core.first_write && chain_open) begin
        chain_open = 1'b0;
        if (cycle - chain_start < chain_min) chain_min = cycle - chain_start;
        if (cycle - chain_start > chain_max) chain_max = cycle - chain_start;
      end
      if (u_core.last_accumulation) begin
        chain_open = 1'b1;
        chain_start = cycle;
      end
    end
  end

  // Run one extension
  initial begin
    int interval_min;
    int interval_max;
    rst_n = 1'b0;
    start = 1'b0;
    started = 1'b0;
    errors = 0;
    cycle = 0;
    in_exp = '0;
    repeat (2) @(posedge clk);
    join_line = parameters[0][3:0];
    pilot_code = parameters[1][2:0];
    $display("ext_core_tb: LANES %0d, period %0d, join line %0d, pilot code %0d, load delay %0d, drain delay %0d, case %s", LANES, PERIOD, join_line, pilot_code, load_delay, drain_delay, case_dir);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    start <= 1'b1;
    started <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    fork
      begin
        wait (written == 64);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (64 * PERIOD * 2 + 2000) @(posedge clk);
        $error("ext_core_tb: timeout with %0d tones written", written);
      end
    join_any
    disable fork;
    if (busy) begin
      $error("ext_core_tb: busy after the last tone");
    end
    interval_min = 1 << 30;
    interval_max = 0;
    for (int tone = 1; tone < written; tone++) begin
      if (completion[tone] - completion[tone - 1] < interval_min) interval_min = completion[tone] - completion[tone - 1];
      if (completion[tone] - completion[tone - 1] > interval_max) interval_max = completion[tone] - completion[tone - 1];
    end
    $display("ext_core_tb: tones written %0d, tone interval min %0d max %0d (T %0d)", written, interval_min, interval_max, PERIOD);
    $display("ext_core_tb: Schur chain min %0d max %0d cycles (bound %0d)", chain_min, chain_max, join_pkg::SCHUR_CHAIN_MAX);
    if (load_delay <= 8 && drain_delay <= 40) begin
      if (interval_min != PERIOD || interval_max != PERIOD) begin
        $error("ext_core_tb: tone interval is not exactly %0d", PERIOD);
      end
    end else if (interval_min < PERIOD) begin
      $error("ext_core_tb: tone interval %0d below %0d", interval_min, PERIOD);
    end
    if (flag !== parameters[2][0] || (flag && flag_tone !== parameters[3][5:0])) begin
      $error("ext_core_tb: flag %0d tone %0d, model %0d tone %0d", flag, flag_tone, parameters[2][0], parameters[3]);
    end else begin
      $display("ext_core_tb: flag %0d tone %0d as the model", flag, flag_tone);
    end
    if (errors == 0 && written == 64) begin
      $display("ext_core_tb: PASS");
    end else begin
      $error("ext_core_tb: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
