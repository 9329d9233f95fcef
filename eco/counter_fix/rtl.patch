--- a/rtl/amdem_regfile.sv
+++ b/rtl/amdem_regfile.sv
@@ -119,7 +119,8 @@
   end
 
   // EVENT COUNTERS
-  // A write in the cycle of an event clears the counter and loses the event.
+  // A read or write of a counter clears it and loads the event of the same
+  // cycle, so no event is lost between a read and the clear.
   logic [COUNTERS-1:0] event_pulse;
   logic [15:0]         counter [COUNTERS];
 
@@ -132,8 +133,8 @@
       end
     end else begin
       for (int k = 0; k < COUNTERS; k++) begin
-        if (register_write && counter_address && counter_index == 3'(k)) begin
-          counter[k] <= 16'd0;
+        if (access && counter_address && counter_index == 3'(k)) begin
+          counter[k] <= {15'd0, event_pulse[k]};
         end else if (event_pulse[k] && counter[k] != 16'hFFFF) begin
           counter[k] <= counter[k] + 16'd1;
         end
--- a/rtl/amdem_metal_revision.sv
+++ b/rtl/amdem_metal_revision.sv
@@ -27,7 +27,7 @@
   (* keep *) sg13g2_tiehi u_bit7_high (.L_HI(high[7]));
   (* keep *) sg13g2_tielo u_bit7_low (.L_LO(low[7]));
 
-  // BASE LAYERS: REVISION 1
-  assign revision = {low[7:1], high[0]};
+  // COUNTER FIX: REVISION 2
+  assign revision = {low[7:2], high[1], low[0]};
 
 endmodule
