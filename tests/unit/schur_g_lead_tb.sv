// Reciprocal product range of the Schur unit

`timescale 1ps / 1ps

module schur_g_lead_tb;

  import join_extend_pkg::*;

  localparam int ROUTE_CHAINS = 6;
  localparam int QN_VALUES = 1 << 19;
  localparam int SEED_CHAINS = 4 * QN_VALUES;
  localparam int EDGE_CHAINS = 1 << 20;
  localparam int TOTAL_CHAINS = ROUTE_CHAINS + SEED_CHAINS + EDGE_CHAINS;
  localparam int LOWEST_ALLOWED = 32;
  localparam int REPORT_EVERY = 1 << 18;
  localparam int BOUND = 1 << 16;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #500 clk = ~clk;

  // Unit ports
  logic                          u_done = 1'b0;
  logic [3:0]                    u_row = '0;
  logic [1:0]                    u_slot = '0;
  logic signed [SUM_BITS-1:0]    u_re = '0;
  logic signed [SUM_BITS-1:0]    u_im = '0;
  logic [35:0]                   u_c = '0;
  logic signed [SCHUR_BITS-1:0]  d_re = '0;
  logic signed [SCHUR_BITS-1:0]  d_im = '0;
  logic signed [5:0]             block_exp = '0;
  logic [3:0]                    join_line = '0;
  logic [18:0]                   y_sum_max = '0;
  logic [15:0][35:0]             x_file;
  logic [35:0]                   x_join;
  logic [5:0]                    right_shift;
  logic signed [5:0]             join_amount;
  logic signed [4:0]             join_exp;
  logic                          range_flag;
  logic                          x_saturated;
  logic                          join_overflow;
  logic                          x_ready;

  join_schur_unit u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .u_done       (u_done),
    .u_row        (u_row),
    .u_slot       (u_slot),
    .u_re         (u_re),
    .u_im         (u_im),
    .u_c          (u_c),
    .d_re         (d_re),
    .d_im         (d_im),
    .block_exp    (block_exp),
    .join_line    (join_line),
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

  // Input of chain k, in three groups
  // Group 0 takes s through each branch of the normalization. Group 1 holds the normalized input at
  // +-2^16 in one part and 0 in the other, and forces the square so that every value of qn is met.
  // Group 2 holds one part at +-2^16 and sweeps every 18-bit value of the other, with the real square.
  typedef struct {
    int                           group;
    logic signed [SCHUR_BITS-1:0] s_re;
    logic signed [SCHUR_BITS-1:0] s_im;
    logic signed [5:0]            exponent;
    logic signed [17:0]           sn_re;
    logic signed [17:0]           sn_im;
    logic [36:0]                  q;
    logic [19:0]                  qn;
  } chain_t;

  function automatic logic signed [17:0] bound_value(input int select);
    return (select == 0) ? 18'(BOUND) : -18'(BOUND + 1);
  endfunction

  function automatic chain_t chain_input(input int k);
    chain_t chain;
    int index;
    int shift;
    int part;
    int select;
    logic signed [17:0] other;
    chain = '{default: '0};

    // Set s to zero, below range, two right shifts and two left shifts
    if (k < ROUTE_CHAINS) begin
      chain.group = 0;
      case (k)
        0: chain.s_re = 0;
        1: chain.s_re = 3;
        2: chain.s_re = 42'sd1 <<< 30;
        3: chain.s_re = -(42'sd1 <<< 40);
        4: chain.s_re = 3;
        default: chain.s_re = -1;
      endcase
      case (k)
        0: chain.s_im = 0;
        1: chain.s_im = -2;
        2: chain.s_im = -(42'sd3 <<< 28);
        3: chain.s_im = 5;
        4: chain.s_im = -5;
        default: chain.s_im = 1;
      endcase
      case (k)
        4: chain.exponent = 6'sd20;
        5: chain.exponent = 6'sd16;
        default: chain.exponent = 6'sd0;
      endcase
      return chain;
    end

    // Bound inputs against every qn, the bits below qn set
    if (k < ROUTE_CHAINS + SEED_CHAINS) begin
      index = k - ROUTE_CHAINS;
      select = index % 4;
      chain.group = 1;
      chain.sn_re = (select < 2) ? bound_value(select) : 18'sd0;
      chain.sn_im = (select < 2) ? 18'sd0 : bound_value(select - 2);
      chain.qn = 20'((1 << 19) + index / 4);
      shift = 13 + (index / 4) % 3;
      chain.q = (37'(chain.qn) << shift) | ((37'd1 << shift) - 37'd1);
    end else begin
      index = k - ROUTE_CHAINS - SEED_CHAINS;
      part = index / (EDGE_CHAINS / 2);
      select = index % 2;
      other = 18'((index % (EDGE_CHAINS / 2)) / 2 - (1 << 17));
      chain.group = 2;
      chain.sn_re = (part == 0) ? bound_value(select) : other;
      chain.sn_im = (part == 0) ? other : bound_value(select);
      chain.q = 37'(longint'(chain.sn_re) * chain.sn_re + longint'(chain.sn_im) * chain.sn_im);
    end
    chain.s_re = SCHUR_BITS'(chain.sn_re);
    chain.s_im = SCHUR_BITS'(chain.sn_im);
    return chain;
  endfunction

  // Ones' complement magnitude as the unit forms it
  function automatic logic [17:0] magnitude18(input logic signed [17:0] value);
    return value[17] ? ~value : value;
  endfunction

  // Start one chain every 4 cycles
  // A chain uses the shared multiplier 0, 3 and 6 cycles after its input, so chains 4 cycles apart never meet there.
  int sent = 0;
  logic sending_done = 1'b0;
  initial begin
    chain_t chain;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Clear the c u accumulator with a row 0 whose c is 0, so that s = d - 8
    @(negedge clk);
    u_done = 1'b1;
    u_row = 4'd0;
    @(negedge clk);
    u_done = 1'b0;
    repeat (4) @(negedge clk);

    $display("schur_g_lead_tb: %0d chains, %0d through the normalization branches, %0d over every qn, %0d at the bound",
             TOTAL_CHAINS, ROUTE_CHAINS, SEED_CHAINS, EDGE_CHAINS);
    for (int k = 0; k < TOTAL_CHAINS; k++) begin
      chain = chain_input(k);
      u_done = 1'b1;
      u_row = 4'd15;
      d_re = chain.s_re + SCHUR_BITS'(8);
      d_im = chain.s_im + SCHUR_BITS'(8);
      block_exp = chain.exponent;
      @(negedge clk);
      u_done = 1'b0;
      repeat (3) @(negedge clk);
      sent++;
    end
    sending_done = 1'b1;
  end

  // Follow each chain through its steps, counted in order
  int at_input = 0;
  int at_square = 0;
  int at_seed = 0;
  int covered = 0;
  int distinct_qn = 0;
  int group_count [3] = '{0, 0, 0};
  int lowest [3] = '{64, 64, 64};
  int highest [3] = '{-1, -1, -1};
  logic signed [17:0] lowest_re [3];
  logic signed [17:0] lowest_im [3];
  logic [19:0]        lowest_qn [3];
  logic signed [17:0] re_seen [8];
  logic signed [17:0] im_seen [8];
  logic [19:0]        qn_seen [8];
  logic [10:0]        seed_seen [8];
  bit                 qn_met [SEED_CHAINS];
  logic [36:0]        forced_q = '0;
  logic               forcing = 1'b0;

  always @(negedge clk) begin
    chain_t chain;
    logic [17:0] normal_magnitude;
    int lead;
    int slot;
    int met;

    // Check the normalized input
    if (rst_n && u_dut.sn_valid) begin
      chain = chain_input(at_input);
      normal_magnitude = magnitude18(u_dut.sn_re) | magnitude18(u_dut.sn_im);
      if (chain.group != 0 && (u_dut.sn_re !== chain.sn_re || u_dut.sn_im !== chain.sn_im)) begin
        $fatal(1, "schur_g_lead_tb: chain %0d normalized to (%0d, %0d), expected (%0d, %0d)",
               at_input, u_dut.sn_re, u_dut.sn_im, chain.sn_re, chain.sn_im);
      end
      if (normal_magnitude[17] !== 1'b0 || normal_magnitude[16] !== 1'b1) begin
        $fatal(1, "schur_g_lead_tb: chain %0d input (%0d, %0d) is not normalized", at_input, u_dut.sn_re,
               u_dut.sn_im);
      end
      re_seen[at_input % 8] = u_dut.sn_re;
      im_seen[at_input % 8] = u_dut.sn_im;
      at_input++;
    end

    // Replace the square while a seed chain reads it, and check it otherwise
    if (rst_n && u_dut.step[1]) begin
      chain = chain_input(at_square);
      if (chain.group == 1) begin
        forced_q = chain.q;
        if (!forcing) begin
          force u_dut.q = forced_q;
          forcing = 1'b1;
        end
      end else begin
        if (forcing) begin
          release u_dut.q;
          forcing = 1'b0;
        end
        if (chain.group == 2 && u_dut.q !== chain.q) begin
          $fatal(1, "schur_g_lead_tb: chain %0d square %0d, expected %0d", at_square, u_dut.q, chain.q);
        end
      end
      at_square++;
    end

    // Keep qn and the seed of each chain for its report
    if (rst_n && u_dut.step[2]) begin
      chain = chain_input(at_seed);
      if (chain.group == 1 && u_dut.qn !== chain.qn) begin
        $fatal(1, "schur_g_lead_tb: chain %0d qn %h, expected %h", at_seed, u_dut.qn, chain.qn);
      end
      qn_seen[at_seed % 8] = u_dut.qn;
      seed_seen[at_seed % 8] = u_dut.r0;
      at_seed++;
    end

    // Check that no other chain takes the multiplier from steps 2 and 5
    if (rst_n && ((u_dut.step[2] && u_dut.sn_valid) || (u_dut.step[5] && (u_dut.sn_valid || u_dut.step[2])))) begin
      $fatal(1, "schur_g_lead_tb: two chains meet in the shared multiplier, steps %b", u_dut.step);
    end

    // Leading one of the step 7 product
    if (rst_n && u_dut.step[7]) begin
      chain = chain_input(covered);
      slot = covered % 8;
      lead = int'(u_dut.g_lead);
      if ($isunknown(u_dut.g_lead) || lead < LOWEST_ALLOWED) begin
        $error("schur_g_lead_tb: chain %0d, input (%0d, %0d), qn %h, seed %0d, f %0d, h (%0d, %0d), product (%0d, %0d), leading one at bit %0d, below %0d",
               covered, re_seen[slot], im_seen[slot], qn_seen[slot], seed_seen[slot], u_dut.f, u_dut.h_re,
               u_dut.h_im, u_dut.g_re, u_dut.g_im, lead, LOWEST_ALLOWED);
        $fatal(1, "schur_g_lead_tb: FAIL at the first counterexample, after %0d inputs", covered);
      end
      if (lead < lowest[chain.group]) begin
        lowest[chain.group] = lead;
        lowest_re[chain.group] = re_seen[slot];
        lowest_im[chain.group] = im_seen[slot];
        lowest_qn[chain.group] = qn_seen[slot];
      end
      if (lead > highest[chain.group]) begin
        highest[chain.group] = lead;
      end
      group_count[chain.group]++;

      // Count each pair of bound input and qn once
      if (chain.group == 1) begin
        met = (covered - ROUTE_CHAINS) % 4 * QN_VALUES + int'(qn_seen[slot]) - (1 << 19);
        if (met >= 0 && met < SEED_CHAINS && !qn_met[met]) begin
          qn_met[met] = 1'b1;
          distinct_qn++;
        end
      end

      covered++;
      if (covered % REPORT_EVERY == 0) begin
        $display("schur_g_lead_tb: %0d of %0d inputs, lowest leading one at bit %0d", covered, TOTAL_CHAINS,
                 (lowest[0] < lowest[1]) ? ((lowest[0] < lowest[2]) ? lowest[0] : lowest[2])
                                         : ((lowest[1] < lowest[2]) ? lowest[1] : lowest[2]));
      end
    end
  end

  // Finish when every chain has left step 7, and fail on any shortfall
  string group_name [3] = '{"normalization branches", "bound inputs over every qn", "bound inputs, real square"};
  int    group_size [3] = '{ROUTE_CHAINS, SEED_CHAINS, EDGE_CHAINS};

  initial begin
    logic complete;
    wait (sending_done);
    repeat (20) @(negedge clk);
    complete = covered == TOTAL_CHAINS && at_input == TOTAL_CHAINS && at_square == TOTAL_CHAINS
               && at_seed == TOTAL_CHAINS && sent == TOTAL_CHAINS && distinct_qn == SEED_CHAINS;
    for (int group = 0; group < 3; group++) begin
      $display("schur_g_lead_tb: %s, %0d of %0d inputs, leading one from bit %0d to %0d, lowest first at (%0d, %0d) with qn %h",
               group_name[group], group_count[group], group_size[group], lowest[group], highest[group], lowest_re[group],
               lowest_im[group], lowest_qn[group]);
      complete = complete && group_count[group] == group_size[group];
    end
    $display("schur_g_lead_tb: inputs covered %0d of %0d, pairs of bound input and qn %0d of %0d",
             covered, TOTAL_CHAINS, distinct_qn, SEED_CHAINS);
    if (!complete) begin
      $fatal(1, "schur_g_lead_tb: FAIL, %0d of %0d inputs covered", covered, TOTAL_CHAINS);
    end
    $display("schur_g_lead_tb: PASS, lowest leading one at bit %0d, at or above %0d",
             (lowest[1] < lowest[2]) ? ((lowest[1] < lowest[0]) ? lowest[1] : lowest[0])
                                     : ((lowest[2] < lowest[0]) ? lowest[2] : lowest[0]), LOWEST_ALLOWED);
    $finish;
  end

endmodule
