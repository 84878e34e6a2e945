// SRAM model test

module sram_model_tb;

  logic        clk;
  logic [7:0]  address;
  logic        write_enable;
  logic [63:0] write_data;
  logic [1:0]  chip_enable;
  logic [63:0] read_data [2];
  int          selected;
  int          errors;
  logic        unknown_probe;
  logic        four_state;

  // Models under test
  fakeram7_128x64 u_small (
    .rd_out (read_data[0]),
    .addr_in(address[6:0]),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (chip_enable[0])
  );

  fakeram_256x64 u_large (
    .rd_out (read_data[1]),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (chip_enable[1])
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Drive one access on the falling edge, sample after the rising edge
  task automatic access(input logic write, input logic [7:0] word, input logic [63:0] data);
    @(negedge clk);
    chip_enable = 2'b00;
    chip_enable[selected] = 1'b1;
    write_enable = write;
    address = word;
    write_data = data;
    @(negedge clk);
    chip_enable = 2'b00;
    write_enable = 1'b0;
  endtask

  task automatic expect_word(input string step, input logic [63:0] expected);
    if (read_data[selected] !== expected) begin
      errors++;
      $error("%s on model %0d: read %h, expected %h", step, selected, read_data[selected], expected);
    end
  endtask

  // Pattern of a word
  function automatic logic [63:0] pattern(input int word, input int pass);
    return {32'(word * 32'h9e3779b1 + pass), 32'(~word ^ (pass << 8))};
  endfunction

  initial begin
    errors = 0;
    unknown_probe = 1'bx;
    four_state = $isunknown(unknown_probe);
    chip_enable = 2'b00;
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
    repeat (2) @(negedge clk);

    for (selected = 0; selected < 2; selected++) begin
      $display("sram_model_tb: model %0d, overwrite with a different pattern", selected);
      access(1'b1, 5, 64'hf0f0_f0f0_3333_0003);
      access(1'b1, 5, 64'h0f0f_0f0f_cccc_0004);
      access(1'b0, 5, '0);
      expect_word("overwrite", 64'h0f0f_0f0f_cccc_0004);

      $display("sram_model_tb: model %0d, read during write returns the old word", selected);
      access(1'b1, 9, 64'h1234_5678_9abc_def0);
      access(1'b1, 9, 64'hfedc_ba98_7654_3210);
      expect_word("read during write", 64'h1234_5678_9abc_def0);
      access(1'b0, 9, '0);
      expect_word("read after write", 64'hfedc_ba98_7654_3210);

      $display("sram_model_tb: model %0d, every address twice", selected);
      for (int pass = 0; pass < 2; pass++) begin
        for (int word = 0; word < 128 * (selected + 1); word++) begin
          access(1'b1, 8'(word), pattern(word, pass));
        end
        for (int word = 0; word < 128 * (selected + 1); word++) begin
          access(1'b0, 8'(word), '0);
          expect_word("address sweep", pattern(word, pass));
        end
      end

      // Check the idle output where unknowns exist
      if (four_state) begin
        $display("sram_model_tb: model %0d, idle output is unknown", selected);
        @(negedge clk);
        if (!$isunknown(read_data[selected])) begin
          errors++;
          $error("idle output of model %0d is %h, expected unknown", selected, read_data[selected]);
        end
      end
    end

    if (errors == 0) begin
      $display("sram_model_tb: PASS");
    end else begin
      $fatal(1, "sram_model_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
