// Read link arbiter

module join_read_link #(
  parameter int BUFFER_ENTRIES = 8,
  parameter int QUEUE_DEPTH = 8,
  parameter int READY_SLACK = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_up,

  // Load requests of the partitions
  input  logic [3:0]   load_req_valid,
  output logic [3:0]   load_req_ready,
  input  logic [5:0]   load_req_tone [4],
  input  logic [3:0]   load_req_row [4],
  input  logic [3:0]   load_req_half,

  // Load beats to the partitions
  output logic [3:0]   load_valid,
  output logic [63:0]  load_data [4],
  output logic [4:0]   load_exp [4],

  // Store read link
  output logic         cs_rd_req_valid,
  output logic [7:0]   cs_rd_req_tone,
  output logic [3:0]   cs_rd_req_row,
  output logic         cs_rd_req_half,
  input  logic         cs_rd_req_credit,
  input  logic         cs_rd_rsp_valid,
  input  logic [255:0] cs_rd_rsp_data,
  input  logic [4:0]   cs_rd_rsp_exp
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int RESERVE_BITS = $clog2(BUFFER_ENTRIES) + 1;
  localparam int TAG_DEPTH = 4 * BUFFER_ENTRIES;

  logic [3:0]              request_seen;
  logic [10:0]             request_word [4];
  logic [10:0]             queue_head [4];
  logic [3:0]              queue_empty;
  logic [QUEUE_BITS-1:0]   queue_count [4];
  logic [3:0]              queue_pop;
  logic [RESERVE_BITS-1:0] reserved [4];
  logic [RESERVE_BITS-1:0] reserved_after_release [4];
  logic [3:0]              room;
  logic [3:0]              release_entry;
  logic [3:0]              eligible;
  logic                    any_eligible;
  logic [3:0]              grant;
  logic [1:0]              winner;
  logic                    issue;
  logic [7:0]              credits;
  logic [7:0]              credits_after_return;
  logic                    credit_available;
  logic                    credit_seen;
  logic                    response_seen;
  logic [255:0]            response_data;
  logic [4:0]              response_exp;
  logic [1:0]              tag_head;
  logic                    tag_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(TAG_DEPTH):0] tag_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              buffer_push;

  // Queue the requests of each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= load_req_valid;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_request
    always_ff @(posedge clk) begin
      if (load_req_valid[partition]) begin
        request_word[partition] <= {load_req_tone[partition], load_req_row[partition], load_req_half[partition]};
      end
    end

    join_fifo #(
      .WIDTH(11),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (request_seen[partition]),
      .push_data(request_word[partition]),
      .pop      (queue_pop[partition]),
      .head     (queue_head[partition]),
      .empty    (queue_empty[partition]),
      .count    (queue_count[partition])
    );

    // Keep room for the requests still in flight when ready falls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_req_ready[partition] <= 1'b0;
      end else begin
        load_req_ready[partition] <= (int'(queue_count[partition]) + int'(request_seen[partition]) + READY_SLACK + 1 <= QUEUE_DEPTH);
      end
    end

    // Reserve a buffer entry for every request issued
    assign reserved_after_release[partition] = reserved[partition] - RESERVE_BITS'(release_entry[partition]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[partition] <= '0;
        room[partition] <= 1'b1;
      end else begin
        reserved[partition] <= queue_pop[partition] ? reserved_after_release[partition] + 1'b1 : reserved_after_release[partition];
        room[partition] <= queue_pop[partition] ? (int'(reserved_after_release[partition]) + 1 < BUFFER_ENTRIES) : (int'(reserved_after_release[partition]) < BUFFER_ENTRIES);
      end
    end

    assign eligible[partition] = ~queue_empty[partition] & room[partition];
  end

  // Pick a partition while a request credit is held
  join_round_robin #(
    .REQUESTERS(4)
  ) u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .request  (eligible),
    .advance  (issue),
    .any_grant(any_eligible),
    .grant    (grant),
    .winner   (winner)
  );

  assign issue = any_eligible & credit_available;
  assign queue_pop = {4{issue}} & grant;

  // Send the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_rd_req_valid <= 1'b0;
      cs_rd_req_tone <= '0;
      cs_rd_req_row <= '0;
      cs_rd_req_half <= 1'b0;
    end else begin
      cs_rd_req_valid <= issue;
      if (issue) begin
        cs_rd_req_tone <= {queue_head[winner][10:5], winner};
        cs_rd_req_row <= queue_head[winner][4:1];
        cs_rd_req_half <= queue_head[winner][0];
      end
    end
  end

  // Count request credits, ignoring the store while the link is down
  // Keep whether a credit is held in a flop, off the grant path
  assign credits_after_return = credits + 8'(credit_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credits <= '0;
      credit_available <= 1'b0;
    end else begin
      credit_seen <= cs_rd_req_credit & link_up;
      credits <= issue ? credits_after_return - 8'd1 : credits_after_return;
      credit_available <= issue ? (credits_after_return > 8'd1) : (credits_after_return != 8'd0);
    end
  end

  // Remember the requester of every request in order
  join_fifo #(
    .WIDTH(2),
    .DEPTH(TAG_DEPTH)
  ) u_tags (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (issue),
    .push_data(winner),
    .pop      (response_seen & ~tag_empty),
    .head     (tag_head),
    .empty    (tag_empty),
    .count    (tag_count)
  );

  // Take the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_seen <= 1'b0;
    end else begin
      response_seen <= cs_rd_rsp_valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (cs_rd_rsp_valid) begin
      response_data <= cs_rd_rsp_data;
      response_exp <= cs_rd_rsp_exp;
    end
  end

  // Route it to the partition that asked
  assign buffer_push = {4{response_seen & ~tag_empty}} & (4'b0001 << tag_head);

  for (genvar partition = 0; partition < 4; partition++) begin : g_buffer
    join_load_buffer #(
      .ENTRIES(BUFFER_ENTRIES)
    ) u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .push         (buffer_push[partition]),
      .push_data    (response_data),
      .push_exp     (response_exp),
      .load_valid   (load_valid[partition]),
      .load_data    (load_data[partition]),
      .load_exp     (load_exp[partition]),
      .release_entry(release_entry[partition])
    );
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
      assert (!(response_seen && tag_empty))
        else $error("join_read_link: response without a request");
      assert (!(credit_seen && !issue && credits == 8'hFF))
        else $error("join_read_link: request credit count overflow");
    end
  end
`endif

endmodule
