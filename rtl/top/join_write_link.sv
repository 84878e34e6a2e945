// Write link arbiter

module join_write_link #(
  parameter int HALF_ROWS_PER_JOIN = 8192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         extend_start,

  // Half rows of the partitions
  input  logic [3:0]   head_valid,
  input  logic [255:0] head_data [4],
  input  logic [15:0]  head_tag [4],
  output logic [3:0]   pop,

  // Store write link
  output logic         cs_wr_valid,
  output logic [255:0] cs_wr_data,
  output logic [7:0]   cs_wr_tone,
  output logic [3:0]   cs_wr_row,
  output logic         cs_wr_half,
  output logic [4:0]   cs_wr_exp,
  input  logic         cs_wr_credit,

  // Join completion
  output logic         write_idle
);

  logic        any_ready;
  logic [3:0]  grant;
  logic [1:0]  winner;
  logic        issue;
  logic        credit_seen;
  logic [7:0]  credits;
  logic [7:0]  credits_after_return;
  logic        credit_available;
  logic [7:0]  pool;
  logic [13:0] written;
  logic        written_all;

  // Pick a partition while a write credit is held
  join_round_robin #(
    .REQUESTERS(4)
  ) u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .request  (head_valid),
    .advance  (issue),
    .any_grant(any_ready),
    .grant    (grant),
    .winner   (winner)
  );

  assign issue = any_ready & credit_available;
  assign pop = {4{issue}} & grant;

  // Send the half row, store tone 4m + p
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_wr_valid <= 1'b0;
      cs_wr_tone <= '0;
      cs_wr_row <= '0;
      cs_wr_half <= 1'b0;
      cs_wr_exp <= '0;
    end else begin
      cs_wr_valid <= issue;
      if (issue) begin
        cs_wr_tone <= {head_tag[winner][15:10], winner};
        cs_wr_row <= head_tag[winner][9:6];
        cs_wr_half <= head_tag[winner][5];
        cs_wr_exp <= head_tag[winner][4:0];
      end
    end
  end

  // Load the data whenever a half row waits, so that the credit stays off its enable
  always_ff @(posedge clk) begin
    if (any_ready) begin
      cs_wr_data <= head_data[winner];
    end
  end

  // Count write credits, ignoring the store while the link is down
  // Keep whether a credit is held in a flop, off the grant path
  assign credits_after_return = credits + 8'(credit_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credits <= '0;
      credit_available <= 1'b0;
    end else begin
      credit_seen <= cs_wr_credit & link_up;
      credits <= issue ? credits_after_return - 8'd1 : credits_after_return;
      credit_available <= issue ? (credits_after_return > 8'd1) : (credits_after_return != 8'd0);
    end
  end

  // Take the pool at the start of the extension and count the half rows
  // The store must have granted its whole pool by then, so a later return of
  // every credit means that every half row of the join is stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= '0;
      written <= '0;
    end else if (extend_start) begin
      pool <= credits + 8'(credit_seen);
      written <= '0;
    end else if (issue) begin
      written <= written + 14'd1;
    end
  end

  assign written_all = (written == 14'(HALF_ROWS_PER_JOIN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_idle <= 1'b0;
    end else begin
      write_idle <= written_all & (credits == pool) & ~credit_seen & ~extend_start;
    end
  end

`ifndef SYNTHESIS
  // Check only after a reset of eight cycles or more has acted. Flops may start at any
  // value, and the reset pipeline may first pass short pulses that clear only part of them.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8)
      reset_seen <= 1'b1;
  end

  // Check the store
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(credit_seen && !issue && credits == 8'hFF))
        else $error("join_write_link: write credit count overflow");
      assert (!(extend_start && issue))
        else $error("join_write_link: half row written before the extension");
    end
  end
`endif

endmodule
