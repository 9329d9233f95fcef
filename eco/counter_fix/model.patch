--- a/model/amdem_model.py
+++ b/model/amdem_model.py
@@ -31,6 +31,7 @@
 BLANKED_SAMPLES = 0x058
 RING_WAITS = 0x05C
 SYMBOL_CYCLES = 0x060
+METAL_REVISION = 2
 
 REGISTER_RESET = {
     ITERATIONS: 6,
@@ -621,6 +622,19 @@
         elif address in self.counters:
             self.counters[address] = 0
 
+    def read_register(self, address):
+        """A read of a counter returns its count and clears it. Accesses come before the events of their
+        cycle, so an event in the cycle of a read or write is counted afterwards and none is lost."""
+        if address == ID:
+            return (0x414D << 16) | (METAL_REVISION << 8) | self.channels
+        if address in REGISTER_MASK:
+            return self.registers[address]
+        if address in self.counters:
+            value = self.counters[address]
+            self.counters[address] = 0
+            return value
+        raise KeyError("register 0x%03X is not modelled" % address)
+
     def count(self, address, amount=1):
         self.counters[address] = min(self.counters[address] + amount, 0xFFFF)
 
