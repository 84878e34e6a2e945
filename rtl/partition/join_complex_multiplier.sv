// Two-stage complex multiplier

module join_complex_multiplier #(
  parameter int WA = 18,
  parameter int WB = 18,
  parameter int PARTS = 2
) (
  input  logic                        clk,
  input  logic signed [WA-1:0]        a_re,
  input  logic signed [WA-1:0]        a_im,
  input  logic signed [WB-1:0]        b_re,
  input  logic signed [WB-1:0]        b_im,
  output logic signed [WA+WB:0]       product_re,
  output logic signed [WA+WB:0]       product_im
);

  localparam int SLICE = (WB + PARTS - 1) / PARTS;
  localparam int WP = WA + WB + 1;

  // Partial products on slices of b, the top slice signed
  logic signed [WA+SLICE:0] rr [PARTS];
  logic signed [WA+SLICE:0] ii [PARTS];
  logic signed [WA+SLICE:0] ri [PARTS];
  logic signed [WA+SLICE:0] ir [PARTS];

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (part == PARTS - 1) begin
        rr[part] <= a_re * $signed(b_re[WB-1:SLICE*(PARTS-1)]);
        ii[part] <= a_im * $signed(b_im[WB-1:SLICE*(PARTS-1)]);
        ri[part] <= a_re * $signed(b_im[WB-1:SLICE*(PARTS-1)]);
        ir[part] <= a_im * $signed(b_re[WB-1:SLICE*(PARTS-1)]);
      end else begin
        rr[part] <= a_re * $signed({1'b0, b_re[SLICE*part +: SLICE]});
        ii[part] <= a_im * $signed({1'b0, b_im[SLICE*part +: SLICE]});
        ri[part] <= a_re * $signed({1'b0, b_im[SLICE*part +: SLICE]});
        ir[part] <= a_im * $signed({1'b0, b_re[SLICE*part +: SLICE]});
      end
    end
  end

  // Real and imaginary sums
  logic signed [WP-1:0] sum_re;
  logic signed [WP-1:0] sum_im;
  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int part = 0; part < PARTS; part++) begin
      sum_re = sum_re + ((WP'(rr[part]) - WP'(ii[part])) <<< (SLICE * part));
      sum_im = sum_im + ((WP'(ri[part]) + WP'(ir[part])) <<< (SLICE * part));
    end
  end

  always_ff @(posedge clk) begin
    product_re <= sum_re;
    product_im <= sum_im;
  end

endmodule
