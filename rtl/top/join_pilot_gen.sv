// Pilot sign generator

module join_pilot_gen (
  input  logic        clk,
  input  logic        load,
  input  logic [3:0]  pilot_index,
  output logic [15:0] signs
);

  // Walsh-Hadamard sign of every line, 1 = negative
  always_ff @(posedge clk) begin
    if (load) begin
      for (int line = 0; line < 16; line++) begin
        signs[line] <= ^(4'(line) & pilot_index);
      end
    end
  end

endmodule
