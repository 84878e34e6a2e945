// Load write queue

module join_load_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [6:0]  push_address,
  input  logic [63:0] push_data,
  input  logic        bank_read,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data
);

  logic [6:0]  entry_address [2];
  logic [63:0] entry_data [2];
  logic        head;
  logic        tail;
  logic        pop;
  logic [1:0]  occupancy;

  // Write the head word in a cycle without a pass read
  assign pop = (occupancy != 2'd0) && !bank_read;
  assign write_enable = pop;
  assign write_address = entry_address[head];
  assign write_data = entry_data[head];

  // Store words
  always_ff @(posedge clk) begin
    if (push) begin
      entry_address[tail] <= push_address;
      entry_data[tail] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      occupancy <= occupancy + {1'b0, push} - {1'b0, pop};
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

  // Check the depth
  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (push !== 1'b1) || (occupancy !== 2'd2) || (pop === 1'b1);
  endproperty

  assert property (no_overflow)
    else $error("join_load_queue %m: load word pushed into a full queue");
`endif

endmodule
