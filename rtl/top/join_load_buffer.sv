// Response buffer and load beats of one partition

module join_load_buffer #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Response from the store
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [4:0]   push_exp,

  // Load beats
  output logic         load_valid,
  output logic [63:0]  load_data,
  output logic [4:0]   load_exp,
  output logic         release_entry
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]      entry_clk;
  logic [255:0]            entry_data [ENTRIES];
  logic [4:0]              entry_exp [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic [1:0]              beat;
  logic                    sending;
  logic                    last_beat;

  // Store each response behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    join_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_enable),
      .reset_n_sync(rst_n),
      .gated_clk   (entry_clk[entry])
    );

    logic [255:0] stored_data;
    logic [4:0]   stored_exp;

    always_ff @(posedge entry_clk[entry]) begin
      stored_data <= push_data;
      stored_exp <= push_exp;
    end

    assign entry_data[entry] = stored_data;
    assign entry_exp[entry] = stored_exp;
  end

  // Send the four column pairs of the oldest response
  assign sending = (stored != '0);
  assign last_beat = sending & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      beat <= '0;
      release_entry <= 1'b0;
      load_valid <= 1'b0;
      load_exp <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (sending) begin
        beat <= beat + 2'd1;
      end
      if (last_beat) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(last_beat);
      release_entry <= last_beat;
      load_valid <= sending;
      if (sending) begin
        load_exp <= entry_exp[read_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      load_data <= entry_data[read_pointer][64*beat +: 64];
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

  // Check the reservation
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(push && !last_beat && stored == (POINTER_BITS+1)'(ENTRIES)))
        else $error("join_load_buffer %m: response without room");
    end
  end
`endif

endmodule
