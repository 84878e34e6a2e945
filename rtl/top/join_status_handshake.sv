// Status snapshot handshake from the core to the ring

module join_status_handshake #(
  parameter int WIDTH = 78
) (
  // Core side
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] status,

  // Ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_in_reset,
  output logic [WIDTH-1:0] snapshot
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;

  // See the acknowledge in the core clock
  join_sync_bit u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // Take a new snapshot whenever the last one has been taken
  // The held copy has no reset and stays still during a core reset, because
  // the ring side may still be sampling it.
  always_ff @(posedge clk) begin
    if (core_rst_n && !request && !acknowledge_seen) begin
      held <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // See the request in the ring clock
  join_sync_bit u_request_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (request),
    .data_out(request_seen)
  );

  // Copy the snapshot once per request, and clear it while the core is in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_in_reset) begin
      acknowledge <= 1'b0;
      snapshot <= '0;
    end else begin
      if (request_seen && !acknowledge) begin
        snapshot <= held;
      end
      acknowledge <= request_seen;
    end
  end

endmodule
