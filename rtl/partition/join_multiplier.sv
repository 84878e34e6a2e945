// Two-stage signed multiplier

module join_multiplier #(
  parameter int WA = 18,
  parameter int WB = 22,
  parameter int PARTS = 2
) (
  input  logic                        clk,
  input  logic signed [WA-1:0]        a,
  input  logic signed [WB-1:0]        b,
  output logic signed [WA+WB-1:0]     product
);

  localparam int SLICE = (WB + PARTS - 1) / PARTS;

  // Partial products on slices of b, the top slice signed
  logic signed [WA+SLICE:0] partial [PARTS];

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (part == PARTS - 1) begin
        partial[part] <= a * $signed(b[WB-1:SLICE*(PARTS-1)]);
      end else begin
        partial[part] <= a * $signed({1'b0, b[SLICE*part +: SLICE]});
      end
    end
  end

  // Sum
  logic signed [WA+WB-1:0] sum;
  always_comb begin
    sum = '0;
    for (int part = 0; part < PARTS; part++) begin
      sum = sum + ((WA+WB)'(partial[part]) <<< (SLICE * part));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
