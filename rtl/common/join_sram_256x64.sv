// SRAM wrapper, 256 x 64

module join_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  logic       chip_enable;
  logic [7:0] address;
  logic       macro_clk;

  // Share the single port
  assign chip_enable = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  // Clock the macro only in cycles that access it
  join_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .reset_n_sync(rst_n),
    .gated_clk   (macro_clk)
  );

  // Macro
  fakeram_256x64 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (macro_clk),
    .ce_in  (chip_enable)
  );

`ifndef SYNTHESIS
  // Check only once the reset can have reached the enables, since flops may start at any value
  logic [3:0] cycles_seen = 4'd0;

  always_ff @(posedge clk) begin
    if (cycles_seen != 4'd15)
      cycles_seen <= cycles_seen + 4'd1;
  end

  // Check the port
  // Known low enables pass, so that the cycles before reset do not fail.
  property single_access;
    @(posedge clk) disable iff (cycles_seen != 4'd15) (read_enable !== 1'b1) || (write_enable !== 1'b1);
  endproperty

  assert property (single_access)
    else $error("join_sram_256x64 %m: read and write in one cycle");
`endif

endmodule
