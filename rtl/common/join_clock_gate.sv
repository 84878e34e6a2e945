// Clock gate wrapper

module join_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n_sync,
  output logic gated_clk
);

  logic gate_enable;

  // Open the gate in reset so that synchronously reset flops see edges
  assign gate_enable = enable | ~reset_n_sync;

  // Latch and gate
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
