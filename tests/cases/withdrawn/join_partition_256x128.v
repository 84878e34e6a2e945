// Netlist with the withdrawn 256x128 SRAM, which the withdrawn-macro check must refuse
module join_partition_256x128 (clk, addr_in, rd_out, wd_in, we_in, ce_in, w_mask_in);
  input clk;
  input [7:0] addr_in;
  output [127:0] rd_out;
  input [127:0] wd_in;
  input we_in;
  input ce_in;
  input [127:0] w_mask_in;

  fakeram_256x128 u_inverse (.clk(clk), .addr_in(addr_in), .rd_out(rd_out), .wd_in(wd_in), .we_in(we_in),
    .ce_in(ce_in), .w_mask_in(w_mask_in));
endmodule
