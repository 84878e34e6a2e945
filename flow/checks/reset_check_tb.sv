// Known control outputs after reset

`timescale 1ns/1ps

`define REPORT_OTHER(signal) \
  if ($isunknown(signal)) $display("reset check: %-16s unknown in the last cycle (not judged)", `"signal`");

module reset_check_tb;

  localparam realtime CLK_HALF = 0.4545ns;
  localparam realtime RING_HALF = 4ns;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'bx;
  logic rst_n = 1'bx;
  logic clocks_running = 1'b0;

  // Start every clock and reset unknown, then run the clocks
  always begin
    wait (clocks_running);
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

`ifdef LEVEL_TOP
  // Minimum lengths: 16 clk and 8 ring_clk cycles for rst_n, 4 ring_clk cycles for ring_rst_n
  localparam realtime CORE_RESET = 64ns;
  localparam realtime RING_RESET = 32ns;

  logic ring_clk = 1'bx;
  logic ring_rst_n = 1'bx;
  always begin
    wait (clocks_running);
    ring_clk = 1'b0;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  logic         ef_valid = 1'bx;
  logic [63:0]  ef_data = 'x;
  logic [3:0]   ef_line = 'x;
  logic [5:0]   ef_group = 'x;
  logic [7:0]   ef_pilot = 'x;
  logic         ef_last = 1'bx;
  logic         cs_rd_req_credit = 1'bx;
  logic         cs_rd_rsp_valid = 1'bx;
  logic [255:0] cs_rd_rsp_data = 'x;
  logic [4:0]   cs_rd_rsp_exp = 'x;
  logic         cs_wr_credit = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [15:0]  ring_in_data = 'x;
  logic         scan_en = 1'bx;
  logic [8:0]   scan_in = 'x;

  wire          ef_ready;
  wire          cs_link_up;
  wire          cs_commit;
  wire          cs_rd_req_valid;
  wire  [7:0]   cs_rd_req_tone;
  wire  [3:0]   cs_rd_req_row;
  wire          cs_rd_req_half;
  wire          cs_wr_valid;
  wire  [255:0] cs_wr_data;
  wire  [7:0]   cs_wr_tone;
  wire  [3:0]   cs_wr_row;
  wire          cs_wr_half;
  wire  [4:0]   cs_wr_exp;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [8:0]   scan_out;

  join_initializer dut (.*);

  // Hold every input idle: no beat, no credit, no ring word, scan off
  task automatic idle_inputs();
    ef_valid = 1'b0;
    ef_data = '0;
    ef_line = '0;
    ef_group = '0;
    ef_pilot = '0;
    ef_last = 1'b0;
    cs_rd_req_credit = 1'b0;
    cs_rd_rsp_valid = 1'b0;
    cs_rd_rsp_data = '0;
    cs_rd_rsp_exp = '0;
    cs_wr_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Control outputs, which must be known, and the others, which are only reported
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"ef_ready", "cs_link_up", "cs_commit", "cs_rd_req_valid",
    "cs_wr_valid", "ring_out_valid"};
  wire [CONTROLS-1:0] controls = {ring_out_valid, cs_wr_valid, cs_rd_req_valid, cs_commit, cs_link_up, ef_ready};
  task automatic report_others();
    `REPORT_OTHER(cs_rd_req_tone)
    `REPORT_OTHER(cs_rd_req_row)
    `REPORT_OTHER(cs_rd_req_half)
    `REPORT_OTHER(cs_wr_data)
    `REPORT_OTHER(cs_wr_tone)
    `REPORT_OTHER(cs_wr_row)
    `REPORT_OTHER(cs_wr_half)
    `REPORT_OTHER(cs_wr_exp)
    `REPORT_OTHER(ring_out_data)
    `REPORT_OTHER(scan_out)
  endtask
`else
  // Minimum length: 16 clk cycles
  localparam realtime CORE_RESET = 16 * 2 * CLK_HALF;
  localparam realtime RING_RESET = 0ns;
  logic ring_rst_n;

  logic         scan_en = 1'bx;
  logic [7:0]   scan_in = 'x;
  logic         sample_valid = 1'bx;
  logic [15:0]  sample_data = 'x;
  logic [3:0]   sample_line = 'x;
  logic [5:0]   sample_tone = 'x;
  logic         sample_sign_line = 1'bx;
  logic         sample_sign_join = 1'bx;
  logic         sample_first = 1'bx;
  logic         load_req_ready = 1'bx;
  logic         load_valid = 1'bx;
  logic [63:0]  load_data = 'x;
  logic [4:0]   load_exp = 'x;
  logic         drain_ready = 1'bx;
  logic [3:0]   ctl_join_line = 'x;
  logic [2:0]   ctl_pilot_code = 'x;
  logic         ctl_start = 1'bx;

  wire  [7:0]   scan_out;
  wire          sample_ready;
  wire          load_req_valid;
  wire  [5:0]   load_req_tone;
  wire  [3:0]   load_req_row;
  wire          load_req_half;
  wire          drain_valid;
  wire  [63:0]  drain_data;
  wire  [5:0]   drain_tone;
  wire  [3:0]   drain_row;
  wire          drain_half;
  wire  [4:0]   drain_exp;
  wire          ctl_busy;
  wire          ctl_done;
  wire          ctl_flag;
  wire  [5:0]   ctl_flag_tone;

  join_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .sample_data     (sample_data),
    .sample_line     (sample_line),
    .sample_tone     (sample_tone),
    .sample_sign_line(sample_sign_line),
    .sample_sign_join(sample_sign_join),
    .sample_first    (sample_first),
    .load_req_valid  (load_req_valid),
    .load_req_ready  (load_req_ready),
    .load_req_tone   (load_req_tone),
    .load_req_row    (load_req_row),
    .load_req_half   (load_req_half),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_exp        (load_exp),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_tone      (drain_tone),
    .drain_row       (drain_row),
    .drain_half      (drain_half),
    .drain_exp       (drain_exp),
    .ctl_join_line   (ctl_join_line),
    .ctl_pilot_code  (ctl_pilot_code),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy),
    .ctl_done        (ctl_done),
    .ctl_flag        (ctl_flag),
    .ctl_flag_tone   (ctl_flag_tone)
  );

  // Hold every input idle: no sample, no start, no load beat, links ready, scan off
  task automatic idle_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    sample_valid = 1'b0;
    sample_data = '0;
    sample_line = '0;
    sample_tone = '0;
    sample_sign_line = 1'b0;
    sample_sign_join = 1'b0;
    sample_first = 1'b0;
    load_req_ready = 1'b1;
    load_valid = 1'b0;
    load_data = '0;
    load_exp = '0;
    drain_ready = 1'b1;
    ctl_join_line = '0;
    ctl_pilot_code = '0;
    ctl_start = 1'b0;
  endtask

  // Every output but the data bus and the scan outputs is a control
  localparam int CONTROLS = 14;
  localparam string CONTROL_NAMES [CONTROLS] = '{"sample_ready", "load_req_valid", "load_req_tone",
    "load_req_row", "load_req_half", "drain_valid", "drain_tone", "drain_row", "drain_half", "drain_exp",
    "ctl_busy", "ctl_done", "ctl_flag", "ctl_flag_tone"};
  wire [CONTROLS-1:0] controls = {^ctl_flag_tone, ctl_flag, ctl_done, ctl_busy, ^drain_exp, drain_half,
    ^drain_row, ^drain_tone, drain_valid, load_req_half, ^load_req_row, ^load_req_tone, load_req_valid,
    sample_ready};
  task automatic report_others();
    `REPORT_OTHER(drain_data)
    `REPORT_OTHER(scan_out)
  endtask
`endif

  initial begin
    int unknown_cycles [CONTROLS];
    int errors;

    // Start from unknown clocks, resets and inputs
    $display("reset check: clocks, resets and inputs unknown for 10 ns");
    #10ns;
    idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_running = 1'b1;
    $display("reset check: resets low, core for %.3f ns, ring for %.3f ns", CORE_RESET, RING_RESET);
    fork
      begin #CORE_RESET rst_n = 1'b1; end
      begin #RING_RESET ring_rst_n = 1'b1; end
    join
    $display("reset check: resets released at %.3f ns", $realtime);

    // Sample the outputs before each rising clock edge, inputs idle
    unknown_cycles = '{default: 0};
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) begin
            $display("reset check: %s unknown in cycle %0d after the release", CONTROL_NAMES[index], cycle);
          end
          unknown_cycles[index]++;
        end
      end
    end

    errors = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset check: %-16s %s", CONTROL_NAMES[index],
        unknown_cycles[index] == 0 ? "known in every cycle" : $sformatf("UNKNOWN in %0d cycles", unknown_cycles[index]));
      if (unknown_cycles[index] != 0) errors++;
    end
    report_others();
    if (errors != 0) $fatal(1, "reset check: FAIL, %0d control outputs unknown after reset", errors);
    $display("reset check: PASS, %0d control outputs known in each of %0d cycles after the release",
      CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
