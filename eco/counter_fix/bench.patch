--- a/tb/drayton_amdem_tb.sv
+++ b/tb/drayton_amdem_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] BLANKED_SAMPLES = 12'h058;
   localparam logic [11:0] RING_WAITS = 12'h05C;
   localparam logic [11:0] SYMBOL_CYCLES = 12'h060;
-  localparam logic [31:0] ID_VALUE = 32'h414D_0118;
+  localparam logic [31:0] ID_VALUE = 32'h414D_0218;
 
   localparam int KIND_NONE = 0;
   localparam int KIND_RO = 1;
@@ -1187,21 +1187,15 @@
     $display("register map checked");
   endtask
 
+  // The case's reads of its counters and of RING_WAITS have cleared them all.
   task automatic test_counter_clear();
-    logic [31:0] data;
-    logic [31:0] earlier [8];
-    for (int index = 0; index < 8; index++) register_read(FIFO_OVERFLOW + 12'(index * 4), earlier[index]);
-    if (earlier[(SYMBOLS - FIFO_OVERFLOW) >> 2] == 0) fail("SYMBOLS is 0 before the clear test");
-
-    // Clearing one counter leaves the others
-    register_write(SYMBOLS, 32'd0);
-    for (int index = 0; index < 8; index++)
-      expect_register(FIFO_OVERFLOW + 12'(index * 4), (FIFO_OVERFLOW + 12'(index * 4) == SYMBOLS) ? 32'd0 : earlier[index]);
+    if (case_counter(SYMBOLS) == 0) fail("SYMBOLS is 0 in the case before the clear test");
+    for (logic [11:0] address = FIFO_OVERFLOW; address <= RING_WAITS; address += 4) expect_register(address, 32'd0);
     for (logic [11:0] address = FIFO_OVERFLOW; address <= RING_WAITS; address += 4) begin
       register_write(address, 32'hFFFF_FFFF);
       expect_register(address, 32'd0);
     end
-    $display("counters cleared by writes");
+    $display("counters cleared by reads and writes");
   endtask
 
   // An access whose setup cycle ends at the second pclk edge after the core's release still sees
