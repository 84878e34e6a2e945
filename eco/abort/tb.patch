diff --git a/tb/join_initializer_tb.sv b/tb/join_initializer_tb.sv
index 8237d43..afbc684 100644
--- a/tb/join_initializer_tb.sv
+++ b/tb/join_initializer_tb.sv
@@ -100,6 +100,7 @@ module join_initializer_tb;
   int stray_responses = 0;
   int stray_credits = 0;
   bit [31:0] random_state = 32'h2545_f491;
+  real watchdog_ns = 400_000.0;
 
   function automatic int unsigned random_below(int unsigned limit);
     random_state = random_state ^ (random_state << 13);
@@ -153,11 +154,18 @@ module join_initializer_tb;
   longint cycle = 0;
   longint ring_cycle = 0;
 
+  // Times of rising edge 0 and the periods in ps; rising clk edge n comes at the cycle count n
+  longint clk_first_ps = 454;
+  longint clk_period_ps = 909;
+  longint ring_first_ps = 4000;
+
   initial begin
     if (!$value$plusargs("period_ns=%f", clk_period_ns))
       clk_period_ns = 0.909;
     clk_high_ns = real'(int'(clk_period_ns * 500.0)) / 1000.0;
     clk_low_ns = clk_period_ns - clk_high_ns;
+    clk_first_ps = longint'(clk_low_ns * 1000.0);
+    clk_period_ps = clk_first_ps + longint'(clk_high_ns * 1000.0);
     forever begin
       #(clk_low_ns) clk = 1'b1;
       #(clk_high_ns) clk = 1'b0;
@@ -169,6 +177,7 @@ module join_initializer_tb;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     ring_phase_ns = 0.137 + real'((seed * 1237) % 7000) / 1000.0;
+    ring_first_ps = longint'(ring_phase_ns * 1000.0) + 4000;
     #(ring_phase_ns);
     forever begin
       #4.0 ring_clk = 1'b1;
@@ -298,6 +307,11 @@ module join_initializer_tb;
   bit exact_counts = 1'b1;
   bit stray_while_down = 1'b1;
 
+  // Hold the last write credit of a join until a chosen cycle, so that the join ends there
+  bit last_credit_hold = 1'b0;
+  longint last_credit_release = 0;
+  longint last_credit_cycle = 0;
+
   task automatic configure_store(int rd_credits, int wr_credits, int latency, int jitter, int store_min,
                                  int store_max, int rd_withhold, int wr_withhold);
     rd_credits_config = rd_credits;
@@ -369,6 +383,7 @@ module join_initializer_tb;
   int ef_accepted = 0;
   bit ef_fire = 1'b0;
   bit ef_hold = 1'b0;
+  longint ef_transfer_cycle = 0;
 
   function automatic void present_beat(int index);
     bit [103:0] beat;
@@ -396,6 +411,7 @@ module join_initializer_tb;
     // Account the handshake of the edge just passed
     if (ef_fire) begin
       ef_accepted++;
+      ef_transfer_cycle = cycle - 1;
       ef_pointer++;
       ef_gap_left = (ef_pointer < ef_limit) ? beat_gap(ef_pointer) : 0;
     end
@@ -703,9 +719,12 @@ module join_initializer_tb;
       else
         stray_credits++;
     end
-    if (wr_owed > 0 && wr_withhold_left == 0) begin
+    if (wr_owed > 0 && wr_withhold_left == 0 &&
+        !(last_credit_hold && stored_count == HALF_ROWS && wr_owed == 1 && cycle < last_credit_release)) begin
       cs_wr_credit = 1'b1;
       wr_owed--;
+      if (stored_count == HALF_ROWS && wr_owed == 0)
+        last_credit_cycle = cycle;
       if (link_up) begin
         wr_avail++;
         wr_credit_cycle.push_back(cycle);
@@ -821,6 +840,7 @@ module join_initializer_tb;
     watch_reads();
     watch_writes();
     serve_store();
+    watch_ready();
     drive_ef();
   end
 
@@ -841,6 +861,10 @@ module join_initializer_tb;
   localparam bit [15:0] STATUS_FLAGGED = 16'h0008;
   localparam bit [15:0] STATUS_REFUSED = 16'h0010;
   localparam bit [15:0] STATUS_LINK_UP = 16'h0020;
+  localparam bit [15:0] STATUS_ABORTED = 16'h0040;
+  localparam bit [15:0] STATUS_ABORT_REFUSED = 16'h0080;
+  localparam bit [15:0] CONTROL_START = 16'h0100;
+  localparam bit [15:0] CONTROL_ABORT = 16'h0200;
   localparam int RING_TIMEOUT = 64;
   localparam int RING_LATENCY = 1;
 
@@ -871,6 +895,7 @@ module join_initializer_tb;
   int ring_latency_errors = 0;
 
   // Results of frames
+  real ring_read_ns = 0.0;
   real ring_write_ns = 0.0;
   int ring_writes_executed = 0;
   int ring_tag = 0;
@@ -950,6 +975,8 @@ module join_initializer_tb;
         ring_parse_header = 1'b0;
         last = 1'b1;
         capture = ring_parse_read && ring_parse_executed;
+        if (capture)
+          ring_read_ns = $realtime;
         if (!ring_parse_read && ring_parse_executed) begin
           ring_write_ns = $realtime;
           ring_writes_executed++;
@@ -1173,6 +1200,7 @@ module join_initializer_tb;
 
   // Status after a join, or unchanged after a refused start
   bit expect_refused_bit = 1'b0;
+  bit expect_abort_refused_bit = 1'b0;
 
   task automatic check_status();
     bit [15:0] wanted [8];
@@ -1180,7 +1208,8 @@ module join_initializer_tb;
     if (expect_refused)
       return;
     wanted[REG_STATUS] = STATUS_DONE | STATUS_LINK_UP | (expect_commit ? STATUS_COMMITTED : 16'h0) |
-                         (expect_flag ? STATUS_FLAGGED : 16'h0) | (expect_refused_bit ? STATUS_REFUSED : 16'h0);
+                         (expect_flag ? STATUS_FLAGGED : 16'h0) | (expect_refused_bit ? STATUS_REFUSED : 16'h0) |
+                         (expect_abort_refused_bit ? STATUS_ABORT_REFUSED : 16'h0);
     wanted[REG_FLAG_TONE] = 16'(expect_flag_tone);
     wanted[REG_SKIP_INCOMPLETE] = 16'(expect_skipped[1]);
     wanted[REG_SKIP_RANGE] = 16'(expect_skipped[2]);
@@ -1531,16 +1560,22 @@ module join_initializer_tb;
     // CONTROL without start, unused bits read as zero
     ring_write(REG_CONTROL, 16'h003a);
     expect_register(REG_CONTROL, 16'h003a, "CONTROL written without start");
+    // Every bit but start includes abort, which the idle core refuses
     ring_write(REG_CONTROL, 16'hfeff);
-    expect_register(REG_CONTROL, 16'h007f, "CONTROL written with every bit but start");
-    expect_register(REG_STATUS, STATUS_LINK_UP, "STATUS after CONTROL writes without start");
+    value = 16'h0200;
+    for (int count = 0; count < 40 && value[9]; count++)
+      ring_read(REG_CONTROL, value);
+    if (value !== 16'h007f)
+      fail($sformatf("CONTROL written with every bit but start: register 1 reads %h, expected 007f", value));
+    wait_ring_cycles(12);
+    expect_register(REG_STATUS, STATUS_ABORT_REFUSED | STATUS_LINK_UP, "STATUS after an abort while idle");
 
     // Read-only and unmapped addresses ignore writes
     ring_write(REG_ID, 16'h1234);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     for (int address = REG_STATUS; address <= REG_ACCEPTED; address++)
       ring_write(address, 16'hffff);
-    expect_register(REG_STATUS, STATUS_LINK_UP, "STATUS after a write");
+    expect_register(REG_STATUS, STATUS_ABORT_REFUSED | STATUS_LINK_UP, "STATUS after a write");
     for (int address = REG_FLAG_TONE; address <= REG_ACCEPTED; address++)
       expect_register(address, 16'h0000, "read-only register after a write");
     foreach (unmapped[index]) begin
@@ -1875,6 +1910,966 @@ module join_initializer_tb;
     run_join("join_line_0");
   endtask
 
+  // Join abort
+
+  // Cycles from an abort's acceptance in cycle t: busy reads 0 in the core by t+2053, and ef_ready is high
+  // from t+3 unless a symbol is still distributed
+  localparam int ABORT_BUSY_CYCLES = 2053;
+  localparam int ABORT_READY_CYCLES = 3;
+
+  // A start is accepted this many cycles before the one-cycle low of ef_ready that follows it
+  localparam int START_DIP_CYCLES = 2;
+
+  // The aborted joins and the joins after them use different joining lines
+  string abort_case = "join_line_15";
+  string normal_case = "join_line_0";
+  int symbol_last [$];
+
+  // Calibration of the start handshake, and the distribution length at full rate
+  int aim_ring_edges = -1;
+  int aim_clk_edges = 0;
+  int distribution_cycles = 0;
+  int credit_commit_cycles = -1;
+
+  // Outcome counts by class
+  int class_runs [string];
+  int class_accepted [string];
+  int class_refused [string];
+  int class_errors [string];
+  string current_class = "";
+  int class_first_error = 0;
+
+  // Port events for aiming
+  longint ready_fall_cycle = 0;
+  longint ready_rise_cycle = 0;
+  longint ready_dip_cycle = 0;
+  int ready_dips = 0;
+  bit ready_before = 1'b0;
+
+  function automatic void watch_ready();
+    if (ef_ready === 1'b1 && ready_before !== 1'b1) begin
+      ready_rise_cycle = cycle;
+      if (ready_rise_cycle == ready_fall_cycle + 1) begin
+        ready_dip_cycle = ready_fall_cycle;
+        ready_dips++;
+      end
+    end
+    if (ef_ready !== 1'b1 && ready_before === 1'b1)
+      ready_fall_cycle = cycle;
+    ready_before = ef_ready;
+  endfunction
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  // First rising clk edge after a time; an edge at the same time still samples the old value
+  function automatic longint clk_edge_after(longint time_ps);
+    if (time_ps < clk_first_ps)
+      return 0;
+    return (time_ps - clk_first_ps) / clk_period_ps + 1;
+  endfunction
+
+  function automatic real clk_edge_ns(longint clk_index);
+    return real'(clk_first_ps + clk_index * clk_period_ps) / 1000.0;
+  endfunction
+
+  function automatic longint ring_edge_ps(longint ring_index);
+    return ring_first_ps + 64'd8000 * ring_index;
+  endfunction
+
+  function automatic longint ring_edge_now();
+    return (now_ps() - ring_first_ps) / 8000;
+  endfunction
+
+  // Cycle in which the core takes a command whose CONTROL data word the node samples at a ring edge
+  function automatic longint accept_cycle(longint ring_index);
+    return clk_edge_after(ring_edge_ps(ring_index + aim_ring_edges)) + aim_clk_edges;
+  endfunction
+
+  // First ring edge, far enough ahead to queue a frame for, whose command is taken no earlier than a cycle
+  function automatic longint edge_for_cycle(longint earliest);
+    longint ring_index;
+    ring_index = ring_edge_now() + 3;
+    while (accept_cycle(ring_index) < earliest)
+      ring_index++;
+    return ring_index;
+  endfunction
+
+  function automatic string after_t(longint cycles);
+    return (cycles < 0) ? $sformatf("t-%0d", -cycles) : $sformatf("t+%0d", cycles);
+  endfunction
+
+  function automatic bit [15:0] abort_word();
+    return CONTROL_ABORT | 16'(pilot_code << 4) | 16'(join_line);
+  endfunction
+
+  // Send a CONTROL write whose data word the node samples at a given ring edge
+  task automatic control_write_at(longint ring_index, bit [15:0] data);
+    longint queue_ps;
+    int executed;
+    int waited;
+    queue_ps = ring_edge_ps(ring_index - 2) + 1000;
+    if (now_ps() > queue_ps || ring_send_word.size() > 0)
+      abort_run($sformatf("abort: too late to send CONTROL %h for ring edge %0d", data, ring_index));
+    #(real'(queue_ps - now_ps()) / 1000.0);
+    executed = ring_writes_executed;
+    void'(queue_frame(1'b0, 0, 1'b0, REG_CONTROL, data));
+    waited = 0;
+    while (ring_writes_executed == executed && waited < 6) begin
+      @(posedge ring_clk);
+      #0.1;
+      waited++;
+    end
+    if (ring_writes_executed == executed || longint'(ring_write_ns * 1000.0) != ring_edge_ps(ring_index))
+      abort_run($sformatf("abort: CONTROL %h was not sampled at ring edge %0d (%0d ps)", data, ring_index,
+                          ring_edge_ps(ring_index)));
+  endtask
+
+  // Send a command at a given ring edge and read CONTROL at once, which shows it pending
+  task automatic command_at(longint ring_index, bit [15:0] data);
+    bit [15:0] value;
+    bit [15:0] wanted;
+    control_write_at(ring_index, data);
+    ring_read(REG_CONTROL, value);
+    wanted = (data & 16'h007f) | (data[9] ? CONTROL_ABORT : CONTROL_START);
+    if (value !== wanted)
+      fail($sformatf("CONTROL reads %h just after the write of %h, expected %h", value, data, wanted));
+  endtask
+
+  // Take a held beat in a given cycle
+  task automatic release_beat_at(longint transfer);
+    if (cycle >= transfer - 1)
+      abort_run($sformatf("abort: too late to send a beat in cycle %0d", transfer));
+    while (cycle < transfer - 1)
+      @(posedge clk);
+    ef_gap_left = 0;
+    ef_limit = ef_limit + 1;
+  endtask
+
+  function automatic void class_fail(string message);
+    fail({current_class, ": ", message});
+  endfunction
+
+  function automatic void begin_class(string name);
+    current_class = name;
+    class_first_error = errors;
+    if (!class_runs.exists(name)) begin
+      class_runs[name] = 0;
+      class_accepted[name] = 0;
+      class_refused[name] = 0;
+      class_errors[name] = 0;
+    end
+    class_runs[name]++;
+    note($sformatf("abort class %s", name));
+  endfunction
+
+  function automatic void end_class(bit accepted);
+    if (accepted)
+      class_accepted[current_class]++;
+    else
+      class_refused[current_class]++;
+    class_errors[current_class] += errors - class_first_error;
+  endfunction
+
+  // Measure the cycles from a start's CONTROL write to its acceptance, seen by the ef_ready low after it
+  task automatic calibrate_aim();
+    longint edges [16];
+    longint accepted [16];
+    int runs;
+    int fits;
+    int match_edges;
+    int match_cycles;
+    note("abort: calibrating the start handshake by starts and core resets");
+    runs = 0;
+    fits = 0;
+    while (runs < 16 && !(runs >= 6 && fits == 1)) begin
+      longint ring_index;
+      longint best;
+      longint deadline;
+      int dips;
+      longint target;
+
+      // Spread the writes over the phase of clk at the ring edge
+      target = ((runs * 7) % 16) * clk_period_ps / 16;
+      best = ring_edge_now() + 3;
+      for (longint candidate = best; candidate < best + 24; candidate++)
+        if ((((ring_edge_ps(candidate) - clk_first_ps) % clk_period_ps) - target + clk_period_ps) % clk_period_ps <
+            clk_period_ps / 16) begin
+          best = candidate;
+          break;
+        end
+      ring_index = best;
+      dips = ready_dips;
+      command_at(ring_index, CONTROL_START);
+      deadline = cycle + 400;
+      while (ready_dips == dips && cycle < deadline)
+        @(posedge clk);
+      if (ready_dips == dips)
+        abort_run("abort: no one-cycle low of ef_ready after a start while idle");
+      edges[runs] = ring_index;
+      accepted[runs] = ready_dip_cycle - START_DIP_CYCLES;
+      runs++;
+      wait_ring_cycles(4);
+      pulse_core_reset();
+      wait_link_up(3000);
+
+      // Find the one model that fits every run
+      fits = 0;
+      for (int ring_edges = 0; ring_edges < 4; ring_edges++) begin
+        longint cycles;
+        bit same;
+        cycles = accepted[0] - clk_edge_after(ring_edge_ps(edges[0] + ring_edges));
+        same = 1'b1;
+        for (int run = 1; run < runs; run++)
+          if (accepted[run] - clk_edge_after(ring_edge_ps(edges[run] + ring_edges)) != cycles)
+            same = 1'b0;
+        if (same) begin
+          fits++;
+          match_edges = ring_edges;
+          match_cycles = int'(cycles);
+        end
+      end
+    end
+    if (fits != 1)
+      abort_run($sformatf("abort: %0d models of the start handshake fit %0d calibration runs", fits, runs));
+    aim_ring_edges = match_edges;
+    aim_clk_edges = match_cycles;
+    note($sformatf("abort: a command is taken %0d clk edges after the first clk edge that follows ring edge n+%0d, where edge n samples its data word (%0d starts)",
+                   aim_clk_edges, aim_ring_edges, runs));
+    check_idle_status();
+  endtask
+
+  // Load a case and find its symbols
+  task automatic begin_abort_join(string name);
+    begin_join(name);
+    ef_limit = ef_pointer;
+    symbol_last.delete();
+    for (int index = preamble_beats; index < beat_count; index++)
+      if (beats[index][84])
+        symbol_last.push_back(index);
+  endtask
+
+  // Drive whole symbols, each to the end of its distribution, and measure the distribution
+  task automatic drive_symbols(int first, int count);
+    longint deadline;
+    longint transfer;
+    for (int symbol = first; symbol < first + count; symbol++) begin
+      drive_beats_until(symbol_last[symbol] + 1, 20000, $sformatf("symbol %0d", symbol));
+      transfer = ef_transfer_cycle;
+      deadline = cycle + 4000;
+      while (!(ready_rise_cycle > transfer) && cycle < deadline)
+        @(posedge clk);
+      if (!(ready_rise_cycle > transfer))
+        abort_run($sformatf("abort: ef_ready still low 4000 cycles after symbol %0d", symbol));
+      if (distribution_cycles == 0) begin
+        distribution_cycles = int'(ready_rise_cycle - transfer);
+        note($sformatf("abort: ef_ready high again %0d cycles after the last beat of an accepted symbol",
+                       distribution_cycles));
+      end else if (ready_rise_cycle - transfer != distribution_cycles)
+        class_fail($sformatf("ef_ready high again %0d cycles after the last beat of symbol %0d, %0d before",
+                             ready_rise_cycle - transfer, symbol, distribution_cycles));
+    end
+  endtask
+
+  // Abort so that the last beat of a symbol is taken a number of cycles before the abort's acceptance
+  task automatic abort_at_last_beat(int symbol, int offset, output longint accepted);
+    longint ring_index;
+    longint transfer;
+    drive_beats_until(symbol_last[symbol], 20000, $sformatf("symbol %0d before the abort", symbol));
+    ring_index = edge_for_cycle(cycle + offset + 6);
+    accepted = accept_cycle(ring_index);
+    transfer = accepted - offset;
+    fork
+      release_beat_at(transfer);
+      command_at(ring_index, abort_word());
+    join
+    while (cycle <= transfer + 1)
+      @(posedge clk);
+    if (ef_pointer != symbol_last[symbol] + 1 || ef_transfer_cycle != transfer)
+      class_fail($sformatf("the last beat of symbol %0d was taken in cycle %0d, planned %0d", symbol,
+                           ef_transfer_cycle, transfer));
+    if (offset >= 0 && ready_fall_cycle != transfer + 1)
+      class_fail($sformatf("ef_ready fell in cycle %0d, expected %0d after the last beat", ready_fall_cycle,
+                           transfer + 1));
+    if (offset < 0 && ready_fall_cycle > transfer)
+      class_fail("ef_ready fell after a last beat taken after the abort");
+  endtask
+
+  // Abort without a beat to aim at
+  task automatic abort_now(output longint accepted);
+    longint ring_index;
+    ring_index = edge_for_cycle(cycle + 8);
+    accepted = accept_cycle(ring_index);
+    command_at(ring_index, abort_word());
+  endtask
+
+  // Wait until CONTROL shows no command crossing, then 12 ring_clk cycles
+  task automatic wait_control_idle(string what);
+    bit [15:0] value;
+    int count;
+    value = CONTROL_START | CONTROL_ABORT;
+    count = 0;
+    while ((value & (CONTROL_START | CONTROL_ABORT)) != 0 && count < 40) begin
+      ring_read(REG_CONTROL, value);
+      count++;
+    end
+    if ((value & (CONTROL_START | CONTROL_ABORT)) != 0)
+      class_fail($sformatf("CONTROL reads %h 40 reads after %s", value, what));
+    wait_ring_cycles(12);
+  endtask
+
+  // Check an accepted abort: STATUS at once, busy against the end of the distribution, counters
+  task automatic check_aborted(longint accepted, int accepted_symbols, bit in_flight, bit [15:0] also,
+                               int incomplete);
+    bit [15:0] value;
+    real reads_ns [$];
+    bit [15:0] reads [$];
+    real bound_ns;
+    real fall_ns;
+    longint deadline;
+    wait_control_idle("the abort");
+    bound_ns = clk_edge_ns(accepted + ABORT_BUSY_CYCLES) + 12 * 8.0;
+    value = STATUS_BUSY;
+    while (value[0] && $realtime < bound_ns + 100.0) begin
+      ring_read(REG_STATUS, value);
+      reads.push_back(value);
+      reads_ns.push_back(ring_read_ns);
+      if ((value & ~STATUS_BUSY) !== (STATUS_ABORTED | STATUS_LINK_UP | also) && (reads.size() == 1 ||
+          value !== reads[reads.size() - 2]))
+        class_fail($sformatf("STATUS reads %h after an accepted abort, expected %h with busy 0 or 1", value,
+                             STATUS_ABORTED | STATUS_LINK_UP | also));
+      if (!value[0] && ef_ready !== 1'b1)
+        class_fail("STATUS.busy reads 0 while ef_ready is low, so a symbol is still being distributed");
+    end
+    if (value[0])
+      class_fail($sformatf("STATUS.busy still 1 at %0.3f us, the abort was taken in cycle %0d", $realtime / 1000.0,
+                           accepted));
+    foreach (reads[index])
+      if (reads[index][0] && reads_ns[index] > bound_ns)
+        class_fail($sformatf("STATUS.busy reads 1 %0.1f ns after %0d clk and 12 ring_clk cycles from the abort",
+                             reads_ns[index] - bound_ns, ABORT_BUSY_CYCLES));
+
+    // The wait ends with the distribution, seen as ef_ready rising
+    if (in_flight) begin
+      deadline = cycle + 4000;
+      while (ef_ready !== 1'b1 && cycle < deadline)
+        @(posedge clk);
+      if (ready_rise_cycle - accepted > ABORT_BUSY_CYCLES)
+        class_fail($sformatf("ef_ready high again %0d cycles after the abort", ready_rise_cycle - accepted));
+      fall_ns = clk_edge_ns(ready_rise_cycle - 1);
+    end else begin
+      if (ef_ready !== 1'b1 || ready_rise_cycle < ready_fall_cycle ||
+          ready_rise_cycle > accepted + ABORT_READY_CYCLES)
+        class_fail($sformatf("ef_ready not high from cycle t+%0d after the abort in t (fell in %s, rose in %s)",
+                             ABORT_READY_CYCLES, after_t(ready_fall_cycle - accepted),
+                             after_t(ready_rise_cycle - accepted)));
+      if (ready_rise_cycle > ready_fall_cycle && ready_fall_cycle >= accepted - 4)
+        note($sformatf("ef_ready high again in cycle %s after the abort in t", after_t(ready_rise_cycle - accepted)));
+      fall_ns = clk_edge_ns(accepted + 1);
+    end
+    foreach (reads[index]) begin
+      if (reads[index][0] && reads_ns[index] > fall_ns + 12 * 8.0)
+        class_fail($sformatf("STATUS.busy reads 1 %0.1f ns after the end of the wait", reads_ns[index] - fall_ns));
+      if (!reads[index][0] && reads_ns[index] < fall_ns)
+        class_fail($sformatf("STATUS.busy reads 0 %0.1f ns before the end of the wait", fall_ns - reads_ns[index]));
+    end
+
+    // Counters keep the aborted join's values
+    read_status_block();
+    if (status_values[REG_FLAG_TONE] !== 16'h0000 || status_values[REG_SKIP_INCOMPLETE] !== 16'(incomplete) ||
+        status_values[REG_SKIP_RANGE] !== 16'h0000 || status_values[REG_SKIP_REPEAT] !== 16'h0000 ||
+        status_values[REG_ACCEPTED] !== 16'(accepted_symbols))
+      class_fail($sformatf("after the abort FLAG_TONE and the counters read %h %h %h %h %h, expected 0 %h 0 0 %h",
+                           status_values[REG_FLAG_TONE], status_values[REG_SKIP_INCOMPLETE],
+                           status_values[REG_SKIP_RANGE], status_values[REG_SKIP_REPEAT],
+                           status_values[REG_ACCEPTED], 16'(incomplete), 16'(accepted_symbols)));
+    note($sformatf("abort taken in cycle %0d: STATUS %h at once, busy read 0 %0.1f ns later, %0d symbols accepted",
+                   accepted, reads[0], reads_ns[reads_ns.size() - 1] - clk_edge_ns(accepted),
+                   status_values[REG_ACCEPTED]));
+  endtask
+
+  // Check a refused abort 12 ring_clk cycles after CONTROL reads idle
+  task automatic check_abort_refused(bit [15:0] mask, bit [15:0] wanted);
+    bit [15:0] value;
+    wait_control_idle("the abort");
+    ring_read(REG_STATUS, value);
+    if ((value & mask) !== wanted)
+      class_fail($sformatf("STATUS reads %h after a refused abort, expected %h in the bits %h", value, wanted, mask));
+  endtask
+
+  // Print the classes and their outcomes
+  task automatic abort_summary();
+    foreach (class_runs[name])
+      $display("ABORT CLASS %s: runs %0d accepted %0d refused %0d errors %0d", name, class_runs[name],
+               class_accepted[name], class_refused[name], class_errors[name]);
+  endtask
+
+  // Abort classes, queued by the tests and run one after another from a single place, so that each
+  // class's steps appear once in the bench (its build grows with every call of a long task)
+  localparam int CLASS_NORMAL_JOIN = 0;
+  localparam int CLASS_BETWEEN = 1;
+  localparam int CLASS_MID_SYMBOL = 2;
+  localparam int CLASS_NEW_INDEX = 3;
+  localparam int CLASS_LAST_BEAT = 4;
+  localparam int CLASS_SETTLE = 5;
+  localparam int CLASS_JOIN_END = 6;
+  localparam int CLASS_EXTEND = 7;
+  localparam int CLASS_IDLE = 8;
+  localparam int CLASS_TWICE = 9;
+  localparam int CLASS_WAIT = 10;
+  localparam int CLASS_REFUSED_START = 11;
+  localparam int CLASS_BOTH_BITS = 12;
+  localparam int CLASS_BUSY_HANDSHAKE = 13;
+  localparam int CLASS_CORE_RESET = 14;
+  localparam int CLASS_RESET_POINT = 15;
+
+  // Offsets from the end of the distribution and a random cycle in it, resolved once it is measured
+  localparam int FROM_DISTRIBUTION_END = 100000;
+  localparam int RANDOM_IN_DISTRIBUTION = -100000;
+
+  // What follows a class: the next join, an idle abort before it, or an abort in its extension
+  localparam int NO_NORMAL_JOIN = 1;
+  localparam int IDLE_ABORT_NEXT = 2;
+  localparam int EXTEND_ABORT_NEXT = 4;
+
+  string queue_name [$];
+  int queue_kind [$];
+  int queue_first [$];
+  int queue_second [$];
+  int queue_flags [$];
+
+  function automatic void queue_class(string name, int kind, int first, int second, int flags);
+    queue_name.push_back(name);
+    queue_kind.push_back(kind);
+    queue_first.push_back(first);
+    queue_second.push_back(second);
+    queue_flags.push_back(flags);
+  endfunction
+
+  function automatic void queue_front(string name, int kind, int first, int second, int flags);
+    queue_name.push_front(name);
+    queue_kind.push_front(kind);
+    queue_first.push_front(first);
+    queue_second.push_front(second);
+    queue_flags.push_front(flags);
+  endfunction
+
+  // Outcome of the class that ran, for the checks that follow it
+  bit outcome_accepted;
+  bit outcome_check;
+  longint outcome_t;
+  int outcome_symbols;
+  bit outcome_flight;
+  bit [15:0] outcome_also;
+  int outcome_incomplete;
+  bit outcome_end_join;
+  bit outcome_after;
+
+  function automatic void accepted_outcome(longint accepted, int symbols, bit in_flight, bit [15:0] also,
+                                           int incomplete);
+    outcome_accepted = 1'b1;
+    outcome_check = 1'b1;
+    outcome_t = accepted;
+    outcome_symbols = symbols;
+    outcome_flight = in_flight;
+    outcome_also = also;
+    outcome_incomplete = incomplete;
+  endfunction
+
+  // A refused abort in a running join, which must then end and commit as its case says
+  function automatic void refused_in_join();
+    outcome_accepted = 1'b0;
+    outcome_end_join = 1'b1;
+    outcome_after = 1'b0;
+  endfunction
+
+  // Abort placed by the last beat of a symbol: decided 4 cycles after it, distributed from 2 after that
+  task automatic class_last_beat(int symbol, int offset);
+    longint accepted;
+    bit decided;
+    drive_symbols(0, symbol);
+    if (offset <= RANDOM_IN_DISTRIBUTION)
+      offset = 10 + random_below(distribution_cycles - 12);
+    else if (offset >= FROM_DISTRIBUTION_END / 2)
+      offset = distribution_cycles - 1 + offset - FROM_DISTRIBUTION_END;
+    abort_at_last_beat(symbol, offset, accepted);
+    decided = offset >= 4;
+    accepted_outcome(accepted, symbol + int'(decided), decided && offset < distribution_cycles - 1, 16'h0000, 0);
+  endtask
+
+  task automatic class_mid_symbol(int symbols, int beats_in);
+    longint accepted;
+    int pointer;
+    drive_symbols(0, symbols);
+    drive_beats_until(symbol_last[symbols] - 1023 + beats_in, 20000, "mid-symbol beats");
+
+    // Keep the beats coming through the abort, up to the end of the next symbol
+    ef_limit = symbol_last[symbols + 1] + 1;
+    abort_now(accepted);
+    while (cycle < accepted)
+      @(posedge clk);
+    pointer = ef_pointer;
+    if (pointer <= symbol_last[symbols] - 1023 || pointer >= symbol_last[symbols])
+      class_fail($sformatf("the abort was taken at beat %0d, outside symbol %0d", pointer, symbols));
+    drive_beats_until(symbol_last[symbols + 1] + 1, 20000, "beats after the abort");
+    accepted_outcome(accepted, symbols, 1'b0, 16'h0000, 0);
+  endtask
+
+  // A beat with a new pilot index in cycle t ends the open symbol as incomplete, one in t+1 is discarded
+  task automatic class_new_index(int symbols, int lead);
+    longint accepted;
+    longint transfer;
+    longint ring_index;
+    drive_symbols(0, symbols);
+    drive_beats_until(symbol_last[symbols] - 523, 20000, "half a symbol");
+
+    // Skip the rest of the symbol, so that the next beat carries the next pilot index
+    ef_pointer = symbol_last[symbols] + 1;
+    ef_limit = ef_pointer;
+    ring_index = edge_for_cycle(cycle + 8);
+    accepted = accept_cycle(ring_index);
+    transfer = accepted - lead;
+    fork
+      release_beat_at(transfer);
+      command_at(ring_index, abort_word());
+    join
+    while (cycle <= transfer + 1)
+      @(posedge clk);
+    if (ef_transfer_cycle != transfer)
+      class_fail($sformatf("the beat with a new pilot index was taken in cycle %0d, planned %0d", ef_transfer_cycle,
+                           transfer));
+    accepted_outcome(accepted, symbols, 1'b0, 16'h0000, lead >= 0 ? 1 : 0);
+  endtask
+
+  // Abort in a counted SETTLE cycle, 0 to 15, or in the first EXTEND cycle, 16
+  // ef_ready rises in the second counted cycle, since it is registered from the distributor's busy.
+  task automatic class_settle(int counted);
+    longint accepted;
+    int last;
+    last = symbol_last.size() - 1;
+    drive_symbols(0, last);
+    abort_at_last_beat(last, distribution_cycles - 1 + counted, accepted);
+    while (cycle < accepted + 2)
+      @(posedge clk);
+    if (ready_rise_cycle != accepted - counted + 1)
+      class_fail($sformatf("ef_ready rose in cycle %0d, planned %0d", ready_rise_cycle, accepted - counted + 1));
+    if (counted <= 15)
+      accepted_outcome(accepted, last + 1, 1'b0, 16'h0000, 0);
+    else begin
+      check_abort_refused(16'h00ff, STATUS_BUSY | STATUS_ABORT_REFUSED | STATUS_LINK_UP);
+      refused_in_join();
+    end
+  endtask
+
+  // Aborts in the later states, timed by the last write credit
+  // FINISH and REPORT are not seen at the ports, so the abort is swept over the cycles around cs_commit.
+  task automatic class_join_end(int before_commit);
+    longint accepted;
+    longint ring_index;
+    longint deadline;
+    last_credit_hold = 1'b1;
+    last_credit_release = 64'h7fff_ffff_ffff_ffff;
+    deadline = cycle + 200000;
+    while (!(stored_count == HALF_ROWS && wr_owed == 1 && wr_queue_index.size() == 0) && cycle < deadline)
+      @(posedge clk);
+    if (stored_count != HALF_ROWS)
+      abort_run("abort: the join did not reach its last write credit");
+    wait_cycles(20);
+
+    // The first such join measures the cycles from the last credit to cs_commit and aborts after the commit
+    if (credit_commit_cycles < 0) begin
+      last_credit_release = cycle + 4;
+      while (commits_seen == 0 && cycle < deadline)
+        @(posedge clk);
+      credit_commit_cycles = int'(commit_cycle - last_credit_cycle);
+      note($sformatf("abort: cs_commit %0d cycles after the last write credit", credit_commit_cycles));
+      wait_cycles(20);
+      abort_now(accepted);
+    end else begin
+      ring_index = edge_for_cycle(cycle + credit_commit_cycles - before_commit + 6);
+      accepted = accept_cycle(ring_index);
+      last_credit_release = accepted + before_commit - credit_commit_cycles;
+      command_at(ring_index, abort_word());
+      while (commits_seen == 0 && cycle < deadline)
+        @(posedge clk);
+      if (commit_cycle - accepted != before_commit)
+        class_fail($sformatf("cs_commit in cycle %0d, %0d after the abort, planned %0d", commit_cycle,
+                             commit_cycle - accepted, before_commit));
+    end
+    check_abort_refused(16'hffff, STATUS_DONE | STATUS_COMMITTED | STATUS_ABORT_REFUSED | STATUS_LINK_UP);
+    last_credit_hold = 1'b0;
+    refused_in_join();
+  endtask
+
+  // Aborts while idle leave every other bit and register as they were
+  task automatic class_idle();
+    bit [15:0] previous [8];
+    longint accepted;
+    read_status_block();
+    previous = status_values;
+    abort_now(accepted);
+    check_abort_refused(16'hffff, previous[REG_STATUS] | STATUS_ABORT_REFUSED);
+    read_status_block();
+    for (int address = REG_FLAG_TONE; address <= REG_ACCEPTED; address++)
+      if (status_values[address] !== previous[address])
+        class_fail($sformatf("register %0d changed from %h to %h", address, previous[address], status_values[address]));
+  endtask
+
+  // During the wait of an abort taken in the decide cycle: a second abort, a start, a ring reset or a core reset
+  task automatic class_wait(int kind);
+    longint accepted;
+    drive_symbols(0, 1);
+    abort_at_last_beat(1, 4, accepted);
+    wait_control_idle("the abort");
+    case (kind)
+      0: begin
+        command_at(edge_for_cycle(cycle + 8), abort_word());
+        accepted_outcome(accepted, 2, 1'b1, STATUS_ABORT_REFUSED, 0);
+      end
+      1: begin
+        ring_write(REG_CONTROL, CONTROL_START | 16'h0009);
+        accepted_outcome(accepted, 2, 1'b1, STATUS_REFUSED, 0);
+      end
+      2: begin
+        align_to_ring();
+        pulse_ring_reset();
+        wait_ring_cycles(4);
+        accepted_outcome(accepted, 2, 1'b1, 16'h0000, 0);
+      end
+      default: begin
+        pulse_core_reset();
+        wait_link_up(3000);
+        check_idle_status();
+        outcome_accepted = 1'b0;
+      end
+    endcase
+  endtask
+
+  // Refusals on the ring side and a start refused by the core before an abort
+  task automatic class_refusal(int kind);
+    longint accepted;
+    longint ring_index;
+    int tag;
+    drive_symbols(0, 1);
+    case (kind)
+      CLASS_REFUSED_START: begin
+        // The core's refusal of a start stays in STATUS[4] through an accepted abort
+        ring_write(REG_CONTROL, CONTROL_START | 16'h0009);
+        wait_control_idle("the refused start");
+        abort_now(accepted);
+        accepted_outcome(accepted, 1, 1'b0, STATUS_REFUSED, 0);
+      end
+      CLASS_BOTH_BITS: begin
+        // Neither command is sent, the line and code are written, and an abort sent later clears the refusal
+        ring_write(REG_CONTROL, 16'h0300 | 16'h0025);
+        wait_control_idle("start and abort together");
+        expect_register(REG_CONTROL, 16'h0025, "CONTROL after start and abort together");
+        expect_register(REG_STATUS, STATUS_BUSY | STATUS_REFUSED | STATUS_LINK_UP,
+                        "STATUS after start and abort together");
+        abort_now(accepted);
+        accepted_outcome(accepted, 1, 1'b0, 16'h0000, 0);
+      end
+      CLASS_BUSY_HANDSHAKE: begin
+        // The first abort runs and the second, written while it crosses, is refused on the ring side
+        ring_index = edge_for_cycle(cycle + 8);
+        accepted = accept_cycle(ring_index);
+        control_write_at(ring_index, abort_word());
+        tag = queue_frame(1'b0, 0, 1'b0, REG_CONTROL, abort_word());
+        wait_frame(tag, "the second abort");
+        accepted_outcome(accepted, 1, 1'b0, STATUS_REFUSED, 0);
+      end
+      default: begin
+        // Written while the core is in reset: refused on the ring side, and the reset ends the join
+        fork
+          pulse_core_reset();
+          begin
+            wait_ring_cycles(3);
+            tag = queue_frame(1'b0, 0, 1'b0, REG_CONTROL, abort_word());
+            wait_frame(tag, "the abort in the core reset");
+          end
+        join
+        wait_link_up(3000);
+        wait_control_idle("the abort in the core reset");
+        expect_register(REG_STATUS, STATUS_REFUSED | STATUS_LINK_UP, "STATUS after an abort in the core reset");
+        outcome_accepted = 1'b0;
+      end
+    endcase
+  endtask
+
+  // Reset in each cycle of an abort's handshake, with a symbol being distributed
+  int reset_outcomes [3][3];
+
+  task automatic class_reset_point(int kind, int offset);
+    int tag;
+    bit [15:0] value;
+    bit [15:0] first;
+    int executed;
+    real queued_ns;
+    real reset_end_ns;
+    longint accepted;
+    drive_symbols(0, 1);
+    drive_beats_until(symbol_last[1] + 1, 20000, "symbol 1");
+    wait_cycles(60);
+
+    // Queue the abort 1 ns after a ring edge, so that its data word is sampled 15 ns later
+    align_to_ring();
+    queued_ns = $realtime;
+    executed = ring_writes_executed;
+    tag = queue_frame(1'b0, 0, 1'b0, REG_CONTROL, abort_word());
+    #(15.0 + clk_period_ns * offset + 0.013);
+    if (offset >= 0 && (ring_writes_executed != executed + 1 || ring_write_ns != queued_ns + 15.0))
+      abort_run($sformatf("abort: the abort was not sampled 15 ns after it was queued (%0.3f, %0.3f)", queued_ns,
+                          ring_write_ns));
+    fork
+      if (kind != 1) begin
+        rst_n = 1'b0;
+        #(core_reset_ns);
+        rst_n = 1'b1;
+      end
+      if (kind != 0) begin
+        ring_rst_n = 1'b0;
+        #(ring_reset_ns);
+        ring_rst_n = 1'b1;
+      end
+    join
+    reset_end_ns = $realtime;
+    wait_frame(tag, "the abort caught in a reset");
+
+    // STATUS 12 ring_clk cycles after the ring reset ends, or after CONTROL reads idle, and after the distribution
+    if (kind == 1) begin
+      if ($realtime < reset_end_ns + 12 * 8.0)
+        #(reset_end_ns + 12 * 8.0 - $realtime);
+      ring_read(REG_STATUS, first);
+      wait_control_idle("the abort caught in a ring reset");
+    end else begin
+      wait_ring_cycles(4);
+      wait_link_up(3000);
+      wait_control_idle("the abort caught in a reset");
+      ring_read(REG_STATUS, first);
+    end
+    while (ef_ready !== 1'b1)
+      @(posedge clk);
+    wait_ring_cycles(16);
+    ring_read(REG_STATUS, value);
+    outcome_accepted = 1'b0;
+    if (kind == 0) begin
+      if ((first !== STATUS_LINK_UP && first !== (STATUS_LINK_UP | STATUS_REFUSED)) || value !== first)
+        class_fail($sformatf("core reset %0d cycles into the abort: STATUS %h then %h, expected 0020 or 0030", offset,
+                             first, value));
+      reset_outcomes[kind][first[4] ? 1 : 0]++;
+    end else if (kind == 2) begin
+      if (first !== STATUS_LINK_UP || value !== STATUS_LINK_UP)
+        class_fail($sformatf("both resets %0d cycles into the abort: STATUS %h then %h, expected 0020", offset, first,
+                             value));
+      reset_outcomes[kind][0]++;
+    end else if (first === (STATUS_BUSY | STATUS_LINK_UP)) begin
+      // The abort did not run: the join is still estimating, so end it with another abort
+      if (value !== first)
+        class_fail($sformatf("ring reset %0d cycles into the abort: STATUS %h, then %h, so the abort ran later than STATUS showed",
+                             offset, first, value));
+      reset_outcomes[kind][0]++;
+      abort_now(accepted);
+      accepted_outcome(accepted, 2, 1'b0, 16'h0000, 0);
+      outcome_accepted = 1'b0;
+    end else begin
+      if ((first & ~STATUS_BUSY) !== (STATUS_ABORTED | STATUS_LINK_UP) || value !== (STATUS_ABORTED | STATUS_LINK_UP))
+        class_fail($sformatf("ring reset %0d cycles into the abort: STATUS %h, then %h, expected 0021, or 0040 or 0041 then 0040",
+                             offset, first, value));
+      reset_outcomes[kind][2]++;
+      outcome_accepted = 1'b1;
+    end
+  endtask
+
+  // Run the queued classes, each followed by what it asks for
+  task automatic run_abort_classes();
+    string name;
+    int kind;
+    int first;
+    int second;
+    int flags;
+    calibrate_aim();
+    while (queue_kind.size() > 0) begin
+      name = queue_name.pop_front();
+      kind = queue_kind.pop_front();
+      first = queue_first.pop_front();
+      second = queue_second.pop_front();
+      flags = queue_flags.pop_front();
+      if (kind == CLASS_NORMAL_JOIN) begin
+        run_join(normal_case);
+        continue;
+      end
+      begin_class(name);
+      outcome_accepted = 1'b0;
+      outcome_check = 1'b0;
+      outcome_end_join = 1'b0;
+      outcome_after = 1'b1;
+
+      // Start the join that the class works on
+      if (kind == CLASS_JOIN_END || kind == CLASS_EXTEND)
+        begin_join(normal_case);
+      else if (kind != CLASS_IDLE)
+        begin_abort_join(abort_case);
+      case (kind)
+        CLASS_BETWEEN: begin
+          longint accepted;
+          drive_symbols(0, first);
+          abort_now(accepted);
+          accepted_outcome(accepted, first, 1'b0, 16'h0000, 0);
+        end
+        CLASS_MID_SYMBOL: class_mid_symbol(first, second);
+        CLASS_NEW_INDEX: class_new_index(first, second);
+        CLASS_LAST_BEAT: class_last_beat(first, second);
+        CLASS_SETTLE: class_settle(first);
+        CLASS_JOIN_END: class_join_end(first);
+        CLASS_EXTEND: begin
+          longint accepted;
+          wait_for_writes(3000, 200000);
+          abort_now(accepted);
+          check_abort_refused(16'h00ff, STATUS_BUSY | STATUS_ABORT_REFUSED | STATUS_LINK_UP);
+          refused_in_join();
+        end
+        CLASS_IDLE: begin
+          class_idle();
+          outcome_after = 1'b0;
+        end
+        CLASS_WAIT: class_wait(first);
+        CLASS_RESET_POINT: class_reset_point(first, second);
+        default: class_refusal(kind);
+      endcase
+      if (outcome_check)
+        check_aborted(outcome_t, outcome_symbols, outcome_flight, outcome_also, outcome_incomplete);
+      end_class(outcome_accepted);
+
+      // Let a refused abort's join end as its case says
+      if (outcome_end_join) begin
+        expect_abort_refused_bit = 1'b1;
+        ef_limit = beat_count;
+        end_join();
+        expect_abort_refused_bit = 1'b0;
+      end
+
+      // Close an aborted join at the ports, then queue the normal join that follows it
+      if (outcome_after) begin
+        join_open = 1'b0;
+        commit_allowed = 1'b0;
+        if (commits_seen != 0 || writes_seen != 0 || reads_seen != 0)
+          fail($sformatf("%s: the aborted join made %0d reads, %0d writes and %0d commits", name, reads_seen,
+                         writes_seen, commits_seen));
+        if (flags & EXTEND_ABORT_NEXT)
+          queue_front("EXTEND", CLASS_EXTEND, 0, 0, 0);
+        else if (!(flags & NO_NORMAL_JOIN))
+          queue_front("", CLASS_NORMAL_JOIN, 0, 0, 0);
+        if (flags & IDLE_ABORT_NEXT)
+          queue_front("IDLE after an aborted join", CLASS_IDLE, 0, 0, 0);
+      end
+    end
+    for (int reset_kind = 0; reset_kind < 3; reset_kind++)
+      if (reset_outcomes[reset_kind][0] + reset_outcomes[reset_kind][1] + reset_outcomes[reset_kind][2] > 0)
+        note($sformatf("%s resets: %0d not run, %0d refused on the ring side, %0d run",
+                       reset_kind == 0 ? "core" : reset_kind == 1 ? "ring" : "both", reset_outcomes[reset_kind][0],
+                       reset_outcomes[reset_kind][1], reset_outcomes[reset_kind][2]));
+    abort_summary();
+  endtask
+
+  // Short runs for the bench
+  task automatic test_abort();
+    nominal_store();
+    watchdog_ns = 300_000.0;
+    queue_class("IDLE after reset", CLASS_IDLE, 0, 0, 0);
+    queue_class("last beat in t-3", CLASS_LAST_BEAT, 0, 3, NO_NORMAL_JOIN | IDLE_ABORT_NEXT);
+    queue_class("last beat in t-4", CLASS_LAST_BEAT, 1, 4, EXTEND_ABORT_NEXT);
+  endtask
+
+  task automatic test_abort_settle();
+    nominal_store();
+    watchdog_ns = 300_000.0;
+    queue_class("SETTLE counted cycle 15", CLASS_SETTLE, 15, 0, NO_NORMAL_JOIN);
+    queue_class("first sample, last beat in t-6", CLASS_LAST_BEAT, 1, 6, NO_NORMAL_JOIN);
+    queue_class("second abort in the wait", CLASS_WAIT, 0, 0, NO_NORMAL_JOIN | IDLE_ABORT_NEXT);
+  endtask
+
+  // Sweeps over every class, one family a run
+  task automatic test_abort_sweep();
+    string family;
+    int symbol;
+    int first;
+    int last;
+    nominal_store();
+    watchdog_ns = 2.0e7;
+    if (!$value$plusargs("family=%s", family))
+      family = "estimate";
+    note($sformatf("abort sweep, family %s", family));
+    first = 0;
+    last = -1;
+    void'($value$plusargs("first=%d", first));
+    void'($value$plusargs("last=%d", last));
+    case (family)
+      "estimate": begin
+        queue_class("before the first symbol", CLASS_BETWEEN, 0, 0, 0);
+        queue_class("between symbols", CLASS_BETWEEN, 1 + random_below(14), 0, 0);
+        queue_class("mid-symbol", CLASS_MID_SYMBOL, random_below(15), 100 + random_below(800), 0);
+        queue_class("new pilot index in cycle t", CLASS_NEW_INDEX, random_below(15), 0, 0);
+        queue_class("new pilot index in cycle t+1", CLASS_NEW_INDEX, random_below(15), -1, 0);
+        symbol = 1 + random_below(14);
+        for (int offset = -1; offset <= 6; offset++)
+          queue_class({"last beat in ", after_t(-offset)}, CLASS_LAST_BEAT, symbol, offset, 0);
+      end
+      "distribution": begin
+        symbol = 1 + random_below(14);
+        for (int offset = 5; offset <= 9; offset++)
+          queue_class({"first sample, last beat in ", after_t(-offset)}, CLASS_LAST_BEAT, symbol, offset, 0);
+        queue_class("random in the distribution", CLASS_LAST_BEAT, 1 + random_below(14), RANDOM_IN_DISTRIBUTION, 0);
+        for (int offset = -2; offset <= 1; offset++)
+          queue_class({"distribution ends, ef_ready high in ", after_t(1 - offset)}, CLASS_LAST_BEAT, symbol,
+                      FROM_DISTRIBUTION_END + offset, 0);
+      end
+      "settle": begin
+        for (int offset = 3; offset <= 6; offset++)
+          queue_class({"last symbol, last beat in ", after_t(-offset)}, CLASS_LAST_BEAT, 15, offset, 0);
+        queue_class("random in SETTLE", CLASS_LAST_BEAT, 15, RANDOM_IN_DISTRIBUTION, 0);
+        if (last < 0)
+          last = 16;
+        for (int counted = first; counted <= last; counted++)
+          queue_class(counted <= 15 ? $sformatf("SETTLE counted cycle %0d", counted) : "first EXTEND cycle",
+                      CLASS_SETTLE, counted, 0, 0);
+      end
+      "later": begin
+        queue_class("IDLE after reset", CLASS_IDLE, 0, 0, 0);
+        queue_class("EXTEND", CLASS_EXTEND, 0, 0, 0);
+        queue_class("IDLE after a committed join", CLASS_JOIN_END, 0, 0, 0);
+        for (int lead = 4; lead >= -1; lead--)
+          queue_class({"cs_commit in ", after_t(lead)}, CLASS_JOIN_END, lead, 0, 0);
+        queue_class("between symbols", CLASS_BETWEEN, 1 + random_below(14), 0, IDLE_ABORT_NEXT);
+        queue_class("second abort in the wait", CLASS_WAIT, 0, 0, 0);
+      end
+      "refusal": begin
+        queue_class("start and abort together", CLASS_BOTH_BITS, 0, 0, 0);
+        queue_class("abort in a busy handshake", CLASS_BUSY_HANDSHAKE, 0, 0, 0);
+        queue_class("abort after a refused start", CLASS_REFUSED_START, 0, 0, 0);
+        queue_class("abort in the core reset", CLASS_CORE_RESET, 0, 0, 0);
+      end
+      "wait": begin
+        queue_class("start in the wait", CLASS_WAIT, 1, 0, 0);
+        queue_class("ring reset in the wait", CLASS_WAIT, 2, 0, 0);
+        queue_class("core reset in the wait", CLASS_WAIT, 3, 0, 0);
+      end
+      "reset_core", "reset_ring", "reset_both": begin
+        int kind;
+        string names [3] = '{"core reset in the handshake", "ring reset in the handshake",
+                             "both resets in the handshake"};
+        kind = (family == "reset_core") ? 0 : (family == "reset_ring") ? 1 : 2;
+        if (!$value$plusargs("first=%d", first))
+          first = -8;
+        if (last < 0)
+          last = 63;
+        for (int offset = first; offset <= last; offset++)
+          queue_class(names[kind], CLASS_RESET_POINT, kind, offset, 0);
+      end
+      default: abort_run($sformatf("unknown abort family %s", family));
+    endcase
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1908,18 +2903,22 @@ module join_initializer_tb;
       "reset_both": test_reset_both();
       "reset_sweep": test_reset_sweep();
       "repeat_long": test_repeat_long();
+      "abort": test_abort();
+      "abort_settle": test_abort_settle();
+      "abort_sweep": test_abort_sweep();
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
+
+    // Abort tests queue their classes, which run here
+    if (queue_kind.size() > 0)
+      run_abort_classes();
     finish_run();
   end
 
   // Watchdog
-  real watchdog_ns = 400_000.0;
-
+  // Wait again where a test has moved the limit
   initial begin
-    #(watchdog_ns);
-
-    // Wait on where a long test has raised the limit
+    #(1.0);
     while ($realtime < watchdog_ns)
       #(watchdog_ns - $realtime);
     abort_run($sformatf("watchdog: the run took more than %0.0f us of simulated time", watchdog_ns / 1000.0));
