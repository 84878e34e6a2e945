// Staging buffer

module join_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [3:0]  read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data [4]
);

  // One bank for each line mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    join_sram_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .read_enable  (read_enable[bank]),
      .read_address (read_address),
      .read_data    (read_data[bank]),
      .write_enable (write_enable[bank]),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

endmodule
