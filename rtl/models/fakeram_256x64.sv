// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 256;

  logic [63:0] memory [WORDS];
  logic        write_known;
  logic        write_possible;

  // Classify the access
  // Under four-state simulation a write with an unknown control or address
  // can land anywhere, so it makes every word unknown.
  assign write_known = (ce_in === 1'b1) && (we_in === 1'b1) && !$isunknown(addr_in);
  assign write_possible = (ce_in !== 1'b0) && (we_in !== 1'b0);

  // Write the whole word
  always_ff @(posedge clk) begin
    if (write_known) begin
      memory[addr_in] <= wd_in;
    end else if (write_possible) begin
      /* verilator lint_off UNUSEDLOOP */
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= 'x;
      end
      /* verilator lint_on UNUSEDLOOP */
    end
  end

  // Read the old word, also in a write cycle
  // The output is unknown after a cycle with ce_in low and stays so until
  // the next access, because the macro's output is not specified when idle.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
