// Schur complement, reciprocal and scale factors

module join_schur_unit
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

  // Store u for the scale factors, one bank for each tone parity
  logic [STORE_BITS*2-1:0] u_store [2][16];
  logic signed [SUM_BITS-4:0] u_shift_re;
  logic signed [SUM_BITS-4:0] u_shift_im;
  logic signed [STORE_BITS-1:0] u_store_re;
  logic signed [STORE_BITS-1:0] u_store_im;

  function automatic logic signed [STORE_BITS-1:0] saturate_store(input logic signed [SUM_BITS-4:0] value);
    if (value > (SUM_BITS-3)'((1 << (STORE_BITS - 1)) - 1)) begin
      return STORE_BITS'((1 << (STORE_BITS - 1)) - 1);
    end else if (value < -(SUM_BITS-3)'(1 << (STORE_BITS - 1))) begin
      return STORE_BITS'(-(1 << (STORE_BITS - 1)));
    end else begin
      return value[STORE_BITS-1:0];
    end
  endfunction

  assign u_shift_re = (SUM_BITS-3)'(u_re >>> 3);
  assign u_shift_im = (SUM_BITS-3)'(u_im >>> 3);
  assign u_store_re = saturate_store(u_shift_re);
  assign u_store_im = saturate_store(u_shift_im);

  always_ff @(posedge clk) begin
    if (u_done) begin
      u_store[u_slot[0]][u_row] <= {u_store_im, u_store_re};
    end
  end

  // Multiply c by u for each finished row
  logic signed [17:0]                   c_re;
  logic signed [17:0]                   c_im;
  logic signed [18+SUM_BITS:0]          cu_product_re;
  logic signed [18+SUM_BITS:0]          cu_product_im;
  logic [1:0]                           cu_valid;
  logic [1:0][3:0]                      cu_row;
  logic [1:0][1:0]                      cu_slot;

  assign c_re = $signed(u_c[17:0]);
  assign c_im = $signed(u_c[35:18]);

  join_complex_multiplier #(.WA(18), .WB(SUM_BITS), .PARTS(3)) u_cu (
    .clk       (clk),
    .a_re      (c_re),
    .a_im      (c_im),
    .b_re      (u_re),
    .b_im      (u_im),
    .product_re(cu_product_re),
    .product_im(cu_product_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_valid <= '0;
    end else begin
      cu_valid <= {cu_valid[0], u_done};
    end
    cu_row <= {cu_row[0], u_row};
    cu_slot <= {cu_slot[0], u_slot};
  end

  // Accumulate c u and form s = d - c u, with d - c u of the rows before held ready
  logic signed [CU_BITS-1:0]     cu_re;
  logic signed [CU_BITS-1:0]     cu_im;
  logic signed [CU_BITS-1:0]     cu_term_re;
  logic signed [CU_BITS-1:0]     cu_term_im;
  logic signed [SCHUR_BITS-1:0]  ds_re;
  logic signed [SCHUR_BITS-1:0]  ds_im;
  logic signed [SCHUR_BITS-1:0]  s_re;
  logic signed [SCHUR_BITS-1:0]  s_im;
  logic                          s_valid;
  logic                          chain_parity;

  assign cu_term_re = CU_BITS'(cu_product_re >>> 15);
  assign cu_term_im = CU_BITS'(cu_product_im >>> 15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= cu_valid[1] && cu_row[1] == 4'd15;
    end
    if (cu_valid[1]) begin
      cu_re <= ((cu_row[1] == 4'd0) ? CU_BITS'(8) : cu_re) + cu_term_re;
      cu_im <= ((cu_row[1] == 4'd0) ? CU_BITS'(8) : cu_im) + cu_term_im;
    end
    ds_re <= d_re - SCHUR_BITS'(cu_re);
    ds_im <= d_im - SCHUR_BITS'(cu_im);
    if (cu_valid[1] && cu_row[1] == 4'd15) begin
      s_re <= ds_re - SCHUR_BITS'(cu_term_re);
      s_im <= ds_im - SCHUR_BITS'(cu_term_im);
      chain_parity <= cu_slot[1][0];
    end
  end

  // Normalize s to 18 bits, the leading one in one cycle and the shift in the next
  logic [SCHUR_BITS-1:0]        s_magnitude;
  logic [5:0]                   s_lead;
  logic signed [7:0]            s_range;
  logic                         s_low;
  logic                         lead_valid;
  logic [5:0]                   lead_q;
  logic signed [7:0]            range_q;
  logic                         low_q;
  logic signed [SCHUR_BITS-1:0] s_q_re;
  logic signed [SCHUR_BITS-1:0] s_q_im;
  logic signed [17:0]           sn_re;
  logic signed [17:0]           sn_im;
  logic signed [7:0]            s_exp;
  logic                         sn_valid;

  assign s_magnitude = (s_re[SCHUR_BITS-1] ? ~s_re : s_re) | (s_im[SCHUR_BITS-1] ? ~s_im : s_im);
  assign s_lead = leading_one(64'(s_magnitude));
  assign s_range = 8'(s_lead) + 8'(block_exp);
  assign s_low = (s_magnitude == '0) || (s_range < 8'sd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      sn_valid <= 1'b0;
    end else begin
      lead_valid <= s_valid;
      sn_valid <= lead_valid;
    end
    if (s_valid) begin
      lead_q <= s_lead;
      range_q <= s_range;
      low_q <= s_low;
      s_q_re <= s_re;
      s_q_im <= s_im;
    end
    if (lead_valid) begin
      range_flag <= low_q;
      if (low_q) begin
        sn_re <= 18'sd65536;
        sn_im <= 18'sd0;
        s_exp <= -8'sd22;
      end else if (lead_q >= 6'd16) begin
        sn_re <= 18'(s_q_re >>> (lead_q - 6'd16));
        sn_im <= 18'(s_q_im >>> (lead_q - 6'd16));
        s_exp <= range_q - 8'sd38;
      end else begin
        sn_re <= 18'(s_q_re <<< (6'd16 - lead_q));
        sn_im <= 18'(s_q_im <<< (6'd16 - lead_q));
        s_exp <= range_q - 8'sd38;
      end
    end
  end

  // Chain steps of the reciprocal
  logic [13:0] step;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[12:0], sn_valid};
    end
  end

  // Shared complex multiplier of the reciprocal and the scale factors
  logic signed [17:0] m_a_re;
  logic signed [17:0] m_a_im;
  logic signed [21:0] m_b_re;
  logic signed [21:0] m_b_im;
  logic signed [40:0] m_re;
  logic signed [40:0] m_im;

  join_complex_multiplier #(.WA(18), .WB(22), .PARTS(4)) u_multiplier (
    .clk       (clk),
    .a_re      (m_a_re),
    .a_im      (m_a_im),
    .b_re      (m_b_re),
    .b_im      (m_b_im),
    .product_re(m_re),
    .product_im(m_im)
  );

  // Square, seed and Newton step
  logic [36:0]         q;
  logic [5:0]          q_lead;
  logic [19:0]         qn;
  logic [10:0]         r0;
  logic [20:0]         f;
  logic signed [17:0]  h_re;
  logic signed [17:0]  h_im;
  logic [19:0]         q_shifted;
  logic signed [39:0]  t_product;
  logic [7:0]          t_unused;
  logic [31:0]         t_value;
  logic [20:0]         f_wide;

  assign q = 37'(m_re);
  assign q_shifted = 20'(q >> (leading_one(64'(q)) - 6'd19));

  join_multiplier #(.WA(18), .WB(22), .PARTS(3)) u_newton (
    .clk    (clk),
    .a      ($signed({7'd0, r0})),
    .b      ($signed({2'b00, qn})),
    .product(t_product)
  );

  assign {t_unused, t_value} = t_product;
  assign f_wide = 21'((32'h8000_0000 - t_value) >> 11);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      q_lead <= leading_one(64'(q));
      qn <= q_shifted;
      r0 <= SEED_TABLE[q_shifted[18:11]];
    end
    if (step[4]) begin
      f <= f_wide;
      h_re <= 18'(m_re >>> 11);
      h_im <= 18'(m_im >>> 11);
    end
  end

  // Normalize the reciprocal, conj(s) / |s|^2 = rn 2^er, the leading one in one cycle and the shift in the next
  logic signed [39:0]  g_re;
  logic signed [39:0]  g_im;
  logic signed [39:0]  g_q_re;
  logic signed [39:0]  g_q_im;
  logic [39:0]         g_magnitude;
  logic [5:0]          g_lead;
  logic [5:0]          g_lead_q;
  logic signed [7:0]   r_exp;
  logic signed [7:0]   right_wide;
  logic signed [17:0]  rn_re;
  logic signed [17:0]  rn_im;

  assign g_re = 40'(m_re);
  assign g_im = -40'(m_im);
  assign g_magnitude = (g_re[39] ? ~g_re : g_re) | (g_im[39] ? ~g_im : g_im);
  assign g_lead = leading_one(64'(g_magnitude));
  assign r_exp = 8'(g_lead_q) - 8'sd35 - 8'(q_lead) - s_exp;
  assign right_wide = -(r_exp + 8'sd4);

  always_ff @(posedge clk) begin
    if (step[7]) begin
      g_q_re <= g_re;
      g_q_im <= g_im;
      g_lead_q <= g_lead;
    end
    if (step[8]) begin
      right_shift <= (right_wide > 8'sd40) ? 6'd40 : right_wide[5:0];
      rn_re <= 18'(g_q_re >>> (g_lead_q - 6'd16));
      rn_im <= 18'(g_q_im >>> (g_lead_q - 6'd16));
    end
  end

  // Scale factor of row j, -s^-1 in the units of x
  logic signed [18:0] x_join_re;
  logic signed [18:0] x_join_im;
  logic [16:0]        x_join_max;
  logic [16:0]        x_join_abs_re;
  logic [16:0]        x_join_abs_im;

  assign x_join_re = (-19'(rn_re)) >>> 1;
  assign x_join_im = (-19'(rn_im)) >>> 1;
  assign x_join = {x_join_im[17:0], x_join_re[17:0]};
  assign x_join_abs_re = 17'(x_join_re < 0 ? -x_join_re : x_join_re);
  assign x_join_abs_im = 17'(x_join_im < 0 ? -x_join_im : x_join_im);
  assign x_join_max = (x_join_abs_re > x_join_abs_im) ? x_join_abs_re : x_join_abs_im;

  // Bound of row j, max |x_j| * max(|y_re| + |y_im|)
  logic signed [39:0] bound;
  logic [5:0]         bound_lead;
  logic signed [7:0]  join_natural;
  logic signed [7:0]  join_exp_wide;

  logic [16:0] x_join_max_q;
  always_ff @(posedge clk) begin
    x_join_max_q <= x_join_max;
  end

  join_multiplier #(.WA(18), .WB(22), .PARTS(3)) u_bound (
    .clk    (clk),
    .a      ($signed({1'b0, x_join_max_q})),
    .b      ($signed({3'b000, y_sum_max})),
    .product(bound)
  );

  assign bound_lead = leading_one(64'(bound));
  assign join_natural = 8'(bound_lead) - 8'(right_shift) - 8'sd14;
  assign join_exp_wide = join_natural - 8'sd4;

  always_ff @(posedge clk) begin
    if (step[12]) begin
      if (join_exp_wide > 8'sd15) begin
        join_exp <= 5'sd15;
        join_amount <= 6'sd19;
        join_overflow <= 1'b1;
      end else if (join_exp_wide < -8'sd16) begin
        join_exp <= -5'sd16;
        join_amount <= -6'sd12;
        join_overflow <= 1'b0;
      end else begin
        join_exp <= join_exp_wide[4:0];
        join_amount <= join_natural[5:0];
        join_overflow <= 1'b0;
      end
    end
  end

  // Walk the rows other than j for the scale factors, fetching u one cycle ahead
  logic        x_active;
  logic [3:0]  x_order;
  logic [3:0]  next_order;
  logic [3:0]  next_row;
  logic [3:0]  x_row;
  logic [1:0]  x_pending;
  logic [1:0][3:0] x_pending_row;
  logic [STORE_BITS*2-1:0] store_word;

  assign next_order = step[8] ? 4'd1 : x_order + 4'd1;
  assign next_row = (next_order - 4'd1 < join_line) ? next_order - 4'd1 : next_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_active <= 1'b0;
      x_order <= 4'd1;
      x_pending <= '0;
    end else begin
      if (step[8]) begin
        x_active <= 1'b1;
        x_order <= 4'd1;
      end else if (x_active) begin
        x_order <= x_order + 4'd1;
        if (x_order == 4'd15) begin
          x_active <= 1'b0;
        end
      end
      x_pending <= {x_pending[0], x_active};
    end
    x_row <= next_row;
    store_word <= u_store[chain_parity][next_row];
    x_pending_row <= {x_pending_row[0], x_row};
  end

  // Drive the shared multiplier for each step
  logic signed [21:0] store_b_re;
  logic signed [21:0] store_b_im;
  assign store_b_re = $signed(store_word[STORE_BITS-1:0]);
  assign store_b_im = $signed(store_word[2*STORE_BITS-1:STORE_BITS]);

  always_comb begin
    m_a_re = '0;
    m_a_im = '0;
    m_b_re = '0;
    m_b_im = '0;
    if (sn_valid) begin
      m_a_re = sn_re;
      m_a_im = sn_im;
      m_b_re = 22'(sn_re);
      m_b_im = -22'(sn_im);
    end else if (step[2]) begin
      m_a_re = sn_re;
      m_a_im = sn_im;
      m_b_re = $signed({11'd0, r0});
    end else if (step[5]) begin
      m_a_re = h_re;
      m_a_im = h_im;
      m_b_re = $signed({1'b0, f});
    end else if (x_active) begin
      m_a_re = rn_re;
      m_a_im = rn_im;
      m_b_re = store_b_re;
      m_b_im = store_b_im;
    end
  end

  // Write the scale factors of the other rows
  logic signed [40:0] x_sum_re;
  logic signed [40:0] x_sum_im;
  logic signed [22:0] x_wide_re;
  logic signed [22:0] x_wide_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic               x_hit;

  function automatic logic signed [17:0] saturate18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'sd131071;
    end else if (value < -23'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  assign x_sum_re = m_re;
  assign x_sum_im = m_im;
  assign x_wide_re = 23'(x_sum_re >>> 18);
  assign x_wide_im = 23'(x_sum_im >>> 18);
  assign x_re = saturate18(x_wide_re);
  assign x_im = saturate18(x_wide_im);
  assign x_hit = (23'(x_re) != x_wide_re) || (23'(x_im) != x_wide_im);

  always_ff @(posedge clk) begin
    if (x_pending[1]) begin
      x_file[x_pending_row[1]] <= {x_im, x_re};
    end
    if (step[8]) begin
      x_saturated <= 1'b0;
    end else if (x_pending[1]) begin
      x_saturated <= x_saturated | x_hit;
    end
  end

  assign x_ready = step[13];

endmodule
