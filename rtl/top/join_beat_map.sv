// Beat map of one symbol

module join_beat_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       set,
  input  logic [3:0] set_line,
  input  logic [5:0] set_group,
  output logic       complete
);

  logic [1023:0] seen;
  logic [63:0]   partial;
  logic [1023:0] select;

  // Decode the beat
  always_comb begin
    select = '0;
    select[{set_line, set_group}] = set;
  end

  // Mark the beat, clearing the others on a new symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= select | (clear ? '0 : seen);
    end
  end

  // Reduce in two registered stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '0;
      complete <= 1'b0;
    end else begin
      for (int slice = 0; slice < 64; slice++) begin
        partial[slice] <= &seen[16*slice +: 16];
      end
      complete <= &partial;
    end
  end

endmodule
