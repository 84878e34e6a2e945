--- a/rtl/top/join_ring_registers.sv
+++ b/rtl/top/join_ring_registers.sv
@@ -65,7 +65,7 @@
       ADDRESS_IDENTITY: register_read_data = IDENTITY;
       ADDRESS_CONTROL: register_read_data = {6'd0, abort_pending, start_pending, 1'b0, control_code, control_line};
       ADDRESS_STATUS: register_read_data = status_word;
-      ADDRESS_FLAG_TONE: register_read_data = {8'd0, snapshot[13:6]};
+      ADDRESS_FLAG_TONE: register_read_data = {snapshot[3], 7'd0, snapshot[13:6]};
       ADDRESS_SKIP_INCOMPLETE: register_read_data = snapshot[29:14];
       ADDRESS_SKIP_RANGE: register_read_data = snapshot[45:30];
       ADDRESS_SKIP_REPEAT: register_read_data = snapshot[61:46];
