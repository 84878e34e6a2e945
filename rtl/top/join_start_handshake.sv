// Start handshake from the ring to the core

module join_start_handshake (
  // Ring side
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_in_reset,
  input  logic       start_write,
  input  logic       write_abort,
  input  logic       write_both,
  input  logic [3:0] write_line,
  input  logic [2:0] write_code,
  output logic       start_pending,
  output logic       abort_pending,
  output logic       start_refused,

  // Core side
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       start_request,
  output logic [3:0] start_line,
  output logic [2:0] start_code,
  output logic       start_abort
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    REQUEST,
    RELEASE
  } state_t;

  state_t     state;
  logic       request;
  logic [3:0] command_line;
  logic [2:0] command_code;
  logic       command_abort;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_seen;

  // See the acknowledge in the ring clock
  join_sync_bit u_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // Hold the command without reset
  // A ring reset must not change the command while the core may still take it.
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && start_write && !core_in_reset && !write_both) begin
      command_line <= write_line;
      command_code <= write_code;
      command_abort <= write_abort;
    end
  end

  // Run the ring side of the four-phase handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write && (core_in_reset || write_both)) begin
            start_refused <= 1'b1;
          end else if (start_write) begin
            start_refused <= 1'b0;
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (core_in_reset) begin
            start_refused <= 1'b1;
            state <= RELEASE;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state <= RELEASE;
          end else if (core_in_reset) begin
            request <= 1'b0;
            start_refused <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
      if (start_write && state != IDLE) begin
        start_refused <= 1'b1;
      end
    end
  end

  assign start_pending = (state != IDLE) & ~command_abort;
  assign abort_pending = (state != IDLE) & command_abort;

  // See the request in the core clock
  join_sync_bit u_request_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (request),
    .data_out(request_seen)
  );

  // Take the command once per request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      start_request <= 1'b0;
      start_line <= '0;
      start_code <= '0;
      start_abort <= 1'b0;
    end else begin
      start_request <= request_seen & ~acknowledge;
      if (request_seen && !acknowledge) begin
        start_line <= command_line;
        start_code <= command_code;
        start_abort <= command_abort;
      end
      acknowledge <= request_seen;
    end
  end

endmodule
