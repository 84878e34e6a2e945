diff --git a/rtl/top/join_ingest.sv b/rtl/top/join_ingest.sv
index 50c2118..aeda82f 100644
--- a/rtl/top/join_ingest.sv
+++ b/rtl/top/join_ingest.sv
@@ -26,6 +26,7 @@ module join_ingest (
 
   // Distributor
   input  logic        distribute_busy,
+  input  logic        symbol_hold,
   output logic        symbol_accept,
   output logic [3:0]  symbol_phase,
   output logic        symbol_first,
@@ -118,8 +119,9 @@ module join_ingest (
   );
 
   // Wait for the map reduction after the last beat
+  // An abort drops the symbols still in the pipeline, so none is accepted after it.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || symbol_hold) begin
       decide_pipe <= '0;
     end else begin
       decide_pipe <= {decide_pipe[DECIDE_STAGES-2:0], beat_valid & beat_last};
diff --git a/rtl/top/join_initializer.sv b/rtl/top/join_initializer.sv
index 41fcf54..bfc40f2 100644
--- a/rtl/top/join_initializer.sv
+++ b/rtl/top/join_initializer.sv
@@ -67,6 +67,7 @@ module join_initializer (
   logic [63:0] stage_read_data [4];
   logic        distribute_busy;
   logic        symbol_accept;
+  logic        symbol_hold;
   logic [3:0]  symbol_phase;
   logic        symbol_first;
   logic [15:0] signs;
@@ -122,16 +123,22 @@ module join_initializer (
   logic        join_committed;
   logic        join_flagged;
   logic        start_refused_core;
+  logic        join_aborted;
+  logic        abort_refused;
   logic [7:0]  flag_tone;
-  logic [77:0] status;
-  logic [77:0] snapshot;
+  logic [79:0] status;
+  logic [79:0] snapshot;
 
   // Ring
   logic        start_request;
   logic [3:0]  start_line;
   logic [2:0]  start_code;
+  logic        start_abort;
   logic        start_write;
+  logic        write_abort;
+  logic        write_both;
   logic        start_pending;
+  logic        abort_pending;
   logic        start_refused_ring;
   logic        register_write;
   logic [7:0]  register_address;
@@ -190,6 +197,7 @@ module join_initializer (
     .stage_write_address(stage_write_address),
     .stage_write_data   (stage_write_data),
     .distribute_busy    (distribute_busy),
+    .symbol_hold        (symbol_hold),
     .symbol_accept      (symbol_accept),
     .symbol_phase       (symbol_phase),
     .symbol_first       (symbol_first),
@@ -247,10 +255,13 @@ module join_initializer (
     .start_request  (start_request),
     .start_line     (start_line),
     .start_code     (start_code),
+    .start_abort    (start_abort),
     .join_start     (join_start),
     .estimating     (estimating),
     .all_accepted   (all_accepted),
     .distribute_busy(distribute_busy),
+    .symbol_accept  (symbol_accept),
+    .symbol_hold    (symbol_hold),
     .ctl_join_line  (ctl_join_line),
     .ctl_pilot_code (ctl_pilot_code),
     .ctl_start      (ctl_start),
@@ -266,6 +277,8 @@ module join_initializer (
     .committed      (join_committed),
     .flagged        (join_flagged),
     .start_refused  (start_refused_core),
+    .aborted        (join_aborted),
+    .abort_refused  (abort_refused),
     .flag_tone      (flag_tone)
   );
 
@@ -335,6 +348,8 @@ module join_initializer (
 
   // Status towards the ring
   assign status = {
+    abort_refused,
+    join_aborted,
     accepted_count,
     skip_repeat,
     skip_range,
@@ -349,7 +364,7 @@ module join_initializer (
   };
 
   join_status_handshake #(
-    .WIDTH(78)
+    .WIDTH(80)
   ) u_status_handshake (
     .clk          (clk),
     .core_rst_n   (unit_reset_n[9]),
@@ -366,15 +381,19 @@ module join_initializer (
     .ring_rst_n   (ring_reset_n),
     .core_in_reset(core_in_reset_ring),
     .start_write  (start_write),
+    .write_abort  (write_abort),
+    .write_both   (write_both),
     .write_line   (register_write_data[3:0]),
     .write_code   (register_write_data[6:4]),
     .start_pending(start_pending),
+    .abort_pending(abort_pending),
     .start_refused(start_refused_ring),
     .clk          (clk),
     .core_rst_n   (unit_reset_n[9]),
     .start_request(start_request),
     .start_line   (start_line),
-    .start_code   (start_code)
+    .start_code   (start_code),
+    .start_abort  (start_abort)
   );
 
   // Ring node and registers
@@ -399,7 +418,10 @@ module join_initializer (
     .register_write_data(register_write_data),
     .register_read_data (register_read_data),
     .start_write        (start_write),
+    .write_abort        (write_abort),
+    .write_both         (write_both),
     .start_pending      (start_pending),
+    .abort_pending      (abort_pending),
     .start_refused_ring (start_refused_ring),
     .snapshot           (snapshot)
   );
diff --git a/rtl/top/join_ring_registers.sv b/rtl/top/join_ring_registers.sv
index 13e7602..738875f 100644
--- a/rtl/top/join_ring_registers.sv
+++ b/rtl/top/join_ring_registers.sv
@@ -14,13 +14,16 @@ module join_ring_registers #(
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [15:0] register_read_data,
 
-  // Start towards the core
+  // Start and abort towards the core
   output logic        start_write,
+  output logic        write_abort,
+  output logic        write_both,
   input  logic        start_pending,
+  input  logic        abort_pending,
   input  logic        start_refused_ring,
 
   // Core status as last seen
-  input  logic [77:0] snapshot
+  input  logic [79:0] snapshot
 );
 
   localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
@@ -39,7 +42,9 @@ module join_ring_registers #(
 
   // Write the control register
   assign control_write = register_write & (register_address == ADDRESS_CONTROL);
-  assign start_write = control_write & register_write_data[8];
+  assign start_write = control_write & (register_write_data[8] | register_write_data[9]);
+  assign write_abort = register_write_data[9];
+  assign write_both = register_write_data[8] & register_write_data[9];
 
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
@@ -52,13 +57,13 @@ module join_ring_registers #(
   end
 
   // Merge the refusals of both sides
-  assign status_word = {10'd0, snapshot[5], snapshot[4] | start_refused_ring, snapshot[3:0]};
+  assign status_word = {8'd0, snapshot[79:78], snapshot[5], snapshot[4] | start_refused_ring, snapshot[3:0]};
 
   // Read any register
   always_comb begin
     case (register_address)
       ADDRESS_IDENTITY: register_read_data = IDENTITY;
-      ADDRESS_CONTROL: register_read_data = {7'd0, start_pending, 1'b0, control_code, control_line};
+      ADDRESS_CONTROL: register_read_data = {6'd0, abort_pending, start_pending, 1'b0, control_code, control_line};
       ADDRESS_STATUS: register_read_data = status_word;
       ADDRESS_FLAG_TONE: register_read_data = {8'd0, snapshot[13:6]};
       ADDRESS_SKIP_INCOMPLETE: register_read_data = snapshot[29:14];
diff --git a/rtl/top/join_sequencer.sv b/rtl/top/join_sequencer.sv
index 168e421..520fc4a 100644
--- a/rtl/top/join_sequencer.sv
+++ b/rtl/top/join_sequencer.sv
@@ -10,12 +10,15 @@ module join_sequencer #(
   input  logic       start_request,
   input  logic [3:0] start_line,
   input  logic [2:0] start_code,
+  input  logic       start_abort,
 
   // Estimation
   output logic       join_start,
   output logic       estimating,
   input  logic       all_accepted,
   input  logic       distribute_busy,
+  input  logic       symbol_accept,
+  output logic       symbol_hold,
 
   // Partitions
   output logic [3:0] ctl_join_line,
@@ -37,6 +40,8 @@ module join_sequencer #(
   output logic       committed,
   output logic       flagged,
   output logic       start_refused,
+  output logic       aborted,
+  output logic       abort_refused,
   output logic [7:0] flag_tone
 );
 
@@ -46,7 +51,8 @@ module join_sequencer #(
     SETTLE,
     EXTEND,
     FINISH,
-    REPORT
+    REPORT,
+    ABORT
   } state_t;
 
   state_t     state;
@@ -60,6 +66,8 @@ module join_sequencer #(
   logic [8:0] lower_pair [2];
   logic [8:0] lowest;
   logic       start_accept;
+  logic       abort_accept;
+  logic       abort_end;
 
   // Register the partition status
   always_ff @(posedge clk) begin
@@ -81,7 +89,12 @@ module join_sequencer #(
   end
 
   // Accept a start only when idle and with a legal pilot length
-  assign start_accept = start_request & (state == IDLE) & (start_code <= 3'd4);
+  assign start_accept = start_request & ~start_abort & (state == IDLE) & (start_code <= 3'd4);
+
+  // Accept an abort only before the partitions start
+  assign abort_accept = start_request & start_abort & ((state == ESTIMATE) | (state == SETTLE));
+  assign abort_end = (state == ABORT) & ~symbol_accept & ~distribute_busy;
+  assign symbol_hold = abort_accept | (state == ABORT);
 
   // Step through the join
   always_ff @(posedge clk) begin
@@ -105,7 +118,9 @@ module join_sequencer #(
           end
         end
         ESTIMATE: begin
-          if (all_accepted && !join_start) begin
+          if (abort_accept) begin
+            state <= ABORT;
+          end else if (all_accepted && !join_start) begin
             settle_count <= '0;
             state <= SETTLE;
           end
@@ -115,7 +130,9 @@ module join_sequencer #(
           if (!distribute_busy) begin
             settle_count <= settle_count + 5'd1;
           end
-          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
+          if (abort_accept) begin
+            state <= ABORT;
+          end else if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
             ctl_start <= 1'b1;
             done_seen <= '0;
             state <= EXTEND;
@@ -130,6 +147,12 @@ module join_sequencer #(
         FINISH: begin
           state <= REPORT;
         end
+        ABORT: begin
+          // Wait for a symbol accepted before the abort to leave the distributor
+          if (abort_end) begin
+            state <= IDLE;
+          end
+        end
         default: begin
           state <= IDLE;
         end
@@ -167,6 +190,8 @@ module join_sequencer #(
       committed <= 1'b0;
       flagged <= 1'b0;
       start_refused <= 1'b0;
+      aborted <= 1'b0;
+      abort_refused <= 1'b0;
       flag_tone <= '0;
       cs_commit <= 1'b0;
     end else begin
@@ -177,10 +202,19 @@ module join_sequencer #(
         committed <= 1'b0;
         flagged <= 1'b0;
         start_refused <= 1'b0;
+        aborted <= 1'b0;
+        abort_refused <= 1'b0;
         flag_tone <= '0;
+      end else if (abort_accept) begin
+        aborted <= 1'b1;
+      end else if (start_request && start_abort) begin
+        abort_refused <= 1'b1;
       end else if (start_request) begin
         start_refused <= 1'b1;
       end
+      if (abort_end) begin
+        busy <= 1'b0;
+      end
       if (state == REPORT) begin
         busy <= 1'b0;
         done <= 1'b1;
diff --git a/rtl/top/join_start_handshake.sv b/rtl/top/join_start_handshake.sv
index 6884a07..fa9d938 100644
--- a/rtl/top/join_start_handshake.sv
+++ b/rtl/top/join_start_handshake.sv
@@ -6,9 +6,12 @@ module join_start_handshake (
   input  logic       ring_rst_n,
   input  logic       core_in_reset,
   input  logic       start_write,
+  input  logic       write_abort,
+  input  logic       write_both,
   input  logic [3:0] write_line,
   input  logic [2:0] write_code,
   output logic       start_pending,
+  output logic       abort_pending,
   output logic       start_refused,
 
   // Core side
@@ -16,7 +19,8 @@ module join_start_handshake (
   input  logic       core_rst_n,
   output logic       start_request,
   output logic [3:0] start_line,
-  output logic [2:0] start_code
+  output logic [2:0] start_code,
+  output logic       start_abort
 );
 
   typedef enum logic [1:0] {
@@ -30,6 +34,7 @@ module join_start_handshake (
   logic       request;
   logic [3:0] command_line;
   logic [2:0] command_code;
+  logic       command_abort;
   logic       acknowledge;
   logic       acknowledge_seen;
   logic       request_seen;
@@ -45,9 +50,10 @@ module join_start_handshake (
   // Hold the command without reset
   // A ring reset must not change the command while the core may still take it.
   always_ff @(posedge ring_clk) begin
-    if (state == IDLE && start_write && !core_in_reset) begin
+    if (state == IDLE && start_write && !core_in_reset && !write_both) begin
       command_line <= write_line;
       command_code <= write_code;
+      command_abort <= write_abort;
     end
   end
 
@@ -60,7 +66,7 @@ module join_start_handshake (
     end else begin
       case (state)
         IDLE: begin
-          if (start_write && core_in_reset) begin
+          if (start_write && (core_in_reset || write_both)) begin
             start_refused <= 1'b1;
           end else if (start_write) begin
             start_refused <= 1'b0;
@@ -98,7 +104,8 @@ module join_start_handshake (
     end
   end
 
-  assign start_pending = (state != IDLE);
+  assign start_pending = (state != IDLE) & ~command_abort;
+  assign abort_pending = (state != IDLE) & command_abort;
 
   // See the request in the core clock
   join_sync_bit u_request_sync (
@@ -115,11 +122,13 @@ module join_start_handshake (
       start_request <= 1'b0;
       start_line <= '0;
       start_code <= '0;
+      start_abort <= 1'b0;
     end else begin
       start_request <= request_seen & ~acknowledge;
       if (request_seen && !acknowledge) begin
         start_line <= command_line;
         start_code <= command_code;
+        start_abort <= command_abort;
       end
       acknowledge <= request_seen;
     end
