// Inverse buffer

module join_inverse_buffer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             in_rd_en,
  input  logic [3:0][6:0]        in_rd_addr,
  output logic [3:0][63:0]       in_rd_data,
  output logic [3:0][15:0][4:0]  in_exp,

  input  logic                   load_push,
  input  logic [1:0]             load_bank,
  input  logic [6:0]             load_address,
  input  logic [63:0]            load_data,
  input  logic                   load_exp_we,
  input  logic [1:0]             load_exp_slot,
  input  logic [3:0]             load_exp_row,
  input  logic [4:0]             load_exp_data,
  output logic [3:0]             load_written,
  output logic [3:0][1:0]        load_written_slot,

  input  logic [3:0]             out_wr_en,
  input  logic [3:0][6:0]        out_wr_addr,
  input  logic [3:0][63:0]       out_wr_data,
  input  logic                   out_exp_we,
  input  logic [1:0]             out_exp_slot,
  input  logic [3:0]             out_exp_row,
  input  logic [4:0]             out_exp_data,
  output logic [3:0][15:0][4:0]  out_exp,

  input  logic                   drain_rd_en,
  input  logic [6:0]             drain_rd_addr,
  output logic [3:0][63:0]       drain_rd_data
);

  logic [3:0][6:0]  queue_address;
  logic [3:0][63:0] queue_data;

  // Input batch with a load queue for each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_input
    join_load_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (load_push && (load_bank == 2'(bank))),
      .push_address (load_address),
      .push_data    (load_data),
      .bank_read    (in_rd_en[bank]),
      .write_enable (load_written[bank]),
      .write_address(queue_address[bank]),
      .write_data   (queue_data[bank])
    );

    assign load_written_slot[bank] = queue_address[bank][6:5];

    join_sram_128x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .read_enable  (in_rd_en[bank]),
      .read_address (in_rd_addr[bank]),
      .read_data    (in_rd_data[bank]),
      .write_enable (load_written[bank]),
      .write_address(queue_address[bank]),
      .write_data   (queue_data[bank])
    );
  end

  // Output batch
  for (genvar bank = 0; bank < 4; bank++) begin : g_output
    join_sram_128x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .read_enable  (drain_rd_en),
      .read_address (drain_rd_addr),
      .read_data    (drain_rd_data[bank]),
      .write_enable (out_wr_en[bank]),
      .write_address(out_wr_addr[bank]),
      .write_data   (out_wr_data[bank])
    );
  end

  // Row exponents
  always_ff @(posedge clk) begin
    if (load_exp_we) begin
      in_exp[load_exp_slot][load_exp_row] <= load_exp_data;
    end
    if (out_exp_we) begin
      out_exp[out_exp_slot][out_exp_row] <= out_exp_data;
    end
  end

endmodule
