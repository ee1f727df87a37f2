--- a/model/classifier_model.py
+++ b/model/classifier_model.py
@@ -307,6 +307,11 @@
         self.assert_core_reset()
         self.release_core_reset()
 
+    def restore_counters(self, counts):
+        """Puts back the counts of a table 5 read whose answer never reached RDATAn, stopping at 65535."""
+        self.parity_errors = min(self.parity_errors + (counts & 0xFFFF), COUNTER_MAX)
+        self.malformed = min(self.malformed + (counts >> 16), COUNTER_MAX)
+
     # entry access through macro words
 
     @staticmethod
@@ -469,6 +474,13 @@
         self.error = True
         return True
 
+    def cut_command(self, write, answered=False):
+        """An APB reset cuts a COMMAND transfer after the command has reached the core, which carries it
+        out whole. RDATAn take the answer only if apb_pready had risen (answered), and a table 5 read
+        leaves its counts in the counters for the next read either way."""
+        self._command(write, answered, received=False)
+        self.apb_reset()
+
     @staticmethod
     def _merge(old, data, strobe):
         if strobe == 0xF:
@@ -518,7 +530,7 @@
         self.error = True
         return 0, True
 
-    def _command(self, write):
+    def _command(self, write, answered=True, received=True):
         if self.target is None:
             raise ValueError("COMMAND written while TARGET is unknown")
         table = self.target >> 16 & 0x7
@@ -530,9 +542,13 @@
                 raise ValueError("write command with an unknown staged entry")
             entry = sum(part << 32 * slot for slot, part in enumerate(parts))
         outcome = self.classifier.command(table, index, write, entry)
-        if not outcome.refused and outcome.read_data is not None:
+        if outcome.refused or outcome.read_data is None:
+            return outcome.refused
+        if answered:
             self.read_data = [_bit_field(outcome.read_data, 32 * slot, 32) for slot in range(4)]
-        return outcome.refused
+        if not received and table == TABLE_COUNTERS:
+            self.classifier.restore_counters(outcome.read_data)
+        return False
 
 
 # slots, spacing and rates
