// Flop FIFO

module join_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count_after_push;

  // Store without reset
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Move the pointers
  // A late pop only selects between two counts formed beforehand.
  assign count_after_push = count + (POINTER_BITS+1)'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= pop ? count_after_push - 1'b1 : count_after_push;
      empty <= pop ? (count_after_push == (POINTER_BITS+1)'(1)) : (count_after_push == '0);
    end
  end

  assign head = storage[read_pointer];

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

  // Check the flow control of the user
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(push && !pop && count == (POINTER_BITS+1)'(DEPTH)))
        else $error("join_fifo %m: push into a full FIFO");
      assert (!(pop && empty))
        else $error("join_fifo %m: pop from an empty FIFO");
    end
  end
`endif

endmodule
