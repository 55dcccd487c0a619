--- a/rtl/bwe_regs.v
+++ b/rtl/bwe_regs.v
@@ -35,7 +35,7 @@
   localparam ADDRESS_ERRORS = 8'h05;
   localparam ADDRESS_STATUS = 8'h06;
 
-  localparam [31:0] BLOCK_ID = 32'h4257_4501;
+  localparam [31:0] BLOCK_ID = 32'h4257_4502;
 
   // configuration, gated by its writes; the reset opens the gate
   reg [2:0]  gain_value;
@@ -98,7 +98,13 @@
     end
   end
 
-  // error counters stop at 255
+  // error counters stop at 255; a write clears those selected by data bits 3:0
+  wire errors_write = write_valid & (write_address == ADDRESS_ERRORS);
+  wire [3:0] errors_clear = {4{errors_write}} & write_data[3:0];
+
+  // An event of the packet just ahead of the write arrives in the cycle of
+  // the clear, since the events are registered, and the clear wins: in stream
+  // order the event came first.
   always @(posedge clk) begin
     if (reset) begin
       count_errors <= 8'd0;
@@ -106,16 +112,24 @@
       short_packets <= 8'd0;
       type_errors <= 8'd0;
     end else begin
-      if (count_error & (count_errors != 8'hFF)) begin
+      if (errors_clear[0]) begin
+        count_errors <= 8'd0;
+      end else if (count_error & (count_errors != 8'hFF)) begin
         count_errors <= count_errors + 8'd1;
       end
-      if (disabled_slot & (disabled_slots != 8'hFF)) begin
+      if (errors_clear[1]) begin
+        disabled_slots <= 8'd0;
+      end else if (disabled_slot & (disabled_slots != 8'hFF)) begin
         disabled_slots <= disabled_slots + 8'd1;
       end
-      if (short_packet & (short_packets != 8'hFF)) begin
+      if (errors_clear[2]) begin
+        short_packets <= 8'd0;
+      end else if (short_packet & (short_packets != 8'hFF)) begin
         short_packets <= short_packets + 8'd1;
       end
-      if (type_error & (type_errors != 8'hFF)) begin
+      if (errors_clear[3]) begin
+        type_errors <= 8'd0;
+      end else if (type_error & (type_errors != 8'hFF)) begin
         type_errors <= type_errors + 8'd1;
       end
     end
