// Ring registers

module join_ring_registers #(
  parameter logic [15:0] IDENTITY = 16'h4A49
) (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Ring node
  input  logic        register_write,
  input  logic [7:0]  register_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] register_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] register_read_data,

  // Start and abort towards the core
  output logic        start_write,
  output logic        write_abort,
  output logic        write_both,
  input  logic        start_pending,
  input  logic        abort_pending,
  input  logic        start_refused_ring,

  // Core status as last seen
  input  logic [79:0] snapshot
);

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FLAG_TONE = 8'h03;
  localparam logic [7:0] ADDRESS_SKIP_INCOMPLETE = 8'h04;
  localparam logic [7:0] ADDRESS_SKIP_RANGE = 8'h05;
  localparam logic [7:0] ADDRESS_SKIP_REPEAT = 8'h06;
  localparam logic [7:0] ADDRESS_ACCEPTED = 8'h07;

  logic        control_write;
  logic [3:0]  control_line;
  logic [2:0]  control_code;
  logic [15:0] status_word;

  // Write the control register
  assign control_write = register_write & (register_address == ADDRESS_CONTROL);
  assign start_write = control_write & (register_write_data[8] | register_write_data[9]);
  assign write_abort = register_write_data[9];
  assign write_both = register_write_data[8] & register_write_data[9];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      control_line <= '0;
      control_code <= '0;
    end else if (control_write) begin
      control_line <= register_write_data[3:0];
      control_code <= register_write_data[6:4];
    end
  end

  // Merge the refusals of both sides
  assign status_word = {8'd0, snapshot[79:78], snapshot[5], snapshot[4] | start_refused_ring, snapshot[3:0]};

  // Read any register
  always_comb begin
    case (register_address)
      ADDRESS_IDENTITY: register_read_data = IDENTITY;
      ADDRESS_CONTROL: register_read_data = {6'd0, abort_pending, start_pending, 1'b0, control_code, control_line};
      ADDRESS_STATUS: register_read_data = status_word;
      ADDRESS_FLAG_TONE: register_read_data = {8'd0, snapshot[13:6]};
      ADDRESS_SKIP_INCOMPLETE: register_read_data = snapshot[29:14];
      ADDRESS_SKIP_RANGE: register_read_data = snapshot[45:30];
      ADDRESS_SKIP_REPEAT: register_read_data = snapshot[61:46];
      ADDRESS_ACCEPTED: register_read_data = snapshot[77:62];
      default: register_read_data = 16'd0;
    endcase
  end

endmodule
