// Estimate buffer

module join_estimate_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              correlator_read_enable,
  input  logic [5:0]        correlator_read_tone,
  input  logic [3:0]        correlator_read_word,
  input  logic              correlator_write_enable,
  input  logic [5:0]        correlator_write_tone,
  input  logic [3:0]        correlator_write_word,
  input  logic [3:0][63:0]  correlator_write_data,
  input  logic              core_read_enable,
  input  logic [5:0]        core_read_tone,
  input  logic [3:0]        core_read_word,
  output logic [63:0]       read_data,
  output logic [3:0][63:0]  bank_data
);

  logic [3:0]        bank_read;
  logic [3:0]        bank_write;
  logic [7:0]        read_address;
  logic [7:0]        write_address;
  logic [1:0]        read_bank;
  logic [1:0]        read_bank_q;

  // Address both requesters
  // The core reads only during extension and the correlator only during
  // estimation, so the core simply takes the read port when it asks.
  assign read_bank = core_read_enable ? core_read_tone[1:0] : correlator_read_tone[1:0];
  assign read_address = core_read_enable ? {core_read_tone[5:2], core_read_word} : {correlator_read_tone[5:2], correlator_read_word};
  assign write_address = {correlator_write_tone[5:2], correlator_write_word};

  // Decode banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = (core_read_enable || correlator_read_enable) && (read_bank == 2'(bank));
      bank_write[bank] = correlator_write_enable && (correlator_write_tone[1:0] == 2'(bank));
    end
  end

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    join_sram_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .read_enable  (bank_read[bank]),
      .read_address (read_address),
      .read_data    (bank_data[bank]),
      .write_enable (bank_write[bank]),
      .write_address(write_address),
      .write_data   (correlator_write_data[bank])
    );
  end

  // Select the bank read in the previous cycle
  always_ff @(posedge clk) begin
    if (core_read_enable || correlator_read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_data[read_bank_q];

`ifndef SYNTHESIS
  // Check only once the reset can have reached the enables, since flops may start at any value
  logic [3:0] cycles_seen = 4'd0;

  always_ff @(posedge clk) begin
    if (cycles_seen != 4'd15)
      cycles_seen <= cycles_seen + 4'd1;
  end

  // Check the requesters
  property one_reader;
    @(posedge clk) disable iff (cycles_seen != 4'd15) (core_read_enable !== 1'b1) || (correlator_read_enable !== 1'b1);
  endproperty

  assert property (one_reader)
    else $error("join_estimate_buffer %m: core and correlator read in one cycle");
`endif

endmodule
