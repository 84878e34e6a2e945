// Reset synchronizer

module join_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Synchronize both edges of the raw reset. No ASAP7 scan flop has an
  // asynchronous reset, so assertion also takes two edges of a running clock.
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  assign rst_n_sync = second_stage;

endmodule
