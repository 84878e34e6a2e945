// Ring node and handshake testbench

`timescale 1ps / 1ps

module top_ring_tb;

  localparam int CORE_HALF = 455;
  localparam int RING_HALF = 4000;
  localparam int CORE_RESET_RING_CYCLES = 8;
  localparam int RING_RESET_RING_CYCLES = 4;
  localparam logic [15:0] IDENTITY = 16'h4A49;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Ring pins
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // Core side of the design
  logic        core_reset_n;
  logic [3:0]  partition_reset_n;
  logic        link_up;
  logic        ring_reset_n;
  logic        core_running_ring;
  logic        start_request;
  logic [3:0]  start_line;
  logic [2:0]  start_code;
  logic        join_start;
  logic        estimating;
  logic [3:0]  ctl_join_line;
  logic [2:0]  ctl_pilot_code;
  logic        ctl_start;
  logic        cs_commit;
  logic        join_busy;
  logic        join_done;
  logic        join_committed;
  logic        join_flagged;
  logic        start_refused_core;
  logic [7:0]  flag_tone;
  logic [79:0] status;
  logic [79:0] snapshot;
  logic        start_abort;
  logic        write_abort;
  logic        write_both;
  logic        abort_pending;
  logic        symbol_hold;
  logic        join_aborted;
  logic        abort_refused;

  // Ring side of the design
  logic        start_write;
  logic        start_pending;
  logic        start_refused_ring;
  logic        register_write;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  // Stand-in for ingest, partitions and links
  logic        all_accepted = 1'b0;
  logic [3:0]  ctl_done = '0;
  logic        write_idle = 1'b0;
  logic        finish_joins = 1'b1;
  logic [5:0]  no_tones [4];
  int          estimate_cycles = 0;
  int          extend_cycles = 0;
  int          errors = 0;
  int          joins_started = 0;

  assign no_tones = '{default: 6'd0};

  join_reset_control #(
    .UNITS(1)
  ) u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .unit_reset_n     (core_reset_n),
    .partition_reset_n(partition_reset_n),
    .link_up          (link_up)
  );

  join_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n_sync(ring_reset_n)
  );

  join_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_seen (
    .clk     (ring_clk),
    .rst_n   (ring_reset_n),
    .data_in (core_reset_n),
    .data_out(core_running_ring)
  );

  join_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .start_request  (start_request),
    .start_line     (start_line),
    .start_code     (start_code),
    .start_abort    (start_abort),
    .symbol_accept  (1'b0),
    .symbol_hold    (symbol_hold),
    .join_start     (join_start),
    .estimating     (estimating),
    .all_accepted   (all_accepted),
    .distribute_busy(1'b0),
    .ctl_join_line  (ctl_join_line),
    .ctl_pilot_code (ctl_pilot_code),
    .ctl_start      (ctl_start),
    .ctl_busy       (4'd0),
    .ctl_done       (ctl_done),
    .ctl_flag       (4'd0),
    .ctl_flag_tone  (no_tones),
    .link_up        (link_up),
    .write_idle     (write_idle),
    .cs_commit      (cs_commit),
    .busy           (join_busy),
    .done           (join_done),
    .committed      (join_committed),
    .flagged        (join_flagged),
    .start_refused  (start_refused_core),
    .aborted        (join_aborted),
    .abort_refused  (abort_refused),
    .flag_tone      (flag_tone)
  );

  // Give every counter a pattern of its own
  assign status = {abort_refused, join_aborted, 16'hA007, 16'hA006, 16'hA005, 16'hA004, flag_tone, link_up, start_refused_core,
                   join_flagged, join_committed, join_done, join_busy};

  join_status_handshake #(
    .WIDTH(80)
  ) u_status_handshake (
    .clk          (clk),
    .core_rst_n   (core_reset_n),
    .status       (status),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .core_in_reset(~core_running_ring),
    .snapshot     (snapshot)
  );

  join_start_handshake u_start_handshake (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .core_in_reset(~core_running_ring),
    .start_write  (start_write),
    .write_line   (register_write_data[3:0]),
    .write_code   (register_write_data[6:4]),
    .write_abort  (write_abort),
    .write_both   (write_both),
    .abort_pending(abort_pending),
    .start_pending(start_pending),
    .start_refused(start_refused_ring),
    .clk          (clk),
    .core_rst_n   (core_reset_n),
    .start_request(start_request),
    .start_line   (start_line),
    .start_code   (start_code),
    .start_abort  (start_abort)
  );

  join_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data)
  );

  join_ring_registers u_ring_registers (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .start_write        (start_write),
    .start_pending      (start_pending),
    .start_refused_ring (start_refused_ring),
    .write_abort        (write_abort),
    .write_both         (write_both),
    .abort_pending      (abort_pending),
    .snapshot           (snapshot)
  );

  // Finish a join after a fixed number of cycles in each phase
  always_ff @(posedge clk) begin
    ctl_done <= '0;
    if (join_start) begin
      joins_started <= joins_started + 1;
      all_accepted <= 1'b0;
      write_idle <= 1'b0;
      estimate_cycles <= 0;
    end else if (estimating) begin
      estimate_cycles <= estimate_cycles + 1;
      if (estimate_cycles >= 200 && finish_joins) begin
        all_accepted <= 1'b1;
      end
    end
    if (ctl_start) begin
      extend_cycles <= 1;
      write_idle <= 1'b0;
    end else if (extend_cycles != 0) begin
      extend_cycles <= extend_cycles + 1;
      if (extend_cycles == 100) begin
        ctl_done <= 4'hF;
        write_idle <= 1'b1;
        extend_cycles <= 0;
      end
    end
  end

  // Collect every word that leaves the node
  logic [15:0] out_words [$];

  logic checking = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      out_words.push_back(ring_out_data);
    end
    if (checking && $isunknown(ring_out_valid)) begin
      $error("ring_out_valid unknown at %0t", $time);
      errors++;
    end
  end

  // Drive one frame and return the two words that come out
  task automatic ring_frame(input logic read, input logic [5:0] hops, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] header_out,
                            output logic [15:0] data_out);
    int wait_cycles;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {read, 1'b0, hops, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait_cycles = 0;
    while (out_words.size() < 2 && wait_cycles < 10) begin
      @(negedge ring_clk);
      wait_cycles++;
    end
    if (out_words.size() < 2) begin
      $error("frame to 0x%02h not returned", address);
      errors++;
      header_out = 'x;
      data_out = 'x;
    end else begin
      header_out = out_words.pop_front();
      data_out = out_words.pop_front();
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    ring_frame(1'b1, 6'd0, address, 16'h0000, header, value);
    if (header !== {2'b11, 6'd0, address}) begin
      $error("read 0x%02h: header 0x%04h not served", address, header);
      errors++;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] header;
    logic [15:0] data;
    ring_frame(1'b0, 6'd0, address, value, header, data);
    if (header !== {2'b01, 6'd0, address} || data !== value) begin
      $error("write 0x%02h: returned 0x%04h 0x%04h", address, header, data);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask,
                                 input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      $error("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
             what, address, value, expected, mask);
      errors++;
    end
  endtask

  // Wait until a status bit reaches a value, reading it over the ring
  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [15:0] word;
    int tries;
    tries = 0;
    ring_read(8'h02, word);
    while (word[bit_index] !== value && tries < limit) begin
      ring_read(8'h02, word);
      tries++;
    end
    if (word[bit_index] !== value) begin
      $error("%s: status bit %0d stays %b (status 0x%04h)", what, bit_index, word[bit_index], word);
      errors++;
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    out_words.delete();
  endtask

  // Bring the core back to idle with the link up
  task automatic settle_idle(input string what);
    finish_joins = 1'b1;
    wait_status(0, 1'b0, 60, {what, ": busy clears"});
    wait_status(5, 1'b1, 60, {what, ": link up"});
    ring_idle(4);
    out_words.delete();
  endtask

  // Start a join and see it run to a commit
  task automatic run_join(input string what);
    ring_write(8'h01, 16'h0123);
    wait_status(0, 1'b1, 40, {what, ": busy"});
    wait_status(1, 1'b1, 80, {what, ": done"});
    expect_register(8'h02, 16'h003F, 16'h0026, {what, ": status after commit"});
  endtask

  logic [15:0] header;
  logic [15:0] data;
  int          started_before;

  initial begin
    $display("top_ring_tb: reset");
    repeat (6) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Read the identity and the reset values
    $display("top_ring_tb: identity and reset values");
    expect_register(8'h00, 16'hFFFF, IDENTITY, "identity");
    expect_register(8'h01, 16'hFFFF, 16'h0000, "control after reset");
    wait_status(5, 1'b1, 40, "link up after reset");
    expect_register(8'h02, 16'hFFFF, 16'h0020, "status after reset");
    expect_register(8'h03, 16'hFFFF, 16'h0000, "flag tone after reset");
    expect_register(8'h04, 16'hFFFF, 16'hA004, "incomplete count");
    expect_register(8'h05, 16'hFFFF, 16'hA005, "range count");
    expect_register(8'h06, 16'hFFFF, 16'hA006, "repeat count");
    expect_register(8'h07, 16'hFFFF, 16'hA007, "accepted count");
    expect_register(8'h08, 16'hFFFF, 16'h0000, "unmapped address");

    // Forward frames for other nodes
    $display("top_ring_tb: forwarding");
    ring_frame(1'b1, 6'd3, 8'h00, 16'h1234, header, data);
    if (header !== {2'b10, 6'd2, 8'h00} || data !== 16'h1234) begin
      $error("forwarded read returned 0x%04h 0x%04h", header, data);
      errors++;
    end
    ring_frame(1'b0, 6'd0, 8'h01, 16'h0000, header, data);
    ring_frame(1'b1, 6'd0, 8'h01, 16'h0000, header, data);
    ring_frame(1'b0, 6'd1, 8'h01, 16'h0057, header, data);
    if (header !== {2'b00, 6'd0, 8'h01} || data !== 16'h0057) begin
      $error("forwarded write returned 0x%04h 0x%04h", header, data);
      errors++;
    end
    expect_register(8'h01, 16'hFFFF, 16'h0000, "control untouched by a forwarded write");
    ring_write(8'h02, 16'hFFFF);
    expect_register(8'h02, 16'hFFFF, 16'h0020, "status is read-only");

    // Write and read the control register
    $display("top_ring_tb: control register");
    ring_write(8'h01, 16'h0047);
    expect_register(8'h01, 16'hFFFF, 16'h0047, "control read back");

    // Run a join from a start
    $display("top_ring_tb: join");
    run_join("first join");
    if (ctl_join_line !== 4'd3 || ctl_pilot_code !== 3'd2) begin
      $error("join line %0d code %0d, expected 3 and 2", ctl_join_line, ctl_pilot_code);
      errors++;
    end

    // Refuse a start while busy and one with an illegal length
    $display("top_ring_tb: refused starts");
    finish_joins = 1'b0;
    ring_write(8'h01, 16'h0101);
    wait_status(0, 1'b1, 40, "busy for refusal");
    ring_write(8'h01, 16'h0102);
    wait_status(4, 1'b1, 40, "start refused while busy");
    finish_joins = 1'b1;
    wait_status(1, 1'b1, 80, "done after refusal");
    ring_write(8'h01, 16'h0150);
    wait_status(4, 1'b1, 40, "start refused for code 5");
    expect_register(8'h02, 16'h0001, 16'h0000, "no join for code 5");
    ring_write(8'h01, 16'h0111);
    wait_status(4, 1'b0, 40, "refusal cleared by an accepted start");
    wait_status(1, 1'b1, 80, "done after the accepted start");

    // Refuse a second start that meets the first in its handshake
    $display("top_ring_tb: start during the handshake");
    ring_idle(2);
    fork
      ring_write(8'h01, 16'h0112);
    join
    ring_write(8'h01, 16'h0113);
    expect_register(8'h02, 16'h0010, 16'h0010, "second start refused in the handshake");
    wait_status(1, 1'b1, 80, "first start still runs");

    // Reset the core in every cycle of a start handshake
    $display("top_ring_tb: core reset across a start handshake");
    for (int offset = 0; offset < 96; offset++) begin
      settle_idle("before core reset");
      started_before = joins_started;
      finish_joins = 1'b0;
      fork
        ring_write(8'h01, 16'h0125);
        begin
          repeat (2) @(negedge ring_clk);
          repeat (offset) @(posedge clk);
          core_reset_pulse();
        end
      join
      // Read in the first ring cycle after the core reset ends
      expect_register(8'h02, 16'h0021, 16'h0000, "status in the first cycle after a core reset");
      finish_joins = 1'b1;
      wait_status(5, 1'b1, 60, "link up after a core reset");
      ring_idle(20);
      expect_register(8'h02, 16'h0001, 16'h0000, "no join survives a core reset");
      expect_register(8'h01, 16'h0100, 16'h0000, "handshake idle after a core reset");
      run_join("join after a core reset");
    end

    // Reset the ring in every cycle of a start handshake
    $display("top_ring_tb: ring reset across a start handshake");
    for (int offset = 0; offset < 96; offset++) begin
      settle_idle("before ring reset");
      started_before = joins_started;
      fork
        ring_write(8'h01, 16'h0126);
        begin
          repeat (2) @(negedge ring_clk);
          repeat (offset) @(posedge clk);
          ring_reset_pulse();
        end
      join
      out_words.delete();
      // Read in the first ring cycle after the ring reset ends
      @(posedge ring_clk);
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = {2'b10, 6'd0, 8'h00};
      @(posedge ring_clk);
      #1;
      ring_in_data = 16'h0000;
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      ring_idle(4);
      if (out_words.size() != 2) begin
        $error("first frame after a ring reset: %0d words returned", out_words.size());
        errors++;
      end else begin
        header = out_words.pop_front();
        data = out_words.pop_front();
        if (header !== {2'b11, 6'd0, 8'h00} || data !== IDENTITY) begin
          $error("first frame after a ring reset returned 0x%04h 0x%04h", header, data);
          errors++;
        end
      end
      out_words.delete();
      expect_register(8'h01, 16'hFFFF, 16'h0000, "control after a ring reset");
      // The start either ran or was lost, and a join in progress goes on
      wait_status(1, 1'b1, 80, "done or idle after a ring reset");
      if (joins_started - started_before > 1) begin
        $error("one start ran %0d times across a ring reset", joins_started - started_before);
        errors++;
      end
      run_join("join after a ring reset");
    end

    // Reset both at once
    $display("top_ring_tb: both resets");
    finish_joins = 1'b0;
    ring_write(8'h01, 16'h0127);
    wait_status(0, 1'b1, 40, "busy before both resets");
    fork
      core_reset_pulse();
      ring_reset_pulse();
    join
    ring_idle(2);
    expect_register(8'h01, 16'hFFFF, 16'h0000, "control after both resets");
    finish_joins = 1'b1;
    wait_status(5, 1'b1, 60, "link up after both resets");
    expect_register(8'h02, 16'h003F, 16'h0020, "status after both resets");
    run_join("join after both resets");

    // Drop frames sent during a ring reset
    $display("top_ring_tb: frame during a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    out_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 6'd0, 8'h01};
    @(negedge ring_clk);
    ring_in_data = 16'h0055;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    ring_idle(6);
    if (out_words.size() != 0) begin
      $error("frame sent during a ring reset came out");
      errors++;
    end
    expect_register(8'h01, 16'hFFFF, 16'h0000, "control untouched by a frame in reset");

    if (errors == 0) begin
      $display("top_ring_tb: PASS");
    end else begin
      $error("top_ring_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(400_000_000);
    $error("top_ring_tb: time-out");
    $finish;
  end

endmodule
