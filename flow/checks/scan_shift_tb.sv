// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam realtime HALF_PERIOD = 5ns;
  localparam int ALTERNATING = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only clocks and scan ports are driven, since a flop in shift takes its scan input alone
`ifdef LEVEL_TOP
  join_initializer dut (
    .clk     (clk),
    .ring_clk(clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`else
  join_partition dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  always #HALF_PERIOD clk = ~clk;

  int length [CHAINS];
  bit inverting [CHAINS];

  // Pattern of a chain: a walking one, a gap as long as the chain, then alternating bits
  function automatic bit pattern(int chain, int step);
    if (step == 0) return 1'b1;
    if (step <= length[chain]) return 1'b0;
    if (step <= length[chain] + ALTERNATING) return step[0];
    return 1'b0;
  endfunction

  // Read each chain's length and polarity
  initial begin
    string file;
    int channel;
    int chain;
    int steps;
    int errors;
    int checked [CHAINS];
    if (!$value$plusargs("chains=%s", file)) $fatal(1, "scan shift: no +chains=FILE");
    channel = $fopen(file, "r");
    if (channel == 0) $fatal(1, "scan shift: cannot read %s", file);
    for (int line = 0; line < CHAINS; line++) begin
      int found_length;
      int found_inverting;
      int own;
      if ($fscanf(channel, "%d %d %d %d\n", chain, found_length, found_inverting, own) != 4 || chain != line) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", file, line);
      end
      length[line] = found_length;
      inverting[line] = found_inverting[0];
    end
    $fclose(channel);

    // Shift until every chain has shown its whole pattern
    steps = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan shift: chain %0d, %0d flops, scan_out %s", index, length[index], inverting[index] ? "inverted" : "true");
      if (2 * length[index] + ALTERNATING + 2 > steps) steps = 2 * length[index] + ALTERNATING + 2;
    end
    $display("scan shift: %0d shift cycles at 10 ns with scan_en high", steps);
    errors = 0;
    checked = '{default: 0};
    for (int step = 0; step < steps; step++) begin
      @(negedge clk);

      // Compare what left each chain with what entered it its length earlier
      for (int index = 0; index < CHAINS; index++) begin
        if (step >= length[index]) begin
          logic expected;
          expected = pattern(index, step - length[index]) ^ inverting[index];
          checked[index]++;
          if (scan_out[index] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b (pattern bit %0d)",
                index, step, scan_out[index], expected, step - length[index]);
            end
          end
        end
      end
      for (int index = 0; index < CHAINS; index++) scan_in[index] = pattern(index, step);
      if (step % 1000 == 0) $display("scan shift: cycle %0d of %0d", step, steps);
    end

    for (int index = 0; index < CHAINS; index++) begin
      $display("scan shift: chain %0d, %0d bits compared", index, checked[index]);
    end
    if (errors != 0) $fatal(1, "scan shift: FAIL, %0d bits differ", errors);
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
