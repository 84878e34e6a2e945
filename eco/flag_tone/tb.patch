--- a/tb/join_initializer_tb.sv
+++ b/tb/join_initializer_tb.sv
@@ -215,6 +215,9 @@
   int expect_write_total = 0;
   int expect_read_total = 0;
 
+  // Least of the lowest flagged store tones of the cases loaded in this run, TONES while none flags
+  int flag_tone_lowest = TONES;
+
   string case_files [10] = '{"params.hex", "beats.hex", "store_data.hex", "store_exp.hex", "expect_data.hex",
                               "expect_exp.hex", "expect_writes.hex", "expect_reads.hex", "expect_tone_cycles.hex",
                               "expect_estimates.hex"};
@@ -247,6 +250,8 @@
     expect_extended = params[6][0];
     expect_flag = params[7][0];
     expect_flag_tone = params[8];
+    if (expect_flag && expect_flag_tone < flag_tone_lowest)
+      flag_tone_lowest = expect_flag_tone;
     expect_commit = params[9][0];
     for (int index = 0; index < 4; index++)
       expect_skipped[index] = params[10 + index];
@@ -882,11 +887,13 @@
   bit ring_parse_read = 1'b0;
   bit ring_parse_executed = 1'b0;
   int ring_parse_tag = 0;
+  bit [7:0] ring_parse_address = '0;
   longint pipe_edge [$];
   bit [15:0] pipe_word [$];
   bit pipe_capture [$];
   int pipe_tag [$];
   bit pipe_last [$];
+  bit [7:0] pipe_address [$];
   int lost_tag [$];
   longint lost_edge [$];
   bit ring_pending_valid = 1'b0;
@@ -903,6 +910,75 @@
   bit [15:0] ring_done_value = '0;
   int ring_words_checked = 0;
 
+  // Snapshot check of FLAG_TONE[15]
+  // The ring copy of flagged only rises between an accepted start and the next reset, so a STATUS read that
+  // shows it set before a FLAG_TONE read, or clear after one, fixes FLAG_TONE[15] for the snapshot read between.
+  // A tone field other than 0 also comes only from a flagged snapshot, and never lies below the lowest flagged
+  // tone of the cases loaded. Reads within FLAG_SETTLE_EDGES of a reset or a start or abort write are held to
+  // the field rules alone, since the copy may clear and refill there.
+  localparam int FLAG_SETTLE_EDGES = 64;
+  longint flag_clear_edge = 0;
+  bit flag_status_valid = 1'b0;
+  bit flag_status_set = 1'b0;
+  longint flag_status_edge = 0;
+  longint flag_pending_edge [$];
+  bit [15:0] flag_pending_value [$];
+  int flag_reads = 0;
+  int flag_status_checks = 0;
+
+  // Reads logged for a test, in order
+  bit flag_log_on = 1'b0;
+  longint flag_log_edge [$];
+  bit [7:0] flag_log_address [$];
+  bit [15:0] flag_log_value [$];
+
+  function automatic bit flag_steady_since(longint read_edge);
+    return flag_clear_edge + FLAG_SETTLE_EDGES <= read_edge;
+  endfunction
+
+  function automatic void check_snapshot_read(bit [7:0] address, bit [15:0] value);
+    longint read_edge;
+    bit [15:0] flag_word;
+    if (flag_log_on && (address == REG_STATUS || address == REG_FLAG_TONE)) begin
+      flag_log_edge.push_back(ring_edge);
+      flag_log_address.push_back(address);
+      flag_log_value.push_back(value);
+    end
+    if (address == REG_STATUS) begin
+      while (flag_pending_edge.size() > 0) begin
+        read_edge = flag_pending_edge.pop_front();
+        flag_word = flag_pending_value.pop_front();
+        if (flag_steady_since(read_edge)) begin
+          flag_status_checks++;
+          if (flag_word[15] && !value[3])
+            fail($sformatf("FLAG_TONE[15] read 1 (%h) at ring edge %0d, but STATUS read at edge %0d shows flagged 0",
+                           flag_word, read_edge, ring_edge));
+        end
+      end
+      flag_status_valid = 1'b1;
+      flag_status_set = value[3];
+      flag_status_edge = ring_edge;
+    end else if (address == REG_FLAG_TONE) begin
+      flag_reads++;
+      if (value[14:8] != 0)
+        fail($sformatf("FLAG_TONE reads %h at ring edge %0d, bits 14 to 8 must read 0", value, ring_edge));
+      if (!value[15] && value[7:0] != 0)
+        fail($sformatf("FLAG_TONE[15] reads 0 with tone %0d (%h) at ring edge %0d: a tone without its flag",
+                       value[7:0], value, ring_edge));
+      if (value[15] && value[7:0] < flag_tone_lowest)
+        fail($sformatf("FLAG_TONE[15] reads 1 with tone %0d (%h) at ring edge %0d, below the lowest flagged store tone %0d: the flag with an older tone",
+                       value[7:0], value, ring_edge, flag_tone_lowest));
+      if (flag_status_valid && flag_steady_since(flag_status_edge)) begin
+        flag_status_checks++;
+        if (flag_status_set && !value[15])
+          fail($sformatf("FLAG_TONE[15] reads 0 (%h) at ring edge %0d, but STATUS read at edge %0d showed flagged 1",
+                         value, ring_edge, flag_status_edge));
+      end
+      flag_pending_edge.push_back(ring_edge);
+      flag_pending_value.push_back(value);
+    end
+  endfunction
+
   // Expected header on the way out
   function automatic bit [15:0] header_out(bit [15:0] header);
     if (header[14] || header[13:8] == 0)
@@ -924,6 +1000,7 @@
       void'(pipe_word.pop_front());
       void'(pipe_capture.pop_front());
       void'(pipe_last.pop_front());
+      void'(pipe_address.pop_front());
       forget_frame(pipe_tag.pop_front());
     end
   endfunction
@@ -934,6 +1011,8 @@
     bit capture;
     bit last;
     ring_edge++;
+    if (ring_rst_n !== 1'b1 || rst_n !== 1'b1)
+      flag_clear_edge = ring_edge;
     if (ring_rst_n !== 1'b1) begin
       ring_fall_edges++;
       ring_release_edges = 0;
@@ -969,6 +1048,7 @@
         ring_parse_header = 1'b1;
         ring_parse_read = word[15];
         ring_parse_executed = !word[14] && word[13:8] == 0;
+        ring_parse_address = word[7:0];
         ring_parse_tag = ring_pending_valid ? ring_pending_tag : 0;
         word = header_out(word);
       end else begin
@@ -980,6 +1060,8 @@
         if (!ring_parse_read && ring_parse_executed) begin
           ring_write_ns = $realtime;
           ring_writes_executed++;
+          if (ring_parse_address == REG_CONTROL && (word[8] || word[9]))
+            flag_clear_edge = ring_edge;
         end
       end
       pipe_edge.push_back(ring_edge);
@@ -987,6 +1069,7 @@
       pipe_capture.push_back(capture);
       pipe_tag.push_back(ring_pending_valid ? ring_pending_tag : 0);
       pipe_last.push_back(last || !ring_pending_valid);
+      pipe_address.push_back(ring_parse_address);
     end
   end
 
@@ -997,6 +1080,7 @@
     bit capture;
     int tag;
     bit last;
+    bit [7:0] address;
 
     // Frames whose words were dropped or cut by a reset
     while (lost_edge.size() > 0 && lost_edge[0] <= ring_edge) begin
@@ -1019,6 +1103,7 @@
         void'(pipe_word.pop_front());
         void'(pipe_capture.pop_front());
         void'(pipe_last.pop_front());
+        void'(pipe_address.pop_front());
         forget_frame(pipe_tag.pop_front());
       end
       return;
@@ -1036,6 +1121,7 @@
     capture = pipe_capture.pop_front();
     tag = pipe_tag.pop_front();
     last = pipe_last.pop_front();
+    address = pipe_address.pop_front();
     ring_words_checked++;
     if (ring_edge - sampled != RING_LATENCY) begin
       ring_latency_errors++;
@@ -1047,6 +1133,8 @@
     end
     if (!capture && ring_out_data !== word)
       fail($sformatf("ring_out_data: expected %h, got %h", word, ring_out_data));
+    if (capture)
+      check_snapshot_read(address, ring_out_data);
     if (last && tag != 0) begin
       ring_done_value = ring_out_data;
       if (tag > ring_done_tag)
@@ -1210,7 +1298,7 @@
     wanted[REG_STATUS] = STATUS_DONE | STATUS_LINK_UP | (expect_commit ? STATUS_COMMITTED : 16'h0) |
                          (expect_flag ? STATUS_FLAGGED : 16'h0) | (expect_refused_bit ? STATUS_REFUSED : 16'h0) |
                          (expect_abort_refused_bit ? STATUS_ABORT_REFUSED : 16'h0);
-    wanted[REG_FLAG_TONE] = 16'(expect_flag_tone);
+    wanted[REG_FLAG_TONE] = {expect_flag, 7'd0, 8'(expect_flag_tone)};
     wanted[REG_SKIP_INCOMPLETE] = 16'(expect_skipped[1]);
     wanted[REG_SKIP_RANGE] = 16'(expect_skipped[2]);
     wanted[REG_SKIP_REPEAT] = 16'(expect_skipped[3]);
@@ -1219,7 +1307,7 @@
       if (status_values[address] !== wanted[address])
         fail($sformatf("join %s: register %0d reads %h, expected %h", case_name, address, status_values[address],
                        wanted[address]));
-    note($sformatf("status %h, flag tone %0d, skipped %0d/%0d/%0d, accepted %0d", status_values[REG_STATUS],
+    note($sformatf("status %h, flag tone %h, skipped %0d/%0d/%0d, accepted %0d", status_values[REG_STATUS],
                    status_values[REG_FLAG_TONE], status_values[REG_SKIP_INCOMPLETE], status_values[REG_SKIP_RANGE],
                    status_values[REG_SKIP_REPEAT], status_values[REG_ACCEPTED]));
   endtask
@@ -2870,6 +2958,164 @@
     endcase
   endtask
 
+  // FLAG_TONE[15] against STATUS[3] of the same snapshot
+
+  localparam int FLAG_RISE_READS = 8;
+
+  task automatic wait_extension();
+    longint deadline;
+    deadline = cycle + longint'(beat_count - preamble_beats) * 4 + 40000;
+    while (reads_seen == 0 && cycle < deadline)
+      @(posedge clk);
+    if (reads_seen == 0)
+      abort_run($sformatf("join %s: no cs_rd request, the extension never started", case_name));
+    note($sformatf("join %s: extension started", case_name));
+  endtask
+
+  // Read FLAG_TONE in back-to-back frames between two STATUS reads, until FLAG_RISE_READS frames have come back
+  // after the first flagged one, or without a flag until 4 * FLAG_RISE_READS after the commit
+  // Both the flag and done rise at the end of the join, in one status copy.
+  task automatic poll_flag_tone(bit expect_rise, string what);
+    bit [15:0] value;
+    longint deadline;
+    int scanned;
+    int first_flag;
+    int reads_after;
+    int last_tag;
+    flag_log_edge.delete();
+    flag_log_address.delete();
+    flag_log_value.delete();
+    flag_log_on = 1'b1;
+    note($sformatf("%s: reading FLAG_TONE in every ring frame", what));
+    ring_read(REG_STATUS, value);
+    scanned = 0;
+    first_flag = -1;
+    reads_after = 0;
+    last_tag = 0;
+    deadline = cycle + 200000;
+    while (cycle < deadline) begin
+      @(posedge ring_clk);
+      if (ring_send_word.size() < 4)
+        last_tag = queue_frame(1'b1, 0, 1'b0, REG_FLAG_TONE, 16'h0000);
+      while (scanned < flag_log_value.size()) begin
+        if (flag_log_address[scanned] == REG_FLAG_TONE) begin
+          if (first_flag >= 0 || (!expect_rise && commits_seen > 0))
+            reads_after++;
+          else if (flag_log_value[scanned] != 16'h0000)
+            first_flag = scanned;
+        end
+        scanned++;
+      end
+      if (reads_after >= (expect_rise ? FLAG_RISE_READS : 4 * FLAG_RISE_READS))
+        break;
+    end
+    if (last_tag != 0)
+      wait_frame(last_tag, what);
+    ring_read(REG_STATUS, value);
+    flag_log_on = 1'b0;
+    if (cycle >= deadline)
+      fail($sformatf("%s: the join did not end within 200000 cycles of the extension's start", what));
+    note($sformatf("%s: %0d reads logged", what, flag_log_value.size()));
+  endtask
+
+  // Check the logged reads: STATUS first and last, FLAG_TONE between, each 0000 or the flagged word
+  task automatic check_flag_log(bit [15:0] flagged_word, bit expect_rise, string what);
+    int last;
+    int first_flag;
+    int reads_before;
+    int reads_after;
+    longint read_edge;
+    last = flag_log_value.size() - 1;
+    if (last < 2 || flag_log_address[0] != REG_STATUS || flag_log_address[last] != REG_STATUS) begin
+      fail($sformatf("%s: %0d reads logged, not STATUS, FLAG_TONE reads and STATUS", what, last + 1));
+      return;
+    end
+    if (flag_log_value[0][3] !== 1'b0)
+      fail($sformatf("%s: STATUS reads %h before the FLAG_TONE reads, flagged already set", what, flag_log_value[0]));
+    if (flag_log_value[last][3] !== expect_rise)
+      fail($sformatf("%s: STATUS reads %h after the FLAG_TONE reads, flagged %0d expected", what, flag_log_value[last],
+                     expect_rise));
+    first_flag = -1;
+    reads_before = 0;
+    reads_after = 0;
+    for (int index = 1; index < last; index++) begin
+      if (flag_log_value[index] !== 16'h0000 && flag_log_value[index] !== flagged_word)
+        fail($sformatf("%s: FLAG_TONE reads %h at ring edge %0d, expected 0000 or %h: FLAG_TONE[15] and the tone from different snapshots",
+                       what, flag_log_value[index], flag_log_edge[index], flagged_word));
+      if (first_flag < 0 && flag_log_value[index] !== 16'h0000)
+        first_flag = index;
+      if (first_flag < 0)
+        reads_before++;
+      else if (index > first_flag)
+        reads_after++;
+      if (first_flag >= 0 && index > first_flag && flag_log_value[index] === 16'h0000)
+        fail($sformatf("%s: FLAG_TONE[15] falls again, 0000 at ring edge %0d after %h at edge %0d", what,
+                       flag_log_edge[index], flag_log_value[first_flag], flag_log_edge[first_flag]));
+    end
+    if (!expect_rise) begin
+      if (first_flag >= 0)
+        fail($sformatf("%s: FLAG_TONE reads %h at ring edge %0d in a join that flags no tone", what,
+                       flag_log_value[first_flag], flag_log_edge[first_flag]));
+      note($sformatf("%s: %0d FLAG_TONE reads, every one 0000", what, reads_before));
+      return;
+    end
+    if (first_flag < 0) begin
+      fail($sformatf("%s: FLAG_TONE never read %h in %0d reads", what, flagged_word, reads_before));
+      return;
+    end
+
+    // The frames around the rise follow each other without a gap
+    if (reads_before < FLAG_RISE_READS || reads_after < FLAG_RISE_READS)
+      fail($sformatf("%s: %0d FLAG_TONE reads before the rise and %0d after, %0d of each expected", what, reads_before,
+                     reads_after, FLAG_RISE_READS));
+    for (int index = first_flag - FLAG_RISE_READS + 1; index <= first_flag + FLAG_RISE_READS; index++)
+      if (index > 1 && index < last && flag_log_edge[index] - flag_log_edge[index - 1] != 2)
+        fail($sformatf("%s: FLAG_TONE reads at ring edges %0d and %0d around the rise are not in adjacent frames",
+                       what, flag_log_edge[index - 1], flag_log_edge[index]));
+    read_edge = flag_log_edge[first_flag];
+    note($sformatf("%s: FLAG_TONE 0000 at ring edge %0d and %h at edge %0d, %0d reads before and %0d after, STATUS %h and %h around them",
+                   what, flag_log_edge[first_flag - 1], flag_log_value[first_flag], read_edge, reads_before, reads_after,
+                   flag_log_value[0], flag_log_value[last]));
+  endtask
+
+  // A join that flags store tone 0 reads 8000, a refused start leaves it, and the next join clears it and reads 0000
+  // throughout, also as done rises; the last join is the walk test's
+  task automatic test_flag_tone();
+    nominal_store();
+    run_join("flag_tone_zero");
+    if (!expect_flag || expect_flag_tone != 0)
+      abort_run("case flag_tone_zero must flag store tone 0");
+    expect_register(REG_FLAG_TONE, 16'h8000, "FLAG_TONE after a join that flags store tone 0");
+    run_join("refused_length");
+    expect_register(REG_FLAG_TONE, 16'h8000, "FLAG_TONE after a refused start");
+    begin_join("scale_walk");
+    if (expect_flag)
+      abort_run("case scale_walk must flag no tone");
+    wait_extension();
+    poll_flag_tone(1'b0, "no flag");
+    end_join();
+    check_flag_log(16'h0000, 1'b0, "no flag");
+    note($sformatf("flag tone: %0d FLAG_TONE reads, %0d checks against STATUS reads", flag_reads,
+                   flag_status_checks));
+  endtask
+
+  // Reads in every frame around the rise of the flag, in a join whose lowest flagged tone is not 0, so that a
+  // flag or a tone taken from another snapshot reads 8000 or 00tt and fails; the limits test's refused start
+  // follows
+  task automatic test_flag_rise();
+    nominal_store();
+    begin_join("schur_flag");
+    if (!expect_flag || expect_flag_tone == 0)
+      abort_run("case schur_flag must flag a store tone other than 0");
+    wait_extension();
+    poll_flag_tone(1'b1, "flag rise");
+    end_join();
+    check_flag_log({8'h80, 8'(expect_flag_tone)}, 1'b1, "flag rise");
+    run_join("refused_length");
+    note($sformatf("flag rise: %0d FLAG_TONE reads, %0d checks against STATUS reads", flag_reads,
+                   flag_status_checks));
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2906,6 +3152,8 @@
       "abort": test_abort();
       "abort_settle": test_abort_settle();
       "abort_sweep": test_abort_sweep();
+      "flag_tone": test_flag_tone();
+      "flag_rise": test_flag_rise();
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
 
