// Round-robin arbiter

module join_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [REQUESTERS-1:0]         request,
  input  logic                          advance,
  output logic                          any_grant,
  output logic [REQUESTERS-1:0]         grant,
  output logic [$clog2(REQUESTERS)-1:0] winner
);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;
  logic                  masked_any;
  logic [REQUESTERS-1:0] next_after;

  // Prefer the requesters above the last winner
  // The mask is kept as flops, so that only two short priority chains lie
  // between the requests and the grant.
  assign masked = request & after_last;
  assign masked_any = |masked;
  assign any_grant = |request;

  always_comb begin
    grant = '0;
    for (int index = REQUESTERS - 1; index >= 0; index--) begin
      if (masked_any ? masked[index] : request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    end
  end

  always_comb begin
    winner = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      if (grant[index]) begin
        winner = INDEX_BITS'(index);
      end
    end
  end

  // Mask every requester up to the winner
  always_comb begin
    next_after = '0;
    for (int index = 1; index < REQUESTERS; index++) begin
      next_after[index] = next_after[index-1] | grant[index-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && any_grant) begin
      after_last <= next_after;
    end
  end

endmodule
